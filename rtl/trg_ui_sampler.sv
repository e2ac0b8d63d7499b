// Picks the centre sample of every UI slot from a two-word window.
module trg_ui_sampler
  import trg_pkg::UI_SLOTS;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [31:0][7:0]             window,       // word k in 15:0, word k+1 in 31:16
  input  logic [UI_SLOTS-1:0]          slot_valid,
  input  logic [UI_SLOTS-1:0][4:0]     slot_centre,
  output logic [UI_SLOTS-1:0]          value_valid,
  output logic [UI_SLOTS-1:0][7:0]     value
);

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= '0;
    end else begin
      value_valid <= slot_valid;
    end
  end

  // The window words carry no reset, so the values have none either. The
  // decision logic reads a value only behind its valid.
  always_ff @(posedge clk) begin
    for (int j = 0; j < UI_SLOTS; j++) begin
      value[j] <= window[slot_centre[j]];
    end
  end

endmodule
