// ----------------------------------------------------------------------------
// trb_netlist_cells.sv    Clock-gate cell model for netlist simulation
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Yosys's read_liberty leaves out the integrated clock gate, whose Liberty
// function is a state table, and the kit's Verilog model clocks its latch
// through timing-check nets that Verilator leaves undriven.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
