# Port register balance on the routed top, timed on its extraction.
#
# Sign-off holds every register on a port path within 5% of the period
# (47.2 ps at 943 ps) of the mean clock arrival, at every corner. The tree's
# own balance (clock_tree.tcl) is judged on placement estimates; on the
# extracted wires of 6_4_route the leaves that feed the spectrogram's output
# registers beside the arm partition arrived 70 to 84 ps before the mean at
# the slow corner (runs/rtsa_replace.rst). Each pass below puts buffers in
# front of the driver of every leaf whose earliest port register is more than
# `trigger` ps before the mean, so that the leaf's own wire, which is routed
# and extracted, stays as it is and only the short new nets are estimated.
# The count per leaf is the delay still wanted over `step` ps, held back so
# that the leaf's latest port register stays `late` ps after the mean at most.

# Registers that start a path to an output or end a path from an input, as a
# dict of database instances.
proc port_register_instances {} {
  set found [dict create]
  foreach side {endpoint startpoint} {
    if {$side eq "endpoint"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[string first / [get_full_name $pin]] > 0} {
        dict set found [sta::sta_to_db_inst [$pin instance]] 1
      }
    }
  }
  return $found
}

# The slow corner's offsets of the port registers from the mean, in ps, by
# leaf net: a dict of net name -> {clock pin, list of offsets}.
proc port_leaf_offsets {clock port_registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "$clock has no propagated latency"
  }
  set mean [dict get $means slow]
  set leaves [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $port_registers [$iterm getInst]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {[dict exists $leaves $net]} {
      dict set leaves $net [list $pin [concat [lindex [dict get $leaves $net] 1] $offset]]
    } else {
      dict set leaves $net [list $pin [list $offset]]
    }
  }
  return $leaves
}

# Returns the count of buffers inserted. `reestimate` is a script that brings
# the parasitics up to date after a pass.
proc balance_port_registers {clock buffer trigger aim late step reestimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers [port_register_instances]
  puts "== [dict size $port_registers] port registers"
  set inserted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set leaves [port_leaf_offsets $clock $port_registers]
    set worst_early 0.0
    set worst_late 0.0
    set added 0
    dict for {net entry} $leaves {
      lassign $entry pin offsets
      set earliest [tcl::mathfunc::min {*}$offsets]
      set latest [tcl::mathfunc::max {*}$offsets]
      set worst_early [expr {min($worst_early, $earliest)}]
      set worst_late [expr {max($worst_late, $latest)}]
      if {$earliest >= -$trigger} {
        continue
      }
      set count [expr {max(1, int((-$aim - $earliest) / $step))}]
      while {$count > 1 && $latest + $count * $step > $late} {
        incr count -1
      }
      if {$latest + $step > $late} {
        puts [format "== %s: earliest %.1f ps, latest %.1f ps, left as it is" $net $earliest $latest]
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "the leaf $net has [llength $driver] drivers"
      }
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        puts [format "== %s: earliest %.1f ps, driven by %s, left as it is" $net $earliest [get_property $cell ref_name]]
        continue
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        set name port_balance_${pass}_${added}
        insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $input]] -load_pins $input \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
        incr added
      }
      puts [format "== %s: earliest %.1f ps, latest %.1f ps, %d buffers before %s" $net $earliest $latest $count \
        [get_full_name $cell]]
    }
    puts [format "== port balance pass %d: port registers %.1f to %.1f ps from the mean (slow), %d buffers" $pass \
      $worst_early $worst_late $added]
    incr inserted $added
    if {!$added} {
      break
    }
    uplevel #0 $reestimate
  }
  if {$added} {
    set leaves [port_leaf_offsets $clock $port_registers]
    set offsets {}
    dict for {net entry} $leaves {
      lappend offsets {*}[lindex $entry 1]
    }
    puts [format "== port balance after the last pass: %.1f to %.1f ps from the mean (slow)" \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  puts "== $inserted port balance buffers"
  return $inserted
}
