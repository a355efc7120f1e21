# rtsa stage report with clock trees

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
source flow/rtsa/corners.tcl
set build $::env(RTSA_BUILD)
set stage $::env(REPORT_STAGE)
set database [expr {[file exists $build/$stage.odb] ? "$build/$stage.odb" : "$build/final/$stage.odb"}]

set ::clock_tree_built 1
set corners {slow fast typical}
open_top_corners $database $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report [open $build/reports/$stage.txt w]

# Print a line and keep it in the report.
proc say {text} {
  global report
  puts $text
  puts $report $text
}

# parasitics
# Routed stages are extracted with the kit's rules and the SPEF is read into
# every corner, so that hold at the fast corner sees the same wires as setup.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/reports/$stage.spef
  read_extracted $build/reports/$stage.spef $corners
  set parasitics "extracted"
} else {
  # A globally routed stage is timed on its routes, as its stage script
  # repairs it; a placed one on placement estimates.
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  set_wire_rc -clock -layer M5
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "global route"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}
say "== $stage ($parasitics parasitics, corners [join $corners {, }])"

# cells
set counts [dict create cells 0 buffers 0 clock_buffers 0 filler 0 SLVT 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts filler
    continue
  }
  dict incr counts cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
    if {[string match clkbuf* [$inst getName]] || [string match *clk* [[[$inst findITerm A] getNet] getName]]} {
      dict incr counts clock_buffers
    }
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  }
}
set cells [dict get $counts cells]
say [format "top cells %d (buffers and inverters %d, SLVT %.1f%%), cell area %.1f um2, filler and decap %d" \
  $cells [dict get $counts buffers] [expr {100.0 * [dict get $counts SLVT] / $cells}] $area [dict get $counts filler]]

# setup at slow, hold at fast
# Return the worst slack of one corner in ps, or an empty string without paths.
proc worst_of {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set wns [worst_of max slow]
set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
set hold_fast [worst_of min fast]
set hold_slow [worst_of min slow]
say [format "setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast), %.1f ps (slow)" $wns $tns $hold_fast $hold_slow]
set hold_short [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]]
say "hold endpoints under 10 ps of slack at fast: $hold_short"
say "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Count driver pins whose slew exceeds the rev B limit at the slow corner.
set over_90 0
set worst_data_slew 0.0
set worst_data_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || [sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_data_slew} {
      set worst_data_slew $slew
      set worst_data_pin [get_full_name $pin]
    }
    if {$slew > 90.0} {
      incr over_90
    }
  }
}
say [format "data pins above 90 ps of slew (any corner) %d, worst %.1f ps (%s)" $over_90 $worst_data_slew $worst_data_pin]

# Tell the clock latencies at each register and the mean, per clock and corner.
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    say "$clock: no propagated latency"
    continue
  }
  foreach corner $corners {
    set values {}
    dict for {pin by_corner} $pins {
      lappend values [dict get $by_corner $corner]
    }
    set mean [dict get $means $corner]
    say [format "%s %s: %d registers, insertion delay mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" $clock $corner \
      [llength $values] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]]
  }
  set latencies($clock) $pins
  set mean_of($clock) $means
}

# port registers against the mean arrival
set port_registers {}
foreach side {endpoint startpoint} {
  if {$side eq "endpoint"} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach path $paths {
    set name [get_full_name [get_property $path $side]]
    if {[string first / $name] > 0} {
      lappend port_registers [string range $name 0 [expr {[string last / $name] - 1}]]
    }
  }
}
set port_registers [lsort -unique $port_registers]
foreach clock {clk hclk} {
  if {![info exists latencies($clock)]} {
    continue
  }
  foreach corner $corners {
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {pin by_corner} $latencies($clock) {
      set instance [get_full_name [$pin instance]]
      if {$instance ni $port_registers} {
        continue
      }
      incr count
      set offset [expr {abs([dict get $by_corner $corner] - [dict get $mean_of($clock) $corner]) * 1e12}]
      if {$offset > $worst} {
        set worst $offset
        set worst_name $instance
      }
    }
    say [format "%s %s: %d port registers, farthest %.1f ps from the mean (%s)" $clock $corner $count $worst $worst_name]
  }
}

# partition clock pins against the top's registers
# The partition's own latency is its view's clock tree path, as the tree
# builder balanced it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "band_engine"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  say [format "%s/clk arrival %.1f ps (slow, late rise)" [$inst getName] $arrival]
}

# Tell the worst clock-pin slew at the typical corner.
set typical [list [sta::find_scene typical]]
set worst_clock_slew 0.0
set worst_clock_pin ""
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK -filter "direction == input"]] {
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [string trim [sta::Vertex_slew_scenes_string $vertex $transition $typical max 0 1]]
      if {$slew > $worst_clock_slew} {
        set worst_clock_slew $slew
        set worst_clock_pin [get_full_name $pin]
      }
    }
  }
}
say [format "clock-pin slew at typical: worst %.1f ps (%s)" $worst_clock_slew $worst_clock_pin]

# overflow and router markers from the stage logs
set overflow ""
if {[file exists $build/logs/6_3_grt.log] && $stage ni {6_1_cts 6_2_repair}} {
  set source [open $build/logs/6_3_grt.log]
  foreach line [split [read $source] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)} $line -> value]} {
      set overflow $value
    }
  }
  close $source
  say "global route overflow (last table of 6_3_grt.log): $overflow"
}
set markers ""
if {[file exists $build/reports/6_4_route.drc] && $stage ni {6_1_cts 6_2_repair 6_3_grt}} {
  set source [open $build/reports/6_4_route.drc]
  set markers [regexp -all -line {^violation type} [read $source]]
  close $source
  say "router markers in 6_4_route.drc: $markers"
}

# worst paths
say "worst setup paths at slow: slack ps, start point -> end point"
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  say [format "  %8.1f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
say "worst hold paths at fast:"
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  say [format "  %8.1f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $build/reports/$stage.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $build/reports/$stage.paths.txt
check_setup -verbose > $build/reports/$stage.check_setup.txt

# one line for the run table: stage, WNS, TNS, hold, overflow, DRC count, area
say [format "runs.csv: rtsa %s,%.1f,%.1f,%.1f,%s,%s,%.1f,%d" $stage $wns $tns $hold_fast $overflow $markers $area $cells]
close $report
