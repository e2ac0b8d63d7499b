// Tests four samples of a word against the mask rectangles.
module trg_mask_slice
  import trg_pkg::MASK_RECTS;
  import trg_pkg::UI_SLOTS;
  import trg_pkg::rect_t;
#(
  parameter int FIRST = 0                              // index of the slice's first sample
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         datapath_busy,  // lane pipeline holds a valid word
  input  logic                         config_load,  // cycle after the active registers load
  input  logic [UI_SLOTS-1:0]          slot_valid,
  input  logic [UI_SLOTS-1:0][6:0]     slot_pos,
  input  logic                         word_valid,
  input  logic                         run_start,
  input  logic [3:0][7:0]              samples,
  input  logic [6:0]                   tap,
  input  logic [MASK_RECTS-1:0]        rect_en,
  input  rect_t [MASK_RECTS-1:0]       rect,
  input  logic [UI_SLOTS-1:0]          decision,
  input  logic                         prior_last,
  input  logic                         prior_second,
  output logic [3:0]                   hit
);

  function automatic logic [7:0] saturate(input logic [8:0] sum);
    saturate = sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // LOCAL COPIES
  logic [UI_SLOTS-1:0]      edge_valid;
  logic [UI_SLOTS-1:0][6:0] edge_pos;
  logic                     copy_valid;
  logic                     copy_run_start;
  logic [3:0][7:0]          copy_samples;

  // DATA CLOCK
  // Positions, samples, offsets and levels are read only behind the edge and
  // test flags, which keep the free clock.
  logic data_clk;

  trg_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (datapath_busy),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= '0;
      copy_valid <= 1'b0;
      copy_run_start <= 1'b0;
    end else begin
      edge_valid <= slot_valid;
      copy_valid <= word_valid;
      copy_run_start <= run_start;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      edge_pos <= '0;
    end else begin
      edge_pos <= slot_pos;
    end
  end

  // Samples need no reset because a sample only counts behind its test flag.
  always_ff @(posedge data_clk) begin
    copy_samples <= samples;
  end

  // SETTINGS COPY
  logic                   settings_clk;
  logic [MASK_RECTS-1:0]  copy_en;
  logic [6:0]             copy_tap;
  rect_t [MASK_RECTS-1:0] copy_rect;

  trg_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (rst | config_load),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  assert property (@(posedge settings_clk) rst || config_load || scan_en)
    else $error("settings copy clocked without an apply");

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      copy_en <= '0;
      copy_tap <= '0;
      copy_rect <= '0;
    end else begin
      copy_en <= rect_en;
      copy_tap <= tap;
      copy_rect <= rect;
    end
  end

  // EDGE CARRIED FROM EARLIER WORDS
  // The distance runs from the last kept edge to the start of the word in
  // the copy registers and saturates at 255.
  logic       seen_q;
  logic [7:0] distance_q;
  logic       entry_seen;
  logic [6:0] final_pos;

  assign entry_seen = seen_q & ~copy_run_start;

  always_comb begin
    final_pos = '0;
    for (int j = 0; j < UI_SLOTS; j++) begin
      if (edge_valid[j]) begin
        final_pos = edge_pos[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= 1'b0;
      distance_q <= 8'd255;
    end else if (edge_valid[0]) begin
      seen_q <= 1'b1;
      distance_q <= 8'd128 - {1'b0, final_pos};
    end else begin
      seen_q <= entry_seen;
      distance_q <= distance_q[7] ? 8'd255 : distance_q + 8'd128;
    end
  end

  // TIME FROM EDGE AND SLOT COUNT
  logic [3:0][UI_SLOTS-1:0] earlier;
  logic [3:0][6:0]          near_pos;
  logic [3:0][3:0]          count;
  logic [3:0][7:0]          offset;
  logic [3:0]               tested;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < UI_SLOTS; j++) begin
        earlier[i][j] = edge_valid[j] && edge_pos[j] <= 7'(8 * (FIRST + i));
      end

      near_pos[i] = '0;
      count[i] = '0;
      for (int j = 0; j < UI_SLOTS; j++) begin
        if (earlier[i][j]) begin
          near_pos[i] = edge_pos[j];
          count[i] = 4'(j + 1);
        end
      end

      if (earlier[i][0]) begin
        offset[i] = {1'b0, 7'(8 * (FIRST + i)) - near_pos[i]};
      end else begin
        offset[i] = saturate({1'b0, distance_q} + 9'(8 * (FIRST + i)));
      end

      tested[i] = copy_valid & (earlier[i][0] | entry_seen);
    end
  end

  logic [3:0][7:0] offset_q;
  logic [3:0][3:0] count_q;
  logic [3:0]      tested_q;
  logic [3:0][7:0] samples_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tested_q <= '0;
    end else begin
      tested_q <= tested;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      offset_q <= '0;
      count_q <= '0;
    end else begin
      offset_q <= offset;
      count_q <= count;
    end
  end

  // TIME WINDOWS
  logic [3:0][MASK_RECTS-1:0] in_time;
  logic [3:0][3:0]            count_t;
  logic [3:0]                 tested_t;
  logic [3:0][7:0]            samples_t;

  always_ff @(posedge clk) begin
    if (rst) begin
      tested_t <= '0;
    end else begin
      tested_t <= tested_q;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      in_time <= '0;
      count_t <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int r = 0; r < MASK_RECTS; r++) begin
          in_time[i][r] <= copy_en[r] && offset_q[i] >= copy_rect[r].t_lo && offset_q[i] <= copy_rect[r].t_hi;
        end
      end
      count_t <= count_q;
    end
  end

  always_ff @(posedge data_clk) begin
    samples_q <= copy_samples;
    samples_t <= samples_q;
  end

  // DECISION CORRECTION
  // A sample preceded by m edges of its word takes history[m]. Entries 0 and
  // 1 are the decisions of the two UIs before slot 0, and entry 2 + j is slot j.
  logic [UI_SLOTS+1:0]        history;
  logic [3:0][7:0]            raised;
  logic [3:0][7:0]            lowered;
  logic [3:0][7:0]            level;
  logic [3:0][MASK_RECTS-1:0] in_time_c;
  logic [3:0]                 tested_c;

  assign history = {decision, prior_last, prior_second};

  // Padded to the count's full range, so that the select never reads past the end.
  logic [15:0]                history_wide;

  assign history_wide = 16'(history);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      raised[i] = saturate({1'b0, samples_t[i]} + {2'b00, copy_tap});
      lowered[i] = samples_t[i] > {1'b0, copy_tap} ? samples_t[i] - {1'b0, copy_tap} : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tested_c <= '0;
    end else begin
      tested_c <= tested_t;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      in_time_c <= '0;
    end else begin
      in_time_c <= in_time;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 4; i++) begin
      level[i] <= history_wide[count_t[i]] ? lowered[i] : raised[i];
    end
  end

  // AMPLITUDE WINDOWS
  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        hit[i] <= 1'b0;
        for (int r = 0; r < MASK_RECTS; r++) begin
          if (tested_c[i] && in_time_c[i][r] && level[i] >= copy_rect[r].a_lo && level[i] <= copy_rect[r].a_hi) begin
            hit[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
