# Flat and hierarchical timing of the top in sta

source scripts/measure_common.tcl
set view [setting FLAT_VIEW flat]
set corner [setting FLAT_CORNER slow]
set check "timing_${view}_$corner"
set output [setting FLAT_OUT]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set top_sdc [setting FLAT_TOP_SDC constraints/rtsa_func.sdc]
set band_netlist [setting FLAT_BAND_NETLIST]
set band_spef [setting FLAT_BAND_SPEF]
set band_sdc [setting FLAT_BAND_SDC constraints/band_engine_func.sdc]
set band_lib [setting FLAT_BAND_LIB]
set band_master band_engine

if {$view ni {flat top band}} {
  cannot_run $check "FLAT_VIEW is $view, not flat, top or band"
}
if {$corner ni {slow fast}} {
  cannot_run $check "FLAT_CORNER is $corner, not slow or fast"
}
open_result $check $output timing_${view}_$corner.txt
set netlists [dict get {flat {top band} top top band band} $view]
foreach level $netlists {
  require_files $check [set ${level}_netlist] [set ${level}_spef]
}
if {$view eq "top"} {
  require_files $check $band_lib
}
say "== $view timing at the $corner corner"

# read the kit's cells of every Vt
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib*]
  }
}

# read macro views
# The SRAM views are typical only and serve both corners.
set macros {}
foreach level $netlists {
  set source [open [set ${level}_netlist]]
  foreach {match name} [regexp -all -inline -line {^\s*(fake\w+)\s} [read $source]] {
    dict set macros $name 1
  }
  close $source
}
foreach name [dict keys $macros] {
  require_files $check $kit/$name.lib
  read_liberty $kit/$name.lib
}
if {$view eq "top"} {
  read_liberty $band_lib
}

# link
foreach level $netlists {
  puts "== read [set ${level}_netlist]"
  read_verilog [set ${level}_netlist]
}
link_design [expr {$view eq "band" ? $band_master : "rtsa"}]
set copies {}
if {$view eq "flat"} {
  foreach cell [get_cells -filter "ref_name == $band_master"] {
    lappend copies [get_full_name $cell]
  }
  if {![llength $copies]} {
    cannot_run $check "no $band_master instance in $top_netlist"
  }
  say "partition copies: [join $copies {, }]"
}

# read parasitics per copy
if {$view eq "band"} {
  read_spef $band_spef
} else {
  read_spef $top_spef
  foreach copy $copies {
    puts "== read_spef -path $copy"
    read_spef -path $copy $band_spef
  }
}

# look for a clock tree
# With registers still on the clock port's own net, clocks stay ideal.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set root_sinks 0
set nets [list clk]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin is_hierarchical]} {
      lappend nets [get_full_name $pin]
    } elseif {[dict exists $registers [get_full_name $pin]]} {
      incr root_sinks
    }
  }
}
set propagated [expr {$root_sinks == 0}]
if {$propagated} {
  set ::clock_tree_built 1
}

# constraints
if {$view eq "band"} {
  read_sdc $band_sdc

  # Hold scan_en low for the functional mode, as the top's constraints do.
  set_case_analysis 0 [get_ports scan_en]
} else {
  read_sdc $top_sdc
}
if {$view eq "flat"} {
  # The partition's constraints derate its SRAMs by 10%, since their views are
  # typical only. The top's constraints know no SRAM, so the same derate is set here.
  set macro_cells [get_lib_cells [lmap name [dict keys $macros] {string cat */ $name}]]
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}
if {$propagated} {
  set_propagated_clock [all_clocks]
  say "clocks propagated through the built tree"
} else {
  say "clocks ideal, no tree yet ($root_sinks registers on the clk port's own net)"
}

# Name the level that a pin belongs to: the partition copy or the top.
proc owner {pin} {
  foreach copy $::copies {
    if {[string match $copy/* $pin]} {
      return $copy
    }
  }
  return top
}

# Report worst slack and total negative slack of one check.
proc report_check {label side} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  say [format "%s WNS %.1f ps, TNS %.1f ps" $label $worst $total]
  return $worst
}

# measure
set setup [report_check setup max]
set hold [report_check hold min]

# split paths by level
# The classes are taken from the 5,000 worst endpoints, which is exact for
# every class whose worst slack lies below the last endpoint's.
if {$view eq "flat"} {
  foreach {label path_delay} {setup max hold min} {
    set worst [dict create]
    set worst_path [dict create]
    set ends [find_timing_paths -path_delay $path_delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      cannot_run $check "no constrained $label path"
    }
    foreach end $ends {
      set from [owner [get_full_name [get_property $end startpoint]]]
      set to [owner [get_full_name [get_property $end endpoint]]]
      set class [expr {$from ne $to ? "across boundary" : ($from eq "top" ? "top" : "inside partition")}]
      set slack [get_property $end slack]
      if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set worst_path $class "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
      }
    }
    set last [get_property [lindex $ends end] slack]
    foreach class {top "inside partition" "across boundary"} {
      if {[dict exists $worst $class]} {
        say [format "%s worst %-16s %.1f ps (%s)" $label $class [dict get $worst $class] [dict get $worst_path $class]]
      } else {
        say [format "%s worst %-16s above %.1f ps" $label $class $last]
      }
    }
  }
}

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $output/timing_${view}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $output/timing_${view}_${corner}_hold.rpt

# compare with hierarchical runs
# Each level alone sees its boundary through budgets or a timing view, so its
# own worst slack is set against the worst flat slack.
if {$view eq "flat"} {
  set hierarchical [dict create]
  foreach reference {top band} {
    set path $output/timing_${reference}_$corner.txt
    set text ""
    if {[file readable $path]} {
      set source [open $path]
      set text [read $source]
      close $source
    }
    if {![regexp -line {^setup WNS ([-0-9.]+) ps} $text -> reference_setup] ||
        ![regexp -line {^hold WNS ([-0-9.]+) ps} $text -> reference_hold]} {
      say "no figures of a $reference run at the $corner corner to compare ($path)"
      continue
    }
    dict set hierarchical $reference setup $reference_setup
    dict set hierarchical $reference hold $reference_hold
  }
  if {[dict size $hierarchical] == 2} {
    foreach {label flat} [list setup $setup hold $hold] {
      set top_alone [dict get $hierarchical top $label]
      set band_alone [dict get $hierarchical band $label]
      set worst [expr {min($top_alone, $band_alone)}]
      say [format "%s top alone %.1f ps, partition alone %.1f ps, flat %.1f ps, flat less hierarchical %.1f ps" \
        $label $top_alone $band_alone $flat [expr {round(10 * ($flat - $worst)) / 10.0}]]
    }
  }
}

# judge setup slow, hold fast
set clock_text [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
if {$view ne "flat"} {
  figures_only $check [format "%s alone, setup %.1f ps, hold %.1f ps, %s" $view $setup $hold $clock_text]
  exit 0
}
if {$corner eq "slow"} {
  verdict $check [expr {$setup >= 0}] [format "flat setup WNS %.1f ps at the slow corner, %s" $setup $clock_text]
} else {
  verdict $check [expr {$hold >= 0}] [format "flat hold WNS %.1f ps at the fast corner, %s" $hold $clock_text]
}
