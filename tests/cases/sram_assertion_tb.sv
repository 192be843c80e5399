// ----------------------------------------------------------------------------
// sram_assertion_tb.sv    BIST enable assertion of the SRAM wrappers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_assertion_tb;

  localparam real HALF_PERIOD = 5.0;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        men       = 1'b0;
  logic        ren       = 1'b0;
  logic [8:0]  addr      = '0;
  logic        bist_en   = 1'b0;
  logic        bist_men  = 1'b0;
  logic        bist_wen  = 1'b0;
  logic        bist_ren  = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din  = '0;

  // Selected by +wrapper=2p|1p and +violation=none|men|bist_men|men_after|bist_men_after
  string       wrapper   = "2p";
  string       violation = "none";
  logic        drive_2p;
  logic        drive_1p;

  wire  [31:0] dout_2p;
  wire  [63:0] dout_1p;

  always #(HALF_PERIOD) clk = ~clk;

  // ==========================================================================
  // Wrappers under test
  // ==========================================================================

  // The wrapper not selected sees idle inputs
  trb_sram_2p u_sram_2p (
    .a_clk     (clk),
    .a_men     (1'b0),
    .a_wen     (1'b0),
    .a_addr    (9'd0),
    .a_din     (32'd0),
    .b_clk     (clk),
    .b_men     (men & drive_2p),
    .b_ren     (ren & drive_2p),
    .b_addr    (addr),
    .b_dout    (dout_2p),
    .bist_en   (bist_en & drive_2p),
    .bist_men  (bist_men & drive_2p),
    .bist_wen  (bist_wen & drive_2p),
    .bist_ren  (bist_ren & drive_2p),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .rst_n     (rst_n)
  );

  trb_sram_1p u_sram_1p (
    .clk       (clk),
    .men       (men & drive_1p),
    .wen       (1'b0),
    .ren       (ren & drive_1p),
    .addr      (addr),
    .din       (64'd0),
    .dout      (dout_1p),
    .bist_en   (bist_en & drive_1p),
    .bist_men  (bist_men & drive_1p),
    .bist_wen  (bist_wen & drive_1p),
    .bist_ren  (bist_ren & drive_1p),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rst_n     (rst_n)
  );

  // ==========================================================================
  // Stimulus steps
  // ==========================================================================

  // Inputs change on the falling edge, away from the sampling edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic functional_reads(input int count);
    men = 1'b1;
    ren = 1'b1;
    repeat (count) begin
      cycles(1);
      addr = addr + 9'd1;
    end
    men = 1'b0;
    ren = 1'b0;
  endtask

  task automatic bist_accesses(input int count);
    bist_men = 1'b1;
    repeat (count) begin
      bist_wen  = ~bist_wen;
      bist_ren  = ~bist_wen;
      bist_addr = bist_addr + 9'd1;
      bist_din  = {bist_din[62:0], ~bist_din[63]};
      cycles(1);
    end
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // The earliest legal change: both enables were low at the edge before and
  // are low at the edge that samples the change
  task automatic switch_bist(input logic value);
    cycles(1);
    bist_en = value;
    cycles(1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("wrapper=%s", wrapper));
    void'($value$plusargs("violation=%s", violation));
    drive_2p = wrapper == "2p";
    drive_1p = wrapper == "1p";
    if (!drive_2p && !drive_1p) begin
      $display("SRAM ASSERTION ERROR unknown wrapper %s", wrapper);
      $finish;
    end

    // Random start. The reset reads high from time 0 while BIST enable
    // toggles with both memory enables active.
    men      = 1'b1;
    bist_men = 1'b1;
    repeat (5) begin
      cycles(2);
      bist_en = ~bist_en;
    end
    cycles(2);

    // Reset
    rst_n    = 1'b0;
    men      = 1'b0;
    bist_men = 1'b0;
    bist_en  = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(2);

    // Legal use, every BIST enable change at the earliest legal cycle
    functional_reads(3);
    switch_bist(1'b1);
    bist_accesses(6);
    switch_bist(1'b0);
    functional_reads(3);
    switch_bist(1'b1);
    bist_accesses(1);
    switch_bist(1'b0);
    functional_reads(1);
    cycles(3);
    $display("SRAM ASSERTION LEGAL DONE %s", wrapper);

    // Planted violation
    case (violation)
      "none": ;
      "men": begin
        $display("SRAM ASSERTION PLANT %s %s at %0t", wrapper, violation, $time);
        men     = 1'b1;
        bist_en = 1'b1;
        cycles(1);
        men = 1'b0;
      end
      "bist_men": begin
        switch_bist(1'b1);
        bist_men = 1'b1;
        cycles(1);
        $display("SRAM ASSERTION PLANT %s %s at %0t", wrapper, violation, $time);
        bist_en = 1'b0;
        cycles(1);
        bist_men = 1'b0;
      end
      "men_after": begin
        men = 1'b1;
        cycles(1);
        $display("SRAM ASSERTION PLANT %s %s at %0t", wrapper, violation, $time);
        men     = 1'b0;
        bist_en = 1'b1;
      end
      "bist_men_after": begin
        switch_bist(1'b1);
        bist_men = 1'b1;
        cycles(1);
        $display("SRAM ASSERTION PLANT %s %s at %0t", wrapper, violation, $time);
        bist_men = 1'b0;
        bist_en  = 1'b0;
      end
      default: begin
        $display("SRAM ASSERTION ERROR unknown violation %s", violation);
        $finish;
      end
    endcase
    cycles(4);
    bist_en = 1'b0;
    cycles(4);

    $display("SRAM ASSERTION END %s %s", wrapper, violation);
    $finish;
  end

endmodule
