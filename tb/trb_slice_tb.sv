// ----------------------------------------------------------------------------
// trb_slice_tb.sv    Self-checking testbench of trb_slice at its ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ============================================================================
// Frame
// ============================================================================

// The slice stands at dut.u_slice0, the path it has inside trb_top, so that
// the top's bench and this one test the same instance
module trb_slice_frame
  import trb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_bx,
  input  logic                    rst_core_n,
  input  logic                    rst_bx_n,
  input  logic [127:0]            bx_obj,
  input  logic [AW-1:0]           bx_waddr,
  input  logic                    bx_wen,
  input  logic                    acc_valid,
  input  logic [AW-1:0]           acc_addr,
  input  logic [2:0]              acc_len,
  input  logic                    acc_lost,
  input  logic                    acc_abort,
  output logic                    acc_ready,
  input  logic [63:0]             up_data,
  input  logic                    up_valid,
  input  logic                    up_last,
  input  logic                    up_end,
  output logic                    up_ready,
  output logic [63:0]             dn_data,
  output logic                    dn_valid,
  output logic                    dn_last,
  output logic                    dn_end,
  input  logic                    dn_ready,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [3:0]              bist_fail,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic [1:0]              slc_id,
  input  logic                    slc_end
);

  trb_slice u_slice0 (.*);

endmodule

// ============================================================================
// Bench
// ============================================================================

module trb_slice_tb;

  import trb_pkg::*;
  import trb_model::crc32_word;
  import trb_model::lost_mask;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // March C- is 10 operations a word, and the engine adds four cycles a
  // macro around its BIST enable. The start and done registers may add up to
  // DONE_SLACK cycles to the derived figure.
  localparam int MARCH_OPS    = 10 * DEPTH;
  localparam int MACRO_CYCLES = MARCH_OPS + 4;
  localparam int BIST_CYCLES  = 4 * MACRO_CYCLES;
  localparam int DONE_SLACK   = 4;

  // Core edges a reset may take to show at the outputs: the slice's own
  // reset register, then the output register
  localparam int RESET_ACT = 3;

  // acc_abort is the top's clk_bx reset taken into clk_core, so it lasts at
  // least the 100 ns of a reset at the port
  localparam int ABORT_MIN = 12;

  // Beats the slice may hold beyond its staging buffers: the fragment buffer
  // of one full fragment, and a margin for the formatter's pick and output
  // stages and the chain hop with its skid buffer
  localparam int HELD_BEATS = 2 * WINDOW + 1 + 9;

  // Own limits of this bench
  localparam int READY_IDLE  = 40;
  localparam int STALL_LIMIT = 600;
  localparam int WRITE_CLEAR = 6;

  // A word held on bx_obj and bx_waddr for two edges reaches its address
  // under either pairing of address and word
  localparam int HOLD_EDGES = 2;

  // The top's builder writes a trailer, two header beats and the algorithm
  // beats before it takes the next event's fragments, and its input buffer
  // holds two beats meanwhile
  localparam int BUILDER_BEATS  = 3 + WINDOW;
  localparam int BUILDER_BUFFER = 2;

  // Pairings of a write address with an object word
  localparam int PAIR_SAME = 0;
  localparam int PAIR_NEXT = 1;

  // Loss of a fragment under acc_abort
  localparam int LOSS_NONE = 0;
  localparam int LOSS_MAY  = 1;
  localparam int LOSS_MUST = 2;

  localparam realtime NEVER = 1.0e15;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                    clk_core   = 1'b0;
  logic                    clk_bx     = 1'b0;
  logic                    rst_core_n = 1'b0;
  logic                    rst_bx_n   = 1'b0;
  logic [127:0]            bx_obj     = '0;
  logic [AW-1:0]           bx_waddr   = '0;
  logic                    bx_wen     = 1'b0;
  logic                    acc_valid  = 1'b0;
  logic [AW-1:0]           acc_addr   = '0;
  logic [2:0]              acc_len    = '0;
  logic                    acc_lost   = 1'b0;
  logic                    acc_abort  = 1'b0;
  logic                    acc_ready;
  logic [63:0]             up_data    = '0;
  logic                    up_valid   = 1'b0;
  logic                    up_last    = 1'b0;
  logic                    up_end     = 1'b0;
  logic                    up_ready;
  logic [63:0]             dn_data;
  logic                    dn_valid;
  logic                    dn_last;
  logic                    dn_end;
  logic                    dn_ready   = 1'b0;
  logic                    bist_start = 1'b0;
  logic                    bist_done;
  logic [3:0]              bist_fail;
  logic                    scan_en    = 1'b0;
  logic                    test_mode  = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in    = '0;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic [1:0]              slc_id     = '0;
  logic                    slc_end    = 1'b0;

  trb_slice_frame dut (.*);

  // ==========================================================================
  // Expected traffic of one accept
  // ==========================================================================

  class slice_event;
    int          number;
    longint      acc_edge;
    int          addr;
    int          len;
    bit          lost;
    logic [63:0] own_same[$];
    logic [63:0] own_next[$];
    bit [1:0]    pairs     = 2'b11;
    logic [63:0] lost_beat;
    int          loss      = 0;
    bit          exact     = 1'b0;
    bit          decided   = 1'b0;
    bit          took_lost = 1'b0;
    int          own_pos   = 0;
    logic [63:0] up_data[$];
    bit          up_last[$];
    bit          up_end[$];
    int          up_taken  = 0;
    int          fwd_pos   = 0;
    longint      last_fwd  = 0;

    function int own_size(input int pairing);
      return pairing == PAIR_SAME ? own_same.size() : own_next.size();
    endfunction

    function logic [63:0] own_word(input int pairing, input int index);
      if (index >= own_size(pairing)) return 'x;
      return pairing == PAIR_SAME ? own_same[index] : own_next[index];
    endfunction

    // The shorter fragment while both pairings still fit
    function int own_fit();
      if (pairs == 2'b10) return own_next.size();
      if (pairs == 2'b11 && own_next.size() < own_same.size()) return own_next.size();
      return own_same.size();
    endfunction

    function int own_beats();
      if (decided) return took_lost ? 1 : own_fit();
      if (loss == LOSS_MUST) return 1;
      return own_fit();
    endfunction

    // Beats still to leave, counted low where the loss is still open
    function int own_left();
      if (!decided && loss == LOSS_MAY) return own_pos == 0 ? 1 : 0;
      return own_beats() - own_pos;
    endfunction

    function bit own_done();
      return own_pos > 0 && own_pos == own_beats();
    endfunction
  endclass

  // ==========================================================================
  // Run state
  // ==========================================================================

  string           test_name       = "full";
  int unsigned     seed            = 1;
  longint unsigned rng             = 64'h9E37_79B9_7F4A_7C15;
  real             period_core     = 8.695;
  real             period_bx       = 24.95;
  real             bx_phase        = 0.0;
  int              error_count     = 0;
  string           first_error     = "";
  bit              verbose         = 1'b0;

  // Reset and arming
  bit              armed           = 1'b0;
  bit              reset_seen      = 1'b0;
  int              core_reset_left = 16;
  int              bx_reset_left   = 6;
  int              core_low        = 0;
  int              core_quiet      = 0;
  longint          cycle           = 0;

  // Write side and the bench's images of the latency buffer, one for each
  // pairing of bx_waddr with bx_obj
  typedef logic [63:0] beat_queue[$];

  logic [127:0]    mem_same  [DEPTH];
  logic [127:0]    mem_next  [DEPTH];
  realtime         mem_ready [DEPTH];
  bit              rst_bx_seen [256];
  bit              wen_seen    [256];
  bit              booked_seen [256];
  int              addr_seen   [256];
  logic [127:0]    obj_seen    [256];
  longint          bx_edge       = 0;
  bit              write_on      = 1'b0;
  bit              write_booked  = 1'b0;
  longint          last_write    = 0;
  int              write_ptr     = 0;
  int              write_hold    = 0;
  int              hold_edges    = HOLD_EDGES;
  bit [1:0]        pairings      = 2'b11;
  bit              toggle_data   = 1'b0;
  bit              toggle_phase  = 1'b0;
  int              empty_percent = 0;
  int              fault_left    = 0;
  int              fault_addr    = 0;
  logic [127:0]    fault_data    = '0;

  // Accepts
  bit              traffic_on    = 1'b0;
  int              acc_percent   = 50;
  int              acc_gap       = 0;
  int              len_min       = WINDOW;
  int              len_max       = WINDOW;
  int              lost_percent  = 0;
  int              wrap_percent  = 0;
  int              lag_min       = 0;
  int              lag_max       = 0;
  int              targets[$];
  longint          acc_count     = 0;
  longint          lost_count    = 0;
  longint          since_acc     = 1000;
  int              tight_offsets[$];
  int              tight_due     = 0;

  // The top's broadcast and chain registers hold their last value between
  // transfers. Other runs drive random values there, which the power virus
  // does not see.
  bit              hold_idle     = 1'b0;
  slice_event      owed[$];
  slice_event      up_list[$];

  // Upstream neighbour
  int              up_frags_min  = 1;
  int              up_frags_max  = 3;
  int              up_beats_min  = 1;
  int              up_beats_max  = 2 * WINDOW + 1;
  int              up_gap        = 0;

  // Chain output
  typedef enum int {DN_ALWAYS, DN_RANDOM, DN_TOGGLE, DN_BURST, DN_STALL, DN_BUILDER} dn_mode_t;

  dn_mode_t        dn_mode       = DN_ALWAYS;
  int              dn_percent    = 100;
  int              dn_run        = 0;
  bit              dn_level      = 1'b1;
  int              stall_min     = 100;
  int              stall_max     = 300;
  int              dn_stall      = 0;
  int              dn_streak     = 0;
  int              dn_wait       = 0;
  longint          builder_end   = 0;
  int              builder_beats = 0;
  bit              hold_armed    = 1'b0;
  logic [63:0]     hold_data     = '0;
  logic            hold_last     = 1'b0;
  logic            hold_end      = 1'b0;
  bit              steady_chain  = 1'b0;
  longint          beats_own     = 0;
  longint          beats_fwd     = 0;
  realtime         last_dn_time  = 0.0;
  longint          bubble_checks = 0;
  longint          bound_checks  = 0;
  int              own_idle      = 0;
  logic [73:0]     at_edge       = '0;
  logic [73:0]     after_edge    = '0;
  logic [63:0]     edge_data     = '0;
  logic            edge_valid    = 1'b0;
  logic            edge_last     = 1'b0;
  logic            edge_end      = 1'b0;
  logic            edge_up_ready = 1'b0;

  // Abort
  int              abort_left    = 0;
  longint          aborted_lost  = 0;
  longint          aborted_kept  = 0;

  // Abort sweep. Its accepts keep to the broadcast's rule: acc_ready in the
  // cycle before, and never two cycles running.
  longint          pulse_first   = 0;
  longint          pulse_last    = -1;
  longint          sweep_from    = 0;
  int              sweep_due     = 0;
  int              sweep_slot    = 0;
  int              sweep_wait    = 0;
  longint          sweep_take    = 0;
  longint          sweep_spacing = 0;
  longint          read_end      = 0;
  bit              ready_before  = 1'b0;
  bit              valid_before  = 1'b0;
  longint          sweep_count[3];

  // BIST
  typedef enum int {BIST_NONE, BIST_RUN, BIST_DONE} bist_state_t;

  bist_state_t     bist_state    = BIST_NONE;
  bit              bist_request  = 1'b0;
  longint          bist_edge     = 0;
  logic [3:0]      bist_expect   = '0;
  logic [3:0]      bist_next     = '0;
  longint          bist_cycles   = 0;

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

  function automatic logic [63:0] random64();
    return {random32(), random32()};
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

  function automatic void note(input string text);
    $display("%0.1f ns [%s] %s", $realtime, test_name, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    longint n;
    n = 0;
    forever begin
      #((2 * n + 1) * period_core / 2.0 - $realtime);
      clk_core = 1'b1;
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
  // Write side
  // ==========================================================================

  function automatic logic [31:0] toggle_pattern(input int slice, input int index);
    return 32'hA5C3_5A3C ^ {slice[3:0], index[3:0], 24'h0F_F0_96};
  endfunction

  function automatic logic [127:0] make_crossing();
    logic [127:0] obj;
    for (int j = 0; j < 4; j++) begin
      logic [31:0] word;
      if (toggle_data) word = toggle_pattern(slc_id, j) ^ {32{toggle_phase}};
      else if (chance(empty_percent)) word = 32'd0;
      else word = random32() | (32'h1 << (random32() % 32));
      obj[32 * j +: 32] = word;
    end
    toggle_phase = !toggle_phase;
    return obj;
  endfunction

  function automatic bit reset_at(input longint e);
    return !rst_bx_seen[e % 256];
  endfunction

  // Books the write sampled at edge d. The same pairing writes the word
  // sampled at d, the next pairing the word sampled at d - 1, and either is
  // in the macro by edge d + 1. A word still held on bx_waddr
  // is not yet final, and the slice writes nothing defined while its clk_bx
  // reset is in effect, so a write near a reset leaves its word unknown.
  function automatic void resolve_write(input longint d);
    int  addr;
    bit  clear;
    bit  held;
    if (d < 2 || !wen_seen[d % 256]) return;
    addr = addr_seen[d % 256];
    if (!booked_seen[d % 256]) begin
      mem_ready[addr] = NEVER;
      return;
    end
    clear = 1'b1;
    for (longint e = d - 2; e <= d + 1; e++) if (reset_at(e)) clear = 1'b0;
    held = wen_seen[(d + 1) % 256] && addr_seen[(d + 1) % 256] == addr;
    mem_same[addr]  = obj_seen[d % 256];
    mem_next[addr]  = obj_seen[(d - 1) % 256];
    mem_ready[addr] = (clear && !held) ? $realtime : NEVER;
  endfunction

  function automatic bit writes_open();
    return write_hold > 0 || bx_edge < last_write;
  endfunction

  // Runs 1 ns after each clk_bx edge: books what the edge sampled, then
  // drives the next edge
  function automatic void bx_tick();
    bx_edge++;
    rst_bx_seen[bx_edge % 256] = rst_bx_n;
    wen_seen[bx_edge % 256]    = bx_wen;
    booked_seen[bx_edge % 256] = write_booked;
    addr_seen[bx_edge % 256]   = int'(bx_waddr);
    obj_seen[bx_edge % 256]    = bx_obj;
    if (verbose) note($sformatf("bx edge %0d rst %0b wen %0b addr %0d obj %032h", bx_edge, rst_bx_n, bx_wen, bx_waddr, bx_obj));
    resolve_write(bx_edge - 1);

    if (bx_reset_left > 0) begin
      rst_bx_n = 1'b0;
      bx_reset_left--;
    end else begin
      rst_bx_n = 1'b1;
    end

    if (fault_left > 0) begin
      bx_wen       = 1'b1;
      bx_waddr     = AW'(fault_addr);
      bx_obj       = fault_data;
      write_booked = 1'b0;
      fault_left--;
    end else if (write_hold > 0) begin
      write_hold--;
    end else if (write_on) begin
      mem_ready[write_ptr] = NEVER;
      bx_wen       = 1'b1;
      bx_waddr     = AW'(write_ptr);
      bx_obj       = make_crossing();
      write_booked = 1'b1;
      last_write   = bx_edge + hold_edges + 1;
      write_hold   = hold_edges - 1;
      write_ptr    = (write_ptr + 1) % DEPTH;
    end else begin
      bx_wen       = 1'b0;
      bx_waddr     = AW'(random32());
      bx_obj       = {random64(), random64()};
      write_booked = 1'b0;
    end
  endfunction

  always @(posedge clk_bx) begin
    #1;
    bx_tick();
  end

  // ==========================================================================
  // Expected fragments
  // ==========================================================================

  function automatic logic [63:0] lost_beat(input int slice);
    return {~crc32_word(32'hFFFF_FFFF, lost_mask(slice)), lost_mask(slice)};
  endfunction

  // Mask word, present objects in crossing then object order, CRC, pad. A
  // slice east of this one sees its own toggle pattern in the same crossings.
  function automatic beat_queue fragment_beats(input int slice, input int pairing, input int addr, input int len);
    beat_queue   beats;
    logic [31:0] words[$];
    logic [31:0] mask;
    logic [31:0] crc;
    logic [31:0] objects[$];
    mask = {slice[1:0], 30'd0};
    for (int c = 0; c < len; c++) begin
      for (int j = 0; j < 4; j++) begin
        logic [31:0] word;
        word = pairing == PAIR_SAME ? mem_same[(addr + c) % DEPTH][32 * j +: 32] : mem_next[(addr + c) % DEPTH][32 * j +: 32];
        if (slice != slc_id) word = word ^ toggle_pattern(slc_id, j) ^ toggle_pattern(slice, j);
        if (word != 32'd0) begin
          mask[4 * c + j] = 1'b1;
          objects.push_back(word);
        end
      end
    end
    crc = crc32_word(32'hFFFF_FFFF, mask);
    words.push_back(mask);
    foreach (objects[i]) begin
      crc = crc32_word(crc, objects[i]);
      words.push_back(objects[i]);
    end
    words.push_back(~crc);
    if (words.size() % 2 == 1) words.push_back(32'd0);
    for (int i = 0; i < words.size(); i += 2) beats.push_back({words[i + 1], words[i]});
    return beats;
  endfunction

  function automatic void build_fragment(input slice_event ev);
    ev.own_same = fragment_beats(slc_id, PAIR_SAME, ev.addr, ev.len);
    ev.own_next = fragment_beats(slc_id, PAIR_NEXT, ev.addr, ev.len);
  endfunction

  // Fragments of the slices east of this one, forwarded unchanged. Under
  // toggle data they are the fragments those slices make of the same window.
  function automatic void build_upstream(input slice_event ev);
    int frags;
    if (toggle_data && !ev.lost && slc_id < 3) begin
      for (int slice = slc_id + 1; slice < 4; slice++) begin
        beat_queue beats;
        beats = fragment_beats(slice, PAIR_SAME, ev.addr, ev.len);
        foreach (beats[b]) begin
          ev.up_data.push_back(beats[b]);
          ev.up_last.push_back(b == beats.size() - 1);
          ev.up_end.push_back(b == beats.size() - 1 && slice == 3);
        end
      end
      return;
    end
    frags = random_range(up_frags_min, up_frags_max);
    for (int f = 0; f < frags; f++) begin
      int beats;
      beats = random_range(up_beats_min, up_beats_max);
      for (int b = 0; b < beats; b++) begin
        ev.up_data.push_back(random64());
        ev.up_last.push_back(b == beats - 1);
        ev.up_end.push_back(b == beats - 1 && f == frags - 1);
      end
    end
  endfunction

  function automatic bit window_ready(input int addr, input int len);
    for (int c = 0; c < len; c++) begin
      int x;
      x = (addr + c) % DEPTH;
      if (mem_ready[x] > $realtime) return 1'b0;
      if (write_on && ((x - write_ptr + DEPTH) % DEPTH) < WRITE_CLEAR) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit pick_window(output int addr, output int len);
    len = random_range(len_min, len_max);

    // words a test wants read back, as many in one window as are ready
    while (targets.size() > 0) begin
      addr = targets[0];
      for (int l = len; l > 0; l--) begin
        if (window_ready(addr, l)) begin
          len = l;
          while (targets.size() > 0 && ((targets[0] - addr + DEPTH) % DEPTH) < len) void'(targets.pop_front());
          return 1'b1;
        end
      end
      if (mem_ready[addr] < NEVER) break;
      void'(targets.pop_front());
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (lag_max > 0) addr = (write_ptr - WRITE_CLEAR - len - random_range(lag_min, lag_max) + 2 * DEPTH) % DEPTH;
      else if (chance(wrap_percent)) addr = DEPTH - random_range(1, len);
      else addr = random_range(0, DEPTH - 1);
      if (window_ready(addr, len)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Core side
  // ==========================================================================

  function automatic bit next_ready();
    case (dn_mode)
      DN_RANDOM: return chance(dn_percent);
      DN_TOGGLE: return !dn_ready;
      DN_BURST, DN_STALL: begin
        if (dn_run == 0) begin
          dn_level = !dn_level;
          if (dn_mode == DN_STALL) dn_run = dn_level ? random_range(20, 100) : random_range(stall_min, stall_max);
          else dn_run = dn_level ? random_range(1, 12) : random_range(1, 8);
        end
        dn_run--;
        return dn_level;
      end
      DN_BUILDER: return !(builder_beats >= BUILDER_BUFFER && cycle + 1 <= builder_end);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void flush_core();
    owed.delete();
    up_list.delete();
    hold_armed = 1'b0;
    if (bist_state != BIST_NONE) note("core reset: BIST result and test cleared");
    bist_state = BIST_NONE;
  endfunction

  function automatic string pairing_name(input bit [1:0] pairs);
    case (pairs)
      2'b01:   return "bx_waddr with the word sampled at the same edge";
      2'b10:   return "bx_waddr with the word sampled one edge earlier";
      default: return "either pairing";
    endcase
  endfunction

  function automatic void check_beat();
    slice_event ev;
    logic [63:0] expect_data;
    bit          expect_last;
    bit          expect_end;
    if (owed.size() == 0) begin
      error($sformatf("dn beat %016h with no fragment owed", edge_data));
      return;
    end
    ev = owed[0];

    // own fragment first, under each pairing that fitted every beat so far
    if (!ev.own_done()) begin
      if (ev.own_pos == 0) begin
        ev.decided   = 1'b1;
        ev.took_lost = ev.loss == LOSS_MUST || (ev.loss == LOSS_MAY && edge_data[31:0] == lost_mask(slc_id));
        ev.pairs     = ev.pairs & pairings;
        if (ev.took_lost && !ev.lost) aborted_lost++;
        if (!ev.took_lost && ev.loss == LOSS_MAY) aborted_kept++;
      end
      if (ev.took_lost) begin
        expect_data = ev.lost_beat;
        expect_last = 1'b1;
        expect_end  = slc_end;
        if (edge_data != expect_data || edge_last != expect_last || edge_end != expect_end)
          error($sformatf("accept %0d (addr %0d len %0d lost %0b): lost beat is %016h last %0b end %0b, expected %016h last %0b end %0b",
                          ev.number, ev.addr, ev.len, ev.lost, edge_data, edge_last, edge_end, expect_data, expect_last,
                          expect_end));
      end else begin
        bit [1:0] fits;
        int       shown;
        fits = '0;
        for (int pairing = PAIR_SAME; pairing <= PAIR_NEXT; pairing++)
          if (ev.pairs[pairing] && ev.own_pos < ev.own_size(pairing) && edge_data == ev.own_word(pairing, ev.own_pos) &&
              edge_last == (ev.own_pos == ev.own_size(pairing) - 1) && edge_end == (edge_last && slc_end))
            fits[pairing] = 1'b1;
        if (fits == '0) begin
          shown       = ev.pairs[PAIR_SAME] ? PAIR_SAME : PAIR_NEXT;
          expect_data = ev.own_word(shown, ev.own_pos);
          expect_last = ev.own_pos == ev.own_size(shown) - 1;
          expect_end  = expect_last && slc_end;
          error($sformatf("accept %0d (addr %0d len %0d lost %0b): own beat %0d is %016h last %0b end %0b, expected %016h last %0b end %0b (%s)",
                          ev.number, ev.addr, ev.len, ev.lost, ev.own_pos, edge_data, edge_last, edge_end, expect_data,
                          expect_last, expect_end, pairing_name(ev.pairs)));
        end else begin
          ev.pairs = fits;
          if ((pairings & fits) != pairings)
            note($sformatf("accept %0d decides the write pairing: %s", ev.number, pairing_name(pairings & fits)));
          pairings &= fits;
        end
      end
      ev.own_pos++;
      beats_own++;
      if (ev.own_done() && slc_end) void'(owed.pop_front());
      return;
    end

    // then the upstream beats up to up_end
    if (ev.fwd_pos >= ev.up_taken) begin
      error($sformatf("accept %0d: dn beat %016h forwarded before the slice took it from up_", ev.number, edge_data));
      return;
    end
    if (steady_chain && ev.fwd_pos > 0 && dn_streak > 3 && cycle != ev.last_fwd + 1)
      error($sformatf("accept %0d: forwarded beat %0d came %0d cycles after the one before", ev.number, ev.fwd_pos,
                      cycle - ev.last_fwd));
    if (steady_chain && ev.fwd_pos > 0) bubble_checks++;
    if (edge_data != ev.up_data[ev.fwd_pos] || edge_last != ev.up_last[ev.fwd_pos] || edge_end != ev.up_end[ev.fwd_pos])
      error($sformatf("accept %0d: forwarded beat %0d is %016h last %0b end %0b, expected %016h last %0b end %0b",
                      ev.number, ev.fwd_pos, edge_data, edge_last, edge_end, ev.up_data[ev.fwd_pos],
                      ev.up_last[ev.fwd_pos], ev.up_end[ev.fwd_pos]));
    ev.last_fwd = cycle;
    ev.fwd_pos++;
    beats_fwd++;
    if (ev.fwd_pos == ev.up_data.size()) void'(owed.pop_front());
  endfunction

  function automatic int own_outstanding();
    int n;
    n = 0;
    foreach (owed[i]) if (!owed[i].own_done()) n++;
    return n;
  endfunction

  // With the chain stalled long enough for every stage to fill, acc_ready
  // high means one staging buffer at most is in use, so every older fragment
  // has left staging and must fit in the stages behind it
  function automatic void check_ready_bound();
    int held;
    int newest;
    newest = -1;
    foreach (owed[i]) if (!owed[i].own_done()) newest = i;
    held = 0;
    foreach (owed[i]) if (i != newest && !owed[i].own_done()) held += owed[i].own_left();
    bound_checks++;
    if (held > HELD_BEATS)
      error($sformatf("acc_ready high with %0d beats of older fragments held behind the staging buffers (at most %0d fit)",
                      held, HELD_BEATS));
  endfunction

  function automatic void check_outputs();
    // a reset must have acted before any output is judged
    if (core_low >= RESET_ACT) begin
      if (dn_valid) error("dn_valid high during core reset");
      if (up_ready) error("up_ready high during core reset");
      if (bist_done) error("bist_done high during core reset");
      return;
    end
    if (!reset_seen) return;

    if (dn_valid && owed.size() == 0 && core_low == 0)
      error($sformatf("dn_valid high with no fragment owed (data %016h)", dn_data));

    // staging free again once the slice is idle
    if (core_quiet > 8 && own_idle >= READY_IDLE && bist_state != BIST_RUN && !acc_ready)
      error($sformatf("acc_ready low %0d cycles after the last own fragment left", own_idle));
    if (acc_ready && dn_stall >= 60 && since_acc >= 5 && core_quiet > 8) check_ready_bound();

    // BIST
    case (bist_state)
      BIST_NONE: if (bist_done && core_low == 0 && core_quiet > 0) error("bist_done high with no test finished since reset");
      BIST_RUN: begin
        if (cycle == bist_edge + 3 && bist_done) begin
          error("bist_done still high three cycles after bist_start");
        end else if (cycle > bist_edge + 3 && bist_done) begin
          bist_cycles = cycle - bist_edge;
          if (bist_cycles < BIST_CYCLES || bist_cycles > BIST_CYCLES + DONE_SLACK)
            error($sformatf("bist_done after %0d cycles, expected %0d to %0d", bist_cycles, BIST_CYCLES,
                            BIST_CYCLES + DONE_SLACK));
          else note($sformatf("bist_done after %0d cycles, bist_fail %04b", bist_cycles, bist_fail));
          $display("FIGURE bist_cycles %0d", bist_cycles);
          bist_state = BIST_DONE;
          if (bist_fail != bist_expect) error($sformatf("bist_fail %04b at done, expected %04b", bist_fail, bist_expect));
        end else if (cycle > bist_edge + BIST_CYCLES + DONE_SLACK) begin
          error($sformatf("bist_done not high %0d cycles after bist_start", cycle - bist_edge));
          bist_state = BIST_NONE;
        end
      end
      BIST_DONE: begin
        if (!bist_done) begin
          error("bist_done fell with no start or reset");
          bist_state = BIST_NONE;
        end else if (bist_fail != bist_expect) begin
          error($sformatf("bist_fail changed to %04b while done, expected %04b", bist_fail, bist_expect));
          bist_expect = bist_fail;
        end
      end
      default: ;
    endcase
  endfunction

  // A window whose reads are still to be issued, or are queued behind
  // another window, is lost under acc_abort. Reads run from the edge that
  // takes acc_valid, one a cycle, so a window is wholly read and staged at
  // the latest WINDOW + 4 cycles after its own reads could have ended.
  function automatic void mark_abort(input slice_event ev, input longint abort_edge);
    longint late;
    if (ev.exact) return;
    late = abort_edge - ev.acc_edge;
    if (late <= ev.len - 2) ev.loss = LOSS_MUST;
    else if (late <= ev.len + WINDOW + 4 && ev.loss == LOSS_NONE) ev.loss = LOSS_MAY;
  endfunction

  // A window is read from the edge that takes it, or from the edge after the
  // last read of the window ahead of it, one crossing a cycle. A pulse from
  // its take to its last read finds it taken, queued or reading, so the
  // fragment must come out lost. Its data is still on the way to staging for
  // two more edges, and either outcome is taken there.
  function automatic int pulse_loss(input longint take, input longint last_read);
    if (pulse_last < take || pulse_first > last_read + 2) return LOSS_NONE;
    if (pulse_first <= last_read) return LOSS_MUST;
    return LOSS_MAY;
  endfunction

  function automatic void send_sweep();
    slice_event ev;
    longint     first_read;
    send_accept();
    if (!acc_valid) begin
      error("abort sweep: no written window to read");
      sweep_due = 0;
      return;
    end
    ev            = owed[$];
    ev.exact      = 1'b1;
    first_read    = ev.acc_edge > read_end ? ev.acc_edge : read_end + 1;
    read_end      = first_read + ev.len - 1;
    ev.loss       = pulse_loss(ev.acc_edge, read_end);
    sweep_count[ev.loss]++;
    sweep_spacing = ev.acc_edge - sweep_take;
    sweep_take    = ev.acc_edge;
    sweep_due--;
    if (verbose) note($sformatf("sweep accept %0d take %0d reads to %0d pulse %0d..%0d loss %0d", ev.number,
                                ev.acc_edge, read_end, pulse_first, pulse_last, ev.loss));
  endfunction

  function automatic void send_accept();
    slice_event ev;
    int         addr;
    int         len;
    bit         lost;
    lost = chance(lost_percent);
    if (lost) begin
      addr = random_range(0, DEPTH - 1);
      len  = random_range(1, WINDOW);
    end else if (!pick_window(addr, len)) begin
      return;
    end
    ev = new;
    ev.number    = int'(acc_count);
    ev.acc_edge  = cycle + 1;
    ev.addr      = addr;
    ev.len       = len;
    ev.lost      = lost;
    ev.lost_beat = lost_beat(slc_id);
    ev.loss      = (lost || acc_abort) ? LOSS_MUST : LOSS_NONE;
    if (!lost) build_fragment(ev);
    if (!slc_end) build_upstream(ev);
    owed.push_back(ev);
    if (!slc_end) up_list.push_back(ev);
    acc_valid = 1'b1;
    acc_addr  = AW'(addr);
    acc_len   = 3'(len);
    acc_lost  = lost;
    acc_count++;
    if (lost) lost_count++;
    since_acc = 0;
    own_idle  = 0;
    if (verbose) note($sformatf("accept %0d addr %0d len %0d lost %0b abort %0b", ev.number, addr, len, lost, acc_abort));
  endfunction

  function automatic void drive_upstream(input bit up_take);
    slice_event ev;
    if (up_valid && !up_take && core_low == 0 && rst_core_n) return;
    up_valid = 1'b0;
    if (!hold_idle) begin
      up_data = random64();
      up_last = random32() % 2;
      up_end  = random32() % 2;
    end
    if (up_list.size() == 0 || core_low > 0 || !rst_core_n || chance(up_gap)) return;
    ev = up_list[0];
    up_valid = 1'b1;
    up_data  = ev.up_data[ev.up_taken];
    up_last  = ev.up_last[ev.up_taken];
    up_end   = ev.up_end[ev.up_taken];
  endfunction

  // Runs 1 ns after each clk_core edge: judges the outputs of the cycle that
  // began at the edge, then drives the inputs for the next edge
  function automatic void core_tick();
    bit dn_take;
    bit up_take;
    bit may_send;
    cycle++;
    core_low   = rst_core_n ? 0 : core_low + 1;
    core_quiet = rst_core_n ? core_quiet + 1 : 0;

    // transfers at this edge
    dn_take = reset_seen && edge_valid && dn_ready;
    up_take = reset_seen && up_valid && edge_up_ready;
    if (verbose)
      note($sformatf("cycle %0d acc_ready %0b | dn %0b%0b %016h l%0b e%0b | up %0b%0b %016h l%0b e%0b", cycle, acc_ready,
                     dn_valid, dn_ready, dn_data, dn_last, dn_end, up_valid, up_ready, up_data, up_last, up_end));
    if (dn_take) check_beat();
    if (dn_take) last_dn_time = $realtime;

    // the builder's header work after each event, while an accept is owed
    if (dn_take && edge_end) begin
      builder_end   = owed.size() > 0 ? cycle + BUILDER_BUFFER + BUILDER_BEATS : 0;
      builder_beats = 0;
    end else if (dn_take && cycle <= builder_end) begin
      builder_beats++;
    end
    if (up_take && up_list.size() > 0) begin
      up_list[0].up_taken++;
      if (up_list[0].up_taken == up_list[0].up_data.size()) void'(up_list.pop_front());
    end

    // a beat offered and not taken is offered again unchanged
    if (hold_armed && core_low == 0 && (!edge_valid || edge_data != hold_data || edge_last != hold_last || edge_end != hold_end))
      error($sformatf("stalled dn beat %016h last %0b end %0b changed to valid %0b %016h last %0b end %0b", hold_data,
                      hold_last, hold_end, edge_valid, edge_data, edge_last, edge_end));
    hold_armed = reset_seen && edge_valid && !dn_ready && core_low == 0;
    hold_data  = edge_data;
    hold_last  = edge_last;
    hold_end   = edge_end;

    if (core_low == RESET_ACT) begin
      flush_core();
      reset_seen = 1'b1;
    end
    check_outputs();

    // idle and stall counters
    own_idle  = (own_outstanding() == 0 && since_acc > 0 && core_low == 0 && bist_state != BIST_RUN) ? own_idle + 1 : 0;
    dn_stall  = dn_ready ? 0 : dn_stall + 1;
    dn_streak = dn_ready ? dn_streak + 1 : 0;
    dn_wait   = (owed.size() == 0 || dn_take || !dn_ready) ? 0 : dn_wait + 1;
    if (dn_wait > STALL_LIMIT && bist_state != BIST_RUN) begin
      error($sformatf("no dn beat for %0d cycles with dn_ready high and %0d accepts owed", dn_wait, owed.size()));
      finish_run();
    end
    since_acc++;

    // core reset
    if (core_reset_left > 0) begin
      rst_core_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_core_n = 1'b1;
    end

    // accept broadcast: only after a cycle that showed acc_ready
    acc_valid = 1'b0;
    if (!hold_idle) begin
      acc_addr = AW'(random32());
      acc_len  = 3'(random32());
      acc_lost = random32() % 2;
    end
    if (abort_left > 0) begin
      acc_abort = 1'b1;
      abort_left--;
    end else begin
      acc_abort = cycle + 1 >= pulse_first && cycle + 1 <= pulse_last;
    end
    if (acc_abort) begin
      foreach (owed[i]) if (owed[i].own_pos == 0) mark_abort(owed[i], cycle + 1);
    end
    may_send = armed && traffic_on && rst_core_n && core_reset_left == 0 && core_quiet >= 4 && acc_ready &&
               bist_state != BIST_RUN && !bist_request && since_acc > acc_gap;
    if (may_send && tight_offsets.size() > 0) begin
      if (tight_due > 0) begin
        send_accept();
        if (acc_valid) tight_due--;
      end
    end else if (may_send && chance(acc_percent)) begin
      send_accept();
    end

    // abort sweep, the second accept at a later legal cycle
    if (sweep_due > 0 && cycle >= sweep_from && ready_before && !valid_before && !acc_valid) begin
      if (sweep_wait == 0) send_sweep();
      else sweep_wait--;
      if (acc_valid) sweep_wait = sweep_slot;
    end
    ready_before = acc_ready;
    valid_before = acc_valid;

    drive_upstream(up_take);
    dn_ready = next_ready();

    // BIST start, one cycle
    bist_start = 1'b0;
    if (bist_request && rst_core_n && core_reset_left == 0) begin
      bist_start   = 1'b1;
      bist_request = 1'b0;
      bist_state   = BIST_RUN;
      bist_edge    = cycle + 1;
      bist_expect  = bist_next;
    end
  endfunction

  function automatic logic [73:0] output_word();
    return {acc_ready, up_ready, dn_data, dn_valid, dn_last, dn_end, bist_done, bist_fail};
  endfunction

  // Every output comes from a register, so what the bench read just after
  // an edge must still stand at the next edge
  always @(posedge clk_core) begin
    at_edge       = output_word();
    edge_data     = dn_data;
    edge_valid    = dn_valid;
    edge_last     = dn_last;
    edge_end      = dn_end;
    edge_up_ready = up_ready;
    #1;
    if (reset_seen && at_edge != after_edge)
      error($sformatf("outputs changed between edges: %019h after the last edge, %019h at this one", after_edge, at_edge));
    after_edge = output_word();
    core_tick();
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_crossings(input int count);
    repeat (count) @(posedge clk_bx);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((owed.size() > 0 || acc_valid) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (owed.size() > 0) error($sformatf("%0d accepts still owed after %0d cycles", owed.size(), limit));
    wait_cycles(4);
  endtask

  task automatic traffic_for(input int count, input int limit);
    longint target;
    int     waited;
    target  = acc_count + count;
    waited  = 0;
    traffic_on = 1'b1;
    while (acc_count < target && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    traffic_on = 1'b0;
    if (acc_count < target) error($sformatf("only %0d of %0d accepts sent in %0d cycles", count - (target - acc_count),
                                            count, limit));
  endtask

  task automatic core_reset(input int cycles);
    core_reset_left = cycles;
    while (core_reset_left > 0) wait_cycles(1);
    wait_cycles(RESET_ACT + 2);
  endtask

  task automatic power_up();
    core_reset_left = random_range(16, 24);
    bx_reset_left   = random_range(6, 8);
    while (core_reset_left > 0 || bx_reset_left > 0) wait_cycles(1);
    wait_crossings(2);
    write_on = 1'b1;
    wait_cycles(8);
    armed = 1'b1;
  endtask

  // Wait until every address holds a known word
  task automatic fill_buffer();
    int known;
    do begin
      wait_crossings(16);
      known = 0;
      for (int x = 0; x < DEPTH; x++) if (mem_ready[x] <= $realtime) known++;
    end while (known < DEPTH - WRITE_CLEAR - 2);
  endtask

  // Port A idle for a whole crossing and the data path empty before a start
  task automatic bist_prepare();
    traffic_on = 1'b0;
    wait_drained(4000);
    write_on = 1'b0;
    while (writes_open()) wait_crossings(1);
    wait_crossings(2);
    for (int x = 0; x < DEPTH; x++) mem_ready[x] = NEVER;
  endtask

  task automatic bist_run(input logic [3:0] expect_fail, input int fault_macro, input int reset_at,
                         input bit figures = 1'b0);
    bist_prepare();
    bist_next    = expect_fail;
    bist_request = 1'b1;
    while (bist_state != BIST_RUN) wait_cycles(1);
    if (figures) $display("FIGURE bist_window_start_ns %0.1f", $realtime);
    note($sformatf("bist_start, fault in macro %0d, core reset at %0d", fault_macro, reset_at));

    // A port-A write in the middle of a macro's test, which the top never
    // makes, corrupts one word that March C- reads again in the same macro
    if (fault_macro >= 0) begin
      while (cycle < bist_edge + fault_macro * MACRO_CYCLES + MARCH_OPS / 2) wait_cycles(1);
      fault_addr = 64 + random_range(0, 15);
      fault_data = {4{32'h5A3C_96A5}};
      fault_left = 3;
      while (fault_left > 0) wait_crossings(1);
    end

    if (reset_at >= 0) begin
      while (cycle < bist_edge + reset_at) wait_cycles(1);
      core_reset(random_range(12, 30));
      wait_cycles(BIST_CYCLES - reset_at + 200);
    end else begin
      while (bist_state == BIST_RUN) wait_cycles(1);
      if (figures) $display("FIGURE bist_window_end_ns %0.1f", $realtime);
    end

    wait_crossings(2);
    write_on = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic run_full();
    empty_percent = 0;
    up_gap        = 10;
    acc_percent   = 70;
    wrap_percent  = 10;
    traffic_for(250, 40000);
    wait_drained(3000);
  endtask

  task automatic run_sparse();
    empty_percent = 60;
    len_min       = 1;
    len_max       = WINDOW;
    wrap_percent  = 25;
    dn_mode       = DN_RANDOM;
    dn_percent    = 70;
    acc_percent   = 40;
    traffic_for(400, 40000);
    wait_drained(3000);
    empty_percent = 95;
    traffic_for(100, 20000);
    wait_drained(3000);
  endtask

  task automatic run_chain();
    // full throughput
    empty_percent = 0;
    up_frags_min  = 3;
    up_beats_min  = 2 * WINDOW + 1;
    up_gap        = 0;
    steady_chain  = 1'b1;
    traffic_for(40, 20000);
    wait_drained(3000);
    steady_chain  = 1'b0;

    // gaps on both sides
    empty_percent = 50;
    len_min       = 1;
    up_frags_min  = 1;
    up_beats_min  = 1;
    up_gap        = 40;
    dn_mode       = DN_BURST;
    traffic_for(150, 40000);
    wait_drained(4000);

    // a slow neighbour holds the slice's own fragments back
    up_gap        = 90;
    dn_mode       = DN_ALWAYS;
    acc_percent   = 100;
    traffic_for(30, 40000);
    wait_drained(8000);
  endtask

  task automatic run_backpressure();
    empty_percent = 0;
    acc_percent   = 100;
    acc_gap       = 5;
    dn_mode       = DN_STALL;
    traffic_for(80, 60000);
    dn_mode       = DN_TOGGLE;
    empty_percent = 40;
    len_min       = 1;
    acc_gap       = 0;
    acc_percent   = 60;
    traffic_for(120, 30000);
    dn_mode       = DN_STALL;
    stall_min     = 60;
    stall_max     = 150;
    empty_percent = 90;
    acc_gap       = 5;
    acc_percent   = 100;
    traffic_for(120, 60000);
    dn_mode       = DN_RANDOM;
    dn_percent    = 30;
    acc_gap       = 0;
    traffic_for(80, 40000);
    dn_mode       = DN_ALWAYS;
    wait_drained(6000);
    if (bound_checks == 0) error("acc_ready was never judged against a stalled chain");
  endtask

  // Abort pulses of one to ABORT_MIN - 1 cycles, at every offset from just
  // before the first take to past the second window's staging. The second
  // accept goes at the first to fourth cycle that the acc_ready rule allows.
  task automatic abort_sweep();
    longint lost_before;
    longint kept_before;
    longint spacing_min[4];
    longint spacing_max[4];
    int     trials;
    lost_before   = aborted_lost;
    kept_before   = aborted_kept;
    traffic_on    = 1'b0;
    lost_percent  = 0;
    empty_percent = 30;
    len_min       = WINDOW;
    len_max       = WINDOW;
    dn_mode       = DN_ALWAYS;
    up_frags_max  = 1;
    up_beats_max  = 2;
    up_gap        = 0;
    trials        = 0;
    fill_buffer();

    for (int slot = 0; slot < 4; slot++) begin
      spacing_min[slot] = 1000;
      spacing_max[slot] = 0;
      for (int length = 1; length < ABORT_MIN; length++) begin
        for (int offset = -length; offset <= 2 * WINDOW + 4; offset++) begin
          wait_drained(2000);
          while (!acc_ready) wait_cycles(1);

          // first accept a few cycles ahead, so that the pulse may lead it
          sweep_from  = cycle + length + 2;
          pulse_first = sweep_from + 1 + offset;
          pulse_last  = pulse_first + length - 1;
          read_end    = 0;
          sweep_take  = 0;
          sweep_slot  = slot;
          sweep_wait  = 0;
          sweep_due   = 2;
          while (sweep_due > 0 || cycle < pulse_last) wait_cycles(1);

          if (sweep_spacing < spacing_min[slot]) spacing_min[slot] = sweep_spacing;
          if (sweep_spacing > spacing_max[slot]) spacing_max[slot] = sweep_spacing;
          trials++;
        end
      end
    end
    wait_drained(2000);

    foreach (spacing_min[slot])
      note($sformatf("abort sweep: accept spacing %0d to %0d cycles at legal cycle %0d", spacing_min[slot],
                     spacing_max[slot], slot + 1));
    note($sformatf("abort sweep: %0d pulses, %0d fragments untouched and whole, %0d required lost, %0d open (%0d lost, %0d whole)",
                   trials, sweep_count[LOSS_NONE], sweep_count[LOSS_MUST], sweep_count[LOSS_MAY],
                   aborted_lost - lost_before - sweep_count[LOSS_MUST], aborted_kept - kept_before));
  endtask

  task automatic run_abort();
    empty_percent = 30;
    len_min       = 1;
    lost_percent  = 25;
    acc_percent   = 80;
    dn_mode       = DN_BURST;
    traffic_on    = 1'b1;
    repeat (40) begin
      wait_cycles(random_range(30, 250));
      // two accepts back to back, so one of them is queued when the abort comes
      if (chance(50)) begin
        acc_gap = 0;
        acc_percent = 100;
        while (since_acc > 1) wait_cycles(1);
        wait_cycles(random_range(0, 3));
        acc_percent = 80;
      end
      abort_left = random_range(ABORT_MIN, 40);
      while (abort_left > 0) wait_cycles(1);
    end
    traffic_on = 1'b0;
    wait_drained(4000);

    // the second of two full windows is queued when the abort comes
    lost_percent = 0;
    len_min      = WINDOW;
    acc_percent  = 100;
    repeat (10) begin
      traffic_for(2, 200);
      abort_left = random_range(ABORT_MIN, 20);
      while (abort_left > 0) wait_cycles(1);
      wait_drained(2000);
    end
    len_min = 1;
    traffic_for(60, 20000);
    wait_drained(4000);
    note($sformatf("%0d fragments came out lost under acc_abort, %0d read late enough to come out whole", aborted_lost,
                   aborted_kept));

    abort_sweep();
  endtask

  task automatic run_reset_core();
    empty_percent = 30;
    len_min       = 1;
    dn_mode       = DN_BURST;
    acc_percent   = 60;
    traffic_on    = 1'b1;
    repeat (8) begin
      wait_cycles(random_range(300, 1500));
      if (chance(30)) dn_mode = DN_STALL;
      wait_cycles(random_range(0, 200));
      core_reset(random_range(12, 40));
      dn_mode = DN_BURST;
      wait_cycles(READY_IDLE + 10);
    end
    traffic_on = 1'b0;
    wait_drained(4000);
  endtask

  // A clk_bx reset with bx_wen low, as the top holds it, leaves the words
  // written before it, and reads go on through it
  task automatic run_reset_bx();
    int last;
    empty_percent = 20;
    len_min       = 1;
    acc_percent   = 40;
    traffic_on    = 1'b1;
    fill_buffer();
    repeat (5) begin
      wait_crossings(random_range(20, 60));
      write_on = 1'b0;
      while (writes_open()) wait_crossings(1);
      last = write_ptr;
      bx_reset_left = random_range(4, 10);
      while (bx_reset_left > 0) wait_crossings(1);
      wait_crossings(random_range(0, 3));
      write_on = 1'b1;
      for (int k = 16; k > 0; k--) targets.push_back((last - k + DEPTH) % DEPTH);
      wait_cycles(400);
      if (targets.size() > 0) error($sformatf("%0d words written before the clk_bx reset were not read back", targets.size()));
      targets.delete();
    end
    traffic_on = 1'b0;
    wait_drained(4000);
  endtask

  task automatic run_bist();
    int reset_point;
    empty_percent = 20;
    len_min       = 1;
    traffic_for(30, 10000);
    bist_run(4'b0000, -1, -1, 1'b1);

    // done and fail hold while idle and through traffic
    wait_cycles(300);
    fill_buffer();
    traffic_for(60, 20000);
    wait_drained(3000);

    // a core reset stops a run
    reset_point = random_range(2000, BIST_CYCLES - 2000);
    bist_run(4'b0000, -1, reset_point);
    bist_run(4'b0000, -1, -1);
    fill_buffer();
    traffic_for(40, 20000);
    wait_drained(3000);
  endtask

  task automatic run_bist_fault();
    int first;
    int second;
    first  = (seed % 2 == 1) ? 1 : 3;
    second = (seed % 2 == 1) ? 3 : 2;
    empty_percent = 20;
    len_min       = 1;
    bist_run(4'b0001 << first, first, -1);
    wait_cycles(500);
    fill_buffer();
    traffic_for(40, 20000);
    wait_drained(3000);
    bist_run(4'b0000, -1, -1);
    wait_cycles(200);
    bist_run(4'b0001 << second, second, -1);
    wait_cycles(300);
  endtask

  task automatic run_mixed();
    len_min = 1;
    traffic_on = 1'b1;
    repeat (30) begin
      empty_percent = random_range(0, 90);
      lost_percent  = chance(30) ? random_range(0, 30) : 0;
      wrap_percent  = random_range(0, 30);
      acc_percent   = random_range(20, 100);
      acc_gap       = random_range(0, 8);
      up_gap        = random_range(0, 60);
      dn_mode       = dn_mode_t'(random_range(0, 4));
      dn_percent    = random_range(20, 90);
      wait_cycles(random_range(200, 800));
      if (chance(15)) begin
        abort_left = random_range(ABORT_MIN, 30);
        while (abort_left > 0) wait_cycles(1);
      end
      if (chance(10)) core_reset(random_range(12, 30));
    end
    traffic_on = 1'b0;
    dn_mode    = DN_ALWAYS;
    wait_drained(6000);
  endtask

  // Power virus: full-toggle objects with none empty and a new word at every
  // crossing, accepts at the tightest spacing the trigger rules allow, full
  // windows, the fragments of the three slices east of this one, and the
  // builder's pauses between events. Windows start 44 crossings behind
  // bx_waddr, where the top's reach at a latency of 40.
  task automatic run_workload();
    longint  base;
    realtime window_start;
    int      periods;
    int      waited;
    periods       = 6;
    toggle_data   = 1'b1;
    hold_edges    = 1;
    dn_mode       = DN_BUILDER;
    steady_chain  = 1'b1;
    tight_offsets = '{0, 3, 25, 100};
    lag_min       = 32;
    lag_max       = 32;
    wait_crossings(WRITE_CLEAR + WINDOW + lag_max + 16);

    // past the tick of the edge just taken, so that base is the next edge
    traffic_on = 1'b1;
    #2;
    base = bx_edge + 1;
    do begin
      @(posedge clk_bx);
      if (bx_edge + 1 == base) window_start = $realtime;
      #2;
      foreach (tight_offsets[i]) if ((bx_edge - base) % 240 == tight_offsets[i]) tight_due++;
    end while (bx_edge - base < 240 * periods - 140);
    waited = 0;
    while (tight_due > 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    traffic_on = 1'b0;
    wait_drained(4000);

    if (acc_count != 4 * periods) error($sformatf("%0d accepts sent, %0d due", acc_count, 4 * periods));
    if (pairings == 2'b11) error("no fragment told the two pairings of bx_waddr with bx_obj apart");
    $display("FIGURE power_window_start_ns %0.1f", window_start);
    $display("FIGURE power_window_end_ns %0.1f", last_dn_time);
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
    for (int x = 0; x < DEPTH; x++) begin
      mem_same[x]  = '0;
      mem_next[x]  = '0;
      mem_ready[x] = NEVER;
    end
    for (int e = 0; e < 256; e++) begin
      rst_bx_seen[e] = 1'b0;
      wen_seen[e]    = 1'b0;
      booked_seen[e] = 1'b0;
      addr_seen[e]   = 0;
      obj_seen[e]    = '0;
    end
    write_ptr  = random_range(0, DEPTH - 1);
    slc_id     = 2'(random32());
    slc_end    = test_name == "sparse" || (test_name != "full" && test_name != "chain" && test_name != "workload" && chance(30));
    if (test_name == "workload") begin
      slc_id    = 2'd0;
      hold_idle = 1'b1;
    end
    note($sformatf("seed %0d, clk_core %0.3f ns, clk_bx phase %0.3f ns, slc_id %0d, slc_end %0b", seed, period_core,
                   bx_phase, slc_id, slc_end));
    limit_ns = 3_000_000.0;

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
      "chain":        run_chain();
      "backpressure": run_backpressure();
      "abort":        run_abort();
      "reset_core":   run_reset_core();
      "reset_bx":     run_reset_bx();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "mixed":        run_mixed();
      "workload":     run_workload();
      default:        error($sformatf("unknown test %s", test_name));
    endcase

    if (owed.size() > 0) error($sformatf("%0d accepts still owed at the end", owed.size()));
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d accepts (%0d lost), %0d own beats, %0d forwarded, %0d back-to-back checks, %0d acc_ready bound checks, %0d cycles",
                   acc_count, lost_count, beats_own, beats_fwd, bubble_checks, bound_checks, cycle));
    finish_run();
  end

endmodule
