// Capture band for the receive pins.
module trg_rx_capture (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic [127:0] cap_data,
  output logic         cap_valid,
  output logic         cap_forced
);

  always_ff @(posedge rx_clk) begin
    cap_data <= rx_data;
  end

  // Words taken during rx reset are forced lows
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      cap_valid  <= 1'b0;
      cap_forced <= 1'b1;
    end else begin
      cap_valid  <= rx_valid;
      cap_forced <= 1'b0;
    end
  end

endmodule
