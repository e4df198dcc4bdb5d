# Engine partition constraints

# Select mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "bsd_engine.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1111.0
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views exist only at typical, so their cells carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Hold the test controls for the mode
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drive and load every port
# Abstract views are written with SDC_NO_DRIVERS set, because the timing model would count the driver in every arc.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Budget the boundary
# Every engine port is registered on both sides, and the spine side gets 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $core_period)}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Relax scan_en in the layout flow only
# The flow leaves scan_en untied in func so that the shift paths get hold repair. Its own paths then get a bound
# of nine core periods, close to the 10 ns shift period at which the shift mode times them. A bound on the port
# also takes precedence over the clock crossing bounds for the flops of the register domain.
if {$mode eq "func" && $scan_en_free} {
  set_max_delay [expr {9 * $core_period}] -from [get_ports scan_en]
}
