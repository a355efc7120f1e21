# Static IR drop of one level

source scripts/measure_common.tcl
source flow/common/stage.tcl
set check ir
set database [setting MEASURE_DB]
set output [setting MEASURE_OUT]
set sdc [setting MEASURE_SDC]
set spef [setting MEASURE_SPEF]
set band_lib [setting MEASURE_BAND_LIB]
set band_result [setting MEASURE_BAND_RESULT]
set activity [setting MEASURE_ACTIVITY 0.1]
set bump_pitch [setting MEASURE_BUMP_PITCH 50.0]
set bump_size [setting MEASURE_BUMP_SIZE 16.0]
set feed_pitch [setting MEASURE_FEED_PITCH 5.4]
set feed_offset [setting MEASURE_FEED_OFFSET 2.0]
set feed_spacing [setting MEASURE_FEED_SPACING 1.056]
set feed_width [setting MEASURE_FEED_WIDTH 0.544]
set supply 0.63

open_result $check $output ir.txt
require_files $check $database $sdc

# spread partition loads
# The solver puts an instance's whole current on one node tied to the middle of
# each of its pin shapes, so a partition would draw each of its 14 straps at one
# point. Each partition is drawn instead by small loads on its M6 straps, one
# every 5.4 um (the pitch of its own M5 straps). They are added to a copy of the
# database before timing reads it, because timing does not take new masters.
set load_pitch [setting MEASURE_LOAD_PITCH 5.4]
set copy [odb::dbDatabase_create]
odb::read_db $copy $database
set copy_block [[$copy getChip] getBlock]
set copy_dbu [$copy_block getDbUnitsPerMicron]
set loads [dict create]
foreach inst [$copy_block getInsts] {
  if {[[$inst getMaster] getName] ne "band_engine"} {
    continue
  }
  if {![dict size $loads]} {
    set library [lindex [$copy getLibs] 0]
    set m6 [[$copy getTech] findLayer M6]
    set half [expr {round(0.06 * $copy_dbu)}]
    foreach net {VDD VSS} {
      set load_master($net) [odb::dbMaster_create $library partition_load_$net]
      $load_master($net) setWidth [expr {2 * $half}]
      $load_master($net) setHeight [expr {2 * $half}]
      $load_master($net) setType CORE
      set mterm [odb::dbMTerm_create $load_master($net) $net INOUT [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
      odb::dbBox_create [odb::dbMPin_create $mterm] $m6 0 0 [expr {2 * $half}] [expr {2 * $half}]
      $load_master($net) setFrozen
    }
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    cannot_run $check "[$inst getName] has orientation $orient"
  }
  foreach net {VDD VSS} {
    set count 0
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set y [expr {$orient eq "R0" ? [$box yMin] + $y : [$box yMax] - $y}]
        for {set x [expr {[$shape xMin] + $load_pitch * $copy_dbu / 2}]} {$x < [$shape xMax]} {set x [expr {$x + $load_pitch * $copy_dbu}]} {
          set load [odb::dbInst_create $copy_block $load_master($net) [$inst getName]_load_${net}_$count]
          $load setLocation [expr {[$box xMin] + round($x) - $half}] [expr {$y - $half}]
          $load setPlacementStatus FIRM
          [$load findITerm $net] connect [$copy_block findNet $net]
          dict lappend loads [$inst getName] [$load getName]
          incr count
        }
      }
    }
  }
}
if {[dict size $loads]} {
  say [format "%d partitions drawn by %d loads per rail on M6, one every %.1f um" [dict size $loads] \
    [expr {[llength [lindex [dict values $loads] 0]] / 2}] $load_pitch]
  set database $output/spread_loads.odb
  odb::write_db $copy $database
}
odb::dbDatabase_destroy $copy

puts "== read $database"
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
say "== $level"

# IR-drop shares and macro powers
set limits {band_engine 1.0 rtsa 2.0}
if {![dict exists $limits $level]} {
  cannot_run $check "no IR-drop share for level $level"
}
set limit_pct [dict get $limits $level]
set macro_mw {fakeram_256x64 3.0}
set other_macro_mw 1.5

# load timing and power
read_corner_libraries slow
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "band_engine"} {
    lappend partitions $inst
  }
}
if {[llength $partitions]} {
  require_files $check $band_lib
  read_liberty $band_lib
}
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, and the analysis stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$spef ne ""} {
  require_files $check $spef
  read_spef $spef
  say "parasitics from $spef"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

# set default activity
# No gate-level workload activity exists yet, so every net and input toggles
# at the stated rate against clk with a duty of one half.
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5
say "activity $activity toggles per clk cycle on every net"

# set macro and partition powers
# The analysis adds the power given for an instance to its Liberty power, so
# the difference is given and the instance draws exactly its own power.
set scene [sta::cmd_scene]
set total_w [lindex [sta::design_power $scene] 3]
set liberty_w 0.0
set fixed_w 0.0
set band_w ""
set band_signoff [setting MEASURE_BAND_SIGNOFF]
if {[llength $partitions] && $band_signoff ne ""} {
  require_files $check $band_signoff
  set source [open $band_signoff]
  set text [read $source]
  close $source
  if {![regexp {"power_mw":\s*\{\s*"value":\s*([0-9.eE+-]+)} $text -> band_mw]} {
    cannot_run $check "no power_mw figure in $band_signoff"
  }
  set band_w [expr {$band_mw / 1000.0}]
  say [format "partition power %.2f mW from its sign-off run" $band_mw]
} elseif {[llength $partitions]} {
  set band_w [result_figure $check $band_result {^power total ([0-9.eE+-]+) W}]
  say [format "partition power %.2f mW from its own activity estimate" [expr {1000 * $band_w}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {$name eq "band_engine"} {
    set power_w $band_w
  } elseif {[dict exists $macro_mw $name]} {
    set power_w [expr {[dict get $macro_mw $name] / 1000.0}]
  } else {
    set power_w [expr {$other_macro_mw / 1000.0}]
  }
  set own_w [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  set liberty_w [expr {$liberty_w + $own_w}]
  set fixed_w [expr {$fixed_w + $power_w}]
  if {$name eq "band_engine"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {-$own_w}]
    set share [expr {2 * $power_w / [llength [dict get $loads [$inst getName]]]}]
    foreach load [dict get $loads [$inst getName]] {
      set_pdnsim_inst_power -inst $load -power $share
    }
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_w - $own_w}]
  }
}
set cell_w [expr {$total_w - $liberty_w}]
set power_w [expr {$cell_w + $fixed_w}]
say [format "power cells %.2f mW, %s %.2f mW (Liberty gave %.2f mW)" [expr {1000 * $cell_w}] \
  [expr {[llength $partitions] ? "partitions" : "macros"}] [expr {1000 * $fixed_w}] [expr {1000 * $liberty_w}]]
say [format "power total %.6e W" $power_w]

# Return whether a point lies inside the die polygon, by ray casting.
proc inside_die {x y} {
  set points [[$::block getDieAreaPolygon] getPoints]
  set count [$points size]
  set inside 0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set x1 [expr {double([$here getX]) / $::dbu}]
    set y1 [expr {double([$here getY]) / $::dbu}]
    set x2 [expr {double([$next getX]) / $::dbu}]
    set y2 [expr {double([$next getY]) / $::dbu}]
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Write the feed points of one net as x, y, size and voltage in um and V.
proc write_sources {path rows} {
  set file [open $path w]
  foreach row $rows {
    puts $file [join $row ", "]
  }
  close $file
}

# model feed points
# The top is fed from bumps on M9, each rail's bumps on a square grid of the
# bump pitch with the other rail's bumps at the centres between them, so that
# a bump's footprint covers the straps under it.
# A partition is fed where the top's M7 straps cross its M6 straps, with the
# top's M7 pitch and width and the VSS strap one width and spacing east of VDD.
set sources {}
set die [$block getDieArea]
set width_um [expr {double([$die dx]) / $dbu}]
set height_um [expr {double([$die dy]) / $dbu}]
foreach net {VDD VSS} {
  set rows {}
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  if {$level eq "rtsa"} {
    set shift [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
    for {set x [expr {$bump_pitch / 4 + $shift}]} {$x < $width_um} {set x [expr {$x + $bump_pitch}]} {
      for {set y [expr {$bump_pitch / 4 + $shift}]} {$y < $height_um} {set y [expr {$y + $bump_pitch}]} {
        if {[inside_die $x $y]} {
          lappend rows [list [format %.3f $x] [format %.3f $y] $bump_size $voltage]
        }
      }
    }
    say [format "%s fed at %d bumps on M9, pitch %.1f um, footprint %.1f um" $net [llength $rows] $bump_pitch $bump_size]
  } else {
    set core [$block getCoreArea]
    set first [expr {double([$core xMin]) / $dbu + $feed_offset + ($net eq "VDD" ? 0.0 : $feed_spacing)}]
    set strap_count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        incr strap_count
        set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        set low [expr {double([$wire xMin]) / $dbu}]
        set high [expr {double([$wire xMax]) / $dbu}]
        for {set x $first} {$x < $high} {set x [expr {$x + $feed_pitch}]} {
          if {$x >= $low} {
            lappend rows [list [format %.3f $x] [format %.3f $y] $feed_width $voltage]
          }
        }
      }
    }
    if {$strap_count == 0} {
      cannot_run $check "$net has no M6 strap to feed"
    }
    say [format "%s fed at %d crossings of %d M6 straps with M7 straps every %.1f um" $net [llength $rows] $strap_count $feed_pitch]
  }
  if {![llength $rows]} {
    cannot_run $check "no feed point for $net"
  }
  set path $output/ir_sources_$net.loc
  write_sources $path $rows
  dict set sources $net $path
}

# solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set passed 1
set summary {}
foreach net {VDD VSS} {
  set voltages $output/ir_voltage_$net.csv
  file delete $voltages
  puts "== analyze_power_grid $net"
  analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $voltages
  require_files $check $voltages

  # find worst pin drop
  set worst [dict create cells 0.0 partitions 0.0]
  set worst_name [dict create cells "" partitions ""]
  set partition_names [dict create]
  foreach inst $partitions {
    dict set partition_names [$inst getName] 1
  }
  set source [open $voltages]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set kind [expr {[dict exists $partition_names $instance] || [regexp {_load_V(DD|SS)_[0-9]+$} $instance] ? "partitions" : "cells"}]
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
      dict set worst_name $kind "$instance/$terminal ($x, $y)"
    }
  }
  close $source
  set drop [tcl::mathfunc::max [dict get $worst cells] [dict get $worst partitions]]
  set drop_pct [expr {100.0 * $drop / $supply}]
  say [format "%s worst drop %.2f mV, %.2f%% at %s" $net [expr {1000 * $drop}] $drop_pct \
    [dict get $worst_name [expr {$drop == [dict get $worst cells] ? "cells" : "partitions"}]]]
  if {[llength $partitions]} {
    say [format "%s worst drop at partition pins %.2f mV, at top cells %.2f mV" $net \
      [expr {1000 * [dict get $worst partitions]}] [expr {1000 * [dict get $worst cells]}]]
  }
  dict set summary $net $drop_pct
  if {$drop_pct > $limit_pct} {
    set passed 0
  }
}
set text [format "%s VDD %.2f%%, VSS %.2f%% of %.2f V (limit %.1f%%)" $level \
  [dict get $summary VDD] [dict get $summary VSS] $supply $limit_pct]

# add partition drop
if {[llength $partitions]} {
  foreach net {VDD VSS} {
    set band_pct [result_figure $check $band_result "^$net worst drop \[0-9.\]+ mV, (\[0-9.\]+)%"]
    set sum [expr {$band_pct + [dict get $summary $net]}]
    say [format "%s partition %.2f%% + top %.2f%% = %.2f%% (limit 3.0%%)" $net $band_pct [dict get $summary $net] $sum]
    append text [format ", %s with partition %.2f%%" $net $sum]
    if {$sum > 3.0} {
      set passed 0
    }
  }
}
verdict $check $passed $text
