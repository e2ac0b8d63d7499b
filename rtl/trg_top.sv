// Top level of Thimbleberry-TRG with the four lanes, the trigger, the history and the register ring.
module trg_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  output logic         trig_pulse,
  output logic [47:0]  trig_timestamp,
  output logic [1:0]   trig_lane,
  output logic [63:0]  hist_data,
  output logic         hist_valid,
  input  logic         hist_ready,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,        // 19:16 feed the top's own chains, stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [127:0] rx_data0,
  input  logic         rx_valid0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [127:0] rx_data1,
  input  logic         rx_valid1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [127:0] rx_data2,
  input  logic         rx_valid2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [127:0] rx_data3,
  input  logic         rx_valid3
);

  // CLOCKS AND RESETS

  logic core_clock;
  logic ring_clock;
  logic rst;
  logic ring_rst;
  logic ring_rst_core;

  trg_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  trg_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  trg_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .rst      (rst)
  );

  trg_reset_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  trg_reset_sync u_ring_reset_core_sync (
    .clk      (core_clock),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst_core)
  );

  // LANES

  logic [3:0][63:0]  strobe;
  logic              config_apply;
  logic              align_start;
  logic [3:0][127:0] lane_sample;
  logic [3:0][63:0]  lane_crossing;
  logic [3:0]        lane_align_ready;
  logic [3:0][15:0]  lane_burst;
  logic [3:0][15:0]  lane_mask;
  logic [3:0]        lane_run;
  logic [4:0][7:0]   chain;          // ring hops from the master through the lanes and back

  trg_lane u_lane0 (
    .rx_clk       (rx_clk0),
    .rx_rst_n     (rx_rst_n0),
    .rx_data      (rx_data0),
    .rx_valid     (rx_valid0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .strobe_in    (strobe[0]),
    .config_apply (config_apply),
    .align_start  (align_start),
    .sample_out   (lane_sample[0]),
    .cross_out    (lane_crossing[0]),
    .align_ready  (lane_align_ready[0]),
    .burst_window (lane_burst[0]),
    .mask_hit     (lane_mask[0]),
    .status_run   (lane_run[0]),
    .ring_in      (chain[0]),
    .ring_out     (chain[1])
  );

  trg_lane u_lane1 (
    .rx_clk       (rx_clk1),
    .rx_rst_n     (rx_rst_n1),
    .rx_data      (rx_data1),
    .rx_valid     (rx_valid1),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .strobe_in    (strobe[1]),
    .config_apply (config_apply),
    .align_start  (align_start),
    .sample_out   (lane_sample[1]),
    .cross_out    (lane_crossing[1]),
    .align_ready  (lane_align_ready[1]),
    .burst_window (lane_burst[1]),
    .mask_hit     (lane_mask[1]),
    .status_run   (lane_run[1]),
    .ring_in      (chain[1]),
    .ring_out     (chain[2])
  );

  trg_lane u_lane2 (
    .rx_clk       (rx_clk2),
    .rx_rst_n     (rx_rst_n2),
    .rx_data      (rx_data2),
    .rx_valid     (rx_valid2),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .strobe_in    (strobe[2]),
    .config_apply (config_apply),
    .align_start  (align_start),
    .sample_out   (lane_sample[2]),
    .cross_out    (lane_crossing[2]),
    .align_ready  (lane_align_ready[2]),
    .burst_window (lane_burst[2]),
    .mask_hit     (lane_mask[2]),
    .status_run   (lane_run[2]),
    .ring_in      (chain[2]),
    .ring_out     (chain[3])
  );

  trg_lane u_lane3 (
    .rx_clk       (rx_clk3),
    .rx_rst_n     (rx_rst_n3),
    .rx_data      (rx_data3),
    .rx_valid     (rx_valid3),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .strobe_in    (strobe[3]),
    .config_apply (config_apply),
    .align_start  (align_start),
    .sample_out   (lane_sample[3]),
    .cross_out    (lane_crossing[3]),
    .align_ready  (lane_align_ready[3]),
    .burst_window (lane_burst[3]),
    .mask_hit     (lane_mask[3]),
    .status_run   (lane_run[3]),
    .ring_in      (chain[3]),
    .ring_out     (chain[4])
  );

  assign scan_out[19:16] = 4'd0;

  // LANE INPUT REGISTERS

  logic [3:0][127:0] sample;
  logic [3:0][63:0]  crossing;
  logic [3:0][15:0]  mask_hit;
  logic [3:0][15:0]  burst_window;
  logic [3:0]        align_ready;
  logic [3:0]        status_run;

  // Sample and crossing words are data, so they go without reset.
  always_ff @(posedge core_clock) begin
    sample <= lane_sample;
    crossing <= lane_crossing;
  end

  always_ff @(posedge core_clock) begin
    if (rst) begin
      mask_hit <= '0;
      burst_window <= '0;
      align_ready <= 4'd0;
      status_run <= 4'd0;
    end else begin
      mask_hit <= lane_mask;
      burst_window <= lane_burst;
      align_ready <= lane_align_ready;
      status_run <= lane_run;
    end
  end

  // REGISTER RING

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  trg_ring_master u_ring_master (
    .ring_clk      (ring_clock),
    .ring_rst      (ring_rst),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .chain_out     (chain[0]),
    .chain_in      (chain[4]),
    .core_clk      (core_clock),
    .rst           (rst),
    .ring_rst_core (ring_rst_core),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .config_apply  (config_apply)
  );

  // The lanes take config_apply into an input register first, so the top's own copy is
  // delayed by one register to change its active settings in the same cycle.
  logic apply;

  always_ff @(posedge core_clock) begin
    if (rst) begin
      apply <= 1'b0;
    end else begin
      apply <= config_apply;
    end
  end

  logic        run;
  logic [3:0]  lane_enable;
  logic [1:0]  dqs_lane;
  logic [15:0] holdoff;
  logic [15:0] event_count;
  logic [1:0]  state;

  trg_top_regs u_regs (
    .clk         (core_clock),
    .rst         (rst),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .apply       (apply),
    .state       (state),
    .status_run  (status_run),
    .align_ready (align_ready),
    .trig_pulse  (trig_pulse),
    .run         (run),
    .lane_enable (lane_enable),
    .dqs_lane    (dqs_lane),
    .holdoff     (holdoff),
    .event_count (event_count)
  );

  // STROBE AND ALIGNMENT

  trg_strobe_broadcast u_strobe (
    .clk      (core_clock),
    .rst      (rst),
    .dqs_lane (dqs_lane),
    .crossing (crossing),
    .strobe   (strobe)
  );

  trg_align_control u_align (
    .clk         (core_clock),
    .rst         (rst),
    .align_ready (lane_align_ready),
    .lane_run    (lane_run),
    .align_start (align_start)
  );

  // TRIGGER

  logic [47:0] next_count;
  logic        write_enable;
  logic        readout_done;

  trg_timestamp u_timestamp (
    .clk        (core_clock),
    .rst        (rst),
    .next_count (next_count)
  );

  trg_trigger_qualifier u_qualifier (
    .clk            (core_clock),
    .rst            (rst),
    .mask_hit       (mask_hit),
    .burst_window   (burst_window),
    .run            (run),
    .lane_enable    (lane_enable),
    .dqs_lane       (dqs_lane),
    .holdoff        (holdoff),
    .event_count    (event_count),
    .apply          (apply),
    .readout_done   (readout_done),
    .next_count     (next_count),
    .state          (state),
    .write_enable   (write_enable),
    .trig_pulse     (trig_pulse),
    .trig_timestamp (trig_timestamp),
    .trig_lane      (trig_lane)
  );

  // HISTORY

  logic              read_enable;
  logic [11:0]       read_select;
  logic [7:0]        read_addr;
  logic [7:0]        write_pointer;
  logic [11:0][63:0] read_data;

  trg_history_writer u_history (
    .clk           (core_clock),
    .rst           (rst),
    .write_enable  (write_enable),
    .sample        (sample),
    .crossing      (crossing),
    .read_enable   (read_enable),
    .read_select   (read_select),
    .read_addr     (read_addr),
    .write_pointer (write_pointer),
    .read_data     (read_data)
  );

  trg_readout u_readout (
    .clk           (core_clock),
    .rst           (rst),
    .start         (trig_pulse),
    .write_pointer (write_pointer),
    .read_enable   (read_enable),
    .read_select   (read_select),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .hist_data     (hist_data),
    .hist_valid    (hist_valid),
    .hist_ready    (hist_ready),
    .done          (readout_done)
  );

endmodule
