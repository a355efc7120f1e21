# Procs for a repair round on a routed database (both levels)

# Extract the open database with the platform's rules into a SPEF. The caller must not save the database afterwards, since extraction drops the router's patches.
proc extract_to {spef} {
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

# Clock leaf nets, those that drive register or macro clock pins, whose worst clock-pin slew over the loaded corners exceeds the target: a list of {net slew}.
proc slow_clock_nets {target} {
  set found {}
  set seen [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input && is_clock == 1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    set slew [get_property $pin slew_max]
    if {![dict exists $seen $name] || [dict get $seen $name] < $slew} {
      dict set seen $name $slew
    }
  }
  dict for {name slew} $seen {
    if {$slew > $target} {
      lappend found [list $name $slew]
    }
  }
  return $found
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
      set pin [string map {\\ {}} $pin]
      set inst [$block findInst [file dirname $pin]]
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
