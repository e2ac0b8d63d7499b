`timescale 1ns/1ps

module trg_tb;

  // SIZES AND LIMITS
  localparam int MAX_WORDS = 262144;
  localparam int MAX_RING = 4096;
  localparam int MAX_TRIGGERS = 64;
  localparam int MAX_EVENTS = 256;
  localparam int RECORD_WORDS = 3072;
  localparam int RECORD_DEPTH = 256;
  localparam int RECORD_OLDEST = 244;        // oldest record entry is word k - 244
  localparam real LATENCY_LIMIT = 26.0;
  localparam int RING_TIMEOUT = 100;         // ring cycles, not counted during a core reset
  localparam int END_IDLE = 5000;            // core cycles without a trigger or readout word
  localparam int STALL_IDLE = 60000;
  localparam int ERROR_LIMIT = 20;
  localparam int TIMESTAMP_SLACK = 8;        // core cycles from the reset pin to a count of 0
  localparam logic [31:0] SETUP_WORD = 32'hFFFF_FFFF;
  localparam logic [31:0] UNSET = 32'hDEAD_BEEF;
  localparam logic [128:0] RX_MARK = {1'b1, {4{32'hDEAD_BEEF}}};

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;
  wire trig_pulse;
  wire [47:0] trig_timestamp;
  wire [1:0] trig_lane;
  wire [63:0] hist_data;
  wire hist_valid;
  logic hist_ready = 1'b0;
  wire [19:0] scan_out;
  logic [3:0] rx_clk = 4'b0000;
  logic [3:0] rx_rst_n = 4'b0000;
  logic [3:0] rx_valid = 4'b0000;
  logic [127:0] rx_data [4];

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

  // CASE DATA
  string case_name = "";
  real period_ns = 1.0;
  logic [31:0] meta [12];
  logic [128:0] rx_words0 [MAX_WORDS];
  logic [128:0] rx_words1 [MAX_WORDS];
  logic [128:0] rx_words2 [MAX_WORDS];
  logic [128:0] rx_words3 [MAX_WORDS];
  logic [127:0] ring_ops [MAX_RING];
  logic [63:0] trigger_list [MAX_TRIGGERS];
  logic [63:0] record_list [MAX_TRIGGERS * RECORD_WORDS];
  logic [127:0] event_list [MAX_EVENTS];

  int word_count = 0;
  int ring_count = 0;
  int trigger_count = 0;
  int event_count = 0;
  int last_word = 0;
  int jitter_ps = 0;
  int stall_percent = 0;
  bit workload = 1'b0;
  bit power_on_minimum = 1'b0;               // each reset rises after its own minimum at power-on
  int ring_phase_tenths = 0;                 // first ring_clk edge in tenths of ns, 0 from the run name
  logic [31:0] seed = 32'h1;

  // RUN STATE
  int error_count = 0;
  bit stopped = 1'b0;
  int core_cycle = 0;
  int progress_cycle = 0;
  bit case_loaded = 1'b0;
  bit traffic_on = 1'b0;
  realtime traffic_start = 1.0e12;
  int lane_driven [4] = '{0, 0, 0, 0};
  int words_driven = 0;
  realtime capture_time [4][MAX_WORDS];
  int first_traffic = 0;
  bit ring_done = 1'b0;
  bit events_done = 1'b0;
  bit ring_kick = 1'b0;
  longint ring_wait_word = 0;
  bit kick_armed = 1'b0;                     // a reset will send the next ring command
  longint kick_word = 0;
  longint event_wait_word = 0;
  int event_wait_lane = 0;
  int ring_lost = 0;
  event ring_sent;
  bit readout_cut = 1'b0;                    // the core reset under way may cut a readout

  // ERRORS
  // Some simulators finish the current time step after $finish, so messages
  // are held back once the verdict has been printed.
  function automatic void report_error(string text);
    if (stopped) begin
      return;
    end
    error_count++;
    $display("ERROR cycle %0d: %s", core_cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      stop_run();
    end
  endfunction

  function automatic void fail_now(string text);
    if (stopped) begin
      return;
    end
    $display("ERROR: %s", text);
    stop_run();
  endfunction

  function automatic void stop_run();
    stopped = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps jitter and stalls the same in every simulator and
  // whatever seed the simulator itself is given.
  function automatic logic [31:0] shuffle(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] name_hash(string text);
    logic [31:0] hash;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ {24'd0, text[i]}) * 32'h0100_0193;
    end
    return hash;
  endfunction

  // STIMULUS ACCESS
  function automatic logic [128:0] rx_word(int lane, int index);
    if (index < 0 || index >= word_count) begin
      return '0;
    end
    case (lane)
      0: return rx_words0[index];
      1: return rx_words1[index];
      2: return rx_words2[index];
      default: return rx_words3[index];
    endcase
  endfunction

  function automatic bit rx_mark(int lane, int index);
    logic [128:0] value;
    case (lane)
      0: value = rx_words0[index];
      1: value = rx_words1[index];
      2: value = rx_words2[index];
      default: value = rx_words3[index];
    endcase
    return value === RX_MARK || $isunknown(value);
  endfunction

  // LOADING
  task automatic load_case();
    string folder;
    int record_entries;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail_now("no +case=NAME given");
      return;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.1) begin
      fail_now($sformatf("bad period %f ns", period_ns));
      return;
    end
    folder = {"tests/cases/", case_name, "/"};

    foreach (meta[i]) begin
      meta[i] = UNSET;
    end
    $readmemh({folder, "meta.hex"}, meta);
    foreach (meta[i]) begin
      if (meta[i] === UNSET || $isunknown(meta[i])) begin
        fail_now($sformatf("%smeta.hex has no entry %0d", folder, i));
        return;
      end
    end

    word_count = int'(meta[0]);
    ring_count = int'(meta[1]);
    trigger_count = int'(meta[2]);
    event_count = int'(meta[3]);
    jitter_ps = int'(meta[8]);
    stall_percent = int'(meta[9]);
    workload = meta[10][0];
    power_on_minimum = meta[10][2];
    ring_phase_tenths = int'(meta[10][15:8]);
    last_word = int'(meta[11]);
    if (word_count < 1 || word_count > MAX_WORDS || ring_count > MAX_RING || trigger_count > MAX_TRIGGERS ||
        event_count > MAX_EVENTS) begin
      fail_now($sformatf("case sizes out of range: %0d words, %0d ring, %0d triggers, %0d resets",
                         word_count, ring_count, trigger_count, event_count));
      return;
    end
    if (stall_percent > 90 || 2.0 * jitter_ps > 500.0 * period_ns) begin
      fail_now($sformatf("stall %0d%% or jitter %0d ps out of range", stall_percent, jitter_ps));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (meta[4 + lane] > 999) begin
        fail_now($sformatf("lane %0d phase %0d ps out of range", lane, meta[4 + lane]));
        return;
      end
    end

    // File lengths
    // The entry after the last one keeps its mark only when a file holds
    // exactly the count that meta.hex gives.
    for (int i = word_count - 1; i <= word_count && i < MAX_WORDS; i++) begin
      rx_words0[i] = RX_MARK;
      rx_words1[i] = RX_MARK;
      rx_words2[i] = RX_MARK;
      rx_words3[i] = RX_MARK;
    end
    $readmemh({folder, "rx0.hex"}, rx_words0);
    $readmemh({folder, "rx1.hex"}, rx_words1);
    $readmemh({folder, "rx2.hex"}, rx_words2);
    $readmemh({folder, "rx3.hex"}, rx_words3);
    for (int lane = 0; lane < 4; lane++) begin
      if (rx_mark(lane, word_count - 1) || (word_count < MAX_WORDS && !rx_mark(lane, word_count))) begin
        fail_now($sformatf("rx%0d.hex does not hold %0d words", lane, word_count));
        return;
      end
    end

    if (ring_count > 0) begin
      ring_ops[ring_count - 1] = {4{UNSET}};
      ring_ops[ring_count % MAX_RING] = {4{UNSET}};
      $readmemh({folder, "ring.hex"}, ring_ops);
      if (ring_ops[ring_count - 1] === {4{UNSET}} || $isunknown(ring_ops[ring_count - 1]) ||
          (ring_count < MAX_RING && ring_ops[ring_count] !== {4{UNSET}})) begin
        fail_now($sformatf("ring.hex does not hold %0d entries", ring_count));
        return;
      end
    end

    if (trigger_count > 0) begin
      record_entries = trigger_count * RECORD_WORDS;
      trigger_list[trigger_count - 1] = {2{UNSET}};
      trigger_list[trigger_count % MAX_TRIGGERS] = {2{UNSET}};
      record_list[record_entries - 1] = {2{UNSET}};
      record_list[record_entries % (MAX_TRIGGERS * RECORD_WORDS)] = {2{UNSET}};
      $readmemh({folder, "trig.hex"}, trigger_list);
      $readmemh({folder, "hist.hex"}, record_list);
      if (trigger_list[trigger_count - 1] === {2{UNSET}} || $isunknown(trigger_list[trigger_count - 1]) ||
          (trigger_count < MAX_TRIGGERS && trigger_list[trigger_count] !== {2{UNSET}})) begin
        fail_now($sformatf("trig.hex does not hold %0d entries", trigger_count));
        return;
      end
      if (record_list[record_entries - 1] === {2{UNSET}} || $isunknown(record_list[record_entries - 1]) ||
          (trigger_count < MAX_TRIGGERS && record_list[record_entries] !== {2{UNSET}})) begin
        fail_now($sformatf("hist.hex does not hold %0d entries", record_entries));
        return;
      end
    end

    if (event_count > 0) begin
      event_list[event_count - 1] = {4{UNSET}};
      event_list[event_count % MAX_EVENTS] = {4{UNSET}};
      $readmemh({folder, "events.hex"}, event_list);
      if (event_list[event_count - 1] === {4{UNSET}} || $isunknown(event_list[event_count - 1]) ||
          (event_count < MAX_EVENTS && event_list[event_count] !== {4{UNSET}})) begin
        fail_now($sformatf("events.hex does not hold %0d entries", event_count));
        return;
      end
    end

    seed = name_hash(case_name) | 32'h1;
    $display("case %s: %0d words, %0d ring commands, %0d triggers, %0d resets, period %.3f ns",
             case_name, word_count, ring_count, trigger_count, event_count, period_ns);
  endtask

  // CORE CLOCK
  initial begin : core_clock
    realtime rise;
    wait (case_loaded);
    rise = period_ns / 2.0;
    forever begin
      #(rise - $realtime);
      core_clk = 1'b1;
      #(rise + period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
      rise = rise + period_ns;
    end
  end

  // RING CLOCK
  initial begin : ring_clock
    realtime rise;
    wait (case_loaded);
    rise = 1.0 + (seed % 8000) / 1000.0;
    if (ring_phase_tenths != 0) begin
      rise = ring_phase_tenths / 10.0;
    end
    forever begin
      #(rise - $realtime);
      ring_clk = 1'b1;
      #(rise + 5.0 - $realtime);
      ring_clk = 1'b0;
      rise = rise + 10.0;
    end
  end

  // RX LANES
  // Each rising edge sits on its ideal grid point plus its own draw of jitter,
  // so the jitter never accumulates and the average period stays exact. Data
  // change at the falling edge, half way between two rising edges. Word 0 goes
  // out at the first falling edge after a start time fixed one core cycle
  // ahead, so no lane races the core clock for it.
  task automatic run_rx_lane(int lane);
    logic [31:0] random;
    realtime phase;
    realtime rise;
    realtime next_rise;
    longint edge_number;
    int word;
    logic [128:0] value;
    int lowest;
    logic [31:0] draw;
    realtime fall;

    random = shuffle(seed ^ (32'h9E37_79B9 * (lane + 1)));
    phase = meta[4 + lane] * period_ns / 1000.0;
    edge_number = 0;
    word = -1;
    next_rise = period_ns / 2.0 + phase;
    forever begin
      rise = next_rise;
      #(rise - $realtime);
      rx_clk[lane] = 1'b1;
      if (word >= 0 && word < word_count) begin
        capture_time[lane][word] = rise;
      end

      edge_number++;
      next_rise = period_ns / 2.0 + phase + edge_number * period_ns;
      if (jitter_ps > 0) begin
        random = shuffle(random);
        draw = random % (2 * jitter_ps + 1);
        next_rise = next_rise + (real'(draw) - jitter_ps) / 1000.0;
      end
      fall = (rise + next_rise) / 2.0;
      #(fall - $realtime);
      rx_clk[lane] = 1'b0;

      if (word >= 0 || fall > traffic_start + 0.0005) begin
        word++;
        value = rx_word(lane, word);
        rx_valid[lane] = value[128];
        rx_data[lane] = value[127:0];
        lane_driven[lane] = word + 1;
        lowest = lane_driven[0];
        for (int i = 1; i < 4; i++) begin
          if (lane_driven[i] < lowest) begin
            lowest = lane_driven[i];
          end
        end
        words_driven = lowest;
        if (word < word_count) begin
          progress_cycle = core_cycle;
        end
      end
    end
  endtask

  initial begin : rx_lane0
    wait (case_loaded);
    run_rx_lane(0);
  end

  initial begin : rx_lane1
    wait (case_loaded);
    run_rx_lane(1);
  end

  initial begin : rx_lane2
    wait (case_loaded);
    run_rx_lane(2);
  end

  initial begin : rx_lane3
    wait (case_loaded);
    run_rx_lane(3);
  end

  task automatic wait_rx_rise(int lane);
    case (lane)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      default: @(posedge rx_clk[3]);
    endcase
  endtask

  task automatic wait_rx_fall(int lane);
    case (lane)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      default: @(negedge rx_clk[3]);
    endcase
  endtask

  // READOUT READY
  logic [31:0] stall_random = 32'h1;

  always @(negedge core_clk) begin
    stall_random = shuffle(stall_random);
    hist_ready = (stall_random % 100) >= stall_percent;
  end

  // RING TRAFFIC
  logic [31:0] ring_returned = '0;
  bit ring_waiting = 1'b0;
  bit ring_back = 1'b0;
  bit ring_cut = 1'b0;                       // a ring reset hit the command in flight
  int ring_collected = 0;
  bit ring_reset_seen = 1'b0;                // a ring reset may leave stray bytes of a cut command
  int ring_stray = 0;

  logic [15:0] trig_cfg_shadow = '0;
  logic [1:0] dqs_lane = 2'd0;
  logic [15:0] bitcnt_low [4];
  int bitcnt_low_cycle [4];
  bit bitcnt_low_seen [4] = '{0, 0, 0, 0};
  int bitcnt_reads [4] = '{0, 0, 0, 0};
  logic [31:0] bitcnt_first [4];
  logic [31:0] bitcnt_last [4];
  int bitcnt_first_cycle [4];
  int bitcnt_last_cycle [4];

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_collected = 0;
      ring_reset_seen = 1'b1;
      if (ring_waiting) begin
        ring_cut = 1'b1;
      end
    end else if (ring_collected > 0) begin
      ring_returned = {ring_returned[23:0], ring_out};
      ring_collected++;
      if (ring_collected == 4) begin
        ring_collected = 0;
        ring_back = 1'b1;
      end
    end else if (traffic_on || ring_waiting) begin
      if ($isunknown(ring_out)) begin
        report_error("ring_out is unknown");
      end else if (ring_out[7] && ring_waiting && !ring_back && !ring_cut) begin
        ring_returned = {24'd0, ring_out};
        ring_collected = 1;
      end else if (ring_out != 8'h00 && !ring_out[7] && ring_reset_seen) begin
        ring_stray++;
      end else if (ring_out != 8'h00) begin
        report_error($sformatf("ring_out shows %h outside a returned command", ring_out));
      end
    end
  end

  // Ring output in reset
  int ring_reset_cycles = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_reset_cycles++;
      if (ring_reset_cycles >= 3 && ring_out !== 8'h00) begin
        report_error($sformatf("ring_out is %h in ring cycle %0d of a ring reset", ring_out, ring_reset_cycles));
      end
    end else begin
      ring_reset_cycles = 0;
    end
  end

  task automatic send_ring_command(int index, bit at_once);
    logic [31:0] command;
    logic [31:0] expected;
    logic [31:0] mask;
    int waited;
    logic [3:0] node;
    logic [7:0] address;

    command = ring_ops[index][95:64];
    expected = ring_ops[index][63:32];
    mask = ring_ops[index][31:0];
    node = command[27:24];
    address = command[23:16];

    // Send
    ring_back = 1'b0;
    ring_cut = 1'b0;
    if (!at_once) begin
      @(negedge ring_clk);
    end
    ring_waiting = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ring_in = command[31 - 8 * i -: 8];
      if (i == 0) begin
        -> ring_sent;
        if (node >= 1 && node <= 4 && command[30:28] == 3'd2 && address == 8'h21) begin
          bitcnt_low_cycle[2'(node - 4'd1)] = core_cycle;
        end
      end
      @(posedge ring_clk);
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
    progress_cycle = core_cycle;

    // Wait for the return
    waited = 0;
    while (!ring_back && !ring_cut && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      if (core_rst_n === 1'b1) begin
        waited++;
      end
    end
    ring_waiting = 1'b0;
    progress_cycle = core_cycle;

    if (ring_back) begin
      ring_reset_seen = 1'b0;
      if (((ring_returned ^ expected) & mask) != 0) begin
        report_error($sformatf("ring command %0d (%h) came back as %h, expected %h under mask %h",
                               index, command, ring_returned, expected, mask));
      end
      note_ring_result(command, ring_returned);
    end else if (ring_cut) begin
      ring_lost++;
      wait (ring_rst_n === 1'b1);
    end else if (mask != 0) begin
      report_error($sformatf("ring command %0d (%h) did not come back", index, command));
    end else begin
      ring_lost++;
    end
  endtask

  // Results kept for the figures
  function automatic void note_ring_result(logic [31:0] command, logic [31:0] returned);
    logic [2:0] opcode;
    logic [3:0] node;
    logic [7:0] address;
    logic [1:0] lane;
    logic [31:0] count;

    opcode = command[30:28];
    node = command[27:24];
    address = command[23:16];
    if (opcode == 1 && node == 0 && address == 8'h01) begin
      trig_cfg_shadow = command[15:0];
    end
    if (opcode == 3) begin
      dqs_lane = trig_cfg_shadow[5:4];
    end
    if (opcode != 2 || node < 1 || node > 4 || returned[30:28] != 3'd4) begin
      return;
    end
    lane = 2'(node - 4'd1);
    if (address == 8'h21) begin
      bitcnt_low[lane] = returned[15:0];
      bitcnt_low_seen[lane] = 1'b1;
    end else if (address == 8'h22 && bitcnt_low_seen[lane]) begin
      count = {returned[15:0], bitcnt_low[lane]};
      bitcnt_low_seen[lane] = 1'b0;
      if (bitcnt_reads[lane] == 0) begin
        bitcnt_first[lane] = count;
        bitcnt_first_cycle[lane] = bitcnt_low_cycle[lane];
      end else if (bitcnt_reads[lane] == 1) begin
        bitcnt_last[lane] = count;
        bitcnt_last_cycle[lane] = bitcnt_low_cycle[lane];
      end
      bitcnt_reads[lane]++;
    end
  endfunction

  task automatic drive_ring_traffic();
    logic [31:0] word;
    bit kicked;

    for (int index = first_traffic; index < ring_count; index++) begin
      word = ring_ops[index][127:96];
      if (word == SETUP_WORD) begin
        fail_now($sformatf("ring.hex entry %0d is a set-up command after traffic commands", index));
        return;
      end
      ring_wait_word = longint'(word);
      wait ((words_driven > ring_wait_word && !(kick_armed && kick_word <= ring_wait_word)) || ring_kick);
      kicked = ring_kick;
      ring_kick = 1'b0;
      send_ring_command(index, kicked);
    end
    ring_done = 1'b1;
  endtask

  initial begin : ring_traffic
    wait (traffic_on);
    drive_ring_traffic();
  end

  // RESET EVENTS
  initial begin : reset_events
    wait (traffic_on);
    run_events();
  end

  task automatic run_events();
    logic [127:0] entry;
    int word;
    int kind;
    int low;
    int offset;
    bit kick;

    for (int index = 0; index < event_count; index++) begin
      entry = event_list[index];
      word = entry[127:96];
      kind = entry[95:64];
      low = entry[63:32];
      offset = entry[31:16];
      kick = entry[0];
      readout_cut = entry[1];
      if (!(kind == 1 || kind == 2 || kind == 32 || kind == 33 || kind == 34 || (kind >= 16 && kind <= 19)) || low < 1 ||
          (kind == 34 && low < 5)) begin
        fail_now($sformatf("events.hex entry %0d has kind %0d, low time %0d", index, kind, low));
        return;
      end

      // Start point
      // A reset that sends the next ring command holds back the commands of
      // its own word and later, which would otherwise race it.
      if (kick && offset == 0) begin
        kick_word = longint'(word);
        kick_armed = 1'b1;
      end
      if (kind >= 16 && kind <= 19) begin
        event_wait_word = longint'(word);
        event_wait_lane = kind - 16;
        wait (lane_driven[event_wait_lane] > event_wait_word);
      end else begin
        event_wait_word = longint'(word);
        wait (words_driven > event_wait_word);
      end
      if (offset != 0) begin
        @(ring_sent);
        kick_word = 0;
        kick_armed = kick;
        repeat (offset) @(posedge core_clk);
        #(period_ns / 4.0);
      end else if (kind == 2 || kind == 34) begin
        @(negedge ring_clk);
      end else if (kind == 1 || kind == 32 || kind == 33) begin
        @(negedge core_clk);
      end

      // Reset pulse
      case (kind)
        1: begin
          core_rst_n = 1'b0;
          repeat (low) @(posedge core_clk);
          @(negedge core_clk);
          kick_armed = 1'b0;
          ring_kick = kick;
          core_rst_n = 1'b1;
        end
        2: begin
          ring_rst_n = 1'b0;
          repeat (low) @(posedge ring_clk);
          @(negedge ring_clk);
          kick_armed = 1'b0;
          ring_kick = kick;
          ring_rst_n = 1'b1;
        end
        32: begin
          core_rst_n = 1'b0;
          ring_rst_n = 1'b0;
          rx_rst_n = 4'b0000;
          repeat (low) @(posedge core_clk);
          @(negedge core_clk);
          kick_armed = 1'b0;
          ring_kick = kick;
          core_rst_n = 1'b1;
          ring_rst_n = 1'b1;
          rx_rst_n = 4'b1111;
        end
        33: begin
          core_rst_n = 1'b0;
          ring_rst_n = 1'b0;
          rx_rst_n = 4'b0000;
          release_at_minimum(low, kick);
        end
        34: begin
          ring_rst_n = 1'b0;
          repeat (low - 4) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_kick = kick;
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          kick_armed = 1'b0;
          ring_rst_n = 1'b1;
        end
        default: begin
          rx_rst_n[kind - 16] = 1'b0;
          repeat (low) wait_rx_rise(kind - 16);
          wait_rx_fall(kind - 16);
          kick_armed = 1'b0;
          ring_kick = kick;
          rx_rst_n[kind - 16] = 1'b1;
        end
      endcase
    end
    events_done = 1'b1;
  endtask

  // Every reset is low, and each rises after its own count: the core reset
  // after low cycles of core_clk and of every rx_clk, the ring reset after
  // low ring cycles and each rx reset after low cycles of its own rx_clk.
  task automatic release_at_minimum(int low, bit kick);
    fork
      begin
        fork
          repeat (low) @(posedge core_clk);
          repeat (low) @(posedge rx_clk[0]);
          repeat (low) @(posedge rx_clk[1]);
          repeat (low) @(posedge rx_clk[2]);
          repeat (low) @(posedge rx_clk[3]);
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (low) @(posedge ring_clk);
        @(negedge ring_clk);
        kick_armed = 1'b0;
        ring_kick = kick;
        ring_rst_n = 1'b1;
      end
      release_rx_at_minimum(0, low);
      release_rx_at_minimum(1, low);
      release_rx_at_minimum(2, low);
      release_rx_at_minimum(3, low);
    join
  endtask

  task automatic release_rx_at_minimum(int lane, int low);
    repeat (low) wait_rx_rise(lane);
    wait_rx_fall(lane);
    rx_rst_n[lane] = 1'b1;
  endtask

  // CORE SIDE MONITOR
  realtime last_edge = 0.0;
  bit core_low = 1'b1;
  int core_low_cycles = 0;
  int release_cycle = 0;
  bit settled = 1'b0;
  bit reset_seen = 1'b0;

  int triggers_seen = 0;
  bit pulse_before = 1'b0;
  bit hold_armed = 1'b0;
  logic [47:0] held_timestamp = '0;
  logic [1:0] held_lane = '0;
  bit epoch_trigger = 1'b0;
  logic [47:0] epoch_timestamp = '0;
  int epoch_cycle = 0;
  real worst_latency = 0.0;

  int records_received = 0;
  int words_received = 0;
  bit waiting_before = 1'b0;
  logic [63:0] data_before = '0;
  bit low_match [4][RECORD_DEPTH];
  int record_span [4] = '{0, 0, 0, 0};
  int least_span = RECORD_DEPTH + 1;

  always @(posedge core_clk) begin
    core_cycle++;
    track_core_reset();
    if (settled && $isunknown({trig_pulse, hist_valid})) begin
      report_error($sformatf("control output unknown: trig_pulse %b hist_valid %b", trig_pulse, hist_valid));
    end
    if (core_low) begin
      check_reset_outputs();
    end else begin
      check_trigger();
      check_readout();
    end
    last_edge = $realtime;
  end

  // Outputs in reset
  // The registers start from any value, so nothing is judged until the reset
  // has been applied for a few cycles, and a pulse seen meanwhile is no trigger.
  function automatic void check_reset_outputs();
    pulse_before = 1'b0;
    if (core_low_cycles <= 3) begin
      return;
    end
    if (trig_pulse !== 1'b0 || trig_timestamp !== '0 || trig_lane !== '0 || hist_valid !== 1'b0 ||
        hist_data !== '0) begin
      report_error($sformatf("outputs not cleared by the core reset: trig_pulse %b timestamp %h lane %b hist_valid %b hist_data %h",
                             trig_pulse, trig_timestamp, trig_lane, hist_valid, hist_data));
    end
  endfunction

  function automatic void track_core_reset();
    if (core_rst_n !== 1'b1) begin
      core_low_cycles++;
      core_low = 1'b1;
      settled = 1'b0;
      hold_armed = 1'b0;
      epoch_trigger = 1'b0;
      waiting_before = 1'b0;
      if (reset_seen && words_received < triggers_seen * RECORD_WORDS) begin
        if (!readout_cut) begin
          report_error($sformatf("core reset cut the readout of trigger %0d after %0d words", triggers_seen - 1,
                                 words_received % RECORD_WORDS));
        end else begin
          $display("core reset cut the readout of trigger %0d after %0d words", triggers_seen - 1,
                   words_received % RECORD_WORDS);
        end
        words_received = triggers_seen * RECORD_WORDS;
      end
      return;
    end
    if (core_low) begin
      release_cycle = core_cycle;
      reset_seen = 1'b1;
    end
    core_low = 1'b0;
    core_low_cycles = 0;
    settled = core_cycle - release_cycle >= 8;
  endfunction

  function automatic void check_trigger();
    if (trig_pulse === 1'b1) begin
      if (pulse_before) begin
        report_error("trig_pulse is high for more than one cycle");
      end else begin
        take_trigger();
      end
    end else if (settled) begin
      if (hold_armed && (trig_timestamp !== held_timestamp || trig_lane !== held_lane)) begin
        report_error($sformatf("trigger outputs moved without a pulse: timestamp %0d lane %0d, held %0d lane %0d",
                               trig_timestamp, trig_lane, held_timestamp, held_lane));
      end
      hold_armed = 1'b1;
      held_timestamp = trig_timestamp;
      held_lane = trig_lane;
    end
    pulse_before = trig_pulse === 1'b1;
  endfunction

  function automatic void take_trigger();
    int index;
    int word;
    int lane;
    longint delay;
    real latency;

    index = triggers_seen;
    triggers_seen++;
    progress_cycle = core_cycle;
    hold_armed = 1'b1;
    held_timestamp = trig_timestamp;
    held_lane = trig_lane;

    if ($isunknown({trig_timestamp, trig_lane})) begin
      report_error($sformatf("trigger %0d has unknown timestamp %h or lane %b", index, trig_timestamp, trig_lane));
      return;
    end
    if (index >= trigger_count) begin
      report_error($sformatf("unexpected trigger %0d: lane %0d timestamp %0d, the case has %0d", index, trig_lane,
                             trig_timestamp, trigger_count));
      return;
    end
    if (words_received < index * RECORD_WORDS) begin
      report_error($sformatf("trigger %0d during the readout of trigger %0d", index, index - 1));
    end

    // Lane and latency
    word = int'(trigger_list[index][63:32]);
    lane = trigger_list[index][1:0];
    if (word < word_count && lane_driven[lane] <= word) begin
      report_error($sformatf("trigger %0d on lane %0d came while word %0d was driven, before its expected word %0d",
                             index, trig_lane, lane_driven[lane] - 1, word));
    end else if (trig_lane !== 2'(lane)) begin
      report_error($sformatf("trigger %0d on word %0d: trig_lane %0d, expected %0d", index, word, trig_lane, lane));
    end
    if (word >= word_count) begin
      report_error($sformatf("trig.hex entry %0d names word %0d beyond the stimulus", index, word));
      latency = 0.0;
    end else if (lane_driven[lane] <= word) begin
      latency = 0.0;
    end else begin
      latency = (last_edge - capture_time[lane][word]) / period_ns;
      if (latency <= 0.0 || latency > LATENCY_LIMIT + 1.0e-6) begin
        report_error($sformatf("trigger %0d on word %0d: latency %.2f cycles from its rx edge", index, word, latency));
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end

    // Timestamp
    // The count starts behind the core reset synchronizer, which the bench
    // cannot see, so its start is only held to a window after the pin release.
    delay = longint'(core_cycle - release_cycle) - longint'(trig_timestamp);
    if (!reset_seen || delay < 0 || delay > TIMESTAMP_SLACK) begin
      report_error($sformatf("trigger %0d: timestamp %0d, %0d cycles after the core reset was released", index,
                             trig_timestamp, core_cycle - release_cycle));
    end
    if (epoch_trigger && (trig_timestamp <= epoch_timestamp ||
                          longint'(trig_timestamp - epoch_timestamp) != longint'(core_cycle - epoch_cycle))) begin
      report_error($sformatf("trigger %0d: timestamp step %0d over %0d core cycles", index,
                             trig_timestamp - epoch_timestamp, core_cycle - epoch_cycle));
    end
    epoch_trigger = 1'b1;
    epoch_timestamp = trig_timestamp;
    epoch_cycle = core_cycle;

    $display("trigger %0d: word %0d lane %0d timestamp %0d latency %.2f cycles", index, word, trig_lane,
             trig_timestamp, latency);
  endfunction

  function automatic void check_readout();
    if (!settled) begin
      return;
    end
    if (waiting_before) begin
      if (hist_valid !== 1'b1) begin
        report_error($sformatf("hist_valid fell before word %0d moved", words_received));
      end else if (hist_data !== data_before) begin
        report_error($sformatf("hist_data changed from %h to %h while waiting", data_before, hist_data));
      end
    end
    waiting_before = 1'b0;
    if (hist_valid !== 1'b1) begin
      return;
    end
    if (words_received >= triggers_seen * RECORD_WORDS) begin
      report_error($sformatf("hist_valid with no record pending (%0d words after %0d triggers)", words_received,
                             triggers_seen));
      return;
    end
    if (hist_ready !== 1'b1) begin
      waiting_before = 1'b1;
      data_before = hist_data;
      return;
    end
    take_readout_word();
  endfunction

  function automatic void take_readout_word();
    int record;
    int entry;
    int buffer;
    int depth;
    int lane;
    int word;
    logic [128:0] stimulus;

    record = words_received / RECORD_WORDS;
    entry = words_received % RECORD_WORDS;
    buffer = entry / RECORD_DEPTH;
    depth = entry % RECORD_DEPTH;
    words_received++;
    progress_cycle = core_cycle;
    if (record >= trigger_count) begin
      return;
    end
    if (hist_data !== record_list[record * RECORD_WORDS + entry]) begin
      report_error($sformatf("record %0d buffer %0d entry %0d: read %h, expected %h", record, buffer, depth, hist_data,
                             record_list[record * RECORD_WORDS + entry]));
    end

    // Samples per cycle
    // A record entry is written every core cycle, so a lane that takes one
    // valid word per cycle shows 256 consecutive stimulus words in its two
    // sample buffers. The span found here, read from the port, gives the rate.
    lane = buffer / 3;
    word = int'(trigger_list[record][63:32]) - RECORD_OLDEST + depth;
    stimulus = rx_word(lane, word);
    if (buffer % 3 == 0) begin
      low_match[lane][depth] = word >= 0 && stimulus[128] && hist_data === stimulus[63:0];
    end else if (buffer % 3 == 1) begin
      if (low_match[lane][depth] && hist_data === stimulus[127:64]) begin
        record_span[lane]++;
      end
    end
    if (entry == RECORD_WORDS - 1) begin
      $display("record %0d: last word taken %0d cycles after its trigger", record, core_cycle - epoch_cycle);
      for (int i = 0; i < 4; i++) begin
        if (record_span[i] < least_span) begin
          least_span = record_span[i];
        end
        record_span[i] = 0;
      end
      records_received++;
    end
  endfunction

  // FIRST CYCLES AFTER A CORE RESET
  // The monitor above judges the readout port only once a release has
  // settled. The qualifier leaves IDLE no sooner than 256 cycles after the
  // release, so until then hist_valid and trig_pulse must stay low.
  int cycles_held = 0;
  int cycles_released = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (cycles_released > 0) begin
        cycles_held = 0;
      end
      cycles_held++;
      cycles_released = 0;
    end else begin
      cycles_released++;
      if (cycles_held > 3 && cycles_released <= 8 && (hist_valid !== 1'b0 || trig_pulse !== 1'b0)) begin
        report_error($sformatf("cycle %0d after the core reset: hist_valid %b trig_pulse %b", cycles_released,
                               hist_valid, trig_pulse));
      end
    end
  end

  // WATCHDOG
  longint cycle_limit = 0;

  initial begin : watchdog
    #1;
    wait (cycle_limit > 0);
    forever begin
      #(1000.0 * period_ns);
      if (core_cycle - progress_cycle > STALL_IDLE) begin
        fail_now($sformatf("watchdog: no progress for %0d core cycles", core_cycle - progress_cycle));
      end
      if (core_cycle > cycle_limit) begin
        fail_now($sformatf("watchdog: run passed %0d core cycles", cycle_limit));
      end
    end
  end

  // FIGURES
  task automatic print_figures();
    real uis;
    real least_uis;
    int dq_lanes;

    if (records_received == 0 || least_span > RECORD_DEPTH) begin
      report_error("no record was read, so samples_per_cycle is not measured");
    end else begin
      $display("FIGURE samples_per_cycle %0d", 16 * least_span / RECORD_DEPTH);
    end

    // UIs per cycle
    // The first two BITCNT_LO and BITCNT_HI read pairs of each DQ lane mark
    // the stretch that is measured. The count latched by a BITCNT_LO read is
    // timed at the cycle its header was sent, which holds the error to the
    // spread of the ring trip between the two reads.
    least_uis = 1.0e9;
    dq_lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == int'(dqs_lane)) begin
        continue;
      end
      dq_lanes++;
      if (bitcnt_reads[lane] < 2 || bitcnt_last_cycle[lane] <= bitcnt_first_cycle[lane]) begin
        report_error($sformatf("lane %0d has %0d BITCNT reads, so uis_per_cycle is not measured", lane,
                               bitcnt_reads[lane]));
        continue;
      end
      uis = real'(bitcnt_last[lane] - bitcnt_first[lane]) / real'(bitcnt_last_cycle[lane] - bitcnt_first_cycle[lane]);
      $display("lane %0d: %0d UIs in %0d core cycles", lane, bitcnt_last[lane] - bitcnt_first[lane],
               bitcnt_last_cycle[lane] - bitcnt_first_cycle[lane]);
      if (uis < least_uis) begin
        least_uis = uis;
      end
    end
    if (least_uis < 1.0e8) begin
      $display("FIGURE uis_per_cycle %.1f", least_uis);
    end

    $display("FIGURE trigger_latency_cycles %0d", int'($ceil(worst_latency - 1.0e-6)));
  endtask

  // MAIN SEQUENCE
  int idle_from = 0;
  longint low_sum = 0;

  initial begin : main
    foreach (rx_data[i]) begin
      rx_data[i] = '0;
    end
    load_case();
    wait (!stopped);
    stall_random = shuffle(seed ^ 32'h5BD1_E995);
    case_loaded = 1'b1;
    low_sum = 0;
    for (int i = 0; i < event_count; i++) begin
      low_sum += event_list[i][63:32];
    end
    cycle_limit = longint'(word_count) + 100000 + longint'(trigger_count) * 70000 + longint'(ring_count) * 4000 +
                  low_sum * 10;

    // Power-on reset
    // The ring reset needs 8 ring cycles, longer than the 20 core cycles of
    // the other two, so all three stay low until both counts have passed.
    // A case can ask for each reset to rise after its own minimum instead,
    // with the first set-up command sent in the first ring cycle after.
    if (power_on_minimum) begin
      release_at_minimum(8, 1'b0);
    end else begin
      repeat (20) @(posedge core_clk);
      repeat (9) @(posedge ring_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      rx_rst_n = 4'b1111;
      repeat (4) @(posedge ring_clk);
    end

    // Set-up commands
    first_traffic = 0;
    while (first_traffic < ring_count && ring_ops[first_traffic][127:96] == SETUP_WORD) begin
      send_ring_command(first_traffic, power_on_minimum && first_traffic == 0);
      first_traffic++;
    end

    // Traffic
    @(posedge core_clk);
    traffic_start = $realtime + period_ns;
    @(posedge core_clk);
    traffic_on = 1'b1;
    progress_cycle = core_cycle;
    $display("traffic starts at core cycle %0d after %0d set-up commands", core_cycle, first_traffic);

    // End of run
    wait (words_driven > last_word);
    wait (ring_done && events_done);
    idle_from = core_cycle;
    while (triggers_seen < trigger_count || words_received < trigger_count * RECORD_WORDS) begin
      @(posedge core_clk);
      if (progress_cycle > idle_from) begin
        idle_from = progress_cycle;
      end
      if (core_cycle - idle_from > END_IDLE) begin
        break;
      end
    end
    repeat (64) @(posedge core_clk);

    if (triggers_seen != trigger_count) begin
      report_error($sformatf("%0d triggers seen, %0d expected", triggers_seen, trigger_count));
    end
    if (words_received != triggers_seen * RECORD_WORDS) begin
      report_error($sformatf("%0d readout words after %0d triggers", words_received, triggers_seen));
    end
    if (workload) begin
      print_figures();
    end
    $display("case %s: %0d triggers, %0d readout words, %0d ring commands (%0d lost, %0d stray bytes), %0d resets, %0d core cycles",
             case_name, triggers_seen, words_received, ring_count, ring_lost, ring_stray, event_count, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
