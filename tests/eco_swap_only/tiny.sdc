# Constraints of the six-cell block: a virtual clock and its port delays
create_clock -name clk -period 300
set_input_delay 40 -clock clk [all_inputs]
set_output_delay 40 -clock clk [all_outputs]
set_max_transition 320 [current_design]
set_max_capacitance 60 [current_design]
