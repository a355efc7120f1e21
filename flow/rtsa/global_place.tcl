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
# Synthesis buffers a constant at a module's output, so a tie cell in the
# register block reached the AHB front end through one BUFx2 with 0.87 ns of
# transition at the second top sign-off run; repair_tie_fanout splits only the
# tie cell's own loads, so the buffers go first. Every synthesis buffer is
# removed, as in ORFS's floorplan stage, and the resizer buffers again where
# the placed design needs it.
set block [ord::get_db_block]
remove_buffers
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# anchored cells
# The credit register and the partition port registers go beside their pins
# before global placement and stay there while it runs, so that the cells
# between them (the spectrogram's line registers and its control) are placed
# against their final places. Moved after placement instead, they left the
# line registers and the credit counter 400 to 500 um from the east port, with
# -34.9 ps of setup after repair on the credit loop. Legalization follows in
# the repair stage.
set dbu [$block getDbUnitsPerMicron]
set anchored {}
# credit register move
# Placed with its unit, the spectrogram's credit register sat 450 um west of
# its port on the east edge, and the port's 500 ps budget left the wire 113 ps
# short after the tree. The register and the gate ahead of it go beside the
# port, so that the long wire lies on the register's output instead.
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
  # by name, so that the order does not follow the handles' addresses
  set moved_names [lsort -unique [lmap inst $moved {$inst getName}]]
  foreach name $moved_names {
    set inst [$block findInst $name]
    $inst setLocation $x [$port_box yMin]
    lappend anchored $inst
  }
  puts "== moved [join $moved_names {, }] beside port $port_name"
}

# partition port register move
# Registers that only a partition's pins feed, or that only feed a partition's
# pins, belong beside those pins: the architecture registers every crossing
# between the top region and a partition there. The placer left the
# spectrogram's capture registers of band 0 in the top region, so the second
# sign-off run of the routed top missed setup by 50.2 ps on the wire from the
# partition's psd_code pins, while the register's output has a whole cycle
# to the line register. Each register, with the gates between the pins and
# its D pin, goes 2 um outside the partition's edge nearest to the centroid of
# its pins; the seam units keep their channel placement, and registers loaded
# from a top-level port stay with the port.
proc port_register_master {master} {
  return [expr {![$master isBlock] && [$master isSequential] && [regexp {^(SDFH|DFFH)} [$master getName]]}]
}
proc repeater_master {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# The sinks of a register's output through repeaters: a list of iterms, or
# {} if a port or an unconnected repeater lies on the way.
proc repeated_sinks {net depth} {
  if {[llength [$net getBTerms]] > 0 || $depth > 8} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater_master [$inst getMaster]]} {
      set next [output_net $inst]
      if {$next eq "NULL"} {
        return {}
      }
      set more [repeated_sinks $next [expr {$depth + 1}]]
      if {$more eq {}} {
        return {}
      }
      lappend sinks {*}$more
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
# The source of a net through repeaters: an iterm, or NULL for a port or an
# undriven net.
proc repeated_source {net depth} {
  if {[llength [$net getBTerms]] > 0 || $depth > 8} {
    return NULL
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[repeater_master [$inst getMaster]]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [repeated_source [$input getNet] [expr {$depth + 1}]]
      }
    }
    return NULL
  }
  return $driver
}
# The cone of gates ahead of a pin: a dict with the partition pins and tie
# cells it starts from and the gates in it, or {} if anything else feeds it.
proc gate_cone {iterm depth cone_name} {
  upvar 1 $cone_name cone
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || $depth > 4} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend cone pins $driver
    return 1
  }
  if {[regexp {^TIE} [$master getName]]} {
    return 1
  }
  if {[$master isSequential]} {
    return 0
  }
  dict lappend cone gates $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && ![gate_cone $input [expr {$depth + 1}] cone]} {
      return 0
    }
  }
  return 1
}
set port_offset [expr {round(($partition_halo + 2.0) * $dbu)}]
set port_moves 0
set port_gates 0
set port_moved_by {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![port_register_master $master] || [regexp {^g_seam} [$inst getName]]} {
    continue
  }
  set d_pin [$inst findITerm D]
  set q_net [output_net $inst]
  if {$d_pin eq "NULL" || $q_net eq "NULL"} {
    continue
  }
  set pins {}
  set gates {}
  # output side: every sink through repeaters is a pin of one partition, and
  # the register's input does not come from a top-level port
  set sinks [repeated_sinks $q_net 0]
  set owners [lsort -unique [lmap iterm $sinks {[$iterm getInst] getName}]]
  if {[llength $owners] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]
      && [$d_pin getNet] ne "NULL" && [repeated_source [$d_pin getNet] 0] ne "NULL"} {
    set pins $sinks
  } else {
    # input side: the gates ahead of D start only at one partition's pins
    set cone {}
    if {[gate_cone $d_pin 0 cone] && [dict exists $cone pins]} {
      set owners [lsort -unique [lmap iterm [dict get $cone pins] {[$iterm getInst] getName}]]
      if {[llength $owners] == 1} {
        set pins [dict get $cone pins]
        if {[dict exists $cone gates]} {
          set gates [lsort -unique [dict get $cone gates]]
        }
      }
    }
  }
  if {$pins eq {}} {
    continue
  }
  set partition [[lindex $pins 0] getInst]
  set box [$partition getBBox]
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  }
  set x [expr {round($x / [llength $pins])}]
  set y [expr {round($y / [llength $pins])}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $port_offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $port_offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $port_offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $port_offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
  foreach cell [concat [list $inst] $gates] {
    $cell setLocation $x $y
    lappend anchored $cell
  }
  incr port_moves
  incr port_gates [llength $gates]
  dict incr port_moved_by [$partition getName]
}
if {$port_moves == 0} {
  error "no partition port register found"
}
puts "== moved $port_moves port registers and $port_gates gates beside their partitions: $port_moved_by"

# The spectrogram's valid register goes beside its east port as well: placed
# with the unit's control, its output wire missed the port's budget by
# 57.3 ps after repair. Its data registers need no anchor, since global
# placement puts them at their ports.
foreach port_name {sgram_valid} {
  set bterm [$block findBTerm $port_name]
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [repeater_master [[$driver getInst] getMaster]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set driver [repeated_source [$input getNet] 0]
        break
      }
    }
  }
  if {$driver eq "NULL" || ![port_register_master [[$driver getInst] getMaster]]} {
    error "port $port_name is not driven by a register through repeaters"
  }
  set port_box [$bterm getBBox]
  [$driver getInst] setLocation [expr {[$port_box xMin] - int(8 * $dbu)}] [$port_box yMin]
  lappend anchored [$driver getInst]
  puts "== moved [[$driver getInst] getName] beside port $port_name"
}

foreach cell $anchored {
  $cell setPlacementStatus FIRM
}
puts "== [llength $anchored] cells anchored for global placement"

# global placement
# Timing-driven mode rebuffered every pin at each reweighting and took 41 of
# the 58 minutes of the first full run, and routability mode spent its time on
# snapshots that it then reverted. Plain placement and the repair stages that
# follow close the timing instead, as in the partition.
global_placement -density $place_density
foreach cell $anchored {
  $cell setPlacementStatus PLACED
}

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

# spectrogram control move
# The spectrogram's control (credit counter, line and phase counters and the
# send flag) closes a loop through the credit
# register at the east port every cycle, but its links to the register block
# pull it to the block's place in global placement, 540 um from the port
# before the block goes into its square: -150.8 ps of setup after repair on
# the credit counter. The control registers, with the gates ahead of them in
# the unit, go into a square at 15% density beside the credit register, their
# order in x and in y kept, so the long wires lie on the register block's
# full-cycle status and configuration paths. The first-slot flag's second
# register goes with them, since its first register sits beside band 0.
set control {}
foreach inst [$block getInsts] {
  if {[regexp {^u_spectrogram/(credit_count|sending|line\\\[|phase|first_transit)} [$inst getName]]
      && [port_register_master [$inst getMaster]]} {
    lappend control $inst
  }
}
set control_gates {}
set frontier [lmap inst $control {$inst findITerm D}]
while {$frontier ne {}} {
  set next {}
  foreach iterm $frontier {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || ![string match u_spectrogram/* [$inst getName]]
        || [lsearch -exact $anchored $inst] >= 0 || [dict exists $control_gates $inst]} {
      continue
    }
    dict set control_gates $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend next $input
      }
    }
  }
  set frontier $next
}
set control [concat $control [dict keys $control_gates]]
if {[llength $control] < 20} {
  error "spectrogram control: only [llength $control] cells found"
}
set area 0.0
foreach inst $control {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set side [expr {int(sqrt($area / 0.15))}]
lassign [[$block findInst [lindex [lsort [lmap inst $anchored {expr {[string match u_spectrogram/credit_q* [$inst getName]] ? [$inst getName] : [continue]}}]] 0]] getLocation] credit_x credit_y
set east [expr {$credit_x - int(10 * $dbu)}]
set west [expr {$east - $side}]
set south [expr {$credit_y - $side / 2}]
set count [llength $control]
set ranks {}
foreach inst $control {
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
foreach inst $control {
  $inst setLocation $square_x($inst) $square_y($inst)
}
puts [format "== moved %d spectrogram control cells into a square of %.1f um at (%.1f, %.1f)" $count \
  [expr {double($side) / $dbu}] [expr {double($west) / $dbu}] [expr {double($south) / $dbu}]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build/5_1_gpl.odb
