// Thermal sensor bench controls

package thermal_sensor_pkg;

  // Set these from a testbench through an import of this package, because Icarus
  // rejects an assignment to a package-qualified name.

  // code reported at the next conversion
  logic [11:0] temperature_code = 12'h400;

  // output delay after CLK rises, in ps (the sheet's window is 2000 to 6000)
  int unsigned code_delay_ps = 4000;

  // code change per TRIM step away from 8, so that a conversion shows its TRIM
  int trim_step = 0;

  // $error on a CLK phase under the minimum pulse width. Set it from a bench that stays in func mode. It is off
  // by default because switching test_mode while the divided clock is high cuts a CLK phase short.
  bit pulse_width_check = 1'b0;

  // CLK phases seen by the model, counted whether or not the check is on
  int unsigned clock_rises = 0;
  int unsigned clock_phases = 0;
  int unsigned clock_short_phases = 0;
  realtime shortest_high_ns = 0.0;
  realtime shortest_low_ns = 0.0;
  logic clock_high = 1'b0;

  // EN and TRIM at the last CLK rise
  logic en_at_rise = 1'b0;
  logic [3:0] trim_at_rise = 4'h0;

endpackage
