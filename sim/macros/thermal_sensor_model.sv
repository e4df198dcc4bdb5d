// Thermal sensor simulation model

`timescale 1ns/1ps

module thermal_sensor (
  input  logic        CLK,
  input  logic        EN,
  input  logic [3:0]  TRIM,
  output logic [11:0] CODE
);

  import thermal_sensor_pkg::*;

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

  // check CLK against the minimum pulse width, 4000 ps high and low in the Liberty views
  localparam real MIN_PULSE_NS = 4.0;

  logic clock_level = 1'bx;
  realtime phase_start = 0.0;
  bit phase_timed = 1'b0;
  realtime width;

  // A phase is timed only from a clean edge after time zero. The level at power-up, and a level reached from X,
  // has no known start.
  always @(CLK) begin
    width = $realtime - phase_start;
    if (phase_timed && (CLK === !clock_level)) begin
      clock_phases = clock_phases + 1;
      if (clock_level) begin
        if (shortest_high_ns == 0.0 || width < shortest_high_ns) begin
          shortest_high_ns = width;
        end
      end else if (shortest_low_ns == 0.0 || width < shortest_low_ns) begin
        shortest_low_ns = width;
      end
      if (width < MIN_PULSE_NS) begin
        clock_short_phases = clock_short_phases + 1;
        if (pulse_width_check) begin
          $error("CLK %s for %0.3f ns, minimum pulse width is %0.1f ns", clock_level ? "high" : "low", width,
                 MIN_PULSE_NS);
        end
      end
    end
    phase_timed = ($realtime > 0.0) && (clock_level === 1'b0 || clock_level === 1'b1) && (CLK === !clock_level);
    phase_start = $realtime;
    clock_level = CLK;
    clock_high = (CLK === 1'b1);
  end

  // Convert at each rising edge and report after the output delay. A disabled
  // sensor reports zero, and CODE is unknown until the first conversion.
  always @(posedge CLK) begin
    last_clock_rise = $realtime;
    if ($realtime - last_input_change < 1.5) begin
      $error("EN/TRIM changed %0.3f ns before CLK rose, setup is 1.5 ns", $realtime - last_input_change);
    end
    if (trim_step == 0) begin
      next_code = EN ? temperature_code : 12'h000;
    end else begin
      next_code = EN ? 12'(temperature_code + (TRIM - 4'd8) * trim_step) : 12'h000;
    end
    CODE <= #(code_delay_ps / 1000.0) next_code;
    en_at_rise = EN;
    trim_at_rise = TRIM;
    clock_rises = clock_rises + 1;
  end

endmodule
