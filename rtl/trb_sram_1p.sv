// ----------------------------------------------------------------------------
// trb_sram_1p.sv    Single-port 512x64 derandomizer bank wrapper
// ----------------------------------------------------------------------------

module trb_sram_1p (
  input  logic        clk,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,

  // Reset of the clk domain, read only by the assertions below
  input  logic        rst_n
);

  // A_DLY must be tied to 1 (macro datasheet)
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // BIST enable idle cycles, judged once the reset has been seen low and
  // released. A register that starts high in a gate-level run from a random
  // state would otherwise arm the check before any reset has acted.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  bist_enable_idle: assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || !reset_seen)
    $changed(bist_en) |-> !(men | bist_men) && !$past(men | bist_men));

`endif

endmodule
