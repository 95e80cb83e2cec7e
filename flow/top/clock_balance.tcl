# Balance of the top's clock groups against the slices, then timing repair
#
# The slices' registers see the clock their own insertion delay after the
# slices' clock pins (the mean of the early and late clock tree path of the
# slice's slow view). The top's flip-flops fall into groups by the last
# cell above them that is not a buffer: the ungated registers of each
# column, the lockup latches that end its scan chains (by their falling
# edge), and the registers of each clock gate.
# Every group talks to every other (operands fan out from the west strip,
# results gather at the east column, scan chains run through all of them),
# so all meet one target, the latest of them at the slow corner. Delay
# buffers go in ahead of a slice pair, a column's register tree or a gate's
# clock pin until the group's mean latency comes within
# TOP_CLOCK_BALANCE_PS of that target. The constraints are read again once
# the tree is balanced, for the port budgets.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read with the tree built. Read before the
# balance, as up to top-21's first trial, it picked a register by its
# arrival before the delay buffers went in, so that every port path in this
# stage and the next counted from a register that the balance had moved by
# an amount of its own. So the stage's SDC from placement, whose port
# delays count from the clock's source, stands until the balance is done.
proc read_constraints {} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  # Repair aims further clear of hold at the slices' pins than sign-off
  # asks. The slice's Liberty view read hold there 38 to 42 ps easier than
  # flat timing of both netlists did on top-19 (scan_in[27] into slice 2:
  # -3.3 ps against -41.7 ps at SS, where the slices' registers see the
  # clock some 70 ps after the top's). This session's SDC, which the later
  # stages read, gives the slices' clock pins a hold uncertainty of
  # TOP_SLICE_HOLD_UNCERTAINTY_PS in place of the clock's; the constraints
  # that sign-off reads don't have it.
  set_clock_uncertainty -hold $::env(TOP_SLICE_HOLD_UNCERTAINTY_PS) [get_pins u_slice*/clk]
}

# the slice's insertion delay from its Liberty view, in ps
proc insertion_ps {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach {- value} [regexp -all -inline {_clock_tree_path;[^\}]*?cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $text] {
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "clock_balance.tcl: no early and late clock tree path in $liberty"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# latest arrival of the clock's rising or falling edge at a pin, in ps
# after that edge at the clock's source
proc arrival {pin {edge rise}} {
  # the path iterator reads stored arrivals, so bring them up to date first
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator $edge max]
  set offset [[sta::find_clock clk] time $edge]
  set latest ""
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [expr {[[$paths next] arrival] - $offset}]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock_balance.tcl: no clock arrival at $pin"
  }
  return $latest
}

proc mean_latency {pins {edge rise}} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin $edge]}] }
  return [expr {$sum / [llength $pins]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the group above a clock pin: "column N" for a column's register tree,
# "latches N" for its chain-end latches, "gate NAME" for a clock gate or
# mux, "" if none is found
proc group_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clock_(registers|gates|latches)_(\d)_out$} [$net getName] -> kind column]} {
      switch $kind {
        registers { return [list column $column] }
        latches { return [list latches $column] }
        default { return "" }
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {![is_buffer $driver]} {
      # Only clock gates are balanced. The test clock mux passes tck in
      # function and clk only in scan test, where its few hold paths are
      # left to repair.
      if {![string match ICG* [[$driver getMaster] getName]]} { return "" }
      set ::gate_of([$driver getName]) $driver
      return [list gate [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the input of a gate that the clock tree drives
proc clock_input {gate} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      if {[regexp {^clock_gates_\d_out$} [$net getName]]} { return $iterm }
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer $driver]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# loads of a net as timing pins, the trunk's buffers being dont_touch so
# nothing goes in after them
proc net_loads {name} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [get_pins [pin_name $iterm]] }
  }
  return $loads
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
}

proc slice_latency {column insertion} {
  return [expr {([arrival u_slice${column}/clk] + [arrival u_slice[expr {$column + 4}]/clk]) / 2 + $insertion}]
}

set block [ord::get_db_block]
set insertion [insertion_ps $::env(TOP_SLICE_LIB_SLOW)]

# A clock gate that the tree builder clones keeps its clock pin unconnected
# (five gates of one register each in top-19, found by sign-off's structure
# check), so each clone takes its original's clock net.
set reconnected 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} continue
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
    error "clock_balance.tcl: clock gate [$inst getName] has no clock"
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
    error "clock_balance.tcl: no clocked original of [$inst getName]"
  }
  $clock connect [[$original findITerm CLK] getNet]
  incr reconnected
}
puts "clock_balance.tcl: $reconnected cloned clock gates given their original's clock"

# the top's clock groups
set groups {}
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set group [group_of $clock]
  if {$group eq ""} {
    incr loose
    continue
  }
  dict lappend groups $group [pin_name $clock]
}
puts "clock_balance.tcl: [dict size $groups] groups, $loose flip-flops in none (behind the test clock mux)"

# What is delayed, and how its latency is measured: each slice pair, each
# column's register tree and each clock gate.
set items {}
for {set column 0} {$column < 4} {incr column} {
  lappend items [dict create name "slices of column $column" pins [net_loads clock_slices_${column}_out] \
    location [location_of [$block findInst clock_slices_$column]] prefix clock_slice_delay_$column \
    measure [list slice_latency $column $insertion]]
}
set index 0
dict for {group pins} $groups {
  lassign $group kind name
  if {$kind eq "column"} {
    lappend items [dict create name "registers of column $name" pins [net_loads clock_registers_${name}_out] \
      location [location_of [$block findInst clock_registers_$name]] prefix clock_delay_$name \
      measure [list mean_latency $pins]]
    continue
  }
  # The chain-end latches open on the falling edge, which the delay buffers
  # pass more slowly than the rising one, so that edge is measured.
  if {$kind eq "latches"} {
    lappend items [dict create name "end latches of column $name" pins [net_loads clock_latches_${name}_out] \
      location [location_of [$block findInst clock_latches_$name]] prefix clock_latch_delay_$name \
      measure [list mean_latency $pins fall]]
    continue
  }
  set gate $::gate_of($name)
  set input [clock_input $gate]
  if {$input eq ""} {
    # The tree builder copies some gates (clone_*) onto nets of its own
    # making; their registers are left to the hold repair.
    puts "clock_balance.tcl: no clock input found on $name, [llength $pins] flip-flops left as built"
    continue
  }
  # Gates named in TOP_LATE_GATES (and their copies) are balanced
  # TOP_LATE_GATE_PS later than the rest. The stream output's registers
  # launch to their ports with 210 ps to spare (top-19), and their gates'
  # enables come from m_axis_tready. The port budgets count from the mean
  # clock arrival of all the top's registers, of which these are about a
  # tenth, so the gates gain most of the offset.
  set offset 0.0
  regsub {_copy_\d+$} $name {} original
  foreach pattern $::env(TOP_LATE_GATES) {
    if {[string match $pattern $original]} { set offset $::env(TOP_LATE_GATE_PS) }
  }
  lappend items [dict create name $name pins [list [get_pins [pin_name $input]]] location [location_of $gate] \
    prefix clock_gate_delay_$index measure [list mean_latency $pins] offset $offset]
  incr index
}

# A few passes: measure everything, then give each item that is early the
# delay buffers that make up the difference, and measure again. Measuring
# after every buffer takes hours at this size. A step is one buffer's rising
# delay (TOP_CLOCK_DELAY_PS), or its falling one for the end latches
# (TOP_CLOCK_DELAY_FALL_PS). The chain stands at the item's pin, so its first
# buffer takes the slow edge of the wire that the tree's leaf drove (up to
# 80 ps where a step is 25 ps), and a buffer can't be taken out again: the
# first pass gives each item that needs more than a step one buffer only,
# and the passes after it count from what that buffer gave. (Steps learned
# from each item's buffers, tried before this, ran away on items whose
# latency moved with their neighbours' buffers.)
set target ""
for {set pass 0} {$pass < 5} {incr pass} {
  set latencies [lmap item $items {{*}[dict get $item measure]}]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$latencies]
    set latest [lsearch -exact -real $latencies $target]
    puts [format "clock_balance.tcl: target %.1f ps from %s" $target [dict get [lindex $items $latest] name]]
  }
  set added 0
  foreach item $items latency $latencies {
    set step_ps [expr {[lindex [dict get $item measure] end] eq "fall" ? \
      $::env(TOP_CLOCK_DELAY_FALL_PS) : $::env(TOP_CLOCK_DELAY_PS)}]
    set goal [expr {$target + ([dict exists $item offset] ? [dict get $item offset] : 0.0)}]
    set count [expr {int(round(($goal - $latency) / $step_ps))}]
    if {$latency >= $goal - $::env(TOP_CLOCK_BALANCE_PS) || $count < 1} continue
    if {$pass == 0} {
      set count 1
    }
    set prefix [dict get $item prefix]_$pass
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -load_pins [dict get $item pins] \
        -location [dict get $item location] -buffer_name ${prefix}_$i -net_name ${prefix}_${i}_out
    }
    incr added $count
  }
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "clock_balance.tcl: pass %d, target %.1f ps, spread %.1f ps over %d items, %d delay buffers added" \
    $pass $target $spread [llength $items] $added]
  if {$added == 0} break
  estimate_parasitics -placement
}
foreach item $items latency $latencies {
  set goal [expr {$target + ([dict exists $item offset] ? [dict get $item offset] : 0.0)}]
  if {abs($latency - $goal) > 3 * $::env(TOP_CLOCK_BALANCE_PS)} {
    puts [format "clock_balance.tcl: %s at %.1f ps, %.1f ps from its goal" [dict get $item name] $latency [expr {$latency - $goal}]]
  } elseif {[string match "*column*" [dict get $item name]]} {
    puts [format "clock_balance.tcl: %s at %.1f ps" [dict get $item name] $latency]
  }
}

# repair with the tree built and the constraints read again, then legalise
# the new cells
detailed_placement
read_constraints
estimate_parasitics -placement

# The gate copies hang on their originals' enable and scan enable nets,
# often in other columns. That left 351 slew misses of up to 1.25 ns on
# those nets (top-12, SS) for timing repair to work against.
repair_design_helper
# Some 5,000 scan hops and stream inputs are a few ps short of hold after
# the balance, more than the default fifth of the design in buffers.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose

# global_connect passes over dont_touch cells, which the trunk's buffers are
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}
source $::env(COMMON_FLOW)/connect_supply.tcl
