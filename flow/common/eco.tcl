# Procs for a repair round on a routed database (both levels)

# Extract the open database with the platform's rules into a SPEF. The caller must not save the database afterwards, since extraction drops the router's patches.
# The cut resistances are the platform's per-via values from setRC.tcl (given there in kilohms); the technology LEF gives none, and without them the extraction leaves the vias out (the routed partition's worst clock-pin slew read 49.2 ps so and 64.3 ps with them).
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set count 0
  set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        error "setRC.tcl names $via, which the technology lacks"
      }
      $layer setResistance [expr {$kohms * 1000.0}]
      incr count
    }
  }
  close $rc
  if {$count < 8} {
    error "setRC.tcl gave $count via resistances, expected V1 to V8"
  }
}

proc extract_to {spef} {
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted to $spef"
  }
  puts "== wrote $spef"
}

# Return a dict from each signal net's name to its pins and their places, so that a later snapshot shows which nets a repair touched.
proc net_snapshot {} {
  set block [ord::get_db_block]
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PORT [$bterm getName]]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# Destroy the wires of every net whose pins, cells or places differ from the snapshot, so that the router routes it again. Returns the count.
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set after [net_snapshot]
  set destroyed 0
  set unrouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    } else {
      incr unrouted
    }
  }
  puts "== wires destroyed on $destroyed changed nets, $unrouted new nets without wires"
  return [expr {$destroyed + $unrouted}]
}

# Return each instance's master, so that legalization can later move only what a repair added or resized.
proc master_snapshot {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Lock every placed cell whose master is that of the snapshot; unlock_placement returns them afterwards.
proc lock_placement {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "== [llength $locked] unchanged cells locked"
  return $locked
}
proc unlock_placement {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Clock nets whose worst sink slew over the loaded corners exceeds the target, as a list of {net slew}. The leaves are the nets of register and macro clock pins. The tree is every net above them, found by walking up through the buffers that drive them, with buffer inputs as its sinks.
proc slow_clock_nets {target {scope leaves}} {
  set worst [dict create]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input && is_clock == 1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    dict set leaves $name 1
    if {$scope eq "leaves"} {
      set slew [get_property $pin slew_max]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }
  }
  if {$scope eq "tree"} {
    set level [dict keys $leaves]
    set visited [dict create]
    while {[llength $level]} {
      set above {}
      foreach name $level {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {$driver eq ""} {
          continue
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
          continue
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
          continue
        }
        set upper [get_full_name $net]
        set slew [get_property $input slew_max]
        if {![dict exists $worst $upper] || [dict get $worst $upper] < $slew} {
          dict set worst $upper $slew
        }
        if {![dict exists $visited $upper]} {
          dict set visited $upper 1
          lappend above $upper
        }
      }
      set level $above
    }
  }
  set found {}
  dict for {name slew} $worst {
    if {$slew > $target} {
      lappend found [list $name $slew]
    }
  }
  return $found
}

# Repair the clock nets over the target: each driving buffer is sized up a step at a time, and a net still over the target at the strongest buffer is split by a second buffer on the same input, placed at the centre of the half of the sinks farther from the first. Returns the count of changes.
proc repair_clock_nets {target scope} {
  set larger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changes 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set slow [slow_clock_nets $target $scope]
    set resized 0
    set split 0
    foreach entry $slow {
      lassign $entry net_name slew
      set net [get_nets $net_name]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[dict exists $larger $master]} {
        replace_cell $cell [dict get $larger $master]
        incr resized
        continue
      }
      if {![string match BUF* $master]} {
        puts [format "== %s at %.1f ps is driven by %s and is left as it is" $net_name $slew $master]
        continue
      }

      # Split the farther half of the sinks off to a new buffer.
      set input [get_pins -of_objects $cell -filter "direction == input"]
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      set sinks {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend sinks [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
      if {[llength $sinks] < 2} {
        puts [format "== %s at %.1f ps has one sink and is left as it is" $net_name $slew]
        continue
      }
      set sinks [lsort -integer -index 3 $sinks]
      set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
      set x 0
      set y 0
      foreach sink $far {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {round(double($x) / [llength $far])}]
      set y [expr {round(double($y) / [llength $far])}]
      set index 0
      while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
        incr index
      }
      set new_net [odb::dbNet_create $block clknet_split_$index]
      $new_net setSigType CLOCK
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_split_$index]
      [$inst findITerm A] connect [[sta::sta_to_db_pin $input] getNet]
      [$inst findITerm Y] connect $new_net
      foreach sink $far {
        set iterm [sta::sta_to_db_pin [lindex $sink 0]]
        $iterm disconnect
        $iterm connect $new_net
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "== %s at %.1f ps split: %d sinks moved to clkbuf_split_%d at (%.1f, %.1f)" $net_name $slew [llength $far] $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr split
    }
    puts "== clock $scope pass $pass: [llength $slow] nets over [format %.0f $target] ps, $resized buffers sized up, $split split"
    incr changes [expr {$resized + $split}]
    if {!($resized + $split)} {
      break
    }
  }
  return $changes
}

# Buffer each data net whose driver is still over the slew target after repair_design, with names that begin with the prefix, which leaves a net alone when its driver has no stronger size (an AOI211x1 across 33 um of the partition's twiddle adder read 167 ps). The buffer sits at the driver and takes every load. Returns the count.
proc buffer_slow_nets {target buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets [dict create]
  foreach scope {leaves tree} {
    foreach entry [slow_clock_nets 0.0 $scope] {
      dict set clock_nets [lindex $entry 0] 1
    }
  }
  set slow {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    lappend slow [list $pin $net $slew]
  }
  set index 0
  foreach entry $slow {
    lassign $entry pin net slew
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    puts [format "== %s at %.1f ps buffered by %s_buffer_%d" [get_full_name $pin] $slew $prefix $index]
    incr index
  }
  puts "== [llength $slow] data nets over [format %.0f $target] ps buffered"
  return [llength $slow]
}

# Return the placed cells that a repair added or resized, as timing instances.
proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed [get_cells $name]
    }
  }
  return $changed
}

# Route after a repair. A routed neighbour's pin can lose its access point once a new cell abuts it (DRT-1231, seen on the partition in the third pass); the wires of that pin's cell are then destroyed and the routing runs again.
proc route_repaired {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      }
      if {$inst eq "NULL"} {
        error "$message: no cell for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "== attempt $attempt: $pin had no access point, wires of [$inst getName] destroyed"
    }
  }
  error "detailed routing failed after [expr {$attempt - 1}] attempts"
}
