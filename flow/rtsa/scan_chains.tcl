# rtsa scan chains

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
set build $::env(RTSA_BUILD)

open_top_stage $build/5_1_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the first scan load behind a net, through buffers and inverters: {flop inst}, {port bterm} or {}.
proc next_scan_load {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# partition chain lengths
# The partition's own database is traced from each scan_in port to its
# scan_out port, so the lengths follow the partition as built.
set band_db [odb::dbDatabase_create]
odb::read_db $band_db $::env(RTSA_BAND_DB)
set band_block [[$band_db getChip] getBlock]
set band_lengths {}
for {set index 0} {[set port [$band_block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  set length 0
  while {[lindex [set load [next_scan_load $net]] 0] eq "flop"} {
    incr length
    set net [[[lindex $load 1] findITerm QN] getNet]
  }
  if {[lindex $load 0] ne "port" || [[lindex $load 1] getName] ne "scan_out\[$index\]"} {
    error "partition chain $index does not reach scan_out\[$index\]"
  }
  lappend band_lengths $length
  puts "partition chain $index: $length flops"
}
odb::dbDatabase_destroy $band_db

# Follow a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# top flops by clock domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', not from clk or hclk"
  }
  dict lappend domains $port $inst
}

# synchronizer stages
# Each first stage is followed in its chain by its own second stage, and no
# chain ends on it, so that no scan path leaves a first stage for another flop
# or a port. The scan swap recreated the flops in the top module, so they are
# found by the hierarchical name of each rtsa_sync instance.
set sync_prefixes {}
foreach module_inst [$block getModInsts] {
  if {[string match rtsa_sync* [[$module_inst getMaster] getName]]} {
    lappend sync_prefixes "[$module_inst getHierarchicalName]/"
  }
}
set next_stage [dict create]
foreach first [concat {*}[dict values $domains]] {
  set name [$first getName]
  set prefix ""
  foreach candidate $sync_prefixes {
    if {[string first $candidate $name] == 0} {
      set prefix $candidate
    }
  }
  if {$prefix eq ""} {
    continue
  }
  set queue [list [[$first findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$inst getName]] == 0} {
        dict set next_stage $first $inst
      } elseif {[regexp {^(BUF|INV)} $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
}
set second_stages [dict values $next_stage]
if {![dict size $next_stage]} {
  error "no rtsa_sync instance found"
}
puts "[llength [dict get $domains clk]] clk flops, [llength [dict get $domains hclk]] hclk flops, [dict size $next_stage] synchronizer pairs"
foreach {first second} $next_stage {
  puts "synchronizer [$first getName] -> [$second getName]"
}

# Order flops in strips of the given height, west to east and back. Each unit is one flop or a synchronizer's two stages.
proc serpentine_units {flops strip} {
  global dbu next_stage second_stages
  set keyed {}
  foreach inst $flops {
    if {$inst in $second_stages} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $key]
  }
  set units {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $entry 0]
    if {[dict exists $next_stage $inst]} {
      lappend units [list $inst [dict get $next_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Return the location of an instance or pin in microns.
proc location_of {object} {
  global dbu
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
  } else {
    lassign [$object getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# scan port position
set port_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set ports_at [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]]

# partition segments, farthest from the scan ports first
set segments {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "band_engine"} {
    continue
  }
  for {set index 0} {$index < [llength $band_lengths]} {incr index} {
    set pin [$inst findITerm "scan_in\[$index\]"]
    lappend segments [list $inst $index [lindex $band_lengths $index] [distance [location_of $pin] $ports_at]]
  }
}
set segments [lsort -real -decreasing -index 3 $segments]

# chains and their members
# One chain is kept for the hclk flops and the others are clk chains. Every
# partition chain is whole: the farthest segments go in the larger groups, and
# the groups with the fewest segments take the top's clk flops
# (flow/rtsa/scan_groups.tcl).
source flow/rtsa/scan_groups.tcl
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set clk_chains [expr {$chain_count - 1}]
lassign [scan_groups $segments $clk_chains] groups takers
set chains {}
set singles {}
for {set group 0} {$group < [llength $groups]} {incr group} {
  set members [lindex $groups $group]
  if {$group in $takers} {
    lappend singles $members
  } else {
    lappend chains [lmap segment $members {list segment {*}$segment}]
  }
}
puts "[llength $segments] partition chains on $clk_chains clk chains: [llength $chains] without top flops, [llength $singles] with them"

# Cut the top's clk flops in serpentine order into one run for each group that takes them.
set top_units [serpentine_units [dict get $domains clk] 10.0]
set run_count [llength $singles]
set run_length [expr {([llength $top_units] + $run_count - 1) / $run_count}]
set runs {}
for {set run 0} {$run < $run_count} {incr run} {
  lappend runs [lrange $top_units [expr {$run * $run_length}] [expr {($run + 1) * $run_length - 1}]]
}

# Give each run to the free group whose first segment is nearest, and turn the run so that it ends nearest that segment.
foreach run $runs {
  set middle [location_of [lindex $run [expr {[llength $run] / 2}] 0]]
  set best 0
  set best_distance 1e30
  for {set choice 0} {$choice < [llength $singles]} {incr choice} {
    lassign [lindex $singles $choice 0] inst index
    set pin_distance [distance [location_of [$inst findITerm "scan_in\[$index\]"]] $middle]
    if {$pin_distance < $best_distance} {
      set best $choice
      set best_distance $pin_distance
    }
  }
  set members [lindex $singles $best]
  set singles [lreplace $singles $best $best]
  set segment [lindex $members 0]
  set pin_at [location_of [[lindex $segment 0] findITerm "scan_in\[[lindex $segment 1]\]"]]
  if {[distance [location_of [lindex $run 0 0]] $pin_at] < [distance [location_of [lindex $run end end]] $pin_at]} {
    set run [lreverse $run]
  }
  lappend chains [list [list flops {*}[concat {*}$run]] {*}[lmap segment $members {list segment {*}$segment}]]
}

# The hclk chain ends on a unit, so never on a first stage.
set fabric_units [serpentine_units [dict get $domains hclk] 10.0]
lappend chains [list [list flops {*}[concat {*}$fabric_units]]]

# Remove a net that has no load left, with the tie or buffer cells that drove
# only it. A net left behind on a scan_out port would keep the port's name and
# drive it a second time in every netlist written from the database.
proc remove_lone_tie {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength $drivers] != 1} {
      return
    }
    set cell [[lindex $drivers 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$cell getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# Connect an input pin to a net, after freeing it from its tie.
proc link_input {iterm net} {
  set tied [$iterm getNet]
  if {$tied ne "NULL"} {
    $iterm disconnect
    remove_lone_tie $tied
  }
  $iterm connect $net
}

# Return the net on an output pin, made if the pin is open.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# stitch
file mkdir $build/reports
set summary [open $build/reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set parts {}
  foreach part [lindex $chains $chain] {
    set rest [lassign $part kind]
    if {$kind eq "flops"} {
      foreach inst $rest {
        link_input [$inst findITerm SI] $previous
        set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
        puts $summary "$chain [$inst getName]"
      }
      incr length [llength $rest]
      lappend parts "[llength $rest] top flops"
    } else {
      lassign $rest inst index segment_length
      link_input [$inst findITerm "scan_in\[$index\]"] $previous
      set previous [output_net [$inst findITerm "scan_out\[$index\]"] "[$inst getName]_scan_out_$index"]
      puts $summary "$chain [$inst getName]/scan_in\[$index\] $segment_length"
      incr length $segment_length
      lappend parts "[$inst getName] chain $index"
    }
  }

  # The RTL ties scan_out low, so its tie and buffer go.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  remove_lone_tie $tied
  $port connect $previous
  set domain [expr {$chain < $clk_chains ? "clk" : "hclk"}]
  lappend lengths $length
  puts "chain $chain ($domain): $length flops, [join $parts {, }]"
}
close $summary
puts "chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# scan enable tree
# The functional constraints hold scan_en at 0, so the resizer leaves the net
# of six thousand enables unbuffered. It gets its own tree here, for the slew
# limit in shift mode.
buffer_tree scan_en 24 BUFx4_ASAP7_75t_L

save_stage $build/5_2_chains.odb
