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

  // GAP THRESHOLDS

  logic [11:0] gap_limit [1:8];   // (2m-1)*ui_len

  always_ff @(posedge clk) begin
    for (int m = 1; m <= 8; m++) begin
      gap_limit[m] <= 12'(2 * m - 1) * {4'b0000, ui_len};
    end
  end

  // STAGE 1: GAPS

  word_info_t in_info;

  always_comb begin
    in_info.valid = cross_valid;
    // An apply restarts the matcher as a run start does, so that no window that a lane
    // opened on data edges outlasts a change of DQS lane.
    in_info.start = cross_run_start || restart;
    for (int s = 0; s < 16; s++) begin
      in_info.flag[s]      = cross_word[4*s+3];
      in_info.on_sample[s] = cross_word[4*s +: 3] == 3'd0;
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
      prev_time[0][s] = {4'(s), cross_word[4*s +: 3]};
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

  word_info_t  s1_info;
  logic [15:0] s1_rising;
  logic [10:0] s1_gap [16];

  always_ff @(posedge stage_clk) begin
    s1_info   <= clear_info(in_info, rst);
    s1_rising <= cross_dir;
    s1_gap    <= gap;
  end

  // STAGE 2: GAPS IN UIS

  shift_t step [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [8:1] reached;
      for (int m = 1; m <= 8; m++) begin
        reached[m] = {s1_gap[s], 1'b0} >= gap_limit[m];
      end
      if (s1_info.flag[s]) begin
        step[s].count = {reached[8],
                         reached[4] && !reached[8],
                         (reached[2] && !reached[4]) || (reached[6] && !reached[8]),
                         (reached[1] && !reached[2]) || (reached[3] && !reached[4]) ||
                         (reached[5] && !reached[6]) || (reached[7] && !reached[8])};
        step[s].fill  = s1_rising[s] ? 8'h00 : reached;
      end else begin
        step[s] = '0;
      end
    end
  end

  word_info_t  s2_info;
  logic [15:0] s2_rising;
  shift_t      s2_step [16];

  always_ff @(posedge stage_clk) begin
    s2_info   <= clear_info(s1_info, rst);
    s2_rising <= s1_rising;
    s2_step   <= step;
  end

  // STAGES 3 AND 4: HISTORY PREFIX

  shift_t prefix_low  [3][16];
  shift_t prefix_high [3][16];

  always_comb begin
    prefix_low[0] = s2_step;
    for (int level = 0; level < 2; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s >= (1 << level)) begin
          prefix_low[level+1][s] = compose(prefix_low[level][s - (1 << level)], prefix_low[level][s]);
        end else begin
          prefix_low[level+1][s] = prefix_low[level][s];
        end
      end
    end
  end

  word_info_t  s3_info;
  logic [15:0] s3_rising;
  shift_t      s3_step [16];

  always_ff @(posedge stage_clk) begin
    s3_info   <= clear_info(s2_info, rst);
    s3_rising <= s2_rising;
    s3_step   <= prefix_low[2];
  end

  always_comb begin
    prefix_high[0] = s3_step;
    for (int level = 0; level < 2; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s >= (4 << level)) begin
          prefix_high[level+1][s] = compose(prefix_high[level][s - (4 << level)], prefix_high[level][s]);
        end else begin
          prefix_high[level+1][s] = prefix_high[level][s];
        end
      end
    end
  end

  word_info_t  s4_info;
  logic [15:0] s4_rising;
  shift_t      s4_step [16];

  always_ff @(posedge stage_clk) begin
    s4_info   <= clear_info(s3_info, rst);
    s4_rising <= s3_rising;
    s4_step   <= prefix_high[2];
  end

  // STAGE 5: MATCH

  logic [7:0]  history;     // history before the word
  logic [7:0]  history_used;
  logic [15:0] match;

  assign history_used = s4_info.start ? 8'h00 : history;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [7:0] edge_history;
      edge_history = shift_history(history_used, s4_step[s].count) | s4_step[s].fill;
      match[s] = s4_info.flag[s] && s4_rising[s] && (((edge_history ^ pattern) & mask) == 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= shift_history(history_used, s4_step[15].count) | s4_step[15].fill;
    end
  end

  word_info_t  s5_info;
  logic [15:0] s5_match;

  always_ff @(posedge stage_clk) begin
    s5_info  <= clear_info(s4_info, rst);
    s5_match <= match;
  end

  // STAGES 6 AND 7: WINDOW PER QUARTER

  // Every quarter of four samples is run for each entry state 0 to 4. An
  // entry state above 4 outlasts the quarter's edges and only counts down.
  // The open bit after the last step of a stage is taken from the
  // registered state in the next stage, off the step chain.
  logic [5:0] quarter_left_mid [4][5];
  logic       quarter_open_mid [4][5];
  logic [5:0] quarter_left     [4][5];
  logic [2:0] quarter_open     [4][5];
  logic [2:0] quarter_edges    [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int v = 0; v < 5; v++) begin
        logic [5:0] left;
        left = 6'(v);
        if (s5_info.flag[4*q]) begin
          left = window_step(left, s5_match[4*q], burst_uis);
        end
        quarter_open_mid[q][v] = left != 6'd0;
        if (s5_info.flag[4*q+1]) begin
          left = window_step(left, s5_match[4*q+1], burst_uis);
        end
        quarter_left_mid[q][v] = left;
      end
    end
  end

  word_info_t  s6_info;
  logic [15:0] s6_match;
  logic [5:0]  s6_left [4][5];
  logic        s6_open [4][5];

  always_ff @(posedge stage_clk) begin
    s6_info  <= clear_info(s5_info, rst);
    s6_match <= s5_match;
    s6_left  <= quarter_left_mid;
    s6_open  <= quarter_open_mid;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_edges[q] = 3'($countones(s6_info.flag[4*q +: 4]));
      for (int v = 0; v < 5; v++) begin
        logic [5:0] left;
        left = s6_left[q][v];
        quarter_open[q][v][0] = s6_open[q][v];
        quarter_open[q][v][1] = left != 6'd0;
        if (s6_info.flag[4*q+2]) begin
          left = window_step(left, s6_match[4*q+2], burst_uis);
        end
        quarter_open[q][v][2] = left != 6'd0;
        if (s6_info.flag[4*q+3]) begin
          left = window_step(left, s6_match[4*q+3], burst_uis);
        end
        quarter_left[q][v] = left;
      end
    end
  end

  word_info_t s7_info;
  logic [5:0] s7_left  [4][5];
  logic [2:0] s7_open  [4][5];
  logic [2:0] s7_edges [4];

  always_ff @(posedge stage_clk) begin
    s7_info  <= clear_info(s6_info, rst);
    s7_left  <= quarter_left;
    s7_open  <= quarter_open;
    s7_edges <= quarter_edges;
  end

  // STAGE 8: HALVES

  logic [5:0] half_left  [2][9];
  logic [7:0] half_open  [2][9];
  logic [3:0] half_edges [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_edges[half] = {1'b0, s7_edges[2*half]} + {1'b0, s7_edges[2*half+1]};
      for (int v = 0; v < 9; v++) begin
        logic [5:0] middle;
        logic [3:0] open_first;
        if (v <= 4) begin
          middle     = s7_left[2*half][v];
          open_first = {s7_left[2*half][v] != 6'd0, s7_open[2*half][v]};
        end else begin
          middle     = 6'(v) - {3'b000, s7_edges[2*half]};
          open_first = 4'hF;
        end
        if (middle <= 6'd4) begin
          half_left[half][v] = s7_left[2*half+1][middle[2:0]];
          half_open[half][v] = {s7_left[2*half+1][middle[2:0]] != 6'd0, s7_open[2*half+1][middle[2:0]],
                                open_first};
        end else begin
          half_left[half][v] = middle - {3'b000, s7_edges[2*half+1]};
          half_open[half][v] = {4'hF, open_first};
        end
      end
    end
  end

  word_info_t s8_info;
  logic [5:0] s8_left  [2][9];
  logic [7:0] s8_open  [2][9];
  logic [3:0] s8_edges [2];

  always_ff @(posedge stage_clk) begin
    s8_info  <= clear_info(s7_info, rst);
    s8_left  <= half_left;
    s8_open  <= half_open;
    s8_edges <= half_edges;
  end

  // STAGE 9: WHOLE WORD

  logic [5:0]  word_left [17];
  logic [15:0] word_open [17];
  logic [4:0]  word_edges;

  always_comb begin
    word_edges = {1'b0, s8_edges[0]} + {1'b0, s8_edges[1]};
    for (int v = 0; v < 17; v++) begin
      logic [5:0] middle;
      logic [7:0] open_first;
      if (v <= 8) begin
        middle     = s8_left[0][v];
        open_first = s8_open[0][v];
      end else begin
        middle     = 6'(v) - {2'b00, s8_edges[0]};
        open_first = 8'hFF;
      end
      if (middle <= 6'd8) begin
        word_left[v] = s8_left[1][middle[3:0]];
        word_open[v] = {s8_open[1][middle[3:0]], open_first};
      end else begin
        word_left[v] = middle - {2'b00, s8_edges[1]};
        word_open[v] = {8'hFF, open_first};
      end
    end
  end

  word_info_t  s9_info;
  logic [5:0]  s9_left [17];
  logic [15:0] s9_open [17];
  logic [4:0]  s9_edges;

  always_ff @(posedge stage_clk) begin
    s9_info  <= clear_info(s8_info, rst);
    s9_left  <= word_left;
    s9_open  <= word_open;
    s9_edges <= word_edges;
  end

  // STAGE 10: WINDOW STATE AND OUTPUT

  logic [5:0]  window_left;   // state after the previous word
  logic [5:0]  left_used;
  logic [5:0]  left_next;
  logic [15:0] open_after;
  logic [15:0] window_next;

  assign left_used = s9_info.start ? 6'd0 : window_left;

  always_comb begin
    if (left_used <= 6'd16) begin
      left_next  = s9_left[left_used[4:0]];
      open_after = s9_open[left_used[4:0]];
    end else begin
      left_next  = left_used - {1'b0, s9_edges};
      open_after = 16'hFFFF;
    end
  end

  // A sample sees an edge in its own slot only when the edge has fraction 0
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic earlier;
      earlier = (s == 0) ? (left_used != 6'd0) : open_after[(s + 15) % 16];
      window_next[s] = s9_info.valid &&
                       ((s9_info.flag[s] && s9_info.on_sample[s]) ? open_after[s] : earlier);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_left  <= '0;
      burst_window <= '0;
    end else begin
      window_left  <= left_next;
      burst_window <= window_next;
    end
  end

endmodule
