# a clock-path slew limit, which calls for the project's own slew reading
create_clock -name clk -period 943.4 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
