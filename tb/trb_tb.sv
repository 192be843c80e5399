// ----------------------------------------------------------------------------
// trb_tb.sv    Self-checking top-level testbench of trb_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trb_tb;

  import trb_pkg::*;
  import trb_model::*;

  // ==========================================================================
  // Register map and constants
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_WINDOW      = 12'h00C;
  localparam logic [11:0] REG_LATENCY     = 12'h010;
  localparam logic [11:0] REG_WARN_LEVEL  = 12'h014;
  localparam logic [11:0] REG_BUSY_LEVEL  = 12'h018;
  localparam logic [11:0] REG_HYSTERESIS  = 12'h01C;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h020;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h024;
  localparam logic [11:0] REG_RULE_COUNT  = 12'h028;
  localparam logic [11:0] REG_LOST_COUNT  = 12'h02C;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h030;

  // March C- on four macros in turn, one operation a cycle at most
  localparam int          MARCH_OPS       = 10 * 512;
  localparam longint      BIST_MIN_CYCLES = 4 * MARCH_OPS;

  // Macros in BIST_FAIL order: four slices of four, two algorithm macros, two banks
  localparam int          MACROS          = 20;
  localparam int          DUAL_MACROS     = 18;

  localparam logic [31:0] CTRL_RUN   = 32'h1;
  localparam logic [31:0] CTRL_BIST  = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Edges a reset or a RUN_EN change may take to reach trg_busy
  localparam int BUSY_BX_RESET_EDGES   = 3;
  localparam int BUSY_CORE_RESET_EDGES = 5;
  localparam int BUSY_RUN_EDGES        = 6;

  // Core cycles from a core reset at the port to ro_valid low
  localparam int CORE_RESET_CYCLES = 4;

  localparam int AXI_TIMEOUT = 200;

  // Beats already read out of the banks toward the link, which OCCUPANCY no longer counts
  localparam int READ_AHEAD_BEATS = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk_core    = 1'b0;
  logic                  clk_bx      = 1'b0;
  logic                  clk_axi     = 1'b0;
  logic                  rst_core_n  = 1'b0;
  logic                  rst_bx_n    = 1'b0;
  logic                  rst_axi_n   = 1'b0;
  logic [511:0]          bx_obj      = '0;
  logic [63:0]           bx_algo     = '0;
  logic                  trg_accept  = 1'b0;
  logic [11:0]           trg_bx      = '0;
  logic                  trg_busy;
  logic                  trg_warning;
  logic [63:0]           ro_data;
  logic                  ro_valid;
  logic                  ro_last;
  logic                  ro_ready    = 1'b0;
  logic [11:0]           axi_awaddr  = '0;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [31:0]           axi_wdata   = '0;
  logic [3:0]            axi_wstrb   = '0;
  logic                  axi_wvalid  = 1'b0;
  logic                  axi_wready;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready  = 1'b0;
  logic [11:0]           axi_araddr  = '0;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rvalid;
  logic                  axi_rready  = 1'b0;
  logic                  scan_en     = 1'b0;
  logic                  test_mode   = 1'b0;
  logic [ALL_CHAINS-1:0] scan_in     = '0;
  logic [ALL_CHAINS-1:0] scan_out;

  trb_top dut (
    .clk_core    (clk_core),
    .clk_bx      (clk_bx),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_bx_n    (rst_bx_n),
    .rst_axi_n   (rst_axi_n),
    .bx_obj      (bx_obj),
    .bx_algo     (bx_algo),
    .trg_accept  (trg_accept),
    .trg_bx      (trg_bx),
    .trg_busy    (trg_busy),
    .trg_warning (trg_warning),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_last     (ro_last),
    .ro_ready    (ro_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  trb_ref model = new;

  string       test_name   = "full";
  int unsigned seed        = 1;
  longint unsigned rng     = 64'h9E37_79B9_7F4A_7C15;
  real         period_core = 8.695;
  real         period_bx   = 24.95;
  real         bx_phase    = 0.0;
  realtime     last_bx_edge = 0.0;
  int          error_count = 0;
  string       first_error = "";
  bit          init_done   = 1'b0;
  bit          verbose     = 1'b0;

  // Readout
  typedef enum int {READY_RANDOM, READY_TOGGLE, READY_BURST} ready_t;

  ready_t      ready_mode    = READY_RANDOM;
  int          ready_percent = 100;
  int          ready_run     = 0;
  bit          ready_level   = 1'b1;
  longint      bubble_checks = 0;
  longint      core_cycle    = 0;
  int          core_low      = 0;
  int          core_quiet    = 0;
  bit          hold_pending  = 1'b0;
  logic [63:0] hold_data     = '0;
  logic        hold_last     = 1'b0;
  longint      event_first_cycle = 0;
  realtime     event_first_time  = 0.0;
  longint      event_first_crossing = 0;
  bit          measure_on    = 1'b0;
  longint      measure_beats = 0;
  longint      measure_cycles = 0;
  real         latency_worst = 0.0;
  realtime     last_beat_time = 0.0;
  realtime     edge_time[4096];

  // Crossing side
  typedef enum int {TRAFFIC_OFF, TRAFFIC_TIGHT, TRAFFIC_LEGAL, TRAFFIC_ANY, TRAFFIC_EVERY, TRAFFIC_LIST} traffic_t;
  typedef enum int {DATA_FULL, DATA_SPARSE, DATA_TOGGLE} data_t;

  traffic_t    traffic        = TRAFFIC_OFF;
  data_t       data_mode      = DATA_FULL;
  int          empty_percent  = 50;
  int          accept_percent = 10;
  longint      tight_base     = 0;
  longint      accept_list[$];
  longint      crossing       = 0;
  bit          busy_seen      = 1'b1;
  int          bx_low         = 0;
  int          core_low_edges = 0;
  int          run_off_edges  = 0;
  bit          run_enable     = 1'b0;
  longint      numbered       = 0;
  longint      busy_fall_crossing = 0;
  realtime     reset_time     = 0.0;

  // AXI
  bit          write_outstanding = 1'b0;
  bit          read_outstanding  = 1'b0;

  // Macro probes, which another bench binds into the macro models
  bit          probes_on            = 1'b0;
  int          probe_found [MACROS] = '{default: 0};
  int          probe_stray          = 0;
  int          march_done  [MACROS] = '{default: 0};
  int          march_wrong [MACROS] = '{default: 0};
  bit          march_open  [MACROS] = '{default: 1'b0};
  string       march_note  [MACROS];
  longint      macro_reads [MACROS] = '{default: 0};

  // Stuck read bits, held while fault_armed is set, taken at fault_change
  event        fault_change;
  bit          fault_armed          = 1'b0;
  int          fault_bit   [MACROS] = '{default: -1};
  bit          fault_value [MACROS] = '{default: 1'b0};

  // ==========================================================================
  // Random numbers and reporting
  // ==========================================================================

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endfunction

  function automatic void error(input string text);
    error_count++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
    if (first_error == "") first_error = text;
    if (error_count >= 10) finish_run();
  endfunction

  function automatic void drain_model();
    while (model.messages.size() > 0) error(model.messages.pop_front());
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns [%s] %s", $realtime, test_name, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_axi rises with every second clk_core edge, from the same process, so
  // both domains see their edges in one time step with no ordering race
  initial begin : core_clock
    longint n;
    n = 0;
    forever begin
      #((2 * n + 1) * period_core / 2.0 - $realtime);
      clk_core = 1'b1;
      clk_axi  = (n % 2 == 0);
      #((2 * n + 2) * period_core / 2.0 - $realtime);
      clk_core = 1'b0;
      n++;
    end
  end

  initial begin : bx_clock
    longint n;
    n = 0;
    #(1.0);
    forever begin
      #(bx_phase + n * period_bx - $realtime);
      clk_bx = 1'b1;
      #(bx_phase + n * period_bx + period_bx / 2.0 - $realtime);
      clk_bx = 1'b0;
      n++;
    end
  end

  // ==========================================================================
  // Crossing side: data, accepts, busy
  // ==========================================================================

  function automatic logic [31:0] toggle_pattern(input int slice, input int index);
    return 32'hA5C3_5A3C ^ {slice[3:0], index[3:0], 24'h0F_F0_96};
  endfunction

  function automatic void make_crossing(input longint e);
    logic [511:0] obj;
    logic [63:0]  algo;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        logic [31:0] word;
        case (data_mode)
          DATA_TOGGLE: word = e[0] ? ~toggle_pattern(s, j) : toggle_pattern(s, j);
          DATA_SPARSE: word = chance(empty_percent) ? 32'd0 : {s[1:0], j[1:0], e[11:0], 16'(random32()) | 16'h1};
          default:     word = {s[1:0], j[1:0], e[11:0], 16'(random32()) | 16'h1};
        endcase
        obj[128 * s + 32 * j +: 32] = word;
      end
    end
    if (data_mode == DATA_TOGGLE) algo = e[0] ? 64'h3C96_A55A_C369_5AA5 : ~64'h3C96_A55A_C369_5AA5;
    else algo = {random32(), e[15:0], 16'(random32())};
    bx_obj  = obj;
    bx_algo = algo;
    model.drive(e, obj, algo);
  endfunction

  function automatic bit want_accept(input longint e);
    longint offset;
    case (traffic)
      TRAFFIC_TIGHT: begin
        if (e < tight_base) return 1'b0;
        offset = (e - tight_base) % 240;
        return offset == 0 || offset == 3 || offset == 25 || offset == 100;
      end
      TRAFFIC_LEGAL: return !busy_seen && chance(accept_percent) && !model.breaks_rule(e) && !model.ambiguous(e);
      TRAFFIC_ANY:   return chance(accept_percent) && !model.ambiguous(e);
      TRAFFIC_EVERY: return 1'b1;
      TRAFFIC_LIST: begin
        while (accept_list.size() > 0 && accept_list[0] < e) void'(accept_list.pop_front());
        if (accept_list.size() > 0 && accept_list[0] == e) begin
          void'(accept_list.pop_front());
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Crossing numbers unlike any still owed, so events of two bx epochs never match
  function automatic logic [11:0] fresh_trg_bx();
    logic [11:0] value;
    bit          clash;
    repeat (20) begin
      value = random32();
      clash = 1'b0;
      foreach (model.pending[i]) if (model.pending[i].trg_bx == value) clash = 1'b1;
      if (!clash) return value;
    end
    return value;
  endfunction

  // Runs 1 ns after each clk_bx edge: books the edge, then drives the next one
  task automatic bx_tick();
    bit taken;
    crossing++;
    edge_time[crossing % 4096] = last_bx_edge;

    taken = trg_accept && !busy_seen && rst_bx_n;
    if (taken) numbered++;
    if (verbose && trg_accept) note($sformatf("accept at crossing %0d busy %0b trg_bx %03h", crossing, busy_seen, trg_bx));
    model.sample_edge(crossing, rst_bx_n, trg_accept, busy_seen, trg_bx);
    drain_model();

    // busy where the specification fixes it
    bx_low         = rst_bx_n ? 0 : bx_low + 1;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    run_off_edges  = run_enable ? 0 : run_off_edges + 1;
    if (init_done && !trg_busy) begin
      if (bx_low > BUSY_BX_RESET_EDGES) error("trg_busy low while rst_bx_n is asserted");
      if (core_low_edges > BUSY_CORE_RESET_EDGES) error("trg_busy low while rst_core_n is asserted");
      if (run_off_edges > BUSY_RUN_EDGES) error("trg_busy low while RUN_EN = 0");
    end
    if (init_done && ($isunknown(trg_busy) || $isunknown(trg_warning))) error("trg_busy or trg_warning unknown");
    if (busy_seen && !trg_busy) busy_fall_crossing = crossing;
    busy_seen    = trg_busy;

    // next edge
    make_crossing(crossing + 1);
    trg_accept = want_accept(crossing + 1);
    trg_bx     = trg_accept ? fresh_trg_bx() : 12'(random32());
  endtask

  always @(posedge clk_bx) begin
    last_bx_edge = $realtime;
    #1;
    bx_tick();
  end

  // ==========================================================================
  // Readout side
  // ==========================================================================

  function automatic bit next_ready();
    case (ready_mode)
      READY_TOGGLE: return !ro_ready;
      READY_BURST: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run   = ready_level ? random_range(1, 12) : random_range(1, 6);
        end
        ready_run--;
        return ready_level;
      end
      default: return chance(ready_percent);
    endcase
  endfunction

  task automatic readout_tick();
    bit starting;
    core_cycle++;
    core_low   = rst_core_n ? 0 : core_low + 1;
    core_quiet = rst_core_n ? core_quiet + 1 : 0;

    if (init_done && core_low > CORE_RESET_CYCLES && ro_valid) error("ro_valid high during core reset");
    if (init_done && ($isunknown(ro_valid) || $isunknown(ro_last) || (ro_valid && $isunknown(ro_data))))
      error("readout output unknown");

    // a stalled beat holds
    if (hold_pending && core_quiet > 2) begin
      if (!ro_valid || ro_data != hold_data || ro_last != hold_last)
        error($sformatf("stalled beat %016h changed to valid %0b data %016h", hold_data, ro_valid, ro_data));
    end

    // an event leaves at one beat per cycle once its first beat is out
    if (init_done && rst_core_n && core_quiet > 2 && model.stage != RX_HEADER0 && model.stage != RX_SKIP) begin
      bubble_checks++;
      if (!ro_valid) error($sformatf("ro_valid low after beat %0d of event %0d", model.event_beats,
                                     model.current == null ? -1 : int'(model.current.number)));
    end

    ro_ready     = next_ready();
    hold_pending = ro_valid && !ro_ready && rst_core_n;
    hold_data    = ro_data;
    hold_last    = ro_last;

    if (init_done && ro_valid && ro_ready) begin
      starting = model.stage == RX_HEADER0;
      if (starting) begin
        event_first_cycle    = core_cycle;
        event_first_time     = $realtime;
      end
      if (verbose) note($sformatf("beat %016h last %0b", ro_data, ro_last));
      model.beat(ro_data, ro_last);
      if (starting && model.current != null && model.stage != RX_SKIP) event_first_crossing = model.current.crossing;
      drain_model();
      last_beat_time = $realtime;
      if (ro_last && measure_on) begin
        real latency;
        measure_beats  += model.event_beats;
        measure_cycles += core_cycle - event_first_cycle + 1;
        latency = (event_first_time - edge_time[event_first_crossing % 4096]) / period_core;
        if (latency > latency_worst) latency_worst = latency;
      end
    end
  endtask

  always @(posedge clk_core) begin
    #1;
    readout_tick();
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  always @(posedge clk_axi) begin
    #1;
    if (verbose && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bvalid || axi_rvalid || !rst_axi_n))
      note($sformatf("axi rst %0b aw %0b/%0b w %0b/%0b b %0b/%0b %0d ar %0b/%0b r %0b/%0b %0d %08h", rst_axi_n,
                     axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid,
                     axi_arready, axi_rvalid, axi_rready, axi_rresp, axi_rdata));
    if (init_done && rst_axi_n) begin
      if (axi_bvalid && !write_outstanding) error("write response with no write outstanding");
      if (axi_rvalid && !read_outstanding) error("read response with no read outstanding");
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        error("AXI handshake output unknown");
    end
  end

  // A reset of the master's own domain drops the access, as the slave's does
  task automatic axi_drop();
    axi_awvalid       = 1'b0;
    axi_wvalid        = 1'b0;
    axi_arvalid       = 1'b0;
    axi_bready        = 1'b0;
    axi_rready        = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding  = 1'b0;
  endtask

  task automatic axi_access(input bit do_write, input bit do_read, input logic [11:0] waddr,
                            input logic [31:0] wdata, input logic [3:0] strobe, input logic [11:0] raddr,
                            output logic [1:0] bresp, output logic [1:0] rresp, output logic [31:0] rdata,
                            output bit dropped);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    int cycles;
    bresp   = 2'b11;
    rresp   = 2'b11;
    rdata   = '0;
    dropped = 1'b0;
    @(posedge clk_axi);
    #1;
    if (!rst_axi_n) begin
      dropped = 1'b1;
      return;
    end
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    if (do_write) begin
      axi_awaddr        = waddr;
      axi_awvalid       = 1'b1;
      axi_wdata         = wdata;
      axi_wstrb         = strobe;
      axi_wvalid        = 1'b1;
      axi_bready        = 1'b1;
      write_outstanding = 1'b1;
    end
    if (do_read) begin
      axi_araddr       = raddr;
      axi_arvalid      = 1'b1;
      axi_rready       = 1'b1;
      read_outstanding = 1'b1;
    end
    cycles = 0;
    while (!(b_done && r_done)) begin
      aw_hs = axi_awvalid && axi_awready;
      w_hs  = axi_wvalid && axi_wready;
      b_hs  = axi_bready && axi_bvalid;
      ar_hs = axi_arvalid && axi_arready;
      r_hs  = axi_rready && axi_rvalid;
      if (b_hs) begin
        if (!(aw_done && w_done)) error("write response before address and data");
        bresp = axi_bresp;
      end
      if (r_hs) begin
        if (!ar_done) error("read data before address");
        rresp = axi_rresp;
        rdata = axi_rdata;
      end
      @(posedge clk_axi);
      #1;
      if (!rst_axi_n) begin
        axi_drop();
        dropped = 1'b1;
        return;
      end
      if (aw_hs) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_hs) begin
        w_done     = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (b_hs) begin
        b_done            = 1'b1;
        axi_bready        = 1'b0;
        write_outstanding = 1'b0;
      end
      if (ar_hs) begin
        ar_done     = 1'b1;
        axi_arvalid = 1'b0;
      end
      if (r_hs) begin
        r_done           = 1'b1;
        axi_rready       = 1'b0;
        read_outstanding = 1'b0;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        error($sformatf("AXI access to %03h/%03h timed out", waddr, raddr));
        axi_drop();
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit          dropped;
    axi_access(1'b1, 1'b0, addr, data, strobe, '0, resp, rresp, rdata, dropped);
    if (dropped) resp = 2'b11;
    if (addr == REG_CTRL && resp == RESP_OKAY) run_enable = data[0];
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] bresp;
    bit         dropped;
    axi_access(1'b0, 1'b1, '0, '0, '0, addr, bresp, resp, data, dropped);
    if (dropped) resp = 2'b11;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp != RESP_OKAY) error($sformatf("write %08h to %03h answered %0d", data, addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) error($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic reg_expect_slverr(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp != RESP_SLVERR) error($sformatf("%s: read of %03h answered %0d, expected SLVERR", what, addr, resp));
    if (resp == RESP_SLVERR && addr > REG_BIST_FAIL && data != 32'd0)
      error($sformatf("%s: unmapped read of %03h returned %08h", what, addr, data));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge clk_bx);
    #2;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #2;
  endtask

  // Reset edges stay clear of clk_bx edges, so the bench knows which edge saw them
  task automatic wait_reset_slot();
    while (($realtime - last_bx_edge) < 2.0 || ($realtime - last_bx_edge) > period_bx - 2.0) #0.5;
  endtask

  task automatic reset_assert(input bit core, input bit bx, input bit axi);
    wait_reset_slot();
    reset_time = $realtime;
    if (core) begin
      rst_core_n = 1'b0;
      run_enable = 1'b0;
      model.core_reset_begin();
    end
    if (bx) rst_bx_n = 1'b0;
    if (axi) begin
      rst_axi_n = 1'b0;
      axi_drop();
    end
  endtask

  task automatic reset_release(input bit core, input bit bx, input bit axi);
    wait_reset_slot();
    if (core) begin
      rst_core_n = 1'b1;
      model.core_reset_end();
    end
    if (bx) rst_bx_n = 1'b1;
    if (axi) begin
      rst_axi_n = 1'b1;
      model.set_config(WINDOW, LAT_MAX);
    end
  endtask

  task automatic reset_pulse(input bit core, input bit bx, input bit axi, input real length_ns);
    reset_assert(core, bx, axi);
    note($sformatf("reset core %0b bx %0b axi %0b for %0.1f ns", core, bx, axi, length_ns));
    #(length_ns);
    reset_release(core, bx, axi);
  endtask

  task automatic set_run(input bit enable);
    logic [1:0] resp;
    axi_write(REG_CTRL, enable ? CTRL_RUN : 32'd0, resp);
    if (resp != RESP_OKAY) error($sformatf("CTRL write answered %0d", resp));
  endtask

  task automatic wait_not_busy(input int limit);
    int count;
    count = 0;
    while (busy_seen) begin
      wait_crossings(1);
      count++;
      if (count > limit) begin
        error("trg_busy stays high");
        return;
      end
    end
  endtask

  // Window and latency as written, read back clamped, then given to the model
  task automatic configure(input logic [31:0] window_value, input logic [31:0] latency_value);
    int window_expect;
    int latency_expect;
    window_expect  = trb_ref::window_stored(window_value);
    latency_expect = trb_ref::latency_stored(latency_value);
    reg_write(REG_WINDOW, window_value);
    reg_write(REG_LATENCY, latency_value);
    reg_expect(REG_WINDOW, window_expect, "WINDOW clamp");
    reg_expect(REG_LATENCY, latency_expect, "LATENCY clamp");
    model.set_config(window_expect, latency_expect);
  endtask

  task automatic start_run();
    set_run(1'b1);
    wait_not_busy(60);
  endtask

  // Every owed event leaves with no accept after it
  task automatic wait_idle(input int limit_us);
    realtime deadline;
    int      quiet;
    traffic  = TRAFFIC_OFF;
    deadline = $realtime + limit_us * 1000.0;
    if (ready_percent == 0) ready_percent = 100;
    while (model.owed() > 0) begin
      wait_cycles(16);
      if ($realtime > deadline) begin
        error($sformatf("event %0d never completed (%0d owed, %0d beats held)", model.first_owed(), model.owed(),
                        model.beats_held()));
        return;
      end
    end

    // events that a reset or the horizon may have dropped come later, if at all
    quiet = 0;
    while (quiet < 300) begin
      wait_cycles(1);
      quiet = (ro_valid || model.stage != RX_HEADER0) ? 0 : quiet + 1;
      if ($realtime > deadline) begin
        error("readout never went idle");
        return;
      end
    end
  endtask

  task automatic check_counts(input bit with_lost);
    logic [31:0] status;
    status_read(status);
    if (status[1] || status[2] || trg_warning) error($sformatf("STATUS %08h, trg_warning %0b when idle", status, trg_warning));
    if (run_enable && trg_busy) error("trg_busy high with RUN_EN = 1 and the data path idle");
    reg_expect(REG_OCCUPANCY, 32'd0, "OCCUPANCY when idle");
    reg_expect(REG_EVENT_COUNT, model.events_done, "EVENT_COUNT");
    reg_expect(REG_RULE_COUNT, model.rule_done, "RULE_COUNT");
    if (with_lost) reg_expect(REG_LOST_COUNT, model.gap_count, "LOST_COUNT");
  endtask

  task automatic check_defaults(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'd0, what);
    reg_expect(REG_WINDOW, WINDOW, what);
    reg_expect(REG_LATENCY, LAT_MAX, what);
    reg_expect(REG_WARN_LEVEL, WARN_DEFAULT, what);
    reg_expect(REG_BUSY_LEVEL, BUSY_DEFAULT, what);
    reg_expect(REG_HYSTERESIS, HYST_DEFAULT, what);
    reg_expect(REG_OCCUPANCY, 32'd0, what);
    reg_expect(REG_EVENT_COUNT, 32'd0, what);
    reg_expect(REG_RULE_COUNT, 32'd0, what);
    reg_expect(REG_LOST_COUNT, 32'd0, what);
  endtask

  // Power-up: all resets asserted from time zero
  task automatic power_up();
    #(random_range(120, 260) * 1.0);
    reset_release(1'b1, 1'b1, 1'b1);
    wait_crossings(12);
    init_done = 1'b1;
    if ($isunknown({trg_busy, trg_warning, ro_valid, ro_last, axi_awready, axi_wready, axi_bvalid, axi_arready,
                    axi_rvalid}))
      error("control output unknown after reset");
    if (!trg_busy) error("trg_busy low after reset with RUN_EN = 0");
    if (ro_valid) error("ro_valid high after reset");
    check_defaults("default after reset");
    check_probes();
  endtask

  // With probes, every macro carries exactly one, named after its place in BIST_FAIL
  function automatic void check_probes();
    probes_on = probe_stray != 0;
    foreach (probe_found[m]) if (probe_found[m] != 0) probes_on = 1'b1;
    if (!probes_on) begin
      if (test_name == "bist_fault" || $test$plusargs("bist_fault="))
        error("no macro probes, which stuck read bits need bound into the macro models");
      return;
    end
    if (probe_stray != 0) error($sformatf("%0d macro probes could not tell their macro from its path", probe_stray));
    foreach (probe_found[m]) begin
      if (probe_found[m] != 1) error($sformatf("BIST_FAIL bit %0d: %0d macro probes, expected 1", m, probe_found[m]));
    end
    note($sformatf("macro probes at %0d of %0d macros", probe_found.sum() with (int'(item == 1)), MACROS));
  endfunction

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // BIST from start to done; returns the crossing of the last poll that saw it running
  task automatic bist_run(output longint running_seen, output bit completed, input logic [19:0] fail_expected = '0);
    longint started;
    started = core_cycle;
    reg_write(REG_CTRL, CTRL_BIST);
    model.bist_begin();
    bist_wait(running_seen, completed, fail_expected);
    // March C- is 10 operations a word, at most one a cycle, four macros in turn
    if (completed && core_cycle - started < BIST_MIN_CYCLES) begin
      error($sformatf("BIST done after %0d core cycles, March C- on four macros needs at least %0d",
                      core_cycle - started, BIST_MIN_CYCLES));
    end
  endtask

  task automatic bist_wait(output longint running_seen, output bit completed, input logic [19:0] fail_expected = '0);
    logic [31:0] value;
    logic [31:0] fail_seen;
    int          polls;
    int          done_before  [MACROS];
    int          wrong_before [MACROS];
    completed    = 1'b0;
    running_seen = crossing;
    polls        = 0;
    done_before  = march_done;
    wrong_before = march_wrong;

    // The start is judged once CTRL[1] reads 0, and only then does STATUS[5]
    // give its outcome.
    forever begin
      reg_read(REG_CTRL, value);
      if (!value[1]) break;
      polls++;
      if (polls > 4000) begin
        error("BIST_START never judged");
        return;
      end
    end
    polls = 0;
    forever begin
      status_read(value);
      if (value[5]) begin
        error("BIST start rejected with RUN_EN = 0 and the data path empty");
        return;
      end
      if (value[3] && !value[2]) break;
      running_seen = crossing;
      if (!trg_busy) error("trg_busy low during BIST");
      polls++;
      if (polls > 4000) begin
        error("BIST never finished");
        return;
      end
      wait_cycles(32);
    end
    completed = 1'b1;
    if (fail_expected == '0) begin
      if (value[4]) error("BIST reports a failing macro");
      reg_expect(REG_BIST_FAIL, 32'd0, "BIST_FAIL after a clean run");
    end else begin
      if (!value[4]) error("BIST reports no failing macro with stuck read bits");
      reg_read(REG_BIST_FAIL, fail_seen);
      note($sformatf("BIST_FAIL %05h with stuck read bits, expected %05h", fail_seen[19:0], fail_expected));
      if (fail_seen !== {12'd0, fail_expected})
        error($sformatf("BIST_FAIL after a run with stuck read bits: register %03h reads %08h, expected %08h",
                        REG_BIST_FAIL, fail_seen, {12'd0, fail_expected}));
    end
    reg_expect(REG_CTRL, 32'd0, "CTRL after BIST");

    // each macro saw one whole March C- at its own BIST port
    foreach (march_done[m]) begin
      if (!probes_on) break;
      if (march_wrong[m] != wrong_before[m]) begin
        error($sformatf("BIST_FAIL bit %0d: %s", m, march_note[m]));
      end else if (march_done[m] != done_before[m] + 1) begin
        error($sformatf("BIST_FAIL bit %0d: %0d whole March C- runs at the macro in one BIST, expected 1", m,
                        march_done[m] - done_before[m]));
      end
    end
  endtask

  // Stuck read bits at the macros that +bist_fault=MACRO:BIT:VALUE[,...] names,
  // else one in each engine, with the slices on four different lanes. BIST must
  // flag exactly those macros.
  task automatic bist_fault_run();
    string       text;
    string       item;
    int          macro;
    int          position;
    int          value;
    int          start;
    int          shift;
    logic [19:0] expected;
    longint      running_seen;
    bit          completed;
    fault_bit = '{default: -1};
    if ($value$plusargs("bist_fault=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          item = text.substr(start, i - 1);
          start = i + 1;
          if ($sscanf(item, "%d:%d:%d", macro, position, value) != 3 || macro < 0 || macro >= MACROS ||
              position < 0 || position >= ((macro < DUAL_MACROS) ? 32 : 64) || value < 0 || value > 1) begin
            error($sformatf("+bist_fault entry '%s' is not MACRO:BIT:VALUE within the macros", item));
            return;
          end
          fault_bit[macro]   = position;
          fault_value[macro] = value[0];
        end
      end
    end else begin
      shift = random_range(0, 3);
      for (int s = 0; s < 4; s++) begin
        macro              = 4 * s + (s + shift) % 4;
        fault_bit[macro]   = random_range(0, 31);
        fault_value[macro] = chance(50);
      end
      macro              = random_range(16, 19);
      fault_bit[macro]   = random_range(0, (macro < DUAL_MACROS) ? 31 : 63);
      fault_value[macro] = chance(50);
    end

    expected = '0;
    foreach (fault_bit[m]) begin
      if (fault_bit[m] >= 0) begin
        expected[m] = 1'b1;
        note($sformatf("macro %0d read bit %0d stuck at %0d", m, fault_bit[m], fault_value[m]));
      end
    end
    fault_armed = 1'b1;
    -> fault_change;
    bist_run(running_seen, completed, expected);
    fault_armed = 1'b0;
    -> fault_change;
  endtask

  // Traffic until count more accepts are numbered
  task automatic traffic_for(input int count, input int limit_crossings);
    longint target;
    int     waited;
    target = numbered + count;
    waited = 0;
    while (numbered < target && waited < limit_crossings) begin
      wait_crossings(1);
      waited++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full windows, header fields, latency 500 through the fill
  task automatic run_full();
    data_mode = DATA_FULL;
    reg_write(REG_LATENCY, 32'd500);
    start_run();
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 30;
    traffic_for(14, 1200);
    wait_idle(40);
    set_run(1'b0);
    configure(random_range(1, WINDOW), random_range(8, 60));
    start_run();
    traffic = TRAFFIC_LEGAL;
    traffic_for(10, 1000);
    ready_percent = 60;
    traffic_for(10, 1000);
    ready_percent = 100;
    wait_idle(40);

    // ro_ready toggling every cycle, then in random runs, inside events
    ready_mode     = READY_TOGGLE;
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 40;
    traffic_for(8, 1000);
    wait_idle(40);
    ready_mode = READY_BURST;
    traffic    = TRAFFIC_LEGAL;
    traffic_for(8, 1000);
    wait_idle(40);
    ready_mode = READY_RANDOM;
    if (bubble_checks == 0) error("no event was read with ro_ready high");
    check_counts(1'b0);
  endtask

  // Empty objects, every window length, odd event lengths
  task automatic run_sparse();
    int windows[8];
    int empties[8];
    windows = '{0, 3, 7, 4, 2, 5, 6, 7};
    empties = '{50, 90, 60, 70, 30, 95, 85, 100};
    data_mode     = DATA_SPARSE;
    ready_percent = 70;
    for (int p = 0; p < 8; p++) begin
      set_run(1'b0);
      empty_percent = empties[p];
      configure(windows[p] | (p == 2 ? 32'hFFF0 : 32'd0), random_range(0, 40));
      start_run();
      traffic        = TRAFFIC_LEGAL;
      accept_percent = 40;
      traffic_for(6, 600);
      wait_idle(30);
    end
    check_counts(1'b0);
  endtask

  // Accepts three crossings apart share crossings between windows
  task automatic run_overlap();
    longint base;
    data_mode = DATA_FULL;
    configure(WINDOW, random_range(10, 40));
    start_run();
    ready_percent = 100;
    traffic       = TRAFFIC_LIST;
    base          = crossing + 20;
    for (int i = 0; i < 6; i++) begin
      accept_list.push_back(base + 120 * i);
      accept_list.push_back(base + 120 * i + 3);
    end
    wait_crossings(int'(base + 720 - crossing));
    wait_idle(30);

    // three and four in a row break 2 in 25; the later ones may wait past the horizon
    traffic = TRAFFIC_LIST;
    base    = crossing + 250;
    for (int i = 0; i < 3; i++) accept_list.push_back(base + 3 * i);
    for (int i = 0; i < 4; i++) accept_list.push_back(base + 300 + 3 * i);
    accept_list.push_back(base + 600);
    accept_list.push_back(base + 601);
    wait_crossings(int'(base - crossing - 1));
    model.relaxed = 1'b1;
    wait_crossings(20);
    model.relaxed = 1'b0;
    wait_crossings(280);
    model.relaxed = 1'b1;
    wait_crossings(20);
    model.relaxed = 1'b0;
    wait_crossings(int'(base + 610 - crossing));
    wait_idle(30);

    set_run(1'b0);
    configure(32'd3, random_range(8, 20));
    start_run();
    traffic = TRAFFIC_LIST;
    base    = crossing + 250;
    accept_list.push_back(base);
    accept_list.push_back(base + 3);
    accept_list.push_back(base + 120);
    accept_list.push_back(base + 123);
    wait_crossings(int'(base + 130 - crossing));
    wait_idle(30);
    window_change_phase();
    check_counts(1'b0);
  endtask

  // WINDOW written while three accepts queue behind each other: each event
  // takes the old or the new length, and after the first that takes the new
  // one every later event does too
  task automatic window_change_phase();
    longint base;
    int     old_window;
    int     new_window;
    set_run(1'b0);
    old_window = WINDOW;
    configure(old_window, random_range(10, 40));
    start_run();
    for (int trial = 0; trial < 12; trial++) begin
      new_window = random_range(1, WINDOW - 1);
      model.set_alt(new_window, model.latency);
      model.loss_open = 1'b1;
      traffic       = TRAFFIC_LIST;
      base          = crossing + 4;
      for (int k = 0; k < 3; k++) accept_list.push_back(base + k);
      wait_crossings(int'(base - 1 - crossing));
      #(trial * 6.0);
      reg_write(REG_WINDOW, new_window);
      wait_crossings(6);
      model.loss_open = 1'b0;
      model.set_alt(0, 0);
      wait_idle(30);
      reg_write(REG_WINDOW, old_window);
    end
  endtask

  // Trigger rules one by one, accepts while busy, a full accept FIFO
  task automatic run_rules();
    longint base;
    int     patterns[10][$];
    int     rules_before;
    int     lost_before;

    // each rule broken at its boundary, then kept one crossing beyond it
    patterns[0] = '{0, 2};
    patterns[1] = '{0, 1};
    patterns[2] = '{0, 12, 24};
    patterns[3] = '{0, 33, 66, 99};
    patterns[4] = '{0, 60, 120, 180, 239};
    patterns[5] = '{0, 3};
    patterns[6] = '{0, 12, 25};
    patterns[7] = '{0, 33, 66, 100};
    patterns[8] = '{0, 60, 120, 180, 240};
    patterns[9] = '{0, 30, 60, 90};
    data_mode     = DATA_SPARSE;
    empty_percent = 70;
    configure(WINDOW, random_range(8, 30));
    start_run();

    // tightest legal spacing: no RULE
    traffic    = TRAFFIC_TIGHT;
    tight_base = crossing + 5;
    wait_crossings(480);
    traffic = TRAFFIC_OFF;
    wait_idle(30);
    if (model.rule_done != 0) error("model: tightest legal spacing gave RULE");

    // each rule broken alone
    traffic = TRAFFIC_LIST;
    for (int p = 0; p < 10; p++) begin
      traffic = TRAFFIC_LIST;
      base    = crossing + 245;
      foreach (patterns[p][i]) accept_list.push_back(base + patterns[p][i]);
      rules_before = model.rule_done;
      wait_crossings(int'(base + 245 - crossing));
      wait_idle(30);
      if (model.rule_done != rules_before + ((p < 5 || p == 9) ? 1 : 0))
        error($sformatf("model: rule pattern %0d gave %0d RULE events", p, model.rule_done - rules_before));
    end

    // accepts while busy are not numbered
    set_run(1'b0);
    wait_crossings(10);
    traffic        = TRAFFIC_ANY;
    accept_percent = 50;
    wait_crossings(40);
    traffic = TRAFFIC_OFF;
    set_run(1'b1);
    wait_not_busy(60);
    traffic = TRAFFIC_LIST;
    accept_list.push_back(crossing + 250);
    wait_crossings(255);
    wait_idle(20);

    // dense accepts across busy edges: numbered exactly while trg_busy is low
    data_mode      = DATA_SPARSE;
    model.relaxed  = 1'b1;
    traffic        = TRAFFIC_ANY;
    accept_percent = 40;
    for (int i = 0; i < 3; i++) begin
      wait_crossings(random_range(4, 30));
      set_run(1'b0);
      wait_crossings(random_range(4, 30));
      set_run(1'b1);
    end
    wait_crossings(random_range(4, 30));
    traffic = TRAFFIC_OFF;
    wait_crossings(2);
    model.relaxed = 1'b0;
    wait_idle(60);
    traffic = TRAFFIC_LIST;
    accept_list.push_back(crossing + 250);
    wait_crossings(255);
    wait_idle(20);
    check_counts(1'b1);

    // a full accept FIFO; entries that wait past the horizon lose their windows
    lost_before   = model.lost_done;
    data_mode     = DATA_FULL;
    model.relaxed = 1'b1;
    traffic       = TRAFFIC_EVERY;
    wait_crossings(30);
    traffic = TRAFFIC_OFF;
    wait_crossings(2);
    model.relaxed = 1'b0;
    wait_idle(60);
    traffic = TRAFFIC_LIST;
    accept_list.push_back(crossing + 250);
    wait_crossings(255);
    wait_idle(20);
    if (model.gap_events == 0) error("no accept was lost to a full accept FIFO");
    if (model.lost_done == lost_before) error("no window in the burst was lost to the horizon");
    note($sformatf("%0d gaps, %0d accepts lost, %0d windows lost", model.gap_events, model.gap_count,
                   model.lost_done));
    check_counts(1'b1);
  endtask

  // Derandomizer filled to warning and busy, then drained at random
  task automatic backpressure_phase(input int warn_level, input int busy_level, input int hysteresis);
    bit     warning_up;
    bit     busy_up;
    longint held;
    logic [31:0] value;
    int     waited;

    set_run(1'b0);
    reg_write(REG_WARN_LEVEL, warn_level);
    reg_write(REG_BUSY_LEVEL, busy_level);
    reg_write(REG_HYSTERESIS, hysteresis);
    start_run();
    ready_percent = 0;
    traffic       = TRAFFIC_TIGHT;
    tight_base    = crossing + 3;
    warning_up    = 1'b0;
    busy_up       = 1'b0;
    waited        = 0;
    while (!busy_up && waited < 4000) begin
      wait_crossings(1);
      waited++;
      held = model.beats_held();
      if (trg_warning && !warning_up) begin
        warning_up = 1'b1;
        if (held < warn_level) error($sformatf("trg_warning rose with at most %0d beats held (level %0d)", held,
                                               warn_level));
      end
      if (trg_busy) begin
        busy_up = 1'b1;
        if (held < busy_level) error($sformatf("trg_busy rose with at most %0d beats held (level %0d)", held,
                                               busy_level));
      end
    end
    traffic = TRAFFIC_OFF;
    if (!busy_up) error("trg_busy never rose while the derandomizer filled");
    wait_crossings(300);
    held = model.beats_held();
    reg_read(REG_OCCUPANCY, value);
    if (value > held || value + READ_AHEAD_BEATS < held) error($sformatf("OCCUPANCY %0d with %0d beats held", value, held));
    if (!trg_busy || !trg_warning) error("trg_busy or trg_warning low with the derandomizer above both levels");
    status_read(value);
    if (!value[1]) error("STATUS warning low above WARN_LEVEL");

    // drain slowly, watching both flags fall with their hysteresis
    ready_percent = 25;
    waited        = 0;
    while ((trg_busy || trg_warning) && waited < 8000) begin
      wait_crossings(1);
      waited++;
      held = model.beats_held();
      if (!trg_busy && busy_up) begin
        busy_up = 1'b0;
        if (held > busy_level - hysteresis + READ_AHEAD_BEATS || held < busy_level - hysteresis - 20)
          error($sformatf("trg_busy fell with %0d beats held (falls below %0d)", held, busy_level - hysteresis));
      end
      if (!trg_warning && warning_up) begin
        warning_up = 1'b0;
        if (held > warn_level - hysteresis + READ_AHEAD_BEATS || held < warn_level - hysteresis - 20)
          error($sformatf("trg_warning fell with %0d beats held (falls below %0d)", held, warn_level - hysteresis));
      end
    end
    if (trg_busy || trg_warning) error("trg_busy or trg_warning stays high while draining");
    ready_percent = 100;
    wait_idle(60);
  endtask

  // Levels above the banks: the derandomizer fills, the builder stalls and
  // waiting windows pass the horizon. Accepts stop soon after the stall, so
  // no queued window is overwritten before its read starts.
  task automatic full_derandomizer_phase();
    longint start_beats;
    int     lost_before;
    int     waited;
    set_run(1'b0);
    reg_write(REG_WARN_LEVEL, 32'h7FF);
    reg_write(REG_BUSY_LEVEL, 32'h7FF);
    start_run();
    lost_before   = model.lost_done;
    start_beats   = model.beats_accepted;
    ready_percent = 0;
    model.relaxed = 1'b1;
    traffic       = TRAFFIC_TIGHT;
    tight_base    = crossing + 3;
    waited        = 0;
    while (model.beats_accepted - start_beats < 1024 + 5 * (9 * WINDOW + 7) && waited < 2000) begin
      wait_crossings(1);
      waited++;
    end
    traffic = TRAFFIC_OFF;
    wait_crossings(2);
    model.relaxed = 1'b0;

    // Stalled longer than the buffer depth: a window still waiting for
    // staging now holds newer crossings, so it must leave as lost.
    wait_crossings(DEPTH + 50);
    if (trg_busy || trg_warning) error("trg_busy or trg_warning high below their levels");
    ready_percent = 100;
    wait_idle(60);
    if (model.lost_done == lost_before) error("no window was lost while the derandomizer was full");
    set_run(1'b0);
    reg_write(REG_WARN_LEVEL, WARN_DEFAULT);
    reg_write(REG_BUSY_LEVEL, BUSY_DEFAULT);
    start_run();
  endtask

  task automatic run_backpressure();
    data_mode = DATA_FULL;
    configure(WINDOW, random_range(10, 40));
    backpressure_phase(WARN_DEFAULT, BUSY_DEFAULT, HYST_DEFAULT);
    backpressure_phase(150, 260, 40);
    full_derandomizer_phase();
    ready_percent = 50;
    traffic       = TRAFFIC_LEGAL;
    accept_percent = 20;
    traffic_for(8, 800);
    wait_idle(40);
    check_counts(1'b0);
  endtask

  // rst_bx_n alone: new numbering, lost windows, aborted reads
  task automatic run_reset_bx();
    logic [31:0] value;
    longint      accept_at;
    int          sent;
    int          done_before;
    int          aborted_before;
    int          lost_before;
    longint      taken_before;
    data_mode     = DATA_SPARSE;
    empty_percent = 40;
    configure(WINDOW, random_range(20, 60));
    start_run();
    ready_percent  = 80;
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 30;
    for (int i = 0; i < 3; i++) begin
      traffic_for(4, 600);
      if (i == 0) begin
        // the core has not answered ready while the bx reset lasts
        reset_assert(1'b0, 1'b1, 1'b0);
        wait_cycles(6);
        status_read(value);
        if (!value[0]) error($sformatf("STATUS %08h: core busy low during a bx reset", value));
        wait_crossings(2);
        reset_release(1'b0, 1'b1, 1'b0);
      end else begin
        reset_pulse(1'b0, 1'b1, 1'b0, random_range(100, 300));
      end
      status_read(value);
      reg_expect(REG_WINDOW, WINDOW, "WINDOW after a bx reset");
      wait_not_busy(60);
      traffic = TRAFFIC_LEGAL;
    end
    traffic_for(4, 600);
    wait_idle(30);

    // latency 500: every window within 512 crossings of the reset is lost
    set_run(1'b0);
    configure(WINDOW, 32'd500);
    start_run();
    reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
    wait_not_busy(60);
    lost_before  = model.lost_done;
    taken_before = numbered;
    traffic      = TRAFFIC_LEGAL;
    traffic_for(6, 420);
    wait_idle(30);
    if (model.lost_done - lost_before != numbered - taken_before)
      error($sformatf("%0d of %0d windows reaching before a bx reset were lost", model.lost_done - lost_before,
                      numbered - taken_before));

    // reads in flight when the reset arrives
    set_run(1'b0);
    configure(WINDOW, 32'd8);
    start_run();
    data_mode      = DATA_FULL;
    aborted_before = model.aborted_done;
    done_before    = model.events_done;
    sent           = 0;
    for (int trial = 0; trial < 14; trial++) begin
      accept_at = crossing + 20;
      traffic   = TRAFFIC_LIST;
      accept_list.push_back(accept_at);
      wait_crossings(20);
      #(0.5 + trial * 6.3);
      reset_pulse(1'b0, 1'b1, 1'b0, 100.0);

      // sent to the readers before the reset reached the core: it must complete
      if (reset_time - edge_time[accept_at % 4096] > 6.0 * period_core) begin
        model.must_arrive(accept_at);
        sent++;
      end
      wait_not_busy(60);
      wait_idle(20);
    end
    note($sformatf("%0d of 14 reads aborted, %0d events complete", model.aborted_done - aborted_before,
                   model.events_done - done_before));
    if (model.aborted_done - aborted_before < 2) error("fewer than two bx resets met a window read in flight");
    if (model.events_done - done_before < sent) error("an event sent to the readers before a bx reset is missing");

    // numbering and framing realign after the last reset
    traffic = TRAFFIC_LEGAL;
    traffic_for(4, 600);
    wait_idle(30);
    check_counts(1'b0);
  endtask

  // rst_core_n alone: events lost, SLVERR, busy, BIST killed
  task automatic run_reset_core();
    logic [31:0] value;
    logic [1:0]  resp;
    real         length;
    longint      running_seen;
    bit          completed;
    longint      reset_crossing;
    longint      run_crossing;
    longint      accept_at;
    int          lost_before;
    data_mode     = DATA_SPARSE;
    empty_percent = 30;
    configure(WINDOW, random_range(10, 40));
    start_run();
    ready_percent  = 70;
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 40;
    for (int i = 0; i < 3; i++) begin
      traffic_for(5, 600);
      wait_cycles(random_range(0, 40));
      length = (i == 0) ? 100.0 : random_range(300, 500);
      reset_assert(1'b1, 1'b0, 1'b0);
      if (i > 0) begin
        wait_cycles(8);
        axi_read(REG_CTRL, value, resp);
        if (resp != RESP_SLVERR) error($sformatf("CTRL read during core reset answered %0d", resp));
        axi_write(REG_CTRL, CTRL_RUN, resp);
        if (resp != RESP_SLVERR) error($sformatf("CTRL write during core reset answered %0d", resp));
        axi_read(REG_WINDOW, value, resp);
        if (resp != RESP_OKAY) error($sformatf("WINDOW read during core reset answered %0d", resp));
        if (!trg_busy) error("trg_busy low during core reset");
        #(length - 200.0);
      end else begin
        #(length);
      end
      reset_release(1'b1, 1'b0, 1'b0);

      // first cycle after the reset: a write either lands or is refused
      axi_write(REG_CTRL, CTRL_RUN, resp);
      wait_cycles(20);
      reg_read(REG_CTRL, value);
      if (resp == RESP_OKAY && value[0] != 1'b1) error("CTRL write answered OKAY after core reset but not kept");
      if (resp == RESP_SLVERR && value[0] != 1'b0) error("CTRL write answered SLVERR after core reset but kept");
      if (resp != RESP_OKAY) set_run(1'b1);
      wait_not_busy(60);
    end
    traffic_for(4, 600);
    wait_idle(30);
    check_counts(1'b0);

    // core reset in the middle of BIST at latency 500
    set_run(1'b0);
    configure(WINDOW, 32'd500);
    wait_cycles(40);
    reg_write(REG_CTRL, CTRL_BIST);
    model.bist_begin();
    wait_cycles(random_range(200, 2000));
    status_read(value);
    if (!value[2]) error("BIST not running after its start");
    reset_crossing = crossing;
    reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
    wait_cycles(30);
    status_read(value);
    if (value[2] || value[3]) error($sformatf("STATUS %08h after a core reset ended BIST", value));
    reg_expect(REG_CTRL, 32'd0, "CTRL after a core reset");
    if (!trg_busy) error("trg_busy low after a core reset with RUN_EN = 0");

    // the fill restarts, so a window reaching back into the test is lost
    run_crossing = crossing;
    start_run();
    if (busy_fall_crossing <= run_crossing) error("trg_busy fell before RUN_EN was set after a core reset");
    model.bist_end(reset_crossing - 2, busy_fall_crossing + 2);
    lost_before = model.lost_done;
    accept_at   = crossing + random_range(2, 400);
    if (accept_at > reset_crossing + 480) accept_at = reset_crossing + 480;
    traffic = TRAFFIC_LIST;
    accept_list.push_back(accept_at);
    wait_crossings(int'(accept_at - crossing + 2));
    wait_idle(30);
    if (model.lost_done != lost_before + 1) error("window reaching into a BIST stopped by a core reset not lost");

    // a full BIST afterwards still passes, then traffic resumes
    set_run(1'b0);
    configure(WINDOW, random_range(10, 40));
    wait_cycles(40);
    bist_run(running_seen, completed);
    start_run();
    model.bist_end(running_seen - 2, busy_fall_crossing + 2);
    traffic = TRAFFIC_LEGAL;
    traffic_for(3, 600);
    wait_idle(30);
    check_counts(1'b0);
  endtask

  // rst_axi_n alone: configuration back to defaults, access dropped
  task automatic run_reset_axi();
    logic [31:0] value;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          dropped;
    data_mode     = DATA_SPARSE;
    empty_percent = 50;
    configure(32'd3, random_range(20, 60));
    reg_write(REG_WARN_LEVEL, 32'd700);
    start_run();
    ready_percent  = 60;
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 30;
    for (int i = 0; i < 2; i++) begin
      traffic_for(5, 600);
      traffic = TRAFFIC_OFF;
      wait_crossings(3);

      // an access in flight is dropped with the reset
      fork
        axi_access(1'b1, 1'b1, REG_HYSTERESIS, 32'd5, 4'hF, REG_STATUS, bresp, rresp, value, dropped);
        begin
          wait_cycles(random_range(0, 3));
          reset_pulse(1'b0, 1'b0, 1'b1, random_range(100, 250));
        end
      join
      reg_expect(REG_WINDOW, WINDOW, "WINDOW after an AXI reset");
      reg_expect(REG_LATENCY, LAT_MAX, "LATENCY after an AXI reset");
      reg_expect(REG_WARN_LEVEL, WARN_DEFAULT, "WARN_LEVEL after an AXI reset");
      reg_expect(REG_HYSTERESIS, HYST_DEFAULT, "HYSTERESIS after an AXI reset");
      reg_expect(REG_CTRL, CTRL_RUN, "CTRL (core side) after an AXI reset");
      run_enable = 1'b1;
      wait_not_busy(60);
      traffic = TRAFFIC_LEGAL;
      traffic_for(4, 800);
      wait_idle(30);
      set_run(1'b0);
      configure(32'd3, random_range(20, 60));
      reg_write(REG_WARN_LEVEL, 32'd700);
      start_run();
      traffic = TRAFFIC_LEGAL;
    end
    wait_idle(30);
    check_counts(1'b0);
  endtask

  // All three resets together for 100 ns from random states
  task automatic run_reset_all();
    logic [31:0] value;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          dropped;
    for (int i = 0; i < 4; i++) begin
      data_mode     = chance(50) ? DATA_FULL : DATA_SPARSE;
      empty_percent = random_range(10, 90);
      configure(random_range(1, WINDOW), random_range(8, 50));
      start_run();
      ready_percent  = (i == 3) ? 0 : random_range(40, 100);
      traffic        = TRAFFIC_LEGAL;
      accept_percent = 40;
      traffic_for(i == 3 ? 8 : 4, 1000);
      wait_cycles(random_range(0, 60));
      case (i)
        1: begin
          fork
            axi_access(1'b1, 1'b0, REG_WINDOW, 32'd2, 4'hF, '0, bresp, rresp, value, dropped);
            reset_pulse(1'b1, 1'b1, 1'b1, 100.0);
          join
        end
        2: begin
          traffic = TRAFFIC_OFF;
          wait_idle(30);
          set_run(1'b0);
          wait_cycles(40);
          reg_write(REG_CTRL, CTRL_BIST);
          model.bist_begin();
          wait_cycles(random_range(100, 800));
          reset_pulse(1'b1, 1'b1, 1'b1, 100.0);
        end
        default: reset_pulse(1'b1, 1'b1, 1'b1, 100.0);
      endcase
      traffic = TRAFFIC_OFF;
      wait_crossings(8);
      check_defaults("default after all resets");
      status_read(value);
      if (value[2] || value[3]) error($sformatf("STATUS %08h after all resets", value));
      ready_percent = 100;
    end
    data_mode = DATA_SPARSE;
    configure(WINDOW, 32'd8);
    start_run();
    traffic = TRAFFIC_LEGAL;
    traffic_for(6, 800);
    wait_idle(30);
    check_counts(1'b0);
  endtask

  // Registers: clamps, unmapped addresses, write and read together, counters, rejected BIST starts
  task automatic run_axi();
    logic [31:0] value;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    bit          dropped;
    int          in_flight;
    logic [11:0] unmapped[4];
    unmapped = '{12'h034, 12'h040, 12'h800, 12'hFFC};

    // clamps and strobes
    configure(32'd0, 32'd3);
    configure(32'd7, 32'd511);
    configure(32'hFFFF_FFFC, 32'hFFFF_FE09);
    axi_write(REG_WINDOW, 32'd2, bresp, 4'h0);
    if (bresp != RESP_OKAY) error("WINDOW write with no strobes refused");
    reg_expect(REG_WINDOW, 32'd2, "WINDOW written with wstrb 0");
    reg_write(REG_WARN_LEVEL, 32'hFFFF_F9AB);
    reg_expect(REG_WARN_LEVEL, 32'h1AB, "WARN_LEVEL width");
    reg_write(REG_BUSY_LEVEL, 32'h0000_0ABC);
    reg_expect(REG_BUSY_LEVEL, 32'h2BC, "BUSY_LEVEL width");
    reg_write(REG_HYSTERESIS, 32'h0000_0123);
    reg_expect(REG_HYSTERESIS, 32'h123, "HYSTERESIS width");
    reg_write(REG_WARN_LEVEL, WARN_DEFAULT);
    reg_write(REG_BUSY_LEVEL, BUSY_DEFAULT);
    reg_write(REG_HYSTERESIS, HYST_DEFAULT);

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect_slverr(unmapped[i], "unmapped address");
      axi_write(unmapped[i], 32'hFFFF_FFFF, bresp);
      if (bresp != RESP_SLVERR) error($sformatf("write to unmapped %03h answered %0d", unmapped[i], bresp));
    end

    // write and read of one register in the same cycle: the write goes first
    for (int i = 0; i < 4; i++) begin
      logic [31:0] data;
      data = random_range(1, 5);
      axi_access(1'b1, 1'b1, REG_WINDOW, data, 4'hF, REG_WINDOW, bresp, rresp, value, dropped);
      if (bresp != RESP_OKAY || rresp != RESP_OKAY) error("write and read together refused");
      if (value != data) error($sformatf("read together with a write returned %08h, expected %08h", value, data));
      data = random_range(8, 500);
      axi_access(1'b1, 1'b1, REG_LATENCY, data, 4'hF, REG_LATENCY, bresp, rresp, value, dropped);
      if (value != data) error($sformatf("read together with a write returned %08h, expected %08h", value, data));
    end
    configure(WINDOW, random_range(8, 40));

    // CLEAR_COUNT while events complete
    data_mode     = DATA_SPARSE;
    empty_percent = 60;
    start_run();
    ready_percent  = 80;
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 50;
    traffic_for(6, 800);
    wait_cycles(random_range(0, 30));
    in_flight = model.pending.size() + (model.stage != RX_HEADER0 ? 1 : 0);
    model.clear_counts();
    reg_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR);
    reg_expect(REG_CTRL, CTRL_RUN, "CTRL after CLEAR_COUNT");

    // BIST start while running is rejected and changes nothing
    reg_write(REG_CTRL, CTRL_RUN | CTRL_BIST);
    repeat (20) begin
      status_read(value);
      if (value[5]) break;
    end
    if (!value[5]) error("BIST start with RUN_EN = 1 not rejected");
    if (value[2]) error("BIST running after a rejected start");
    reg_expect(REG_CTRL, CTRL_RUN, "CTRL after a rejected BIST start");
    traffic_for(4, 800);
    wait_idle(30);

    // an event counts after the clear only if it completed after it
    reg_read(REG_EVENT_COUNT, value);
    if (value > model.events_done || value + in_flight < model.events_done)
      error($sformatf("EVENT_COUNT %0d after CLEAR_COUNT: %0d events delivered since, %0d were in flight", value,
                      model.events_done, in_flight));
    reg_read(REG_RULE_COUNT, value);
    if (value > model.rule_done) error($sformatf("RULE_COUNT %0d above %0d", value, model.rule_done));

    // BIST start with RUN_EN = 0 and events held is rejected
    reg_write(REG_CTRL, CTRL_RUN);
    ready_percent = 0;
    traffic       = TRAFFIC_LEGAL;
    traffic_for(2, 600);
    traffic = TRAFFIC_OFF;
    wait_cycles(200);
    set_run(1'b0);
    reg_write(REG_CTRL, CTRL_BIST);
    repeat (20) begin
      reg_read(REG_CTRL, value);
      if (!value[1]) break;
    end
    if (value[1]) error("BIST_START still set after a rejected start");
    status_read(value);
    if (!value[5] || value[2] || value[3]) error($sformatf("STATUS %08h after a BIST start with events held", value));
    ready_percent = 100;
    wait_idle(30);
    reg_read(REG_EVENT_COUNT, value);
    if (value > model.events_done) error($sformatf("EVENT_COUNT %0d above %0d events", value, model.events_done));
    reg_write(REG_CTRL, CTRL_CLEAR);
    model.clear_counts();
    check_counts(1'b1);
  endtask

  // BIST_START in the write that clears RUN_EN, with accepts sampled before
  // trg_busy rises: a start that finds one of them queued is rejected
  task automatic bist_race_phase();
    logic [31:0] value;
    logic [31:0] status_before;
    logic [31:0] control;
    logic [31:0] fail_before;
    longint      numbered_before;
    longint      write_crossing;
    longint      running_seen;
    bit          completed;
    bit          shown_taken;
    int          met;
    met = 0;
    for (int trial = 0; trial < 4; trial++) begin
      start_run();
      wait_crossings(40);
      status_read(status_before);
      reg_read(REG_BIST_FAIL, fail_before);
      numbered_before = numbered;
      write_crossing  = crossing;
      model.loss_open = 1'b1;
      reg_write(REG_CTRL, CTRL_BIST);
      traffic = TRAFFIC_LIST;
      for (int k = 0; k < 3; k++) accept_list.push_back(crossing + 1 + trial % 2 + k);

      // Software polls CTRL[1] and then reads STATUS. A start shown as taken,
      // by STATUS[2] or by CTRL[1] at 0 with STATUS[5] clear, must not be
      // rejected afterwards.
      shown_taken = 1'b0;
      repeat (4) begin
        status_read(value);
        if (value[2] && !value[5]) shown_taken = 1'b1;
        reg_read(REG_CTRL, control);
        status_read(value);
        if (!control[1] && !value[5]) shown_taken = 1'b1;
      end
      wait_crossings(8);
      traffic         = TRAFFIC_OFF;
      model.loss_open = 1'b0;
      model.bist_begin();
      if (numbered > numbered_before) begin
        repeat (40) begin
          status_read(value);
          if (!value[2]) break;
        end
        if (!value[5] || value[2])
          error($sformatf("STATUS %08h after a BIST start that met a queued accept", value));
        if (shown_taken) error("BIST start shown as taken, then rejected at the second check");
        if (value[4:3] !== status_before[4:3])
          error($sformatf("STATUS %08h after a rejected BIST start, %08h before it", value, status_before));
        reg_expect(REG_BIST_FAIL, fail_before, "BIST_FAIL after a rejected BIST start");
        reg_expect(REG_CTRL, 32'd0, "CTRL after a rejected BIST start");
        met++;
      end else begin
        bist_wait(running_seen, completed);
      end
      start_run();
      model.bist_end(write_crossing - 2, busy_fall_crossing + 2);
      wait_idle(30);
    end
    note($sformatf("%0d of 4 BIST starts met a queued accept", met));
    if (met == 0) error("no BIST start met an accept sampled before trg_busy rose");
  endtask

  // The first accepts after BIST read crossings the test overwrote, so they
  // are lost and no reader touches the buffer for them
  task automatic bist_lost_phase(input longint running_seen);
    int     lost_before;
    longint reads_before [MACROS];
    start_run();
    model.bist_end(running_seen - 2, busy_fall_crossing + 2);
    lost_before  = model.lost_done;
    reads_before = macro_reads;
    traffic      = TRAFFIC_LIST;
    accept_list.push_back(crossing + 2);
    accept_list.push_back(crossing + 30);
    wait_crossings(35);
    wait_idle(20);
    if (model.lost_done != lost_before + 2) error("accepts right after BIST not marked DATA_LOST");
    for (int m = 0; m < DUAL_MACROS; m++) begin
      if (macro_reads[m] != reads_before[m])
        error($sformatf("BIST_FAIL bit %0d: %0d reads of the latency buffer for lost windows", m,
                        macro_reads[m] - reads_before[m]));
    end
  endtask

  // BIST between two bursts of traffic
  task automatic run_bist();
    logic [31:0] value;
    longint      running_seen;
    bit          completed;
    data_mode     = DATA_FULL;
    configure(WINDOW, random_range(8, 30));
    start_run();
    ready_percent  = 80;
    traffic        = TRAFFIC_LEGAL;
    accept_percent = 40;
    traffic_for(6, 800);
    wait_idle(30);
    bist_race_phase();
    traffic = TRAFFIC_LEGAL;
    traffic_for(4, 800);

    // rejected while running, then taken once idle
    reg_write(REG_CTRL, CTRL_RUN | CTRL_BIST);
    wait_cycles(60);
    status_read(value);
    if (!value[5]) error("BIST start during traffic not rejected");
    traffic_for(2, 600);
    wait_idle(30);
    set_run(1'b0);
    wait_cycles(20);
    configure(WINDOW, 32'd500);
    $display("FIGURE bist_window_start_ns %0.1f", $realtime);
    bist_run(running_seen, completed);
    $display("FIGURE bist_window_end_ns %0.1f", $realtime);
    status_read(value);
    if (value[5]) error("STATUS rejected bit not cleared by an accepted start");
    if (!value[3]) error("STATUS done low after BIST");

    // stuck read bits that +bist_fault names, then a clean run again
    if ($test$plusargs("bist_fault=")) begin
      bist_fault_run();
      bist_run(running_seen, completed);
      status_read(value);
      if (!value[3] || value[4] || value[5]) error($sformatf("STATUS %08h after a clean BIST", value));
    end

    bist_lost_phase(running_seen);

    // a start with RUN_EN = 0 and events held is rejected
    ready_percent = 0;
    traffic       = TRAFFIC_LIST;
    accept_list.push_back(crossing + 3);
    wait_crossings(40);
    set_run(1'b0);
    reg_write(REG_CTRL, CTRL_BIST);
    repeat (20) begin
      reg_read(REG_CTRL, value);
      if (!value[1]) break;
    end
    status_read(value);
    if (!value[5] || value[2]) error($sformatf("STATUS %08h after a BIST start with events held", value));
    ready_percent = 100;
    wait_idle(20);

    // second burst from fresh crossings
    set_run(1'b0);
    configure(WINDOW, random_range(8, 30));
    start_run();
    wait_crossings(40);
    traffic = TRAFFIC_LEGAL;
    traffic_for(6, 800);
    wait_idle(30);
    check_counts(1'b0);
  endtask

  // Stuck read bits, a clean run, lost windows, then traffic
  task automatic run_bist_fault();
    logic [31:0] value;
    longint      running_seen;
    bit          completed;
    configure(WINDOW, 32'd500);
    bist_fault_run();
    bist_run(running_seen, completed);
    status_read(value);
    if (!value[3] || value[4] || value[5]) error($sformatf("STATUS %08h after a clean BIST", value));
    bist_lost_phase(running_seen);

    // fresh crossings
    set_run(1'b0);
    configure(WINDOW, random_range(8, 30));
    start_run();
    wait_crossings(40);
    traffic = TRAFFIC_LEGAL;
    traffic_for(4, 800);
    wait_idle(30);
    check_counts(1'b0);
  endtask

  // Power virus: full toggle, tightest legal accepts, link always ready
  task automatic run_workload();
    realtime window_start;
    int      periods;
    periods = 6;
    data_mode = DATA_TOGGLE;
    configure(WINDOW, 32'd40);
    start_run();
    wait_crossings(50);
    ready_percent = 100;
    measure_on    = 1'b1;
    traffic       = TRAFFIC_TIGHT;
    tight_base    = crossing + 2;
    wait_crossings(2);
    window_start = $realtime;
    wait_crossings(240 * periods - 139);
    traffic = TRAFFIC_OFF;
    wait_idle(30);
    measure_on = 1'b0;
    if (model.lost_done != 0) error("workload events lost");
    check_counts(1'b0);
    $display("FIGURE power_window_start_ns %0.1f", window_start);
    $display("FIGURE power_window_end_ns %0.1f", last_beat_time);
    $display("FIGURE readout_beats_per_cycle %0.4f", measure_cycles == 0 ? 0.0 : real'(measure_beats) / real'(measure_cycles));
    $display("FIGURE accept_to_first_beat_worst_cycles %0.1f", latency_worst);
    if (measure_beats != measure_cycles) error($sformatf("readout took %0d cycles for %0d beats", measure_cycles, measure_beats));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_core));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    repeat (4) void'(random32());
    bx_phase = (random32() % 24000) / 1000.0 + 1.5;
    note($sformatf("seed %0d, clk_core %0.3f ns, clk_bx phase %0.3f ns", seed, period_core, bx_phase));
    limit_ns = 1_500_000.0;

    fork
      begin
        #(limit_ns);
        error("watchdog: run did not finish");
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "full":         run_full();
      "sparse":       run_sparse();
      "overlap":      run_overlap();
      "rules":        run_rules();
      "backpressure": run_backpressure();
      "reset_bx":     run_reset_bx();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_all":    run_reset_all();
      "axi":          run_axi();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "workload":     run_workload();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    if (model.stage != RX_HEADER0 || ro_valid)
      error($sformatf("readout stopped inside an event: ro_valid %0b, %0d beats of event %0d received", ro_valid,
                      model.event_beats, model.current == null ? -1 : int'(model.current.number)));
    if (model.first_write_seen > -1000)
      note($sformatf("crossing address 0 was the crossing %0d edges after rst_bx_n was sampled high",
                     model.first_write_seen));
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("%0d events, %0d lost, %0d aborted, %0d accepts numbered", model.events_done, model.lost_done,
                   model.aborted_done, numbered));
    if (model.reset_numbered > 0)
      note($sformatf("%0d accepts numbered while rst_core_n was low", model.reset_numbered));
    finish_run();
  end

endmodule
