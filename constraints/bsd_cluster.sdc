# Cluster constraints

# Select mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "bsd_cluster.sdc: unknown mode $mode"
}

# Core clock, at 10 ns in both test modes
if {$mode eq "func"} {
  set core_period 1111.0
} else {
  set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]

# Register clock, asynchronous to the core clock
set reg_period 10000.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Sensor clock, the core clock divided by 18 behind the test mux
# In the test modes the mux passes clk through the sensor's test clock gate, so sns_clk exists in func only.
if {$mode eq "func"} {
  set sns_mux [get_cells -hierarchical -filter "full_name =~ *u_sns_mux* && ref_name =~ AO22*"]
  create_generated_clock -name sns_clk -source [get_ports clk] -divide_by 18 \
    [get_pins -of_objects $sns_mux -filter "direction == output"]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAM view exists only at typical, so its cell carries 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# The sensor views carry the data sheet's figures, not a characterization, so the
# sensor is derated 10% like a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */thermal_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */thermal_sensor]

# Scale the engines' hold checks by 1.10
# write_timing_model sets the derates aside, so an engine view's hold constraint is its clock latency less its
# input path without on-chip variation. Derated, the requirement grows by 5% of their sum, 12.9 ps at FF on
# ctl_abort[1] (latency 198.4 ps, input path 59.0 ps, constraint 144.9 ps). Scaling the constraint by 1.10 covers
# every pin whose input path is under a third of the latency, and a longer input path leaves that much more slack.
# The flat session reads the engines as netlists and matches no view here.
set engine_views [get_lib_cells -quiet */bsd_engine]
if {[llength $engine_views]} {
  set_timing_derate -cell_check -early 1.10 $engine_views
}

# Hold the test controls for the mode
# test_mode alone selects the sensor domain's test clock.
if {$mode eq "func"} {
  # Select the divided sensor clock in func
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Select the test clock in shift and capture
  set_case_analysis 1 [get_ports test_mode]
}
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Hold scan_en at 1 in shift and at 0 in func and capture
  # In capture the sensor domain takes a clock pulse only while TEST_CTRL[0] opens its test clock gate.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drive and load every port
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Segment input and write interface on clk
# In the test modes every port gets 40% of the 10 ns period.
set seg_inputs [get_ports {seg_valid seg_data[*] seg_stream[*] seg_header seg_last seg_end seg_bytes[*] wr_ready}]
set seg_outputs [get_ports {seg_ready seg_space[*] seg_hdr_space[*] wr_valid wr_data[*] wr_strb[*] wr_stream[*]
  wr_offset[*] wr_last wr_crc[*] wr_error}]
if {$mode eq "func"} {
  set input_budget 445
  set output_budget 555
} else {
  set input_budget [expr {0.4 * $core_period}]
  set output_budget [expr {0.4 * $core_period}]
}
set_input_delay {*}$core_outside -max $input_budget $seg_inputs
set_input_delay {*}$core_outside -min 0 $seg_inputs
set_output_delay {*}$core_outside -max $output_budget $seg_outputs
set_output_delay {*}$core_outside -min 0 $seg_outputs

# Register port and alarm on reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] ot_alarm}]
set reg_budget [expr {$mode eq "func" ? 4000 : 0.4 * $reg_period}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports at 40% of their clock's period
# Chain 19 runs through the register domain, every other chain through the core domain.
set scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]

# Test controls on the core clock
# scan_en also reaches the register domain's chain, where it is a crossing like any other.
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Resets
# In func rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers. Each is referred to the clock of
# its synchronizer with no outside delay, then bounded by the core period and freed of the hold check, so that
# the synchronizer sees an edge within one core cycle of the pin.
# In the test modes test_mode bypasses the synchronizers and the tester drives both resets on their clocks.
if {$mode eq "func"} {
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
  # Bound each asynchronous reset by one core period to its synchronizer
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  # Free the asynchronous resets of the hold check, which their synchronizers make moot
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports reg_rst_n]
  set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
}

# Crossings between the core and register domains
# Every crossing goes through a synchronizer or a held-data handshake. Each is bounded by the core period,
# the faster of the two, and has no hold check.
# Bound the core domain's handshake levels and held data toward the register domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Bound the register domain's handshake levels and held data toward the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Free the core to register crossings of the hold check, since each ends in a synchronizer or held data
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Free the register to core crossings of the hold check, since each ends in a synchronizer or held data
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Crossings between the sensor and register domains
# The sensor settings, code and alarm cross through synchronizers or held data, bounded by the register period.
if {$mode eq "func"} {
  # Bound the code, alarm and acknowledge levels toward the register domain
  set_max_delay $reg_period -ignore_clock_latency -from [get_clocks sns_clk] -to [get_clocks reg_clk]
  # Bound the settings request and held settings toward the sensor domain
  set_max_delay $reg_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks sns_clk]
  # Free the sensor to register crossings of the hold check, since each ends in a synchronizer or held data
  set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks reg_clk]
  # Free the register to sensor crossings of the hold check, since each ends in a synchronizer or held data
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks sns_clk]
}

# Relax scan_en in the layout flow only
# The flow leaves scan_en untied so that the shift paths get hold repair in every mode that it times. In func its
# own paths then get a bound of nine core periods, close to the 10 ns shift period at which the shift mode times
# them. A bound on the port also takes precedence over the clock crossing bounds for the flops of the register
# domain.
if {$mode eq "func" && $scan_en_free} {
  # Bound scan_en by nine core periods, since it switches only in test
  set_max_delay [expr {9 * $core_period}] -from [get_ports scan_en]
}
