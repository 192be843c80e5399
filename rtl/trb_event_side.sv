// ----------------------------------------------------------------------------
// trb_event_side.sv    Algorithm buffer, event builder and readout
// ----------------------------------------------------------------------------

module trb_event_side
  import trb_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_bx,
  input  logic         rst_core_n,
  input  logic         rst_bx_n,
  input  logic         test_mode,

  // Window broadcast
  input  logic         acc_valid,
  input  logic [8:0]   acc_addr,
  input  logic [2:0]   acc_len,
  input  logic         acc_lost,
  input  logic         acc_abort,
  output logic         acc_ready,

  // Event descriptor
  input  logic         ev_valid,
  input  logic [31:0]  ev_number,
  input  logic [11:0]  ev_trg_bx,
  input  logic [7:0]   ev_flags,
  input  logic [8:0]   ev_latency,
  output logic         ev_ready,

  // Algorithm bits
  input  logic [63:0]  bx_algo,
  input  logic [8:0]   bx_waddr,
  input  logic         bx_wen,

  // Fragment chain from slice 0
  input  logic [63:0]  dn_data,
  input  logic         dn_valid,
  input  logic         dn_last,
  input  logic         dn_end,
  output logic         dn_ready,

  // Readout port
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,

  // Status
  output logic [10:0]  occupancy,
  output logic         path_idle,
  output logic         event_done,
  output logic         event_rule,

  // BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  localparam int LANES    = 2;
  localparam int PREFETCH = 5;

  // --------------------------------------------------------------------------
  // BIST engine
  // --------------------------------------------------------------------------

  // Macros 0 and 1 are the algorithm buffer lanes, 2 and 3 the derandomizer
  // banks. The 32-bit lanes return their word in both halves, which compares
  // like a 64-bit word against the solid March backgrounds.
  logic [3:0]   bist_en;
  logic [3:0]   bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [255:0] bist_rdata;
  logic [63:0]  algo_pins;
  logic [127:0] bank_pins;

  assign bist_rdata = {bank_pins,
                       algo_pins[63:32], algo_pins[63:32],
                       algo_pins[31:0], algo_pins[31:0]};

  trb_bist_engine #(
    .MACROS (4),
    .WIDTH  (64)
  ) u_bist (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .start     (bist_start),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .read_data (bist_rdata)
  );

  // --------------------------------------------------------------------------
  // Algorithm latency buffer and reader
  // --------------------------------------------------------------------------

  logic                      sram_read;
  logic [8:0]                sram_addr;
  logic [LANES*32-1:0]       sram_dout;
  logic                      algo_valid;
  logic                      algo_lost;
  logic [WINDOW*LANES*32-1:0] algo_window;
  logic                      algo_release;
  logic                      reader_idle;
  logic [2:0]                algo_len_unused;
  logic [WINDOW*LANES-1:0]   algo_mask_unused;

  trb_latency_buffer #(
    .LANES (LANES)
  ) u_algo_buffer (
    .clk_bx    (clk_bx),
    .rst_bx_n  (rst_bx_n),
    .rst_core_n (rst_core_n),
    .bx_data   (bx_algo),
    .bx_waddr  (bx_waddr),
    .bx_wen    (bx_wen),
    .clk_core  (clk_core),
    .sram_read (sram_read),
    .sram_addr (sram_addr),
    .sram_dout (sram_dout),
    .bist_en   (bist_en[1:0]),
    .bist_men  (bist_men[1:0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  trb_window_reader #(
    .LANES (LANES)
  ) u_algo_reader (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .acc_valid   (acc_valid),
    .acc_addr    (acc_addr),
    .acc_len     (acc_len),
    .acc_lost    (acc_lost),
    .acc_abort   (acc_abort),
    .acc_ready   (acc_ready),
    .sram_read   (sram_read),
    .sram_addr   (sram_addr),
    .sram_dout   (sram_dout),
    .read_data   (algo_pins),
    .stg_valid   (algo_valid),
    .stg_lost    (algo_lost),
    .stg_len     (algo_len_unused),
    .stg_mask    (algo_mask_unused),
    .stg_data    (algo_window),
    .stg_release (algo_release),
    .idle        (reader_idle)
  );

  // --------------------------------------------------------------------------
  // Builder
  // --------------------------------------------------------------------------

  logic [63:0] bd_data;
  logic        bd_valid;
  logic        bd_last;
  logic        bd_ready;
  logic        builder_idle;

  trb_builder u_builder (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .ev_valid     (ev_valid),
    .ev_number    (ev_number),
    .ev_trg_bx    (ev_trg_bx),
    .ev_flags     (ev_flags),
    .ev_latency   (ev_latency),
    .ev_addr      (acc_addr),
    .ev_len       (acc_len),
    .ev_ready     (ev_ready),
    .algo_valid   (algo_valid),
    .algo_lost    (algo_lost),
    .algo_window  (algo_window),
    .algo_release (algo_release),
    .dn_data      (dn_data),
    .dn_valid     (dn_valid),
    .dn_last      (dn_last),
    .dn_end       (dn_end),
    .dn_ready     (dn_ready),
    .bd_data      (bd_data),
    .bd_valid     (bd_valid),
    .bd_last      (bd_last),
    .bd_ready     (bd_ready),
    .idle         (builder_idle)
  );

  // --------------------------------------------------------------------------
  // Derandomizer and readout
  // --------------------------------------------------------------------------

  logic [63:0] store_data;
  logic        store_valid;
  logic        store_last;
  logic [3:0]  prefetch_level;
  logic        store_empty;

  trb_derandomizer #(
    .PREFETCH (PREFETCH)
  ) u_derandomizer (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .in_data    (bd_data),
    .in_valid   (bd_valid),
    .in_last    (bd_last),
    .in_ready   (bd_ready),
    .out_data   (store_data),
    .out_valid  (store_valid),
    .out_last   (store_last),
    .out_level  (prefetch_level),
    .occupancy  (occupancy),
    .empty      (store_empty),
    .event_done (event_done),
    .event_rule (event_rule),
    .bist_en    (bist_en[3:2]),
    .bist_men   (bist_men[3:2]),
    .bist_wen   ({2{bist_wen}}),
    .bist_ren   ({2{bist_ren}}),
    .bist_addr  ({2{bist_addr}}),
    .bist_din   ({2{bist_din}}),
    .bist_dout  (bank_pins)
  );

  trb_readout #(
    .PREFETCH (PREFETCH)
  ) u_readout (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .in_data   (store_data),
    .in_valid  (store_valid),
    .in_last   (store_last),
    .level     (prefetch_level),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_last   (ro_last),
    .ro_ready  (ro_ready)
  );

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      path_idle <= 1'b0;
    end else begin
      path_idle <= reader_idle && builder_idle && store_empty && (prefetch_level == 4'd0) && !ro_valid;
    end
  end

endmodule
