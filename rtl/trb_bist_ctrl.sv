// ----------------------------------------------------------------------------
// trb_bist_ctrl.sv    Memory BIST start, handshake and result collection
// ----------------------------------------------------------------------------

module trb_bist_ctrl (
  input  logic        clk_core,
  input  logic        rst_n,

  // Register interface
  input  logic        start_write,
  input  logic        run_en,
  input  logic        path_empty,
  output logic        start_pending,
  output logic        active,
  output logic        running,
  output logic        done,
  output logic        fail_any,
  output logic        rejected,
  output logic [19:0] fail,

  // Port A handshake through clk_bx
  output logic        bist_req,
  input  logic        bist_ack,

  // Engines: four slices, then the event side
  output logic        bist_start,
  input  logic [4:0]  engine_done,
  input  logic [19:0] engine_fail
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RUN,
    RELEASE
  } state_t;

  state_t state;
  logic   ack;

  trb_sync u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (bist_ack),
    .q     (ack)
  );

  // ==========================================================================
  // Start request
  // ==========================================================================

  // A start is queued by its write and judged at up to two checks: the first
  // in IDLE, the second in REQUEST once the clk_bx side answers. CTRL[1]
  // reads 1 while a start is queued or waits for its second check, so that
  // it reads 0 only once the outcome is final. A new write wins over the
  // take or reject of an older one, and a start written while a request
  // waits or runs stays queued for a check of its own.
  logic queued;
  logic judging;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else if (start_write) begin
      queued <= 1'b1;
    end else if ((state == IDLE) & ~ack) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      judging <= 1'b0;
    end else if ((state == IDLE) & queued & ~ack & ~run_en & path_empty) begin
      judging <= 1'b1;
    end else if ((state == REQUEST) & ack) begin
      judging <= 1'b0;
    end
  end

  assign start_pending = queued | judging;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The acknowledge of an earlier run must have dropped before a start is
  // judged, because port A may still be about to resume writing. A start
  // that is rejected, at either check, sets rejected and leaves done and
  // fail as they were; only the take at the second check clears them.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state      <= IDLE;
      bist_req   <= 1'b0;
      bist_start <= 1'b0;
      rejected   <= 1'b0;
      done       <= 1'b0;
      fail       <= 20'd0;
    end else begin
      bist_start <= 1'b0;

      case (state)
        IDLE: begin
          if (queued & ~ack) begin
            if (run_en | ~path_empty) begin
              rejected <= 1'b1;
            end else begin
              bist_req <= 1'b1;
              state    <= REQUEST;
            end
          end
        end

        // Port A is idle. An accept that slipped in before busy rose is
        // still queued, and the start is then rejected.
        REQUEST: begin
          if (ack) begin
            if (path_empty) begin
              rejected   <= 1'b0;
              done       <= 1'b0;
              fail       <= 20'd0;
              bist_start <= 1'b1;
              state      <= RUN;
            end else begin
              rejected <= 1'b1;
              bist_req <= 1'b0;
              state    <= RELEASE;
            end
          end
        end

        // Engines clear done one cycle after the start.
        RUN: begin
          if (~bist_start & (&engine_done)) begin
            fail     <= engine_fail;
            bist_req <= 1'b0;
            state    <= RELEASE;
          end
        end

        // Done is shown once port A writes again, so software never sees
        // done while the run still holds busy. After a start rejected at the
        // second check, done keeps its value.
        RELEASE: begin
          if (~ack) begin
            if (~rejected) begin
              done <= 1'b1;
            end
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // active holds trg_busy and port A from the first check on; running, read
  // as STATUS[2], is 1 only from the take until done is shown.
  assign active   = (state != IDLE);
  assign running  = (state == RUN) | ((state == RELEASE) & ~rejected);
  assign fail_any = |fail;

endmodule
