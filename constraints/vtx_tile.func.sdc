# Fit tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock by speed grade
# SPEED_GRADE in the environment selects the grade: 900 MHz unless it is set, or the
# 1.1 GHz grade (1100).
set speed_grade 900
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
set core_period [dict get {900 1111 1100 909} $speed_grade]
create_clock -name clk -period $core_period [get_ports clk]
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

# Test ports held in functional mode
# Scan and test enables are static in this mode, so their paths are cut by case analysis.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Feed bus, reset and result ready
# Budgets count from the tile's mean clock arrival. The top's spine register drives each
# pin across at most a tile width, so 600 ps of the period go outside and the tile keeps
# the rest for the pin register next to each pin.
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Result port, credit and busy
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
