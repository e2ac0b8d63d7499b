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
  input  logic [UI_SLOTS-1:0]          edge_valid,     // strobe edges in the tester's copy
  input  logic [UI_SLOTS-1:0][6:0]     edge_pos,
  input  logic                         copy_valid,
  input  logic                         entry_seen,     // an edge of an earlier word counts
  input  logic [7:0]                   distance,       // from that edge to the word start
  input  logic [3:0][7:0]              samples,
  input  logic [6:0]                   tap,            // settings in the tester's copy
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

  logic [3:0][7:0] copy_samples;

  // DATA CLOCK
  // Offsets, samples and levels are read only behind the test flags, which
  // keep the free clock.
  logic data_clk;

  trg_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (datapath_busy),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // Samples need no reset because a sample only counts behind its test flag.
  always_ff @(posedge data_clk) begin
    copy_samples <= samples;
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
        offset[i] = saturate({1'b0, distance} + 9'(8 * (FIRST + i)));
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
          in_time[i][r] <= rect_en[r] && offset_q[i] >= rect[r].t_lo && offset_q[i] <= rect[r].t_hi;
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
      raised[i] = saturate({1'b0, samples_t[i]} + {2'b00, tap});
      lowered[i] = samples_t[i] > {1'b0, tap} ? samples_t[i] - {1'b0, tap} : 8'd0;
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
          if (tested_c[i] && in_time_c[i][r] && level[i] >= rect[r].a_lo && level[i] <= rect[r].a_hi) begin
            hit[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
