# PEU top level: clocks, port budgets and exceptions (ps and fF)

# mode
# signoff names the mode in SIGNOFF_MODE. The flow sets nothing and gets the superset mode "flow":
# func clocks with scan_en and test_mode free, so that shift and capture paths are placed and repaired too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func bist shift tap flow view}} {
  error "peu.sdc: unknown mode $mode"
}

# The hand-off timing views are written in the view mode, which is the flow's without the driving cells.
set view_mode [expr {$mode eq "view"}]
if {$view_mode} {
  set mode flow
}

# core clock
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 943.4
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TAP clock
# In shift mode the test clock mux feeds clk to the TAP's flip-flops, so tck clocks nothing.
set tck_period 20000.0
if {$mode ne "shift"} {
  create_clock -name tck -period $tck_period [get_ports tck]
  set_clock_uncertainty -setup 28 [get_clocks tck]
  set_clock_uncertainty -hold 8 [get_clocks tck]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
if {!$view_mode} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# scan ports and the test controls
source /opt/signoff/sdc.tcl
source constraints/peu_scan.sdc

# operand and result streams
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 470 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# command link and completion return
set link_inputs [get_ports {cmd_ready cpl_data[*] cpl_valid}]
set link_outputs [get_ports {cmd_data[*] cmd_valid cpl_ready}]
set_input_delay {*}$core -max 380 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 380 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# TAP pins
# They are timed against the clock of the TAP's flip-flops, tck or in shift mode clk, at 40% of its period.
if {$mode eq "shift"} {
  set tap [at_mean_arrival clk]
  set tap_budget [expr {0.4 * $clk_period}]
} else {
  set tap [at_mean_arrival tck]
  set tap_budget [expr {0.4 * $tck_period}]
}
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# core reset
# rst_n is asserted asynchronously and released through the two-stage synchroniser. Its delay to both
# stages is bounded to one core period, so the handshake outputs drop in the cycle that it falls.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# The synchroniser takes the release, so no hold relation to clk exists.
set_false_path -hold -from [get_ports rst_n]

# TAP reset
# trst_n is asynchronous to tck. Its delay to the TAP's flip-flops is bounded to half a TCK period, so a
# release reaches all of them between two edges of either polarity.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.5 * $tck_period}]
# The release is taken with tms high, so no hold relation to tck exists.
set_false_path -hold -from [get_ports trst_n]

# TCK and core clock crossings
if {$mode ne "shift"} {
  # START reaches the core through a two-stage synchroniser. The bound of one core period keeps the skew
  # of the crossing bits within one cycle of the receiving clock.
  set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
  # The synchroniser takes the crossing, so no hold relation exists.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # DONE reaches the TAP through a two-stage synchroniser, and FAIL and REFUSED are captured as they are.
  # They change only at a request, at a run's end and at a core reset. After a request the first Capture-DR
  # of BIST_STATUS follows an IR scan, which outlasts DONE's synchroniser, at a run's end they settle before
  # DONE rises, and under a reset FAIL only rises. The bound of one core period keeps all of them in step.
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
  # The synchroniser and the qualification take the crossing, so no hold relation exists.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# TAP pins against the core clock in the flow
if {$mode eq "flow"} {
  # With test_mode free, clk also reaches the TAP's flip-flops through the test clock mux. The TAP pins
  # are budgeted against tck alone, and in scan test the tester drives them from clk (shift mode).
  set_false_path -from [get_ports {tms tdi}] -to [get_clocks clk]
  # As above, for the output.
  set_false_path -from [get_clocks clk] -to [get_ports tdo]
}
