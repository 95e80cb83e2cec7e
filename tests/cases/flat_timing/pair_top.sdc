# Constraints of the flat timing test, in ps and fF

set mode $::env(SIGNOFF_MODE)
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 400.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 2.0 [all_outputs]
set_input_delay -clock clk -max 100.0 [get_ports {data_in spare_in}]
set_input_delay -clock clk -min 30.0 [get_ports {data_in spare_in}]
set_output_delay -clock clk -max 100.0 [get_ports data_out]
set_output_delay -clock clk -min 0.0 [get_ports data_out]
