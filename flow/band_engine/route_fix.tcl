# band_engine: route again the nets that a repair round's routing left with violations

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/band_engine/settings.tcl
set build $::env(BAND_BUILD)

# The second repair round (7_9_eco) ended its routing with 57 violations that
# 55 more passes of the router did not change: spacing and shorts on M1 to M3
# between its new nets, the rails and clock nets whose wires the router had
# moved. Each signal net that the round's report names loses its wires and is
# routed again with the others kept, as the round routes the nets it changes.
set input $::env(FIX_INPUT)
set report $build/reports/$::env(FIX_REPORT)
set output $::env(FIX_OUTPUT)
puts "== open $build/$input"
read_db $build/$input
read_corner_libraries slow
set_routing_layers -signal [join $routing_layers -] -clock M4-M6

set block [ord::get_db_block]
set source [open $report]
set text [read $source]
close $source
set named [dict create]
set violations 0
foreach line [split $text \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
    continue
  }
  # split, not list access, keeps the backslashes of escaped names
  foreach src [split [string trim $srcs] " "] {
    if {[regexp {^net:(.+)$} $src -> name]} {
      dict set named $name 1
    }
  }
}
if {$violations == 0} {
  error "no violation found in $report"
}
set destroyed {}
set kept {}
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of $report is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    lappend kept $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend destroyed $name
}
puts "== $violations violations in $report: wires of [llength $destroyed] signal nets destroyed, [llength $kept] rails kept"
puts "== nets routed again: [join [lsort $destroyed] {, }]"
if {[info exists ::env(FIX_DRY)]} {
  puts "== FIX_DRY set: no routing, no database written"
  exit 0
}

route_repaired [list -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1]
check_antennas -report_file $build/reports/${output}_antennas.txt
save_stage $build/$output.odb
