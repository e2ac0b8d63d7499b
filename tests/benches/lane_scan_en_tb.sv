`timescale 1ns/1ps

// The lane sits one level down, so that its path is dut.u_lane0 as in the
// main bench, which is where the sign-off coverage looks for it.
module trg_lane_scan_en_wrapper (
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
  input  logic [3:0]   scan_in,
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

  trg_lane u_lane0 (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .strobe_in    (strobe_in),
    .config_apply (config_apply),
    .align_start  (align_start),
    .sample_out   (sample_out),
    .cross_out    (cross_out),
    .align_ready  (align_ready),
    .burst_window (burst_window),
    .mask_hit     (mask_hit),
    .status_run   (status_run),
    .ring_in      (ring_in),
    .ring_out     (ring_out)
  );

endmodule

module trg_lane_scan_en_tb;

  localparam int RESET_RING_CYCLES = 20;
  localparam int SETTLE_CYCLES = 200;
  localparam int WATCH_CYCLES = 100;
  localparam int SCAN_CYCLES = 16;
  localparam int RING_TIMEOUT = 100;
  localparam int CYCLE_LIMIT = 8000;
  localparam logic [7:0] READ_HEADER = 8'hA1;
  localparam logic [7:0] RESPONSE_HEADER = 8'hCF;

  // Shadow settings with reset values
  localparam int SETTINGS = 9;
  localparam logic [7:0] SETTING_ADDRESS [SETTINGS] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h10, 8'h11};
  localparam logic [15:0] SETTING_RESET [SETTINGS] = '{16'h0080, 16'h9070, 16'h1008, 16'h0000, 16'h0F02, 16'h0010, 16'h0000, 16'h0000, 16'h0000};

  // LANE PORTS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] ring_in = 8'h00;
  wire [3:0] scan_out;
  wire [127:0] sample_out;
  wire [63:0] cross_out;
  wire align_ready;
  wire [15:0] burst_window;
  wire [15:0] mask_hit;
  wire status_run;
  wire [7:0] ring_out;

  trg_lane_scan_en_wrapper dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (128'd0),
    .rx_valid     (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .strobe_in    (64'd0),
    .config_apply (1'b0),
    .align_start  (1'b0),
    .sample_out   (sample_out),
    .cross_out    (cross_out),
    .align_ready  (align_ready),
    .burst_window (burst_window),
    .mask_hit     (mask_hit),
    .status_run   (status_run),
    .ring_in      (ring_in),
    .ring_out     (ring_out)
  );

  // CLOCKS
  // rx_clk runs a quarter period behind core_clk.
  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;
  always #5 scan_clk = ~scan_clk;

  initial begin
    #0.25;
    forever #0.5 rx_clk = ~rx_clk;
  end

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // ERRORS
  int error_count = 0;

  function automatic void report(string text);
    error_count++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // IDLE OUTPUTS
  // On an idle lane every output is 0: invalid words give zero samples,
  // crossings, window and mask bits, the alignment never reaches READY or RUN,
  // and the ring carries idle bytes.
  logic [127:0] sample_before;
  logic [63:0] cross_before;
  logic align_ready_before;
  logic [15:0] burst_window_before;
  logic [15:0] mask_hit_before;
  logic status_run_before;
  logic [7:0] ring_out_before;

  function automatic void expect_idle(string name, logic [127:0] value);
    if (value !== '0) begin
      report($sformatf("%s is %0h on the idle lane, 0 expected", name, value));
    end
  endfunction

  function automatic void expect_same(string name, logic [127:0] value, logic [127:0] first, string when);
    if (value !== first) begin
      report($sformatf("%s changed from %0h to %0h %s the scan_en pulse", name, first, value, when));
    end
  endfunction

  task automatic take_outputs();
    sample_before = sample_out;
    cross_before = cross_out;
    align_ready_before = align_ready;
    burst_window_before = burst_window;
    mask_hit_before = mask_hit;
    status_run_before = status_run;
    ring_out_before = ring_out;
    expect_idle("sample_out", sample_out);
    expect_idle("cross_out", 128'(cross_out));
    expect_idle("align_ready", 128'(align_ready));
    expect_idle("burst_window", 128'(burst_window));
    expect_idle("mask_hit", 128'(mask_hit));
    expect_idle("status_run", 128'(status_run));
    expect_idle("ring_out", 128'(ring_out));
  endtask

  task automatic compare_outputs(string when);
    expect_same("sample_out", sample_out, sample_before, when);
    expect_same("cross_out", 128'(cross_out), 128'(cross_before), when);
    expect_same("align_ready", 128'(align_ready), 128'(align_ready_before), when);
    expect_same("burst_window", 128'(burst_window), 128'(burst_window_before), when);
    expect_same("mask_hit", 128'(mask_hit), 128'(mask_hit_before), when);
    expect_same("status_run", 128'(status_run), 128'(status_run_before), when);
    expect_same("ring_out", 128'(ring_out), 128'(ring_out_before), when);
  endtask

  // RING READ
  // A lane node serves node field 1 and returns the read response with node
  // field 15.
  task automatic check_setting(logic [7:0] address, logic [15:0] expected);
    logic [31:0] command;
    logic [31:0] response;
    int waited;

    command = {READ_HEADER, address, 16'h0000};
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in = command[31 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;

    waited = 0;
    while (ring_out[7] !== 1'b1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == RING_TIMEOUT) begin
      report($sformatf("no response to the read of register %h in %0d ring cycles", address, RING_TIMEOUT));
      return;
    end

    response = '0;
    for (int i = 0; i < 4; i++) begin
      response = {response[23:0], ring_out};
      @(negedge ring_clk);
    end
    if (response[31:16] !== {RESPONSE_HEADER, address}) begin
      report($sformatf("read of register %h came back as %h, header %h expected", address, response, RESPONSE_HEADER));
    end else if (response[15:0] !== expected) begin
      report($sformatf("register %h reads %h after the scan_en pulse, its reset value is %h", address, response[15:0], expected));
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (cycle >= CYCLE_LIMIT);
    report($sformatf("watchdog: no end after %0d core cycles", CYCLE_LIMIT));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN SEQUENCE
  initial begin : main
    // Resets
    // The pins fall just after time 0, so that every reset synchronizer is
    // set by the falling pin before its first clock edge.
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle lane before the pulse
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    take_outputs();
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      compare_outputs("before");
    end

    // Scan enable pulse
    // Raised and dropped while core_clk is low, so that every gate passes
    // whole pulses.
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) @(negedge core_clk);
    scan_en = 1'b0;

    // Idle lane after the pulse
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      compare_outputs("after");
    end

    // Shadow settings after the pulse
    for (int i = 0; i < SETTINGS; i++) begin
      check_setting(SETTING_ADDRESS[i], SETTING_RESET[i]);
    end

    $display("idle lane checked over %0d core cycles, %0d of them with scan_en high, and %0d settings read back", cycle, SCAN_CYCLES, SETTINGS);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
