// Checks that each clock gate of a lane passes an edge only in a cycle whose registers must load.
module trg_lane_gate_check (
  input logic       core_clock,
  input logic       rst,
  input logic       scan_en,
  input logic       word_valid,
  input logic       valid_word,
  input logic       delay_valid_first,
  input logic       held_valid,
  input logic       delay_clock,
  input logic       crossing_clock,
  input logic       stage_clock,
  input logic       tester_clock,
  input logic [3:0] slice_clock,
  input logic       align_clock,
  input logic       data_clock
);

  // OWN COPY OF THE VALID WINDOW
  // Kept apart from the lane's valid_delay, so that a fault in that register
  // or in the gate enable shows here.
  logic [13:1] word_history;

  always @(posedge core_clock) begin
    word_history <= (rst !== 1'b0) ? '0 : {word_history[12:1], word_valid};
  end

  initial word_history = '0;

  // EDGES
  // A gate passes an edge only if its enable held while the clock was low.
  // At the gated edge the registers still show the values of that cycle, so
  // the condition is read there. An unknown condition allows the edge.
  logic busy;
  logic align_busy;

  assign busy = rst | scan_en | word_valid | (|word_history);
  assign align_busy = scan_en | valid_word | delay_valid_first;

  always @(posedge delay_clock) if (busy === 1'b0) $error("gate check: data_delay clocked in an idle cycle");
  always @(posedge crossing_clock) if (busy === 1'b0) $error("gate check: crossing finder clocked in an idle cycle");
  always @(posedge stage_clock) if (busy === 1'b0) $error("gate check: preamble matcher clocked in an idle cycle");
  always @(posedge align_clock) if (align_busy === 1'b0) $error("gate check: alignment delay clocked without a valid word");
  always @(posedge data_clock) if ((scan_en | held_valid) === 1'b0) $error("gate check: FIFO data register clocked without a valid word");

  always @(posedge tester_clock) if (busy === 1'b0) $error("gate check: mask tester edge copy clocked in an idle cycle");

  for (genvar i = 0; i < 4; i++) begin : g_slices
    always @(posedge slice_clock[i]) if (busy === 1'b0) $error("gate check: mask slice %0d clocked in an idle cycle", i);
  end

endmodule

bind trg_lane trg_lane_gate_check u_gate_check (
  .core_clock        (core_clock),
  .rst               (rst),
  .scan_en           (scan_en),
  .word_valid        (word_valid),
  .valid_word        (u_align.valid_word),
  .delay_valid_first (u_align.delay_valid[1]),
  .held_valid        (u_fifo.hold[128]),
  .delay_clock       (delay_clock),
  .crossing_clock    (u_crossing.data_clk),
  .stage_clock       (u_preamble.stage_clk),
  .tester_clock      (u_mask_tester.data_clk),
  .slice_clock       ({u_mask_tester.g_slice[3].u_slice.data_clk, u_mask_tester.g_slice[2].u_slice.data_clk,
                       u_mask_tester.g_slice[1].u_slice.data_clk, u_mask_tester.g_slice[0].u_slice.data_clk}),
  .align_clock       (u_align.delay_clk),
  .data_clock        (u_fifo.data_clk)
);
