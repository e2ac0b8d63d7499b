// Preamble matcher and burst window over the lane's own edges.
module trg_preamble_matcher (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        datapath_busy,    // lane pipeline holds a valid word
  input  logic [63:0] cross_word,
  input  logic [15:0] cross_dir,
  input  logic        cross_valid,
  input  logic        cross_run_start,
  input  logic        restart,          // config_apply, as registered at the lane input
  input  logic [7:0]  pattern,
  input  logic [7:0]  mask,
  input  logic [7:0]  ui_len,
  input  logic [5:0]  burst_uis,
  output logic [15:0] burst_window
);

  localparam logic [10:0] GAP_MAX = 11'd2047;   // 2*2047 > 15*255, always g = 8

  // Valid, run start, flag and zero-fraction bits travel with the word
  // through every stage.
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [15:0] flag;
    logic [15:0] on_sample;   // edge exactly at the sample time
  } word_info_t;

  // From the quarter ends on, a flag is read only where its edge sits on the
  // sample time.
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [15:0] edge_on_sample;
  } late_info_t;

  function automatic late_info_t late_info(input word_info_t info, input logic rst_now);
    late_info_t result;
    result.valid          = info.valid && !rst_now;
    result.start          = info.start && !rst_now;
    result.edge_on_sample = info.flag & info.on_sample;
    return result;
  endfunction

  function automatic word_info_t clear_info(input word_info_t info, input logic rst_now);
    word_info_t result;
    result = info;
    if (rst_now) begin
      result.valid = 1'b0;
      result.start = 1'b0;
    end
    return result;
  endfunction

  // History step of one or more edges: shift by count, then OR in fill
  typedef struct packed {
    logic [3:0] count;
    logic [7:0] fill;
  } shift_t;

  function automatic shift_t compose(input shift_t older, input shift_t newer);
    shift_t     result;
    logic [4:0] total;
    total        = {1'b0, older.count} + {1'b0, newer.count};
    result.count = (total > 5'd8) ? 4'd8 : total[3:0];
    result.fill  = ((newer.count >= 4'd8) ? 8'h00 : (older.fill << newer.count)) | newer.fill;
    return result;
  endfunction

  function automatic logic [7:0] shift_history(input logic [7:0] history, input logic [3:0] count);
    return (count >= 4'd8) ? 8'h00 : (history << count);
  endfunction

  // Burst state: edges left up to and including the closing edge, 0 when
  // no window is open
  function automatic logic [5:0] window_step(input logic [5:0] left, input logic match,
                                             input logic [5:0] uis);
    if (left <= 6'd1) begin
      return match ? uis : 6'd0;
    end
    return left - 6'd1;
  endfunction

  // STAGE CLOCK
  // The stage registers flush the invalid word behind a run and then hold.
  // The state carried between words keeps the free clock, and a run start
  // replaces what it held.
  logic stage_clk;

  trg_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (datapath_busy),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // SETTINGS
  // The words reach each stage in the cycle in which release 1.3 read its
  // setting there, or one cycle later, so the settings read later take a
  // register of their own. A new setting then acts on exactly the words that
  // it acted on in 1.3.
  logic [7:0]  ui_len_late;
  logic [5:0]  burst_uis_late;
  logic [11:0] gap_limit [1:8];   // (2m-1)*ui_len

  always_ff @(posedge clk) begin
    ui_len_late    <= ui_len;
    burst_uis_late <= burst_uis;
  end

  always_ff @(posedge clk) begin
    for (int m = 1; m <= 8; m++) begin
      gap_limit[m] <= 12'(2 * m - 1) * {4'b0000, ui_len_late};
    end
  end

  // WORD DELAY
  // Two registers hold the crossing word ahead of the gap stage.
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [63:0] crossing;
    logic [15:0] rising;
  } word_t;

  word_t word_in;
  word_t word_delay [2];

  always_comb begin
    word_in.valid    = cross_valid;
    // An apply restarts the matcher as a run start does, so that no window that a lane
    // opened on data edges outlasts a change of DQS lane.
    word_in.start    = cross_run_start || restart;
    word_in.crossing = cross_word;
    word_in.rising   = cross_dir;
  end

  always_ff @(posedge stage_clk) begin
    word_delay[0] <= word_in;
    word_delay[1] <= word_delay[0];
    if (rst) begin
      word_delay[0].valid <= 1'b0;
      word_delay[0].start <= 1'b0;
      word_delay[1].valid <= 1'b0;
      word_delay[1].start <= 1'b0;
    end
  end

  // STAGE 1: GAPS AND UI COUNTS

  word_info_t in_info;

  always_comb begin
    in_info.valid = word_delay[1].valid;
    in_info.start = word_delay[1].start;
    for (int s = 0; s < 16; s++) begin
      in_info.flag[s]      = word_delay[1].crossing[4*s+3];
      in_info.on_sample[s] = word_delay[1].crossing[4*s +: 3] == 3'd0;
    end
  end

  // Latest earlier edge for every sample, as a log-depth prefix
  logic        prev_has  [5][16];
  logic [6:0]  prev_time [5][16];
  logic [10:0] since_edge;          // eighths from the last edge to this word
  logic [10:0] since_used;
  logic [10:0] gap [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      prev_has[0][s]  = in_info.flag[s];
      prev_time[0][s] = {4'(s), word_delay[1].crossing[4*s +: 3]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s >= (1 << level)) begin
          prev_has[level+1][s]  = prev_has[level][s] || prev_has[level][s - (1 << level)];
          prev_time[level+1][s] = prev_has[level][s] ? prev_time[level][s]
                                                     : prev_time[level][s - (1 << level)];
        end else begin
          prev_has[level+1][s]  = prev_has[level][s];
          prev_time[level+1][s] = prev_time[level][s];
        end
      end
    end
  end

  assign since_used = in_info.start ? GAP_MAX : since_edge;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [11:0] from_before;
      from_before = {1'b0, since_used} + {5'b0, prev_time[0][s]};
      if (s > 0 && prev_has[4][s-1]) begin
        gap[s] = {4'b0, prev_time[0][s] - prev_time[4][s-1]};
      end else begin
        gap[s] = (from_before > {1'b0, GAP_MAX}) ? GAP_MAX : from_before[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      since_edge <= GAP_MAX;
    end else if (prev_has[4][15]) begin
      since_edge <= 11'd128 - {4'b0, prev_time[4][15]};
    end else begin
      since_edge <= (since_used > GAP_MAX - 11'd128) ? GAP_MAX : since_used + 11'd128;
    end
  end

  // UI COUNT AND FILL OF EACH EDGE

  shift_t step [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [8:1] reached;
      for (int m = 1; m <= 8; m++) begin
        reached[m] = {gap[s], 1'b0} >= gap_limit[m];
      end
      if (in_info.flag[s]) begin
        step[s].count = {reached[8],
                         reached[4] && !reached[8],
                         (reached[2] && !reached[4]) || (reached[6] && !reached[8]),
                         (reached[1] && !reached[2]) || (reached[3] && !reached[4]) ||
                         (reached[5] && !reached[6]) || (reached[7] && !reached[8])};
        step[s].fill  = word_delay[1].rising[s] ? 8'h00 : reached;
      end else begin
        step[s] = '0;
      end
    end
  end

  word_info_t  s1_info;
  logic [15:0] s1_rising;
  shift_t      s1_step [16];

  always_ff @(posedge stage_clk) begin
    s1_info   <= clear_info(in_info, rst);
    s1_rising <= word_delay[1].rising;
    s1_step   <= step;
  end

  // STAGE 2: HISTORY PREFIX

  shift_t prefix [5][16];

  always_comb begin
    prefix[0] = s1_step;
    for (int level = 0; level < 4; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s >= (1 << level)) begin
          prefix[level+1][s] = compose(prefix[level][s - (1 << level)], prefix[level][s]);
        end else begin
          prefix[level+1][s] = prefix[level][s];
        end
      end
    end
  end

  word_info_t  s2_info;
  logic [15:0] s2_rising;
  shift_t      s2_step [16];

  always_ff @(posedge stage_clk) begin
    s2_info   <= clear_info(s1_info, rst);
    s2_rising <= s1_rising;
    s2_step   <= prefix[4];
  end

  // STAGE 3: MATCH

  logic [7:0]  history;     // history before the word
  logic [7:0]  history_used;
  logic [15:0] match;

  assign history_used = s2_info.start ? 8'h00 : history;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [7:0] edge_history;
      edge_history = shift_history(history_used, s2_step[s].count) | s2_step[s].fill;
      match[s] = s2_info.flag[s] && s2_rising[s] && (((edge_history ^ pattern) & mask) == 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= shift_history(history_used, s2_step[15].count) | s2_step[15].fill;
    end
  end

  word_info_t  s3_info;
  logic [15:0] s3_match;

  always_ff @(posedge stage_clk) begin
    s3_info  <= clear_info(s2_info, rst);
    s3_match <= match;
  end

  // One register holds the matches ahead of the quarter steps.
  word_info_t  match_info;
  logic [15:0] match_delay;

  always_ff @(posedge stage_clk) begin
    match_info  <= clear_info(s3_info, rst);
    match_delay <= s3_match;
  end

  // STAGE 4: WINDOW PER QUARTER

  // Every quarter of four samples is run for each entry state 0 to 4. An
  // entry state above 4 outlasts the quarter's edges and only counts down.
  // The open bit after the quarter's last sample is taken from its end state
  // in the next stage, off the step chain.
  logic [5:0] quarter_left  [4][5];
  logic [2:0] quarter_open  [4][5];
  logic [2:0] quarter_edges [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_edges[q] = 3'($countones(match_info.flag[4*q +: 4]));
      for (int v = 0; v < 5; v++) begin
        logic [5:0] left;
        left = 6'(v);
        for (int k = 0; k < 4; k++) begin
          // The first two steps take the setting of the cycle before, as
          // their stage of 1.3 did.
          if (match_info.flag[4*q+k]) begin
            left = window_step(left, match_delay[4*q+k], (k < 2) ? burst_uis_late : burst_uis);
          end
          if (k < 3) begin
            quarter_open[q][v][k] = left != 6'd0;
          end
        end
        quarter_left[q][v] = left;
      end
    end
  end

  late_info_t s4_info;
  logic [5:0] s4_left  [4][5];
  logic [2:0] s4_open  [4][5];
  logic [2:0] s4_edges [4];

  always_ff @(posedge stage_clk) begin
    s4_info  <= late_info(match_info, rst);
    s4_left  <= quarter_left;
    s4_open  <= quarter_open;
    s4_edges <= quarter_edges;
  end

  // STAGE 5: WINDOW STATE
  // The state after the previous word picks its entry in the first quarter,
  // and the state after each quarter picks the entry in the next.

  logic [5:0]  window_left;   // state after the previous word
  logic [5:0]  left_used;
  logic [5:0]  left_entry [5];
  logic [15:0] open_after;
  logic [15:0] window_next;

  assign left_used = s4_info.start ? 6'd0 : window_left;

  always_comb begin
    left_entry[0] = left_used;
    for (int q = 0; q < 4; q++) begin
      if (left_entry[q] <= 6'd4) begin
        left_entry[q+1]      = s4_left[q][left_entry[q][2:0]];
        open_after[4*q +: 4] = {s4_left[q][left_entry[q][2:0]] != 6'd0, s4_open[q][left_entry[q][2:0]]};
      end else begin
        left_entry[q+1]      = left_entry[q] - {3'b000, s4_edges[q]};
        open_after[4*q +: 4] = 4'hF;
      end
    end
  end

  // A sample sees an edge in its own slot only when the edge has fraction 0
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic earlier;
      earlier = (s == 0) ? (left_used != 6'd0) : open_after[(s + 15) % 16];
      window_next[s] = s4_info.valid && (s4_info.edge_on_sample[s] ? open_after[s] : earlier);
    end
  end

  // OUTPUT
  // Three registers keep the window at the lane's burst depth.
  logic [1:0][15:0] window_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_left  <= '0;
      window_delay <= '0;
      burst_window <= '0;
    end else begin
      window_left  <= left_entry[4];
      window_delay <= {window_delay[0], window_next};
      burst_window <= window_delay[1];
    end
  end

endmodule
