// Thermal sensor simulation model

`timescale 1ns/1ps

module thermal_sensor (
  input  logic        CLK,
  input  logic        EN,
  input  logic [3:0]  TRIM,
  output logic [11:0] CODE
);

  logic [11:0] next_code;

  // check inputs against the sheet's setup and hold
  realtime last_input_change = 0.0;
  realtime last_clock_rise = -1000.0;

  always @(EN or TRIM) begin
    last_input_change = $realtime;
    if ($realtime - last_clock_rise < 0.8) begin
      $error("EN/TRIM changed %0.3f ns after CLK rose, hold is 0.8 ns", $realtime - last_clock_rise);
    end
  end

  // Convert at each rising edge and report after the output delay. A disabled
  // sensor reports zero, and CODE is unknown until the first conversion.
  always @(posedge CLK) begin
    last_clock_rise = $realtime;
    if ($realtime - last_input_change < 1.5) begin
      $error("EN/TRIM changed %0.3f ns before CLK rose, setup is 1.5 ns", $realtime - last_input_change);
    end
    next_code = EN ? thermal_sensor_pkg::temperature_code : 12'h000;
    CODE <= #(thermal_sensor_pkg::code_delay_ps / 1000.0) next_code;
  end

endmodule
