// ----------------------------------------------------------------------------
// trb_bist_engine.sv    March C- test of macros one at a time
// ----------------------------------------------------------------------------

module trb_bist_engine
  import trb_pkg::*;
#(
  parameter int MACROS = 4,
  parameter int WIDTH  = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Control
  input  logic                      start,
  output logic                      done,
  output logic [MACROS-1:0]         fail,

  // Macro BIST ports
  output logic [MACROS-1:0]         bist_en,
  output logic [MACROS-1:0]         bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [AW-1:0]             bist_addr,
  output logic [WIDTH-1:0]          bist_din,
  input  logic [MACROS*WIDTH-1:0]   read_data
);

  localparam int SEL = (MACROS > 1) ? $clog2(MACROS) : 1;

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    SETTLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  state_t         state;
  logic [SEL-1:0] macro;
  logic [2:0]     element;
  logic           second_op;
  logic [AW-1:0]  addr;
  logic           read_op;
  logic           write_value;
  logic           expect_value;
  logic           descending;
  logic           element_end;
  logic           last_op;
  logic           march;

  // March C-: w0 / up r0 w1 / up r1 w0 / down r0 w1 / down r1 w0 / r0
  assign read_op      = (element != 3'd0) & !second_op;
  assign write_value  = element[0];
  assign expect_value = !element[0];
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign element_end  = descending ? (addr == '0) : (&addr);
  assign last_op      = (element == 3'd5) & element_end;
  assign march        = (state == MARCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      macro     <= '0;
      element   <= '0;
      second_op <= 1'b0;
      addr      <= '0;
      done      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENABLE;
            macro <= '0;
            done  <= 1'b0;
          end
        end

        ENABLE: begin
          state     <= SETTLE;
          element   <= '0;
          second_op <= 1'b0;
          addr      <= '0;
        end

        SETTLE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (read_op & (element != 3'd5)) begin
            second_op <= 1'b1;
          end else if (last_op) begin
            state <= DRAIN;
          end else if (element_end) begin
            second_op <= 1'b0;
            element   <= element + 1'b1;
            addr      <= ((element == 3'd2) | (element == 3'd3)) ? '1 : '0;
          end else begin
            second_op <= 1'b0;
            addr      <= descending ? (addr - 1'b1) : (addr + 1'b1);
          end
        end

        DRAIN: begin
          state <= DISABLE;
        end

        DISABLE: begin
          if (macro == SEL'(MACROS - 1)) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state <= ENABLE;
            macro <= macro + 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Macro port
  // --------------------------------------------------------------------------

  // A reset drops the memory enable at once and the BIST enable one cycle
  // later, which keeps the idle cycle the macro needs around each switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!march) begin
        bist_en <= '0;
      end
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (macro == SEL'(m)) begin
          if (state == ENABLE) begin
            bist_en[m] <= 1'b1;
          end else if (state == DRAIN) begin
            bist_en[m] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_men[m] = march & (macro == SEL'(m));
    end
  end

  assign bist_ren  = read_op;
  assign bist_wen  = !read_op;
  assign bist_addr = addr;
  assign bist_din  = {WIDTH{write_value}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // The read data comes from the registers at the macro pins, one cycle after
  // the macro's output. Each macro's word is compared on its own, so the
  // macro select only gates the sticky flag and no wide multiplexer lies
  // ahead of the compare.
  logic              check_access;
  logic              check_data;
  logic              check_expect_access;
  logic              check_expect;
  logic [MACROS-1:0] mismatch;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = read_data[WIDTH*m +: WIDTH] != {WIDTH{check_expect}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_access        <= 1'b0;
      check_expect_access <= 1'b0;
      check_data          <= 1'b0;
      check_expect        <= 1'b0;
      fail                <= '0;
    end else begin
      check_access        <= march & read_op;
      check_data          <= expect_value;
      check_expect_access <= check_access;
      check_expect        <= check_data;
      for (int m = 0; m < MACROS; m++) begin
        if (state == IDLE & start) begin
          fail[m] <= 1'b0;
        end else if (check_expect_access & (macro == SEL'(m)) & mismatch[m]) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
