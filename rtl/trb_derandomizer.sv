// ----------------------------------------------------------------------------
// trb_derandomizer.sv    Two-bank event store with framing recovery
// ----------------------------------------------------------------------------

module trb_derandomizer #(
  parameter int PREFETCH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Beats from the builder
  input  logic [63:0]  in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  // Beats toward the readout buffer
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic [3:0]   out_level,

  // Status
  output logic [10:0]  occupancy,
  output logic         empty,
  output logic         event_done,
  output logic         event_rule,

  // BIST ports, one per bank
  input  logic [1:0]   bist_en,
  input  logic [1:0]   bist_men,
  input  logic [1:0]   bist_wen,
  input  logic [1:0]   bist_ren,
  input  logic [17:0]  bist_addr,
  input  logic [127:0] bist_din,
  output logic [127:0] bist_dout
);

  import trb_pkg::*;

  localparam int CAPACITY = 2 * DEPTH;

  typedef enum logic [2:0] {
    PART_HEAD0,
    PART_HEAD1,
    PART_ALGO,
    PART_FRAG,
    PART_TAIL
  } part_t;

  // --------------------------------------------------------------------------
  // Turn and pointers
  // --------------------------------------------------------------------------

  // Both banks are written in one cycle and read in the next, so a bank never
  // sees a write and a read together and each side keeps one beat per cycle.
  logic        write_turn;
  logic [10:0] wr_ptr;
  logic [10:0] commit_ptr;
  logic [10:0] rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b1;
    end else begin
      write_turn <= !write_turn;
    end
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_valid;
  logic        room_one;
  logic        room_two;
  logic        write_hold;
  logic        write_input;
  logic [1:0]  write_count;
  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        first_last;
  logic        second_last;
  logic [10:0] wr_ptr_plus1;
  logic [10:0] wr_ptr_plus2;

  assign room_one = occupancy <= 11'(CAPACITY - 1);
  assign room_two = occupancy <= 11'(CAPACITY - 2);

  assign write_hold  = write_turn && hold_valid && room_one;
  assign write_input = write_turn && in_valid && room_two;
  assign write_count = {1'b0, write_hold} + {1'b0, write_input};

  assign in_ready = write_turn ? room_two : !hold_valid;

  assign first_data  = hold_valid ? hold_data : in_data;
  assign first_last  = hold_valid ? hold_last : in_last;
  assign second_data = in_data;
  assign second_last = in_last;

  assign wr_ptr_plus1 = wr_ptr + 11'd1;
  assign wr_ptr_plus2 = wr_ptr + 11'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (write_turn) begin
      if (write_hold) begin
        hold_valid <= 1'b0;
      end
    end else if (in_valid && !hold_valid) begin
      hold_valid <= 1'b1;
    end
  end

  logic hold_clk;

  trb_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (!write_turn && !hold_valid && in_valid),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
    hold_last <= in_last;
  end

  // Commit after the last beat of an event
  logic write_pair;
  logic commit_first;
  logic commit_second;

  assign write_pair    = write_hold && write_input;
  assign commit_first  = (write_hold || write_input) && first_last;
  assign commit_second = write_pair && second_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
      event_done <= 1'b0;
      event_rule <= 1'b0;
    end else begin
      event_done <= commit_first || commit_second;
      event_rule <= 1'b0;
      if (write_pair) begin
        wr_ptr <= wr_ptr_plus2;
      end else if (write_hold || write_input) begin
        wr_ptr <= wr_ptr_plus1;
      end
      if (commit_second) begin
        commit_ptr <= wr_ptr_plus2;
        event_rule <= second_data[16 + FLAG_RULE];
      end else if (commit_first) begin
        commit_ptr <= wr_ptr_plus1;
        event_rule <= first_data[16 + FLAG_RULE];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [10:0] ready_beats;
  logic [3:0]  inflight;
  logic [4:0]  space_used;
  logic        read_one;
  logic        read_two;
  logic [1:0]  read_count;
  logic [10:0] rd_ptr_plus1;

  // Credit for the readout buffer counts beats already issued to the banks
  assign ready_beats = commit_ptr - rd_ptr;
  assign space_used  = {1'b0, out_level} + {1'b0, inflight};

  assign read_one = !write_turn && (ready_beats != 11'd0) && (space_used <= 5'(PREFETCH - 1));
  assign read_two = read_one && (ready_beats != 11'd1) && (space_used <= 5'(PREFETCH - 2));

  assign read_count   = read_two ? 2'd2 : {1'b0, read_one};
  assign rd_ptr_plus1 = rd_ptr + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (read_two) begin
      rd_ptr <= rd_ptr + 11'd2;
    end else if (read_one) begin
      rd_ptr <= rd_ptr_plus1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (write_turn) begin
      occupancy <= occupancy + 11'(write_count);
    end else begin
      occupancy <= occupancy - 11'(read_count);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [1:0]  bank_men;
  logic [1:0]  bank_wen;
  logic [1:0]  bank_ren;
  logic [8:0]  bank_addr [2];
  logic [63:0] bank_din [2];
  logic [63:0] bank_dout [2];
  logic [63:0] pin_word [2];
  logic [1:0]  bank_read;

  // Bank = pointer bit 0, so a pair starting on bank 1 wraps to the next address
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_turn) begin
        if (wr_ptr[0] == 1'(b)) begin
          bank_men[b]  = write_hold || write_input;
          bank_addr[b] = wr_ptr[9:1];
          bank_din[b]  = first_data;
        end else begin
          bank_men[b]  = write_pair;
          bank_addr[b] = wr_ptr_plus1[9:1];
          bank_din[b]  = second_data;
        end
        bank_wen[b] = 1'b1;
        bank_ren[b] = 1'b0;
      end else begin
        if (rd_ptr[0] == 1'(b)) begin
          bank_men[b]  = read_one;
          bank_addr[b] = rd_ptr[9:1];
        end else begin
          bank_men[b]  = read_two;
          bank_addr[b] = rd_ptr_plus1[9:1];
        end
        bank_din[b] = first_data;
        bank_wen[b] = 1'b0;
        bank_ren[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= bank_men & bank_ren;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    trb_sram_1p u_bank (
      .clk       (clk),
      .men       (bank_men[b]),
      .wen       (bank_wen[b]),
      .ren       (bank_ren[b]),
      .addr      (bank_addr[b]),
      .din       (bank_din[b]),
      .dout      (bank_dout[b]),
      .bist_en   (bist_en[b]),
      .bist_men  (bist_men[b]),
      .bist_wen  (bist_wen[b]),
      .bist_ren  (bist_ren[b]),
      .bist_addr (bist_addr[9*b +: 9]),
      .bist_din  (bist_din[64*b +: 64]),
      .rst_n     (rst_n)
    );

    // The pin registers load only in the cycle after a read, so a pair stays
    // in them for both delivery cycles even when a write follows the read.
    logic        pin_clk;

    trb_clock_gate u_pin_gate (
      .clk       (clk),
      .enable    (bank_read[b] || bist_en[b]),
      .test_mode (test_mode),
      .gclk      (pin_clk)
    );

    logic [63:0] pin_data;

    always_ff @(posedge pin_clk) begin
      pin_data <= bank_dout[b];
    end

    assign pin_word[b]            = pin_data;
    assign bist_dout[64*b +: 64] = pin_data;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic [1:0] issued_count;
  logic       issued_bank;
  logic [1:0] pending_count;
  logic       pending_bank;
  logic       deliver;

  assign deliver = pending_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count  <= '0;
      issued_bank   <= 1'b0;
      pending_count <= '0;
      pending_bank  <= 1'b0;
    end else begin
      issued_count <= read_count;
      issued_bank  <= rd_ptr[0];
      if (issued_count != 2'd0) begin
        pending_count <= issued_count;
        pending_bank  <= issued_bank;
      end else if (deliver) begin
        pending_count <= pending_count - 2'd1;
        pending_bank  <= !pending_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 4'(read_count) - 4'(deliver);
    end
  end

  // --------------------------------------------------------------------------
  // Framing recovery
  // --------------------------------------------------------------------------

  // Every fragment opens with its mask word, and its length follows from the
  // number of present objects.
  part_t      part;
  logic [3:0] algo_left;
  logic [1:0] fragment;
  logic       fragment_first;
  logic [4:0] fragment_left;
  logic [4:0] present;
  logic [4:0] rest_beats;
  logic       fragment_done;

  assign out_data  = pending_bank ? pin_word[1] : pin_word[0];
  assign out_valid = deliver;
  assign out_last  = part == PART_TAIL;

  always_comb begin
    present = '0;
    for (int i = 0; i < 4 * WINDOW; i++) begin
      present = present + 5'(out_data[i]);
    end
  end

  assign rest_beats    = (present + 5'd1) >> 1;
  assign fragment_done = fragment_first ? (rest_beats == 5'd0) : (fragment_left == 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part           <= PART_HEAD0;
      algo_left      <= '0;
      fragment       <= '0;
      fragment_first <= 1'b1;
      fragment_left  <= '0;
    end else if (deliver) begin
      case (part)
        PART_HEAD0: begin
          algo_left <= out_data[11:8];
          part      <= PART_HEAD1;
        end
        PART_HEAD1: begin
          fragment       <= '0;
          fragment_first <= 1'b1;
          if (algo_left == 4'd0) begin
            part <= PART_FRAG;
          end else begin
            part <= PART_ALGO;
          end
        end
        PART_ALGO: begin
          algo_left <= algo_left - 4'd1;
          if (algo_left == 4'd1) begin
            part <= PART_FRAG;
          end
        end
        PART_FRAG: begin
          if (fragment_done) begin
            fragment       <= fragment + 2'd1;
            fragment_first <= 1'b1;
            if (fragment == 2'd3) begin
              part <= PART_TAIL;
            end
          end else if (fragment_first) begin
            fragment_first <= 1'b0;
            fragment_left  <= rest_beats;
          end else begin
            fragment_left <= fragment_left - 5'd1;
          end
        end
        default: begin
          part <= PART_HEAD0;
        end
      endcase
    end
  end

  assign empty = !hold_valid && (occupancy == 11'd0) && (inflight == 4'd0);

endmodule
