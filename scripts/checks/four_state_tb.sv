`timescale 1ns/1ps

module four_state_tb;

  localparam int LANES = 4;
  localparam int RESET_CORE_CYCLES = 120;  // 12 ring_clk cycles, 8 at least
  localparam int LOW_WORDS = 32;
  localparam int RECORD_WORDS = 3072;      // 12 buffers of 256 entries
  localparam int RING_TIMEOUT = 100;       // ring cycles
  localparam int STATE_POLLS = 10;
  localparam int TRIGGER_TIMEOUT = 2000;   // core cycles
  localparam int READOUT_TIMEOUT = 12000;
  localparam int END_CYCLES = 300;

  // READ BURST
  // One DDR5 read at 8000 MT/s, two samples a UI: the 2 tCK preamble, 16
  // data UIs and the postamble, with clean steps between the levels. Lane 1
  // carries the strobe and lane 2 holds a runt in data UI 6, inside the
  // burst window, so the one trigger names lane 2.
  localparam int DQS_LANE = 1;
  localparam int VIOLATION_LANE = 2;
  localparam int PREAMBLE_UIS = 4;
  localparam int DATA_UIS = 16;
  localparam int READ_UIS = PREAMBLE_UIS + DATA_UIS + 2;
  localparam int RUNT_UI = 6;
  localparam logic [READ_UIS-1:0] DQS_LEVELS = 22'h15_5554;  // bit u is the level of UI u
  localparam logic [15:0] DQ_BITS [LANES] = '{16'h9A3C, 16'h0000, 16'h5E61, 16'hC7B2};
  localparam logic [7:0] LOW = 8'd36;
  localparam logic [7:0] HIGH = 8'd220;
  localparam logic [7:0] DQS_IDLE = 8'd122;
  localparam logic [7:0] DQ_IDLE = 8'd128;
  localparam logic [7:0] RUNT = 8'd136;

  // REGISTERS
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_APPLY = 3'd3;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] TRIG_CFG = 8'h01;
  localparam logic [7:0] STATE = 8'h10;
  localparam logic [7:0] TRIG_COUNT = 8'h11;
  localparam logic [7:0] THR_MID = 8'h00;
  localparam logic [7:0] THR_HYST = 8'h01;
  localparam logic [7:0] UI_TIME = 8'h02;
  localparam logic [7:0] PREAMBLE = 8'h04;
  localparam logic [7:0] BURST = 8'h05;
  localparam logic [7:0] RECT_EN = 8'h06;
  localparam logic [7:0] RECT_TIME0 = 8'h10;
  localparam logic [7:0] RECT_AMP0 = 8'h11;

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
  logic hist_ready = 1'b0;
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
  // outputs that the interface gives a reset value. Only port names are
  // used, since they are the names that the netlists keep.
  localparam int WATCHED = 12;
  localparam string NAME [WATCHED] = '{
    "trig_pulse", "trig_lane", "hist_valid", "ring_out",
    "lane align_ready", "lane status_run", "lane burst_window", "lane mask_hit",
    "lane cross_out", "lane ring_out", "trig_timestamp", "hist_data"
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
  logic [LANES*64-1:0] lane_cross_out;
  logic [LANES*8-1:0] lane_ring_out;
  assign lane_align_ready = {dut.u_lane3.align_ready, dut.u_lane2.align_ready,
                             dut.u_lane1.align_ready, dut.u_lane0.align_ready};
  assign lane_status_run = {dut.u_lane3.status_run, dut.u_lane2.status_run,
                            dut.u_lane1.status_run, dut.u_lane0.status_run};
  assign lane_burst_window = {dut.u_lane3.burst_window, dut.u_lane2.burst_window,
                              dut.u_lane1.burst_window, dut.u_lane0.burst_window};
  assign lane_mask_hit = {dut.u_lane3.mask_hit, dut.u_lane2.mask_hit,
                          dut.u_lane1.mask_hit, dut.u_lane0.mask_hit};
  assign lane_cross_out = {dut.u_lane3.cross_out, dut.u_lane2.cross_out,
                           dut.u_lane1.cross_out, dut.u_lane0.cross_out};
  assign lane_ring_out = {dut.u_lane3.ring_out, dut.u_lane2.ring_out,
                          dut.u_lane1.ring_out, dut.u_lane0.ring_out};

  always @(posedge core_clk) begin
    #0.1ns;
    watch(0, $isunknown(trig_pulse));
    watch(1, $isunknown(trig_lane));
    watch(2, $isunknown(hist_valid));
    watch(4, $isunknown(lane_align_ready));
    watch(5, $isunknown(lane_status_run));
    watch(6, $isunknown(lane_burst_window));
    watch(7, $isunknown(lane_mask_hit));
    watch(8, $isunknown(lane_cross_out));
    watch(10, $isunknown(trig_timestamp));
    watch(11, $isunknown(hist_data));
  end

  always @(posedge ring_clk) begin
    #0.1ns;
    watch(3, $isunknown(ring_out));
    watch(9, $isunknown(lane_ring_out));
  end

  // ACTIVITY
  logic [LANES-1:0] lanes_ready = '0;
  logic [LANES-1:0] lanes_run = '0;
  logic [LANES-1:0] lanes_burst = '0;
  logic [LANES-1:0] lanes_hit = '0;
  int trigger_count = 0;
  logic [1:0] trigger_lane = '0;
  int readout_words = 0;

  always @(posedge core_clk) begin
    #0.1ns;
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lanes_ready[lane] |= lane_align_ready[lane] === 1'b1;
        lanes_run[lane] |= lane_status_run[lane] === 1'b1;
        lanes_burst[lane] |= lane_burst_window[16*lane +: 16] != '0;
        lanes_hit[lane] |= lane_mask_hit[16*lane +: 16] != '0;
      end
      if (trig_pulse === 1'b1) begin
        trigger_count++;
        trigger_lane = trig_lane;
      end
    end
  end

  // A word moves on the rising edge at which hist_valid and hist_ready are
  // both high, so both are sampled just ahead of it.
  always @(negedge core_clk) begin
    #0.4ns;
    if (checking && hist_valid === 1'b1 && hist_ready === 1'b1) begin
      readout_words++;
    end
  end

  // READOUT READY
  // About one cycle in four is a stall, so the readout queue fills and
  // hist_valid has to hold its word.
  logic [15:0] stall_random = 16'hACE1;

  always @(negedge core_clk) begin
    stall_random = {stall_random[14:0], stall_random[15] ^ stall_random[13] ^ stall_random[12] ^ stall_random[10]};
    hist_ready = stall_random[1:0] != 2'b00;
  end

  // RECEIVE TRAFFIC
  // Every lane drives its words from the same start, so word w of every
  // lane is the same ADC instant. The first LOW_WORDS words are a pin low,
  // and the lanes align on the first valid word after it.
  longint read_sample = 64'h7FFF_FFFF_FFFF;  // first sample of the read, none until set
  logic traffic = 1'b0;
  int lane_words [LANES] = '{0, 0, 0, 0};

  function automatic logic [7:0] sample_code(int lane, longint sample);
    longint offset;
    int ui;

    offset = sample - read_sample;
    if (offset < 0 || offset >= 2 * READ_UIS) begin
      return lane == DQS_LANE ? DQS_IDLE : DQ_IDLE;
    end
    ui = int'(offset / 2);
    if (lane == DQS_LANE) begin
      return DQS_LEVELS[ui] ? HIGH : LOW;
    end
    if (ui < PREAMBLE_UIS || ui >= PREAMBLE_UIS + DATA_UIS) begin
      return DQ_IDLE;
    end
    if (lane == VIOLATION_LANE && ui == PREAMBLE_UIS + RUNT_UI) begin
      return RUNT;
    end
    return DQ_BITS[lane][ui - PREAMBLE_UIS] ? HIGH : LOW;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_data
    initial rx_data[lane] = '0;
    always @(negedge rx_clk[lane]) begin
      if (traffic) begin
        for (int sample = 0; sample < 16; sample++) begin
          rx_data[lane][8*sample +: 8] = sample_code(lane, 16 * longint'(lane_words[lane]) + sample);
        end
        rx_valid[lane] = lane_words[lane] >= LOW_WORDS;
        lane_words[lane]++;
      end else begin
        rx_valid[lane] = 1'b0;
      end
    end
  end

  // RING TRAFFIC
  // A command goes out only after the one before it has come back on
  // ring_out.
  int ring_sent = 0;
  int ring_back = 0;

  task automatic ring_command(input logic [2:0] opcode, input logic [3:0] node, input logic [7:0] address,
                              input logic [15:0] data, output logic [31:0] returned);
    logic [31:0] command;
    int waited;

    command = {1'b1, opcode, node, address, data};
    returned = 'x;
    for (int index = 3; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in = command[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    ring_sent++;

    waited = 0;
    while (ring_out[7] !== 1'b1) begin
      if (waited == RING_TIMEOUT) begin
        $display("NOTE four_state ring command %h did not come back", command);
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    for (int index = 3; index >= 0; index--) begin
      returned[8*index +: 8] = ring_out;
      @(negedge ring_clk);
    end
    ring_back++;
  endtask

  task automatic write_register(input logic [3:0] node, input logic [7:0] address, input logic [15:0] data);
    logic [31:0] returned;
    ring_command(OP_WRITE, node, address, data, returned);
  endtask

  task automatic read_register(input logic [3:0] node, input logic [7:0] address, output logic [15:0] data);
    logic [31:0] returned;
    ring_command(OP_READ, node, address, 16'h0000, returned);
    data = returned[15:0];
  endtask

  // SEQUENCE
  logic [15:0] state_read = 'x;
  logic [15:0] trig_count_read = 'x;
  logic armed = 1'b0;

  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    checking = 1'b1;
    traffic = 1'b1;

    // Lane settings
    for (int lane = 0; lane < LANES; lane++) begin
      write_register(4'(lane + 1), THR_MID, 16'h0080);
      write_register(4'(lane + 1), THR_HYST, 16'h9070);
      write_register(4'(lane + 1), UI_TIME, 16'h1008);
      write_register(4'(lane + 1), PREAMBLE, 16'h0F02);
      write_register(4'(lane + 1), BURST, 16'h0010);
      write_register(4'(lane + 1), RECT_TIME0, {8'd12, 8'd4});
      write_register(4'(lane + 1), RECT_AMP0, {8'd152, 8'd104});
      write_register(4'(lane + 1), RECT_EN, 16'h0001);
    end

    // Trigger settings, apply and arm
    write_register(4'd0, TRIG_CFG, 16'(DQS_LANE << 4 | 4'hF));
    begin
      logic [31:0] returned;
      ring_command(OP_APPLY, 4'd0, 8'h00, 16'h0000, returned);
    end
    write_register(4'd0, CONTROL, 16'h0001);

    // ARMED with every lane running, which FILL reaches after 256 words
    for (int poll = 0; poll < STATE_POLLS; poll++) begin
      read_register(4'd0, STATE, state_read);
      if (state_read[1:0] === 2'd2 && state_read[7:4] === 4'hF) begin
        armed = 1'b1;
        break;
      end
    end

    // The read goes out a few words ahead of the lane that drives first.
    begin
      int first_word;
      first_word = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        first_word = lane_words[lane] > first_word ? lane_words[lane] : first_word;
      end
      read_sample = 16 * longint'(first_word + 8);
    end

    // Trigger and readout
    for (int cycle = 0; cycle < TRIGGER_TIMEOUT && trigger_count == 0; cycle++) begin
      @(posedge core_clk);
    end
    for (int cycle = 0; cycle < READOUT_TIMEOUT && readout_words < RECORD_WORDS; cycle++) begin
      @(posedge core_clk);
    end
    repeat (END_CYCLES) @(posedge core_clk);
    read_register(4'd0, TRIG_COUNT, trig_count_read);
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

      if (lanes_ready == '1 && lanes_run == '1 && lanes_burst[DQS_LANE] && lanes_hit[VIOLATION_LANE]) begin
        $display("PASS four_state lanes: align_ready %b, status_run %b, burst_window %b, mask_hit %b",
                 lanes_ready, lanes_run, lanes_burst, lanes_hit);
      end else begin
        failures++;
        $display("FAIL four_state lanes: align_ready %b, status_run %b, burst_window %b, mask_hit %b",
                 lanes_ready, lanes_run, lanes_burst, lanes_hit);
      end

      if (ring_back == ring_sent && armed && trig_count_read === 16'd1) begin
        $display("PASS four_state ring: %0d of %0d commands back, STATE %h before the read, TRIG_COUNT %h",
                 ring_back, ring_sent, state_read, trig_count_read);
      end else begin
        failures++;
        $display("FAIL four_state ring: %0d of %0d commands back, STATE %h before the read, TRIG_COUNT %h",
                 ring_back, ring_sent, state_read, trig_count_read);
      end

      if (trigger_count == 1 && trigger_lane === 2'(VIOLATION_LANE)) begin
        $display("PASS four_state trigger: %0d trig_pulse, trig_lane %0d", trigger_count, trigger_lane);
      end else begin
        failures++;
        $display("FAIL four_state trigger: %0d trig_pulse, trig_lane %0d, expected 1 and lane %0d",
                 trigger_count, trigger_lane, VIOLATION_LANE);
      end

      if (readout_words == RECORD_WORDS && hist_valid === 1'b0) begin
        $display("PASS four_state readout: %0d of %0d words", readout_words, RECORD_WORDS);
      end else begin
        failures++;
        $display("FAIL four_state readout: %0d of %0d words, hist_valid %b at the end", readout_words,
                 RECORD_WORDS, hist_valid);
      end

      $display("four-state run: %0d ring commands, %0d rx words a lane, %0d outputs watched, %0d items failed, ended at %0t",
               ring_sent, lane_words[0], WATCHED, failures, $realtime);
      if (failures != 0) begin
        $error("four-state run: %0d items failed", failures);
      end
    end
    $finish;
  end

endmodule
