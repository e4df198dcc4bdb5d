// Four-state reset bench

`timescale 1ns/1ps

module bsd_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_CYCLES = 100;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic seg_valid = 1'b0;
  wire seg_ready;
  logic [127:0] seg_data = '0;
  logic [3:0] seg_stream = '0;
  logic seg_header = 1'b0;
  logic seg_last = 1'b0;
  logic seg_end = 1'b0;
  logic [3:0] seg_bytes = '0;
  wire [15:0] seg_space;
  wire [15:0] seg_hdr_space;

  wire wr_valid;
  logic wr_ready = 1'b1;
  wire [255:0] wr_data;
  wire [31:0] wr_strb;
  wire [3:0] wr_stream;
  wire [15:0] wr_offset;
  wire wr_last;
  wire [31:0] wr_crc;
  wire wr_error;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire ot_alarm;

  bsd_cluster u_cluster (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .seg_stream    (seg_stream),
    .seg_header    (seg_header),
    .seg_last      (seg_last),
    .seg_end       (seg_end),
    .seg_bytes     (seg_bytes),
    .seg_space     (seg_space),
    .seg_hdr_space (seg_hdr_space),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_stream     (wr_stream),
    .wr_offset     (wr_offset),
    .wr_last       (wr_last),
    .wr_crc        (wr_crc),
    .wr_error      (wr_error),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .ot_alarm      (ot_alarm)
  );

  // sensor domain, observed inside the interface
  wire        sns_clk = u_cluster.u_sensor_if.sns_clk;
  wire        sns_rst_n = u_cluster.u_sensor_if.sns_rst_n;
  wire        sns_alarm_q = u_cluster.u_sensor_if.alarm_q;
  wire        sns_code_valid = u_cluster.u_sensor_if.code_valid;
  wire [11:0] sns_threshold = u_cluster.u_sensor_if.run_thresh;
  wire        sensor_en = u_cluster.u_sensor_if.sensor_en;
  wire [3:0]  sensor_trim = u_cluster.u_sensor_if.sensor_trim;

  // Split the 1.111 ns period into 556 and 555 ps, because the 1 ps grid
  // cannot hold half of it.
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  always #5 reg_clk = !reg_clk;

  // X or Z in any bit
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit controls_unknown();
    return unknown(32'(seg_ready)) || unknown(32'(seg_space)) || unknown(32'(seg_hdr_space))
           || unknown(32'(wr_valid)) || unknown(32'(wr_last)) || unknown(32'(wr_error))
           || unknown(wr_strb) || unknown(32'(reg_ack)) || unknown(32'(ot_alarm))
           || unknown(32'(scan_out));
  endfunction

  // release each reset after its minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0t] rst_n released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("[%0t] reg_rst_n released after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
  end

  // count sensor clock edges that see the sensor reset
  int sns_edges = 0;
  int sns_reset_edges = 0;

  always @(posedge sns_clk) begin
    if (rst_n) begin
      sns_edges++;
      if (sns_rst_n === 1'b0) begin
        sns_reset_edges++;
      end
    end
  end

  // check one output and report it
  int failures = 0;

  task automatic check_known(input string name, input logic [31:0] value, input int width);
    if (unknown(value)) begin
      $display("  %-14s %0d'h%0h  unknown", name, width, value);
      failures++;
    end else begin
      $display("  %-14s %0d'h%0h", name, width, value);
    end
  endtask

  // run from the core release, noting the last cycle with an unknown control output
  int last_unknown = -1;
  string state;

  initial begin
    wait (rst_n === 1'b1);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (controls_unknown()) begin
        last_unknown = cycle;
      end
      if (cycle % REPORT_CYCLES == 0) begin
        state = controls_unknown() ? "unknown" : "known";
        $display("[%0t] cycle %0d after release: sns_clk edges %0d (%0d in sensor reset), controls %s",
                 $realtime, cycle, sns_edges, sns_reset_edges, state);
      end
    end

    $display("[%0t] control outputs", $realtime);
    check_known("seg_ready", 32'(seg_ready), 1);
    check_known("seg_space", 32'(seg_space), 16);
    check_known("seg_hdr_space", 32'(seg_hdr_space), 16);
    check_known("wr_valid", 32'(wr_valid), 1);
    check_known("wr_last", 32'(wr_last), 1);
    check_known("wr_error", 32'(wr_error), 1);
    check_known("wr_strb", wr_strb, 32);
    check_known("reg_ack", 32'(reg_ack), 1);
    check_known("ot_alarm", 32'(ot_alarm), 1);
    check_known("scan_out", 32'(scan_out), 20);

    $display("[%0t] sensor domain", $realtime);
    check_known("sns_rst_n", 32'(sns_rst_n), 1);
    check_known("alarm_q", 32'(sns_alarm_q), 1);
    check_known("code_valid", 32'(sns_code_valid), 1);
    check_known("run_thresh", 32'(sns_threshold), 12);
    check_known("sensor_en", 32'(sensor_en), 1);
    check_known("sensor_trim", 32'(sensor_trim), 4);

    if (ot_alarm !== 1'b0) begin
      $display("  ot_alarm is %b at threshold 'h%h, expected 0", ot_alarm, sns_threshold);
      failures++;
    end
    if (sns_reset_edges < 2) begin
      $display("  sensor reset seen by %0d sns_clk edges, expected at least 2", sns_reset_edges);
      failures++;
    end
    if (last_unknown >= 0) begin
      $display("  a control output was unknown until cycle %0d", last_unknown);
    end else begin
      $display("  control outputs known in all %0d cycles since release", RUN_CYCLES);
    end

    if (failures != 0) begin
      $fatal(1, "FAIL: %0d four-state reset checks failed", failures);
    end
    $display("PASS: bsd_cluster controls known and ot_alarm low %0d clk cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
