// Common alignment start for the enabled lanes.
module trg_align_control (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] lane_enable,
  input  logic [3:0] align_ready,    // straight from the lane ports
  output logic       align_start
);

  logic all_ready;
  logic all_ready_last;

  assign all_ready = (lane_enable != 4'd0) && ((align_ready | ~lane_enable) == 4'hF);

  always_ff @(posedge clk) begin
    if (rst) begin
      all_ready_last <= 1'b0;
      align_start <= 1'b0;
    end else begin
      all_ready_last <= all_ready;
      align_start <= all_ready && !all_ready_last;
    end
  end

endmodule
