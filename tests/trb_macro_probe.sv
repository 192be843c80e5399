// ----------------------------------------------------------------------------
// trb_macro_probe.sv    Macro probes and stuck read bits for trb_tb
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

// ============================================================================
// March check
// ============================================================================

// A probe finds its BIST_FAIL bit from its own path, which holds in the RTL
// and in netlists that flatten the slice or the top. Only runs that start
// after the bench's reset are judged, since a gate-level start leaves the
// enables at random.
module trb_macro_probe #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             en,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic [8:0]       addr,
  input logic [WIDTH-1:0] din
);

  localparam int OPS   = 10 * 512;
  localparam int WORDS = 512;

  int index      = -1;
  bit open       = 1'b0;
  bit judged     = 1'b0;
  bit wrong      = 1'b0;
  int count      = 0;
  bit down_first = 1'b0;
  bit down_last  = 1'b0;

  // Digit that follows key in path, or -1
  function automatic int digit_after(input string path, input string key);
    int digit;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        digit = int'(path[i + key.len()]) - int'("0");
        return (digit >= 0 && digit <= 9) ? digit : -1;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Slice lanes are bits 0 to 15, algorithm lanes 16 and 17, banks 18 and 19
  function automatic int place(input string path);
    int slice;
    int lane;
    int bank;
    slice = digit_after(path, "slice");
    lane  = digit_after(path, "g_lane[");
    bank  = digit_after(path, "g_bank[");
    if (WIDTH == 32 && slice >= 0 && slice <= 3 && lane >= 0 && lane <= 3) return 4 * slice + lane;
    if (WIDTH == 32 && contains(path, "algo") && lane >= 0 && lane <= 1) return 16 + lane;
    if (WIDTH == 64 && bank >= 0 && bank <= 1) return 18 + bank;
    return -1;
  endfunction

  initial begin
    index = place($sformatf("%m"));
    if (index < 0) trb_tb.probe_stray++;
    else trb_tb.probe_found[index]++;
  end

  function automatic void mark_wrong(input string text);
    if (!wrong && judged) begin
      wrong = 1'b1;
      trb_tb.march_note[index] = text;
    end
  endfunction

  // Operation n of March C-: {w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0}
  task automatic check_op();
    int    element;
    int    word;
    bit    read;
    bit    value;
    int    expected;
    string seen;
    string wanted;
    if (count == 0) down_first = (addr == 9'(WORDS - 1));
    if (count == OPS - WORDS) down_last = (addr == 9'(WORDS - 1));
    if (count >= OPS) begin
      mark_wrong($sformatf("operation %0d of the March, past its end", count));
      return;
    end
    if (count < WORDS) begin
      read     = 1'b0;
      value    = 1'b0;
      expected = down_first ? WORDS - 1 - count : count;
    end else if (count < OPS - WORDS) begin
      element  = 1 + (count - WORDS) / (2 * WORDS);
      word     = ((count - WORDS) % (2 * WORDS)) / 2;
      read     = ((count - WORDS) % 2) == 0;
      value    = read ? (element % 2 == 0) : (element % 2 == 1);
      expected = (element <= 2) ? word : WORDS - 1 - word;
    end else begin
      read     = 1'b1;
      value    = 1'b0;
      expected = down_last ? OPS - 1 - count : count - (OPS - WORDS);
    end
    if (ren != read || wen != !read || int'(addr) != expected) begin
      seen = "no operation";
      if (ren && wen) seen = "read and write";
      else if (ren) seen = "read";
      else if (wen) seen = "write";
      wanted = read ? "read" : "write";
      mark_wrong($sformatf("operation %0d of the March is %s at %0d, expected %s at %0d", count, seen, addr, wanted,
                           expected));
    end else if (!read && din != {WIDTH{value}}) begin
      mark_wrong($sformatf("operation %0d of the March writes %h, expected all %0d", count, din, value));
    end
  endtask

  always @(posedge clk) begin
    if (index >= 0 && en && !open) begin
      open   = 1'b1;
      judged = trb_tb.init_done;
      wrong  = 1'b0;
      count  = 0;
      for (int m = 4 * (index / 4); m < 4 * (index / 4) + 4; m++) begin
        if (m != index && trb_tb.march_open[m]) mark_wrong($sformatf("BIST enable high together with macro %0d", m));
      end
      trb_tb.march_open[index] = 1'b1;
    end
    if (open && en && men && (wen || ren)) begin
      check_op();
      count++;
    end
    if (open && !en) begin
      open = 1'b0;
      trb_tb.march_open[index] = 1'b0;
      if (judged && wrong) trb_tb.march_wrong[index]++;
      else if (judged && count == OPS) trb_tb.march_done[index]++;
    end
  end

endmodule

// ============================================================================
// Probes of the two macro types
// ============================================================================

// Two-port latency-buffer macro: BIST on port B, port A idle meanwhile
module trb_probe_2p (
  input logic        a_clk,
  input logic        a_men,
  input logic        b_clk,
  input logic        b_men,
  input logic        bist_clk,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_addr,
  input logic [31:0] bist_din
);

  trb_macro_probe #(
    .WIDTH (32)
  ) u_probe (
    .clk  (bist_clk),
    .en   (bist_en),
    .men  (bist_men),
    .wen  (bist_wen),
    .ren  (bist_ren),
    .addr (bist_addr),
    .din  (bist_din)
  );

  always @(posedge a_clk) begin
    if (u_probe.open && a_men) u_probe.mark_wrong("port A written during the March");
  end

  always @(posedge b_clk) begin
    if (trb_tb.init_done && u_probe.index >= 0 && b_men && !bist_en) trb_tb.macro_reads[u_probe.index]++;
  end

  // A force takes a constant bit, so each bit has a process of its own. They
  // wait on an event, because a wait on the fault variables is evaluated in
  // every time step and slows the run a hundredfold.
  for (genvar k = 0; k < 32; k++) begin : g_stuck
    initial begin
      forever begin
        @(trb_tb.fault_change);
        if (trb_tb.fault_armed && u_probe.index >= 0 && trb_tb.fault_bit[u_probe.index] == k)
          force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[k] = trb_tb.fault_value[u_probe.index];
        else
          release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT[k];
      end
    end
  end

endmodule

// Single-port derandomizer bank: BIST on port A
module trb_probe_1p (
  input logic        clk,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_addr,
  input logic [63:0] bist_din
);

  trb_macro_probe #(
    .WIDTH (64)
  ) u_probe (
    .clk  (clk),
    .en   (bist_en),
    .men  (bist_men),
    .wen  (bist_wen),
    .ren  (bist_ren),
    .addr (bist_addr),
    .din  (bist_din)
  );

  for (genvar k = 0; k < 64; k++) begin : g_stuck
    initial begin
      forever begin
        @(trb_tb.fault_change);
        if (trb_tb.fault_armed && u_probe.index >= 0 && trb_tb.fault_bit[u_probe.index] == k)
          force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[k] = trb_tb.fault_value[u_probe.index];
        else
          release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[k];
      end
    end
  end

endmodule

// ============================================================================
// Binding
// ============================================================================

bind RM_IHPSG13_2P_512x32_c2_bm_bist trb_probe_2p u_trb_probe (
  .a_clk     (A_CLK),
  .a_men     (A_MEN),
  .b_clk     (B_CLK),
  .b_men     (B_MEN),
  .bist_clk  (B_BIST_CLK),
  .bist_en   (B_BIST_EN),
  .bist_men  (B_BIST_MEN),
  .bist_wen  (B_BIST_WEN),
  .bist_ren  (B_BIST_REN),
  .bist_addr (B_BIST_ADDR),
  .bist_din  (B_BIST_DIN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist trb_probe_1p u_trb_probe (
  .clk       (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN)
);
