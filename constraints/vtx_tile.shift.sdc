# Fit tile, scan shift

source /opt/signoff/sdc.tcl

# Speed grade
# SPEED_GRADE in the environment selects the grade: 900 MHz unless it is set, or the
# 1.1 GHz grade (1100).
set speed_grade 900
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
if {$speed_grade ni {900 1100}} {
  error "unknown speed grade $speed_grade"
}

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition of the 1.1 GHz grade and of the compact derivative
# 80 ps at SS keeps every flop and clock gate at or near the 60 ps that the clock pins are
# held to at TT, by the kit's SS to TT ratio of transition (doc/plan.rst). DERIVATIVE in the
# environment names the derivative (compact), which has the 900 MHz clocks.
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
if {$speed_grade == 1100 || $derivative eq "compact"} {
  set_max_transition -clock_path 80 [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift enables
# Shift holds scan_en high and every clock gate open, so both are constants here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at 30% of the shift period
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
