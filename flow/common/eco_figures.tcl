# Worst slack and limit violations at every corner, one report line each

proc eco_worst_slack {side scene} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco_figures.tcl: no $side path at $scene"
  }
  return $worst
}

# report_check_types -violators lists nothing with several corners loaded,
# although the same pins read VIOLATED one by one, so the worst pins are
# listed in full and the violations counted.
proc eco_violations {kind scene} {
  tee -quiet -variable text \
    [list report_check_types -$kind -scenes $scene -max_count 10000 -verbose]
  if {![regexp {\((VIOLATED|MET)\)} $text]} {
    error "eco_figures.tcl: no $kind check read at $scene"
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

# one line a corner, with setup and hold slack in ps and the pins over the
# capacitance and slew limits
proc eco_figures {report label} {
  set lines {}
  foreach scene [sta::scenes] {
    set line [format "%-12s %-6s setup %8.1f  hold %8.1f  capacitance %4d  slew %4d" $label $scene \
      [eco_worst_slack max $scene] [eco_worst_slack min $scene] \
      [eco_violations max_capacitance $scene] [eco_violations max_slew $scene]]
    puts "eco: $line"
    puts $report $line
    lappend lines $line
  }
  flush $report
  return $lines
}
