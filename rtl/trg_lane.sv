// One receive lane of the trigger, hardened as its own partition.
module trg_lane
  import trg_pkg::MASK_RECTS;
  import trg_pkg::UI_SLOTS;
  import trg_pkg::rect_t;
(
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,           // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [63:0]  strobe_in,
  input  logic         config_apply,
  input  logic         align_start,
  output logic [127:0] sample_out,
  output logic [63:0]  cross_out,
  output logic         align_ready,
  output logic [15:0]  burst_window,
  output logic [15:0]  mask_hit,
  output logic         status_run,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);

  assign scan_out = '0;

  // CLOCKS
  logic core_clock;
  logic rx_clock;
  logic ring_clock;

  trg_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  trg_clock_mux u_rx_clk_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  trg_clock_mux u_ring_clk_mux (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // RESETS
  logic rst;
  logic rx_rst;
  logic wr_rst;
  logic ring_rst;
  logic ring_rst_core;

  trg_reset_sync u_core_rst_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .rst      (rst)
  );

  trg_reset_sync u_rx_rst_sync (
    .clk      (rx_clock),
    .rst_n_in (rx_rst_n),
    .rst      (rx_rst)
  );

  trg_reset_sync u_wr_rst_sync (
    .clk      (rx_clock),
    .rst_n_in (core_rst_n),
    .rst      (wr_rst)
  );

  trg_reset_sync u_ring_rst_sync (
    .clk      (ring_clock),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  trg_reset_sync u_ring_rst_core_sync (
    .clk      (core_clock),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst_core)
  );

  // INPUT REGISTERS
  logic [63:0] strobe_word;
  logic        apply;
  logic        start;
  logic        apply_late;                         // mask slices copy the new settings

  always_ff @(posedge core_clock) begin
    if (rst) begin
      strobe_word <= '0;
      apply <= 1'b0;
      start <= 1'b0;
      apply_late <= 1'b0;
    end else begin
      strobe_word <= strobe_in;
      apply <= config_apply;
      start <= align_start;
      apply_late <= apply;
    end
  end

  // REGISTER FILE AND RING NODE
  logic [7:0]             thr_mid;
  logic [7:0]             thr_lo;
  logic [7:0]             thr_hi;
  logic [5:0]             half_ui;
  logic [7:0]             ui_len;
  logic [6:0]             tap;
  logic [7:0]             pattern;
  logic [7:0]             mask;
  logic [5:0]             burst_uis;
  logic [MASK_RECTS-1:0]  rect_en;
  rect_t [MASK_RECTS-1:0] rect;

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  // Every lane uses the default node number. The ring addresses a lane by
  // its position, because the hardened block takes no parameter.
  trg_ring_node #(
    .NODE (4'd1)
  ) u_ring_node (
    .ring_clk      (ring_clock),
    .ring_rst      (ring_rst),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .core_clk      (core_clock),
    .rst           (rst),
    .ring_rst_core (ring_rst_core),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  logic                edge_overflow;
  logic                rd_underflow;
  logic                align_ready_raw;
  logic                status_run_raw;
  logic                align_error_pulse;
  logic [UI_SLOTS-1:0] decision_valid;
  logic [UI_SLOTS-1:0] decision;

  trg_lane_regs u_regs (
    .clk            (core_clock),
    .rst            (rst),
    .scan_en        (scan_en),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .config_apply   (apply),
    .status_run     (status_run_raw),
    .align_ready    (align_ready_raw),
    .edge_overflow  (edge_overflow),
    .underflow      (rd_underflow),
    .align_error    (align_error_pulse),
    .decision_valid (decision_valid),
    .decision       (decision),
    .thr_mid        (thr_mid),
    .thr_lo         (thr_lo),
    .thr_hi         (thr_hi),
    .half_ui        (half_ui),
    .ui_len         (ui_len),
    .tap            (tap),
    .pattern        (pattern),
    .mask           (mask),
    .burst_uis      (burst_uis),
    .rect_en        (rect_en),
    .rect           (rect)
  );

  // RECEIVE AND ALIGNMENT
  logic [127:0] cap_data;
  logic         cap_valid;
  logic         cap_forced;

  trg_rx_capture u_capture (
    .rx_clk     (rx_clock),
    .rx_rst     (rx_rst),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid),
    .cap_forced (cap_forced)
  );

  logic [127:0] rd_data;
  logic         rd_present;
  logic         rd_valid;
  logic         rd_forced;

  trg_rx_fifo u_fifo (
    .rx_clk       (rx_clock),
    .wr_rst       (wr_rst),
    .cap_data     (cap_data),
    .cap_valid    (cap_valid),
    .cap_forced   (cap_forced),
    .core_clk     (core_clock),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_data      (rd_data),
    .rd_present   (rd_present),
    .rd_valid     (rd_valid),
    .rd_forced    (rd_forced),
    .rd_underflow (rd_underflow)
  );

  logic [127:0] word_data;
  logic         word_valid;
  logic         run_start;

  trg_lane_align u_align (
    .clk               (core_clock),
    .rst               (rst),
    .scan_en           (scan_en),
    .rd_data           (rd_data),
    .rd_present        (rd_present),
    .rd_valid          (rd_valid),
    .rd_forced         (rd_forced),
    .rd_underflow      (rd_underflow),
    .align_start       (start),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .run_start         (run_start),
    .align_ready       (align_ready_raw),
    .status_run        (status_run_raw),
    .align_error_pulse (align_error_pulse)
  );

  // WORD DELAY LINE
  // Stage i holds word k in cycle A(k) + i. The sample words carry no reset
  // because they only reach a control output behind a valid that has one.
  logic [8:1][127:0] data_delay;
  logic [13:1]       valid_delay;
  logic [9:1]        start_delay;

  // DATAPATH CLOCK GATE
  // The word pipeline after the alignment loads while a valid word is in it
  // and until the invalid word behind the last one has reached stage 13, then
  // holds until the next run. Every run begins with run_start, which the
  // stages use in place of what they held from the run before.
  logic datapath_busy;
  logic delay_clock;

  assign datapath_busy = rst | word_valid | (|valid_delay);

  trg_clock_gate u_delay_gate (
    .clk     (core_clock),
    .enable  (datapath_busy),
    .scan_en (scan_en),
    .gclk    (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    data_delay <= {data_delay[7:1], word_data};
  end

  // A datapath gate passes an edge only in reset, in shift or while a valid
  // word or its tail is in the pipeline.
  assert property (@(posedge delay_clock) rst || scan_en || word_valid || valid_delay != '0)
    else $error("datapath clock gate open on an idle lane");

  always_ff @(posedge core_clock) begin
    if (rst) begin
      valid_delay <= '0;
      start_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[12:1], word_valid};
      start_delay <= {start_delay[8:1], run_start};
    end
  end

  // CROSSINGS AND BURST WINDOW
  logic [63:0] cross_word;
  logic [15:0] cross_dir;
  logic        cross_valid;
  logic        cross_run_start;
  logic [15:0] burst_raw;

  trg_crossing_finder u_crossing (
    .clk             (core_clock),
    .rst             (rst),
    .scan_en         (scan_en),
    .datapath_busy   (datapath_busy),
    .word_data       (word_data),
    .word_valid      (word_valid),
    .run_start       (run_start),
    .thr_mid         (thr_mid),
    .thr_lo          (thr_lo),
    .thr_hi          (thr_hi),
    .cross_word      (cross_word),
    .cross_dir       (cross_dir),
    .cross_valid     (cross_valid),
    .cross_run_start (cross_run_start)
  );

  trg_preamble_matcher u_preamble (
    .clk             (core_clock),
    .rst             (rst),
    .scan_en         (scan_en),
    .datapath_busy   (datapath_busy),
    .cross_word      (cross_word),
    .cross_dir       (cross_dir),
    .cross_valid     (cross_valid),
    .cross_run_start (cross_run_start),
    .restart         (apply),
    .pattern         (pattern),
    .mask            (mask),
    .ui_len          (ui_len),
    .burst_uis       (burst_uis),
    .burst_window    (burst_raw)
  );

  // UI SLOTS AND DECISIONS
  logic [UI_SLOTS-1:0]      slot_valid;
  logic [UI_SLOTS-1:0][6:0] slot_pos;
  logic [UI_SLOTS-1:0][4:0] slot_centre;
  logic [UI_SLOTS-1:0]      value_valid;
  logic [UI_SLOTS-1:0][7:0] value;
  logic                     prior_last;
  logic                     prior_second;

  trg_strobe_timer u_strobe_timer (
    .clk           (core_clock),
    .rst           (rst),
    .strobe_word   (strobe_word),
    .word_valid    (valid_delay[7]),
    .half_ui       (half_ui),
    .slot_valid    (slot_valid),
    .slot_pos      (slot_pos),
    .slot_centre   (slot_centre),
    .edge_overflow (edge_overflow)
  );

  trg_ui_sampler u_ui_sampler (
    .clk         (core_clock),
    .rst         (rst),
    .window      ({data_delay[7], data_delay[8]}),
    .slot_valid  (slot_valid),
    .slot_centre (slot_centre),
    .value_valid (value_valid),
    .value       (value)
  );

  trg_dfe u_dfe (
    .clk            (core_clock),
    .rst            (rst),
    .value_valid    (value_valid),
    .value          (value),
    .run_start      (start_delay[9]),
    .mid            (thr_mid),
    .tap            (tap),
    .decision_valid (decision_valid),
    .decision       (decision),
    .prior_last     (prior_last),
    .prior_second   (prior_second)
  );

  // MASK TEST
  logic [15:0] mask_raw;

  trg_mask_tester u_mask_tester (
    .clk          (core_clock),
    .rst          (rst),
    .scan_en      (scan_en),
    .datapath_busy (datapath_busy),
    .config_load  (apply_late),
    .slot_valid   (slot_valid),
    .slot_pos     (slot_pos),
    .word_valid   (valid_delay[8]),
    .run_start    (start_delay[8]),
    .samples      (data_delay[8]),
    .tap          (tap),
    .rect_en      (rect_en),
    .rect         (rect),
    .decision     (decision),
    .prior_last   (prior_last),
    .prior_second (prior_second),
    .mask_hit     (mask_raw)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clock) begin
    sample_out <= data_delay[3];
  end

  always_ff @(posedge core_clock) begin
    if (rst) begin
      cross_out <= '0;
      align_ready <= 1'b0;
      status_run <= 1'b0;
      burst_window <= '0;
      mask_hit <= '0;
    end else begin
      cross_out <= cross_valid ? cross_word : 64'h0;
      align_ready <= align_ready_raw;
      status_run <= status_run_raw;
      burst_window <= valid_delay[13] ? burst_raw : 16'h0;
      mask_hit <= mask_raw;
    end
  end

endmodule
