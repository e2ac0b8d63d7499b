// Eye mask test of every sample of a word, in four slices of four samples.
module trg_mask_tester
  import trg_pkg::MASK_RECTS;
  import trg_pkg::UI_SLOTS;
  import trg_pkg::rect_t;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         datapath_busy,
  input  logic                         config_load,
  input  logic [UI_SLOTS-1:0]          slot_valid,
  input  logic [UI_SLOTS-1:0][6:0]     slot_pos,
  input  logic                         word_valid,
  input  logic                         run_start,
  input  logic [15:0][7:0]             samples,
  input  logic [6:0]                   tap,
  input  logic [MASK_RECTS-1:0]        rect_en,
  input  rect_t [MASK_RECTS-1:0]       rect,
  input  logic [UI_SLOTS-1:0]          decision,
  input  logic                         prior_last,
  input  logic                         prior_second,
  output logic [15:0]                  mask_hit
);

  // EDGE COPIES
  // One copy of the strobe edges and of the word flags serves all four
  // slices. Each position bit then meets the 16 samples' compares.
  logic [UI_SLOTS-1:0]      edge_valid;
  logic [UI_SLOTS-1:0][6:0] edge_pos;
  logic                     copy_valid;
  logic                     copy_run_start;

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

  // SETTINGS COPY
  // Loaded in the cycle after the active registers, as the slices test the
  // word of that cycle with the settings before the apply.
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

  // SLICES
  for (genvar i = 0; i < 4; i++) begin : g_slice
    trg_mask_slice #(
      .FIRST (4 * i)
    ) u_slice (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .datapath_busy (datapath_busy),
      .edge_valid    (edge_valid),
      .edge_pos      (edge_pos),
      .copy_valid    (copy_valid),
      .entry_seen    (entry_seen),
      .distance      (distance_q),
      .samples       (samples[4*i +: 4]),
      .tap           (copy_tap),
      .rect_en       (copy_en),
      .rect          (copy_rect),
      .decision      (decision),
      .prior_last    (prior_last),
      .prior_second  (prior_second),
      .hit           (mask_hit[4*i +: 4])
    );
  end

endmodule
