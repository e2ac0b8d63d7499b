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

  logic pin_valid;

  // rx_valid is taken like a data bit, with no reset gate ahead of its flop, so that its pin
  // to flop delay matches the data bits. The reset acts on the forced flag instead.
  always_ff @(posedge rx_clk) begin
    cap_data <= rx_data;
    pin_valid <= rx_valid;
  end

  // Words taken during rx reset are forced lows
  always_ff @(posedge rx_clk) begin
    cap_forced <= rx_rst;
  end

  assign cap_valid = pin_valid && !cap_forced;

endmodule
