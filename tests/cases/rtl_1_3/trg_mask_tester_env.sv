// Mask tester with its data gate open in reset, as the lane drives it.
module trg_mask_tester_env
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

  trg_mask_tester u_mask_tester (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .datapath_busy (rst | datapath_busy),
    .config_load   (config_load),
    .slot_valid    (slot_valid),
    .slot_pos      (slot_pos),
    .word_valid    (word_valid),
    .run_start     (run_start),
    .samples       (samples),
    .tap           (tap),
    .rect_en       (rect_en),
    .rect          (rect),
    .decision      (decision),
    .prior_last    (prior_last),
    .prior_second  (prior_second),
    .mask_hit      (mask_hit)
  );

endmodule
