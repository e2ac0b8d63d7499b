// Reset synchronizer that asserts at once and releases on the clock.
module trg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset in the design. Every other register takes
  // rst synchronously, so assertion must not wait for a clock edge here.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst = stage2;

endmodule
