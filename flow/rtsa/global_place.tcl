# rtsa global placement

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
set build $::env(RTSA_BUILD)

open_top_stage $build/4_scan.odb
set_dont_use $dont_use

# Without a fanout limit the resizer buffers scan_en as one long chain. The
# limit lives in the flow, not in the SDC.
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal [join $routing_layers -]

# Split the shared tie cells, so that each lands beside its loads.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# global placement
# Timing-driven mode rebuffered every pin at each reweighting and took 41 of
# the 58 minutes of the first full run, and routability mode spent its time on
# snapshots that it then reverted. Plain placement and the repair stages that
# follow close the timing instead, as in the partition.
global_placement -density $place_density

# weight table move
# The placer packs the core-side registers, with the 512-bit seam weight
# table, and the weight select into the vertical channel at the south end of
# the west column, where global routing overflowed by 73,000 tiles. A fence
# there made the placer diverge (GPL-0304), so the cells are moved instead,
# with their order in x and in y kept, into a square at the west end of the
# top region at 15% density. At 55% the square's route guides asked for up to
# eight times the tracks of its tiles, and a square at 30% reached 95% in
# places once 1,139 hold buffers had joined it. Legalization and repair follow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set die [$block getDieArea]
set cut_x [$die xMax]
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  if {[$point getX] > 0 && [$point getX] < [$die xMax]} {
    set cut_x [$point getX]
  }
}
set arm_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] >= $cut_x} {
    set arm_top [expr {max($arm_top, [[$inst getBBox] yMax])}]
  }
}
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_registers|u_weight_select)/} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set side [expr {int(sqrt($area / 0.15))}]
set west [expr {$cut_x + int($channel * $dbu)}]
set south [expr {$arm_top + int($channel * $dbu)}]
# Place by rank, since a square scaled from the placed spread kept the read
# multiplexer packed at 85% in a fifth of it.
set count [llength $members]
set ranks {}
foreach inst $members {
  lappend ranks [list $inst {*}[$inst getLocation]]
}
set index 0
foreach entry [lsort -integer -index 1 $ranks] {
  set square_x([lindex $entry 0]) [expr {$west + $index * $side / $count}]
  incr index
}
set index 0
foreach entry [lsort -integer -index 2 $ranks] {
  set square_y([lindex $entry 0]) [expr {$south + $index * $side / $count}]
  incr index
}
foreach inst $members {
  $inst setLocation $square_x($inst) $square_y($inst)
}
puts [format "== moved %d cells into a square of %.1f um at (%.1f, %.1f)" [llength $members] \
  [expr {double($side) / $dbu}] [expr {double($west) / $dbu}] [expr {double($south) / $dbu}]]

# seam unit move
# The seam units pull toward the weight square at the south end, so the placer
# put 1,814 of the 3,201 cells of seam 0 into the channel below band 1 instead
# of the one between bands 0 and 1, which doubled the load of that channel and
# its route guides. Every cell of a seam between two partitions of the west
# column goes back into its own channel, with its x kept and its rows spread
# over the channel. Legalization follows in the repair stage.
set row_height [expr {round(0.27 * $dbu)}]
set margin [expr {round($partition_halo * $dbu) + $row_height}]
foreach inst [$block getInsts] {
  if {![regexp {^g_seam\\\[(\d+)\\\]\.u_seam/} [$inst getName] -> seam]} {
    continue
  }
  lappend seam_cells($seam) $inst
}
foreach seam [lsort -integer [array names seam_cells]] {
  set upper [[$block findInst u_band$seam] getBBox]
  set lower [[$block findInst u_band[expr {$seam + 1}]] getBBox]
  if {[$upper xMin] != [$lower xMin] || [$lower yMax] >= [$upper yMin]} {
    puts "== seam $seam: its partitions do not share a column, cells left in place"
    continue
  }
  set low [expr {[$lower yMax] + $margin}]
  set high [expr {[$upper yMin] - $margin - $row_height}]
  set rows [expr {max(1, ($high - $low) / $row_height)}]
  set moved 0
  set index 0
  foreach inst $seam_cells($seam) {
    lassign [$inst getLocation] x y
    if {$y >= $low && $y <= $high} {
      continue
    }
    $inst setLocation $x [expr {$low + ($index % $rows) * $row_height}]
    incr index
    incr moved
  }
  puts [format "== seam %d: %d of %d cells moved into the channel from %.2f to %.2f um" $seam $moved \
    [llength $seam_cells($seam)] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# credit register move
# The placer put the spectrogram's credit register 450 um west of its port on
# the east edge, with its unit, and the port's 500 ps budget left the wire
# 113 ps short after the tree. The register and the gate ahead of it go beside
# the port, so that the long wire lies on the register's output instead.
foreach port_name {sgram_credit} {
  set port [get_ports $port_name]
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  set between [get_fanout -from $port -only_cells -flat]
  set moved {}
  foreach endpoint $endpoints {
    lappend moved [sta::sta_to_db_inst [$endpoint instance]]
    foreach cell [get_fanin -to $endpoint -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [lsearch -exact $between $cell] >= 0} {
        lappend moved $inst
      }
    }
  }
  set port_box [[$block findBTerm $port_name] getBBox]
  set x [expr {[$port_box xMin] - int(8 * $dbu)}]
  foreach inst [lsort -unique $moved] {
    $inst setLocation $x [$port_box yMin]
  }
  puts "== moved [join [lmap inst [lsort -unique $moved] {$inst getName}] {, }] beside port $port_name"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build/5_1_gpl.odb
