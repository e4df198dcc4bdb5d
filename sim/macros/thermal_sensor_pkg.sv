// Thermal sensor bench controls

package thermal_sensor_pkg;

  // Set these from a testbench through an import of this package, because Icarus
  // rejects an assignment to a package-qualified name.

  // code reported at the next conversion
  logic [11:0] temperature_code = 12'h400;

  // output delay after CLK rises, in ps (the sheet's window is 2000 to 6000)
  int unsigned code_delay_ps = 4000;

endpackage
