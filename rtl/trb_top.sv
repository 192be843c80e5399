// ----------------------------------------------------------------------------
// trb_top.sv    Monywa-TRB top level
// ----------------------------------------------------------------------------

module trb_top
  import trb_pkg::*;
(
  // Clocks and resets
  input  logic                    clk_core,
  input  logic                    clk_bx,
  input  logic                    clk_axi,
  input  logic                    rst_core_n,
  input  logic                    rst_bx_n,
  input  logic                    rst_axi_n,

  // Crossing data
  input  logic [511:0]            bx_obj,
  input  logic [63:0]             bx_algo,

  // Trigger
  input  logic                    trg_accept,
  input  logic [11:0]             trg_bx,
  output logic                    trg_busy,
  output logic                    trg_warning,

  // Readout
  output logic [63:0]             ro_data,
  output logic                    ro_valid,
  output logic                    ro_last,
  input  logic                    ro_ready,

  // AXI4-Lite
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  output logic [1:0]              axi_bresp,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  input  logic [11:0]             axi_araddr,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [ALL_CHAINS-1:0]   scan_in,
  output logic [ALL_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic core_rst_n;
  logic bx_rst_n;
  logic axi_rst_n;
  logic bx_rst_core_n;
  logic core_rst_bx_n;
  logic axi_rst_bx_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic core_ready;

  logic [8:0]  bx_waddr;
  logic        bx_wen;

  logic        fifo_wr_en;
  logic [64:0] fifo_wr_data;
  logic        fifo_full;
  logic        fifo_rd_en;
  logic [64:0] fifo_rd_data;
  logic        fifo_empty;
  logic [4:0]  fifo_age;

  logic [2:0]  cfg_window;
  logic [8:0]  cfg_latency;
  logic [10:0] cfg_warn_level;
  logic [10:0] cfg_busy_level;
  logic [10:0] cfg_hysteresis;

  logic        acc_valid;
  logic [8:0]  acc_addr;
  logic [2:0]  acc_len;
  logic        acc_lost;
  logic        acc_abort;
  logic [4:0]  acc_ready;
  logic        ev_valid;
  logic [31:0] ev_number;
  logic [11:0] ev_trg_bx;
  logic [7:0]  ev_flags;
  logic [8:0]  ev_latency;
  logic        ev_ready;
  logic        broadcast_idle;
  logic        lost_valid;
  logic [31:0] lost_gap;

  logic [63:0] chain_data  [5];
  logic        chain_valid [5];
  logic        chain_last  [5];
  logic        chain_end   [5];
  logic        chain_ready [5];

  logic [10:0] occupancy;
  logic        path_idle;
  logic        event_done;
  logic        event_rule;

  logic        run_en;
  logic        busy_core;
  logic        warning_core;

  logic        bist_start_write;
  logic        bist_pending;
  logic        bist_active;
  logic        bist_done;
  logic        bist_fail_any;
  logic        bist_rejected;
  logic [19:0] bist_fail;
  logic        bist_req;
  logic        bist_ack;
  logic        bist_start;
  logic [4:0]  engine_done;
  logic [19:0] engine_fail;

  // ==========================================================================
  // Resets
  // ==========================================================================

  trb_reset_ctrl u_reset_ctrl (
    .clk_core      (clk_core),
    .clk_bx        (clk_bx),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_bx_n      (rst_bx_n),
    .rst_axi_n     (rst_axi_n),
    .core_rst_n    (core_rst_n),
    .bx_rst_n      (bx_rst_n),
    .axi_rst_n     (axi_rst_n),
    .bx_rst_core_n (bx_rst_core_n),
    .core_rst_bx_n (core_rst_bx_n),
    .axi_rst_bx_n  (axi_rst_bx_n),
    .fifo_wr_rst_n (fifo_wr_rst_n),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .core_ready    (core_ready)
  );

  // ==========================================================================
  // Accept path
  // ==========================================================================

  trb_accept_path u_accept_path (
    .clk_bx       (clk_bx),
    .rst_n        (bx_rst_n),
    .fifo_rst_n   (fifo_wr_rst_n),
    .trg_accept   (trg_accept),
    .trg_bx       (trg_bx),
    .trg_busy     (trg_busy),
    .bx_waddr     (bx_waddr),
    .bx_wen       (bx_wen),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_full    (fifo_full)
  );

  trb_accept_fifo #(
    .WIDTH (65)
  ) u_accept_fifo (
    .clk_wr   (clk_bx),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .clk_rd   (clk_core),
    .rd_rst_n (fifo_rd_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_data  (fifo_rd_data),
    .rd_empty (fifo_empty),
    .rd_age   (fifo_age)
  );

  trb_broadcast u_broadcast (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .fifo_rst_n    (fifo_rd_rst_n),
    .bx_rst_core_n (bx_rst_core_n),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_empty    (fifo_empty),
    .fifo_age      (fifo_age),
    .cfg_window    (cfg_window),
    .cfg_latency   (cfg_latency),
    .hold          (bist_active),
    .readers_ready (acc_ready),
    .ev_ready      (ev_ready),
    .idle          (broadcast_idle),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_len       (acc_len),
    .acc_lost      (acc_lost),
    .acc_abort     (acc_abort),
    .ev_valid      (ev_valid),
    .ev_number     (ev_number),
    .ev_trg_bx     (ev_trg_bx),
    .ev_flags      (ev_flags),
    .ev_latency    (ev_latency),
    .lost_valid    (lost_valid),
    .lost_gap      (lost_gap)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slice 3 ends the chain, so its upstream input is idle.
  assign chain_data[4]  = 64'd0;
  assign chain_valid[4] = 1'b0;
  assign chain_last[4]  = 1'b0;
  assign chain_end[4]   = 1'b0;

  trb_slice u_slice0 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (core_rst_n),
    .rst_bx_n   (bx_rst_n),
    .bx_obj     (bx_obj[127:0]),
    .bx_waddr   (bx_waddr),
    .bx_wen     (bx_wen),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_len    (acc_len),
    .acc_lost   (acc_lost),
    .acc_abort  (acc_abort),
    .acc_ready  (acc_ready[0]),
    .up_data    (chain_data[1]),
    .up_valid   (chain_valid[1]),
    .up_last    (chain_last[1]),
    .up_end     (chain_end[1]),
    .up_ready   (chain_ready[1]),
    .dn_data    (chain_data[0]),
    .dn_valid   (chain_valid[0]),
    .dn_last    (chain_last[0]),
    .dn_end     (chain_end[0]),
    .dn_ready   (chain_ready[0]),
    .bist_start (bist_start),
    .bist_done  (engine_done[0]),
    .bist_fail  (engine_fail[3:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .slc_id     (2'd0),
    .slc_end    (1'b0)
  );

  trb_slice u_slice1 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (core_rst_n),
    .rst_bx_n   (bx_rst_n),
    .bx_obj     (bx_obj[255:128]),
    .bx_waddr   (bx_waddr),
    .bx_wen     (bx_wen),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_len    (acc_len),
    .acc_lost   (acc_lost),
    .acc_abort  (acc_abort),
    .acc_ready  (acc_ready[1]),
    .up_data    (chain_data[2]),
    .up_valid   (chain_valid[2]),
    .up_last    (chain_last[2]),
    .up_end     (chain_end[2]),
    .up_ready   (chain_ready[2]),
    .dn_data    (chain_data[1]),
    .dn_valid   (chain_valid[1]),
    .dn_last    (chain_last[1]),
    .dn_end     (chain_end[1]),
    .dn_ready   (chain_ready[1]),
    .bist_start (bist_start),
    .bist_done  (engine_done[1]),
    .bist_fail  (engine_fail[7:4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .slc_id     (2'd1),
    .slc_end    (1'b0)
  );

  trb_slice u_slice2 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (core_rst_n),
    .rst_bx_n   (bx_rst_n),
    .bx_obj     (bx_obj[383:256]),
    .bx_waddr   (bx_waddr),
    .bx_wen     (bx_wen),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_len    (acc_len),
    .acc_lost   (acc_lost),
    .acc_abort  (acc_abort),
    .acc_ready  (acc_ready[2]),
    .up_data    (chain_data[3]),
    .up_valid   (chain_valid[3]),
    .up_last    (chain_last[3]),
    .up_end     (chain_end[3]),
    .up_ready   (chain_ready[3]),
    .dn_data    (chain_data[2]),
    .dn_valid   (chain_valid[2]),
    .dn_last    (chain_last[2]),
    .dn_end     (chain_end[2]),
    .dn_ready   (chain_ready[2]),
    .bist_start (bist_start),
    .bist_done  (engine_done[2]),
    .bist_fail  (engine_fail[11:8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .slc_id     (2'd2),
    .slc_end    (1'b0)
  );

  trb_slice u_slice3 (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (core_rst_n),
    .rst_bx_n   (bx_rst_n),
    .bx_obj     (bx_obj[511:384]),
    .bx_waddr   (bx_waddr),
    .bx_wen     (bx_wen),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_len    (acc_len),
    .acc_lost   (acc_lost),
    .acc_abort  (acc_abort),
    .acc_ready  (acc_ready[3]),
    .up_data    (chain_data[4]),
    .up_valid   (chain_valid[4]),
    .up_last    (chain_last[4]),
    .up_end     (chain_end[4]),
    .up_ready   (chain_ready[4]),
    .dn_data    (chain_data[3]),
    .dn_valid   (chain_valid[3]),
    .dn_last    (chain_last[3]),
    .dn_end     (chain_end[3]),
    .dn_ready   (chain_ready[3]),
    .bist_start (bist_start),
    .bist_done  (engine_done[3]),
    .bist_fail  (engine_fail[15:12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .slc_id     (2'd3),
    .slc_end    (1'b1)
  );

  // ==========================================================================
  // Event side
  // ==========================================================================

  trb_event_side u_event_side (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (core_rst_n),
    .rst_bx_n   (bx_rst_n),
    .test_mode  (test_mode),
    .acc_valid  (acc_valid),
    .acc_addr   (acc_addr),
    .acc_len    (acc_len),
    .acc_lost   (acc_lost),
    .acc_abort  (acc_abort),
    .acc_ready  (acc_ready[4]),
    .ev_valid   (ev_valid),
    .ev_number  (ev_number),
    .ev_trg_bx  (ev_trg_bx),
    .ev_flags   (ev_flags),
    .ev_latency (ev_latency),
    .ev_ready   (ev_ready),
    .bx_algo    (bx_algo),
    .bx_waddr   (bx_waddr),
    .bx_wen     (bx_wen),
    .dn_data    (chain_data[0]),
    .dn_valid   (chain_valid[0]),
    .dn_last    (chain_last[0]),
    .dn_end     (chain_end[0]),
    .dn_ready   (chain_ready[0]),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid),
    .ro_last    (ro_last),
    .ro_ready   (ro_ready),
    .occupancy  (occupancy),
    .path_idle  (path_idle),
    .event_done (event_done),
    .event_rule (event_rule),
    .bist_start (bist_start),
    .bist_done  (engine_done[4]),
    .bist_fail  (engine_fail[19:16])
  );

  // ==========================================================================
  // Busy and warning
  // ==========================================================================

  trb_busy_ctrl u_busy_ctrl (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .run_en         (run_en),
    .bist_active    (bist_active),
    .occupancy      (occupancy),
    .warn_level     (cfg_warn_level),
    .busy_level     (cfg_busy_level),
    .hysteresis     (cfg_hysteresis),
    .busy_core      (busy_core),
    .warning_core   (warning_core),
    .clk_bx         (clk_bx),
    .bx_rst_n       (bx_rst_n),
    .core_rst_bx_n  (core_rst_bx_n),
    .axi_rst_bx_n   (axi_rst_bx_n),
    .trg_busy       (trg_busy),
    .trg_warning    (trg_warning)
  );

  // ==========================================================================
  // BIST control
  // ==========================================================================

  logic bist_running;

  trb_bist_ctrl u_bist_ctrl (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .start_write   (bist_start_write),
    .run_en        (run_en),
    .path_empty    (broadcast_idle & path_idle),
    .start_pending (bist_pending),
    .active        (bist_active),
    .running       (bist_running),
    .done          (bist_done),
    .fail_any      (bist_fail_any),
    .rejected      (bist_rejected),
    .fail          (bist_fail),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .bist_start    (bist_start),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  trb_axi_regs u_axi_regs (
    .clk_axi          (clk_axi),
    .axi_rst_n        (axi_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .cfg_window       (cfg_window),
    .cfg_latency      (cfg_latency),
    .cfg_warn_level   (cfg_warn_level),
    .cfg_busy_level   (cfg_busy_level),
    .cfg_hysteresis   (cfg_hysteresis),
    .run_en           (run_en),
    .bist_start_write (bist_start_write),
    .busy             (busy_core),
    .warning          (warning_core),
    .bist_pending     (bist_pending),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail_any    (bist_fail_any),
    .bist_rejected    (bist_rejected),
    .bist_fail        (bist_fail),
    .occupancy        (occupancy),
    .event_done       (event_done),
    .event_rule       (event_rule),
    .lost_valid       (lost_valid),
    .lost_gap         (lost_gap)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched by the flow.
  assign scan_out[ALL_CHAINS-1:4*SLICE_CHAINS] = '0;

endmodule
