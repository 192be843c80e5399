// ----------------------------------------------------------------------------
// trb_latency_buffer.sv    Circular crossing buffer of two-port macros
// ----------------------------------------------------------------------------

module trb_latency_buffer
  import trb_pkg::*;
#(
  parameter int LANES = 4
) (
  // Crossing side
  input  logic                  clk_bx,
  input  logic                  rst_bx_n,
  input  logic [LANES*32-1:0]   bx_data,
  input  logic [AW-1:0]         bx_waddr,
  input  logic                  bx_wen,

  // Core side reads
  input  logic                  clk_core,
  input  logic                  rst_core_n,   // read only by the macros' assertions
  input  logic                  sram_read,
  input  logic [AW-1:0]         sram_addr,
  output logic [LANES*32-1:0]   sram_dout,

  // BIST port B
  input  logic [LANES-1:0]      bist_en,
  input  logic [LANES-1:0]      bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [AW-1:0]         bist_addr,
  input  logic [31:0]           bist_din
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [LANES*32-1:0] bx_data_q;

  always_ff @(posedge clk_bx) begin
    if (!rst_bx_n) begin
      bx_data_q <= '0;
    end else begin
      bx_data_q <= bx_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Data sampled at one crossing edge is written at the next one, at the
  // address the top registered on the same edge as the data.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trb_sram_2p u_sram (
      .a_clk     (clk_bx),
      .a_men     (bx_wen),
      .a_wen     (bx_wen),
      .a_addr    (bx_waddr),
      .a_din     (bx_data_q[32*lane +: 32]),
      .b_clk     (clk_core),
      .b_men     (sram_read),
      .b_ren     (sram_read),
      .b_addr    (sram_addr),
      .b_dout    (sram_dout[32*lane +: 32]),
      .bist_en   (bist_en[lane]),
      .bist_men  (bist_men[lane]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .rst_n     (rst_core_n)
    );
  end

endmodule
