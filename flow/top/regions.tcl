# Regions for global placement: the operand input register in the west
# strip beside its pins, the result output register in the east column below
# the keep-out, and the stages of the distribution and collection pipelines
# in the spine beside their columns
#
# The detailed placer treats a region as a fence, which port buffers and
# repair buffers, members of neither, can't enter. The regions therefore
# only steer global placement, and regions_release.tcl removes them before
# the cells are legalised.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "peu_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set west_ux [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_lx [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set keepout_ly [expr {[[$block getDieArea] yMax] - int(round($::env(TOP_KEEPOUT) * $dbu))}]

proc fence {block name pattern lx ly ux uy} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach one $pattern {
      if {[string match $one [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "regions.tcl: no instance matches $pattern"
  }
  set um [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "regions.tcl: %d cells of %s in x %.1f to %.1f, y %.1f to %.1f um" $count $pattern \
    [expr {$lx / $um}] [expr {$ux / $um}] [expr {$ly / $um}] [expr {$uy / $um}]]
}

# Each stream edge has its own reset synchroniser, which closes that edge's
# handshake and so must sit beside it.
fence $block operand_input [list {*}$::env(TOP_INPUT_CELLS) u_reset.u_west.*] \
  [$core xMin] [$core yMin] $west_ux [$core yMax]
fence $block result_output [list {*}$::env(TOP_OUTPUT_CELLS) u_reset.u_east.*] \
  $east_lx [$core yMin] [$core xMax] $keepout_ly

# Stage c of the distribution pipeline, and the result buffer and stage of
# column c in the collection pipeline, sit in the spine beside column c.
# Left free, global placement drew both pipelines west (top-13: distribution
# stage 3 at x 403 um, collection stage 2 at 316 to 592 um), and the result
# beat took 720 um of wire to the output register (-84 ps at global route).
# Global placement keeps every other cell out of a region, so each column
# gets one box of TOP_PIPELINE_BOX um in the middle of its spine, and the
# rest of the spine stays open to the scheduler and the decoder.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "peu_slice"} {
    dict set slices [$inst getName] [$inst getBBox]
  }
}
set half [expr {int(round($::env(TOP_PIPELINE_BOX) * $dbu / 2))}]
for {set column 0} {$column < 4} {incr column} {
  set north [dict get $slices u_slice$column]
  set south [dict get $slices u_slice[expr {$column + 4}]]
  set middle [expr {([$north xMin] + [$north xMax]) / 2}]
  set pipeline [list [format {u_distribution/g_stage\\\[%d\\\]*} $column] \
    [format {u_collection/g_buffer\\\[%d\\\]*} $column]]
  if {$column in {1 2}} {
    lappend pipeline [format {u_collection/g_stage\\\[%d\\\]*} $column]
  }
  fence $block pipeline_$column $pipeline [expr {$middle - $half}] [$south yMax] [expr {$middle + $half}] [$north yMin]
}
