// Thermal sensor interface

module bsd_sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sns_capture,
  input  logic        sns_en,
  input  logic [3:0]  sns_trim,
  input  logic [11:0] sns_thresh,
  output logic [11:0] temp_code,
  output logic        temp_valid,
  output logic        sns_alarm,
  output logic        sns_ready,
  output logic        sns_clk,
  output logic        sensor_en,
  output logic [3:0]  sensor_trim,
  input  logic [11:0] sensor_code
);

  localparam int HOLD_CYCLES = 40;
  localparam int READY_CYCLES = 72;

  // clk domain
  logic [3:0]  divide_count;
  logic        divided_clk;
  logic        test_clk;
  logic [6:0]  hold_count;
  logic        sensor_hold_n;
  logic        sensor_up;

  // sns_clk domain
  logic        sns_rst_n;
  logic        settings_seen;
  logic        settings_ack;
  logic        run_en;
  logic [3:0]  run_trim;
  logic [11:0] run_thresh;
  logic        en_sampled;
  logic [11:0] code_q;
  logic        code_valid;
  logic        alarm_q;
  logic        code_request;
  logic [12:0] code_hold;
  logic        code_ack_seen;

  // reg_clk domain
  logic        settings_request;
  logic [16:0] settings_hold;
  logic        settings_resend;
  logic        settings_ack_seen;
  logic        settings_start;
  logic        code_request_seen;
  logic        code_ack;

  // Divide clk by 18. The core reset stops the divider in its low phase only: a high phase that the reset
  // meets runs its full 9 cycles first, so no pulse on sns_clk is cut short. rst_n lasts at least 64 cycles,
  // so the divider is stopped at count 0 when the reset ends, and it restarts from there at release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (divided_clk && (divide_count != 4'd8)) begin
        divide_count <= divide_count + 4'd1;
      end else begin
        divide_count <= '0;
        divided_clk <= 1'b0;
      end
    end else if (divide_count == 4'd8) begin
      divide_count <= '0;
      divided_clk <= !divided_clk;
    end else begin
      divide_count <= divide_count + 4'd1;
    end
  end

  // Gate the test clock of the sensor domain. Shift opens the gate through
  // scan_en, and a capture pulse passes only while sns_capture is set, so an
  // at-speed capture leaves the sensor domain as the scan load left it.
  bsd_clock_gate u_sns_test_gate (
    .clk     (clk),
    .enable  (sns_capture),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  // Clock the sensor domain from clk in test mode.
  bsd_clock_mux u_sns_mux (
    .clk0    (divided_clk),
    .clk1    (test_clk),
    .sel     (test_mode),
    .clk_out (sns_clk)
  );

  // Hold the sensor reset for 40 cycles after the core reset, so that two
  // sns_clk edges fill its synchronizer. The sensor domain counts as up only
  // after two more sns_clk edges, once its flops have left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      sensor_hold_n <= 1'b0;
      sensor_up <= 1'b0;
    end else begin
      if (hold_count != 7'(READY_CYCLES)) begin
        hold_count <= hold_count + 7'd1;
      end
      sensor_hold_n <= (hold_count >= 7'(HOLD_CYCLES));
      sensor_up <= (hold_count == 7'(READY_CYCLES));
    end
  end

  bsd_reset_sync u_sns_reset_sync (
    .clk       (sns_clk),
    .arst_n    (sensor_hold_n),
    .test_mode (test_mode),
    .rst_n     (sns_rst_n)
  );

  // receive the settings
  bsd_sync u_settings_sync (
    .clk   (sns_clk),
    .rst_n (sns_rst_n),
    .d     (settings_request),
    .q     (settings_seen)
  );

  always_ff @(posedge sns_clk) begin
    if (!sns_rst_n) begin
      settings_ack <= 1'b0;
      run_en <= 1'b0;
      run_trim <= 4'h8;
      run_thresh <= 12'hFFF;
    end else if (settings_seen && !settings_ack) begin
      settings_ack <= 1'b1;
      run_en <= settings_hold[16];
      run_trim <= settings_hold[15:12];
      run_thresh <= settings_hold[11:0];
    end else if (!settings_seen) begin
      settings_ack <= 1'b0;
    end
  end

  // Launch EN and TRIM on the falling edge for hold margin at the sensor. The domain resets with EN low, so
  // that no conversion is captured before the first settings from SNS_CTRL and OT_THRESH arrive.
  always_ff @(negedge sns_clk) begin
    if (!sns_rst_n) begin
      sensor_en <= 1'b0;
      sensor_trim <= 4'h8;
    end else begin
      sensor_en <= run_en;
      sensor_trim <= run_trim;
    end
  end

  // Capture CODE only when the conversion that produced it was enabled.
  always_ff @(posedge sns_clk) begin
    if (!sns_rst_n) begin
      en_sampled <= 1'b0;
      code_q <= '0;
      code_valid <= 1'b0;
      alarm_q <= 1'b0;
    end else begin
      en_sampled <= sensor_en;
      if (en_sampled) begin
        code_q <= sensor_code;
        code_valid <= 1'b1;
      end
      alarm_q <= code_valid && (code_q > run_thresh);
    end
  end

  // send each code to the register domain
  bsd_sync u_code_ack_sync (
    .clk   (sns_clk),
    .rst_n (sns_rst_n),
    .d     (code_ack),
    .q     (code_ack_seen)
  );

  always_ff @(posedge sns_clk) begin
    if (!sns_rst_n) begin
      code_request <= 1'b0;
    end else if (!code_request && !code_ack_seen) begin
      code_request <= 1'b1;
    end else if (code_request && code_ack_seen) begin
      code_request <= 1'b0;
    end
  end

  always_ff @(posedge sns_clk) begin
    if (!code_request && !code_ack_seen) begin
      code_hold <= {code_valid, code_q};
    end
  end

  // synchronize the sensor state into the register domain
  bsd_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (sensor_up),
    .q     (sns_ready)
  );

  bsd_sync u_alarm_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (alarm_q),
    .q     (sns_alarm)
  );

  bsd_sync u_settings_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (settings_ack),
    .q     (settings_ack_seen)
  );

  bsd_sync u_code_request_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (code_request),
    .q     (code_request_seen)
  );

  // Send the settings whenever they differ from the last ones sent, and again
  // after either reset, because the sensor domain resets to its own values.
  assign settings_start = !settings_request && !settings_ack_seen && sns_ready
                          && (settings_resend || (settings_hold != {sns_en, sns_trim, sns_thresh}));

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settings_request <= 1'b0;
      settings_resend <= 1'b1;
    end else if (!sns_ready) begin
      settings_request <= 1'b0;
      settings_resend <= 1'b1;
    end else if (settings_start) begin
      settings_request <= 1'b1;
      settings_resend <= 1'b0;
    end else if (settings_ack_seen) begin
      settings_request <= 1'b0;
    end
  end

  // Hold the settings while the request is high. No reset, so that a
  // register reset cannot change them under a capture in progress.
  always_ff @(posedge reg_clk) begin
    if (settings_start) begin
      settings_hold <= {sns_en, sns_trim, sns_thresh};
    end
  end

  // take each code from the sensor domain
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      code_ack <= 1'b0;
      temp_code <= '0;
      temp_valid <= 1'b0;
    end else if (!sns_ready) begin
      code_ack <= code_ack && code_request_seen;
      temp_valid <= 1'b0;
    end else if (code_request_seen && !code_ack) begin
      code_ack <= 1'b1;
      temp_code <= code_hold[11:0];
      temp_valid <= code_hold[12];
    end else if (!code_request_seen) begin
      code_ack <= 1'b0;
    end
  end

endmodule
