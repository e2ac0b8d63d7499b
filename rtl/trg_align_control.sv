// Common alignment start for every lane in READY while no lane runs.
module trg_align_control (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] align_ready,    // straight from the lane ports
  input  logic [3:0] lane_run,       // straight from the lane ports
  output logic       align_start
);

  // READY AGE

  // A lane whose align_ready has been high for three cycles takes the start
  // at its deskew limit (tap 2), so the start can wait no longer for a lane
  // that is not ready.
  logic [3:0] ready_last;
  logic [3:0] ready_before;
  logic [3:0] ready_oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_last <= 4'd0;
      ready_before <= 4'd0;
    end else begin
      ready_last <= align_ready;
      ready_before <= ready_last;
    end
  end

  assign ready_oldest = align_ready & ready_last & ready_before;

  // START

  // The start does not follow lane_enable. A lane that waited in READY for
  // an enable would be past its deskew when the start came, and fail. While
  // any lane runs, a lane that becomes ready cannot join it in step, so it
  // waits for the next common restart.
  logic start_due;
  logic start_due_last;

  assign start_due = (lane_run == 4'd0) && ((align_ready == 4'hF) || (ready_oldest != 4'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      start_due_last <= 1'b0;
      align_start <= 1'b0;
    end else begin
      start_due_last <= start_due;
      align_start <= start_due && !start_due_last;
    end
  end

endmodule
