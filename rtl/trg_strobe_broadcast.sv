// Strobe broadcast of the DQS lane's crossing word to every lane.
module trg_strobe_broadcast (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      dqs_lane,
  input  logic [3:0][63:0] crossing,      // top input registers
  output logic [3:0][63:0] strobe      // one copy per lane
);

  logic [63:0] selected;

  assign selected = crossing[dqs_lane];

  // Each lane gets its own copy so that the copy can be placed next to that lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        strobe[lane] <= selected;
      end
    end
  end

endmodule
