// Thermal sensor macro

// Ports only, so the pins have no load and CODE no driver in lint.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module thermal_sensor (
  input  logic        CLK,
  input  logic        EN,
  input  logic [3:0]  TRIM,
  output logic [11:0] CODE
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
