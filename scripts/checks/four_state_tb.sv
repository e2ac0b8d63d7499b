`timescale 1ns/1ps

module four_state_tb;

  localparam int TRAFFIC_WORDS = 400;
  localparam int RESET_CORE_CYCLES = 120;  // 12 ring_clk cycles, 8 at least
  localparam int LANES = 4;

  // CLOCKS
  // The receive clocks run at the core frequency with their own phases.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  localparam realtime RX_PHASE [LANES] = '{0.13ns, 0.37ns, 0.61ns, 0.89ns};

  always #0.5ns core_clk = ~core_clk;
  always #5ns ring_clk = ~ring_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      #(RX_PHASE[lane]);
      forever #0.5ns rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // DESIGN
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [7:0] ring_in = '0;
  logic hist_ready = 1'b1;
  logic [127:0] rx_data [LANES];
  logic [LANES-1:0] rx_valid = '0;
  wire [7:0] ring_out;
  wire trig_pulse;
  wire [47:0] trig_timestamp;
  wire [1:0] trig_lane;
  wire [63:0] hist_data;
  wire hist_valid;
  wire [19:0] scan_out;

  trg_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .trig_pulse     (trig_pulse),
    .trig_timestamp (trig_timestamp),
    .trig_lane      (trig_lane),
    .hist_data      (hist_data),
    .hist_valid     (hist_valid),
    .hist_ready     (hist_ready),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       (rx_data[0]),
    .rx_valid0      (rx_valid[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       (rx_data[1]),
    .rx_valid1      (rx_valid[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       (rx_data[2]),
    .rx_valid2      (rx_valid[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       (rx_data[3]),
    .rx_valid3      (rx_valid[3])
  );

  // WATCHED OUTPUTS
  // Control outputs of the top and of every lane instance, then the data
  // outputs that the interface gives a reset value.
  localparam int WATCHED = 10;
  localparam string NAME [WATCHED] = '{
    "trig_pulse", "trig_lane", "hist_valid", "ring_out",
    "lane align_ready", "lane status_run", "lane burst_window", "lane mask_hit",
    "trig_timestamp", "hist_data"
  };
  logic checking = 1'b0;
  int unsigned unknown_count [WATCHED];
  realtime first_unknown [WATCHED];

  function automatic void watch(int index, logic unknown);
    if (checking && unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endfunction

  logic [LANES-1:0] lane_align_ready;
  logic [LANES-1:0] lane_status_run;
  logic [LANES*16-1:0] lane_burst_window;
  logic [LANES*16-1:0] lane_mask_hit;
  assign lane_align_ready = {dut.u_lane3.align_ready, dut.u_lane2.align_ready,
                             dut.u_lane1.align_ready, dut.u_lane0.align_ready};
  assign lane_status_run = {dut.u_lane3.status_run, dut.u_lane2.status_run,
                            dut.u_lane1.status_run, dut.u_lane0.status_run};
  assign lane_burst_window = {dut.u_lane3.burst_window, dut.u_lane2.burst_window,
                              dut.u_lane1.burst_window, dut.u_lane0.burst_window};
  assign lane_mask_hit = {dut.u_lane3.mask_hit, dut.u_lane2.mask_hit,
                          dut.u_lane1.mask_hit, dut.u_lane0.mask_hit};

  always @(posedge core_clk) begin
    #0.1ns;
    watch(0, $isunknown(trig_pulse));
    watch(1, $isunknown(trig_lane));
    watch(2, $isunknown(hist_valid));
    watch(4, $isunknown(lane_align_ready));
    watch(5, $isunknown(lane_status_run));
    watch(6, $isunknown(lane_burst_window));
    watch(7, $isunknown(lane_mask_hit));
    watch(8, $isunknown(trig_timestamp));
    watch(9, $isunknown(hist_data));
  end

  always @(posedge ring_clk) begin
    #0.1ns;
    watch(3, $isunknown(ring_out));
  end

  // ACTIVITY
  // A run in which no lane aligns or no ring read comes back proves nothing.
  logic [LANES-1:0] lanes_ready = '0;
  int ring_responses = 0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (checking && lane_align_ready[lane] === 1'b1) begin
        lanes_ready[lane] <= 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out[7] === 1'b1 && ring_out[6:4] === 3'd4) begin
      ring_responses++;
    end
  end

  // RECEIVE TRAFFIC
  // Every lane raises rx_valid on the same word after a low of 32 words, long
  // enough for the reader to start after reset, and the samples are random
  // bytes, which cross the default thresholds often.
  int words_sent = 0;
  logic traffic = 1'b0;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_data
    initial rx_data[lane] = '0;
    always @(negedge rx_clk[lane]) begin
      if (traffic && words_sent < TRAFFIC_WORDS) begin
        for (int sample = 0; sample < 16; sample++) begin
          rx_data[lane][8*sample +: 8] = 8'($urandom);
        end
        rx_valid[lane] = (words_sent >= 32);
      end else begin
        rx_valid[lane] = 1'b0;
      end
    end
  end
  always @(negedge rx_clk[0]) begin
    if (traffic) begin
      words_sent++;
    end
  end

  // RING TRAFFIC
  // Reads change no setting: STATE of the top, then THR_MID of lane 1.
  task automatic ring_command(input logic [31:0] command);
    for (int index = 3; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in = command[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    repeat (30) @(negedge ring_clk);
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(32'd2718));
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    checking = 1'b1;

    fork
      begin
        traffic = 1'b1;
        wait (words_sent >= TRAFFIC_WORDS);
      end
      begin
        ring_command({8'b1_010_0000, 8'h10, 16'h0000});
        ring_command({8'b1_010_0010, 8'h00, 16'h0000});
      end
    join
    repeat (40) @(posedge core_clk);
    checking = 1'b0;

    // REPORT
    begin
      int failures;
      failures = 0;
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown_count[index] == 0) begin
          $display("PASS four_state %s never unknown after reset", NAME[index]);
        end else begin
          failures++;
          $display("FAIL four_state %s unknown in %0d samples, first at %0t", NAME[index],
                   unknown_count[index], first_unknown[index]);
        end
      end
      if (lanes_ready == '1 && ring_responses == 2) begin
        $display("PASS four_state activity: lanes that reached align_ready %b, ring read responses %0d of 2",
                 lanes_ready, ring_responses);
      end else begin
        failures++;
        $display("FAIL four_state activity: lanes that reached align_ready %b, ring read responses %0d of 2",
                 lanes_ready, ring_responses);
      end
      $display("four-state run: %0d rx words a lane, %0d outputs watched, %0d items failed, ended at %0t",
               TRAFFIC_WORDS, WATCHED, failures, $realtime);
      if (failures != 0) begin
        $error("four-state run: %0d outputs unknown after reset", failures);
      end
    end
    $finish;
  end

endmodule
