//------------------------------------------------------------------------------
// ipe_clock_mux.sv
// Core and scan clock selection
//------------------------------------------------------------------------------

module ipe_clock_mux (
  input  logic  clk_core,
  input  logic  clk_scan,
  input  logic  scan_mode,
  input  logic  scan_en,
  output logic  clk
);

  logic  shift_select;
  logic  core_select;

  // The select changes only while both clocks are held low, so a plain AO22
  // serves as the multiplexer.
  AND2x2_ASAP7_75t_R u_shift_select (
    .A (scan_mode),
    .B (scan_en),
    .Y (shift_select)
  );

  INVx2_ASAP7_75t_R u_core_select (
    .A (shift_select),
    .Y (core_select)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1 (clk_scan),
    .A2 (shift_select),
    .B1 (clk_core),
    .B2 (core_select),
    .Y  (clk)
  );

endmodule
