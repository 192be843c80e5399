// ----------------------------------------------------------------------------
// trb_sram_2p.sv    Two-port 512x32 latency-buffer macro wrapper
// ----------------------------------------------------------------------------

module trb_sram_2p (
  // Port A: crossing-clock writes
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  // Port B: core-clock reads
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,

  // BIST port B
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,

  // Core reset, read only by the assertions below
  input  logic        rst_n
);

  logic [31:0] a_dout_unused;

  // A_DLY and B_DLY must be tied to 1 (macro datasheet)
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // BIST enable idle cycles, judged once the core reset has been seen low and
  // released. A register that starts high in a gate-level run from a random
  // state would otherwise arm the check before any reset has acted.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge b_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  bist_enable_idle: assert property (@(posedge b_clk) disable iff (!rst_n || !$past(rst_n) || !reset_seen)
    $changed(bist_en) |-> !(b_men | bist_men) && !$past(b_men | bist_men));

`endif

endmodule
