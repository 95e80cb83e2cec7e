# Flat timing of a hierarchy in OpenSTA, one mode and one corner a session
#
# scripts/flat_timing.py sets the FLAT_* variables and reads the FLAT lines.
# Every netlist is read and the top is linked through its blocks, so paths
# that cross a block's edge are timed cell by cell on both sides.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)

# libraries of the corner, then the netlists
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
puts "FLAT LINKED $::env(FLAT_TOP) [llength [get_cells -hierarchical *]]"

proc read_parasitics {} {
  foreach {instance file} $::env(FLAT_BLOCK_SPEF) {
    read_spef -path $instance $file
  }
  read_spef $::env(FLAT_SPEF)
}

# parasitics: each copy of a block by its own path, then the top
if {$parasitics} {
  read_parasitics

  # A driver without parasitics counts only where its net has a load. Nets
  # that cross a block's edge come stitched in the top's SPEF (flat_timing.py).
  set annotation $::env(FLAT_REPORT).annotation
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set unannotated 0
  set partial 0
  set sections 0
  foreach line $lines {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.?$} $line -> count part]} {
      set section [expr {$part eq "" ? "none" : "part"}]
      if {$section eq "part"} { set partial $count }
      incr sections
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$section eq "" || ![regexp {^ ( ?)(\S+)$} $line -> load name]
              || ($load ne "" && $section ne "part")} {
      # a partially annotated driver lists its loads below it, one space further in
      error "unparsed line in $annotation: $line"
    } elseif {$section eq "none"} {
      # a pin, or else a port and its net of the same name
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {![llength $net] || $net eq "NULL"} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
      if {$loads} {
        incr unannotated
        puts "FLAT UNANNOTATED $name"
      }
    }
  }
  if {$sections != 2} {
    error "report_parasitic_annotation gave $sections of its two sections"
  }
  puts "FLAT ANNOTATION $unannotated $partial"
  set ::clock_tree_built 1
}

# constraints of the mode, read from the project's root
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner

# The top's port budgets count from the mean clock arrival at its registers
# (at_mean_arrival in its SDC). Sign-off reads each slice as a macro, whose
# registers stay out of that mean; here they are leaves, and counted in they
# moved the mean from 600 to 691 ps at SS on top-19, which made every port
# path of the top 91 ps tighter or looser than sign-off's. While the SDC is
# read, the register list leaves out the copies of the blocks, so that the
# budgets mean here what they mean at sign-off.
set ::flat_blocks [lmap {instance file} $::env(FLAT_BLOCK_SPEF) {set instance}]
if {[llength $::flat_blocks]} {
  rename ::sta::all_registers ::sta::all_registers_of_blocks_too
  proc ::sta::all_registers {args} {
    set kept {}
    set left 0
    foreach pin [::sta::all_registers_of_blocks_too {*}$args] {
      set name [get_full_name $pin]
      set inside 0
      foreach block $::flat_blocks {
        if {[string first "$block/" $name] == 0} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr left
      } else {
        lappend kept $pin
      }
    }
    puts "FLAT REGISTERS [llength $kept] $left"
    return $kept
  }
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {[llength $::flat_blocks]} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_of_blocks_too ::sta::all_registers
}

# The memories' Liberty is one nominal view for every corner, which the
# slice's SDC derates by 10%. A top's SDC sees no memory, so the flat session
# applies the slice's derate to every copy.
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# Routed levels have their clock trees, placed ones not yet. Checks as signoff
# makes them: on-chip variation, recovery and removal, clock gating.
if {$parasitics} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for a clock arrival leaves each net's reduced model
# behind, which misses a load set after it. The SPEF is read again, as
# signoff does.
if {$parasitics} {
  read_parasitics
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "FLAT RESULT %s %s setup %.2f %.2f hold %.2f %.2f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach {side check} {max setup min hold} {
  set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $path]} {
    set path [lindex $path 0]
    puts [format "FLAT WORST %s %.2f %s %s" $check [expr {[get_property $path slack]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins} -digits 1 > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 >> $::env(FLAT_REPORT)

# worst hold slack from each input port, for flow/top/scan_hold.py (--inputs)
if {$::env(FLAT_INPUTS)} {
  set inputs [open $::env(FLAT_REPORT).inputs w]
  foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $path]} {
      puts $inputs [format "%s %.1f %s" [get_full_name $port] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $inputs
}
puts "FLAT DONE"
