// Selects the scan clock in test mode.
module trg_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // Kit cells, so that each clock enters the mux on one pin and reaches clk_out through one arc.
  // Left to synthesis the mux became an OA222 with each clock on two pins.
  INVx1_ASAP7_75t_L u_select_invert (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
