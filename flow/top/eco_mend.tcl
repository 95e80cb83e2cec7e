# The top RTL's mend (peu_decoder.sv and peu_tap.sv), made as a functional
# ECO on the third round's routed result, ahead of the fourth round's scan
# edits (flow/top/eco4_edits.tcl sources both). The layout was built from
# the top RTL before the mend; the round's files.synth is the mended RTL
# synthesised anew, against which sign-off's equivalence check proves the
# result register by register.
#
# 1. The decoder clears a pending permit at the status beat only after a
#    program that stopped on an error:
#      permit_pending clears on job_start || program_done && instr[31:28] != END
#    with OP_END = 0. Synthesis made permit_pending's D an AO33 whose hold
#    term (B1 & B2 & B3) reads !program_done at B3. B3 now reads
#    NAND2(program_done, OR4(program_instruction[31:28])), so the hold term
#    drops the permit only when the instruction at program_done is not END.
#    program_instruction[31:28] are the decoder's output nets to the
#    scheduler, each with the OR tree of the selected program word.
# 2. BIST_CONTROL's two flops (u_tap.g_flop[1:0]) take the inverted TCK,
#    as the TDO flop does: one inverter, fed from the clock tree leaf that
#    clocks them now, drives their clock pins. The scan round that follows
#    finds them on the falling edge (flow/top/eco_scan.tcl).
#
# Each step checks the structure that it expects and stops the round
# otherwise. What was done goes to eco.rpt ($report).

set eco_mend_block [ord::get_db_block]
set eco_mend_db [ord::get_db]

proc eco_mend_inst {name} {
  set inst [$::eco_mend_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_mend.tcl: no instance $name"
  }
  return $inst
}

proc eco_mend_master {name} {
  set master [$::eco_mend_db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_mend.tcl: no master $name"
  }
  return $master
}

proc eco_mend_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_mend_new_net {name {type SIGNAL}} {
  set net [odb::dbNet_create $::eco_mend_block $name]
  if {$net eq "NULL"} {
    error "eco_mend.tcl: net $name exists"
  }
  $net setSigType $type
  return $net
}

proc eco_mend_new_inst {master name near} {
  set inst [odb::dbInst_create $::eco_mend_block [eco_mend_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco_mend.tcl: instance $name exists"
  }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Inversions from a flip-flop's Q to a net, through its QN (one) and the
# buffers and inverters between; the flop's name must match the pattern.
# An even count is the flop's value, an odd count its complement.
proc eco_mend_inversions {net flop_pattern} {
  set inversions 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [eco_mend_driver $net]
    if {$driver eq ""} {
      error "eco_mend.tcl: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $flop_pattern [$inst getName]]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        error "eco_mend.tcl: [$inst getName] drives [$net getName] from [[$driver getMTerm] getName]"
      }
      return [expr {$inversions + 1}]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "eco_mend.tcl: [$net getName] comes through $master ([$inst getName]), not a buffer or inverter"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco_mend.tcl: no flop $flop_pattern within 12 stages"
}

puts $report "\nfunctional ECO, the top RTL's mend (flow/top/eco_mend.tcl):"

# 1. the decoder's permit
set eco_mend_permit [eco_mend_inst {u_decoder/permit_pending$_SDFFE_PN0P_}]
set eco_mend_gate [[eco_mend_driver [[$eco_mend_permit findITerm D] getNet]] getInst]
if {![string match AO33* [[$eco_mend_gate getMaster] getName]]} {
  error "eco_mend.tcl: permit_pending's D comes from [[$eco_mend_gate getMaster] getName], not an AO33"
}
# B1 reads the permit itself (the hold term), B3 the inverted program_done
set eco_mend_b3 [$eco_mend_gate findITerm B3]
set eco_mend_b3_driver [[eco_mend_driver [$eco_mend_b3 getNet]] getInst]
if {![string match INV* [[$eco_mend_b3_driver getMaster] getName]]} {
  error "eco_mend.tcl: AO33 B3 comes from [[$eco_mend_b3_driver getMaster] getName], not an inverter"
}
set eco_mend_done [[$eco_mend_b3_driver findITerm A] getNet]
# program_done itself: an even count of inversions from the scheduler's flop
if {[eco_mend_inversions $eco_mend_done {u_scheduler/program_done$*}] % 2 != 0} {
  error "eco_mend.tcl: [$eco_mend_done getName] is not program_done in its true sense"
}
if {[eco_mend_inversions [$eco_mend_b3 getNet] {u_scheduler/program_done$*}] % 2 != 1} {
  error "eco_mend.tcl: AO33 B3 does not read !program_done"
}
# the hold term's B1 must read the permit flop, so that B3 is the clear
set eco_mend_b1_path [eco_mend_driver [[$eco_mend_gate findITerm B1] getNet]]
set eco_mend_b1_inst [$eco_mend_b1_path getInst]
set eco_mend_found 0
foreach iterm [$eco_mend_b1_inst getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [eco_mend_driver $net]
  if {$driver eq ""} continue
  set source [$driver getInst]
  if {[string match INV* [[$source getMaster] getName]]
      && [[[$source findITerm A] getNet] getName] eq [[[$eco_mend_permit findITerm QN] getNet] getName]} {
    set eco_mend_found 1
  }
}
if {!$eco_mend_found} {
  error "eco_mend.tcl: AO33 B1 does not come from the permit flop through [$eco_mend_b1_inst getName]"
}

set eco_mend_opcode {}
foreach bit {28 29 30 31} {
  set net [$eco_mend_block findNet "program_instruction\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    error "eco_mend.tcl: no net program_instruction\[$bit\]"
  }
  set driver [eco_mend_driver $net]
  if {$driver eq "" || ![string match u_decoder/* [[$driver getInst] getName]]} {
    error "eco_mend.tcl: program_instruction\[$bit\] is not driven inside u_decoder"
  }
  lappend eco_mend_opcode $net
}
set eco_mend_or [eco_mend_new_inst OR4x1_ASAP7_75t_L eco_mend_stop_opcode $eco_mend_gate]
foreach pin {A B C D} net $eco_mend_opcode {
  [$eco_mend_or findITerm $pin] connect $net
}
set eco_mend_not_end [eco_mend_new_net eco_mend_not_end]
[$eco_mend_or findITerm Y] connect $eco_mend_not_end
set eco_mend_nand [eco_mend_new_inst NAND2x1_ASAP7_75t_L eco_mend_stop_keep $eco_mend_gate]
[$eco_mend_nand findITerm A] connect $eco_mend_done
[$eco_mend_nand findITerm B] connect $eco_mend_not_end
set eco_mend_keep [eco_mend_new_net eco_mend_stop_keep_n]
[$eco_mend_nand findITerm Y] connect $eco_mend_keep
set eco_mend_old_b3 [[$eco_mend_b3 getNet] getName]
$eco_mend_b3 disconnect
$eco_mend_b3 connect $eco_mend_keep
puts $report "  [$eco_mend_gate getName] ([[$eco_mend_gate getMaster] getName]) B3: $eco_mend_old_b3 (!program_done)\
  -> eco_mend_stop_keep_n = NAND2([$eco_mend_done getName], OR4(program_instruction\[28..31\]))"

# 2. BIST_CONTROL on the falling TCK edge
set eco_mend_controls [list [eco_mend_inst {u_tap/g_flop\[0\].u_flop.g_clear.u_flop}] \
  [eco_mend_inst {u_tap/g_flop\[1\].u_flop.g_clear.u_flop}]]
set eco_mend_leaf [[[lindex $eco_mend_controls 0] findITerm CLK] getNet]
foreach flop $eco_mend_controls {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne $eco_mend_leaf} {
    error "eco_mend.tcl: BIST_CONTROL's flops sit on different clock nets"
  }
  set driver [eco_mend_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco_mend.tcl: [$flop getName] is not clocked from a tree buffer"
  }
}
set eco_mend_inv [eco_mend_new_inst INVx2_ASAP7_75t_L eco_mend_bist_control_clock_n [lindex $eco_mend_controls 0]]
[$eco_mend_inv findITerm A] connect $eco_mend_leaf
set eco_mend_tck_n [eco_mend_new_net eco_mend_bist_control_tck_n CLOCK]
[$eco_mend_inv findITerm Y] connect $eco_mend_tck_n
foreach flop $eco_mend_controls {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $eco_mend_tck_n
}
puts $report "  [join [lmap flop $eco_mend_controls {$flop getName}] { and }]: CLK from [$eco_mend_leaf getName]\
  -> eco_mend_bist_control_tck_n (eco_mend_bist_control_clock_n, INVx2 from that net)"
