// Behavioural clock gate for the matcher comparison.
module trg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  logic latched;
  always_latch if (!clk) latched = enable | scan_en;
  assign gclk = clk & latched;
endmodule
