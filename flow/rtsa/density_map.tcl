# rtsa cell density map

set build $::env(RTSA_BUILD)
set stage $::env(DENSITY_STAGE)

puts "== open $build/$stage.odb"
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add each standard cell's area to the 5 um tile under its centre.
set tile [expr {5 * $dbu}]
array set area {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {!$cells} {
  error "no standard cells in $build/$stage.odb"
}

# Write each tile's share, the hottest first on the terminal.
file mkdir $build/reports
set output [open $build/reports/${stage}_density.csv w]
puts $output "x0,y0,x1,y1,use_pct"
set shares {}
foreach key [array names area] {
  lassign [split $key ,] column row
  set share [expr {100.0 * $area($key) / ($tile * $tile)}]
  puts $output [format "%.3f,%.3f,%.3f,%.3f,%.1f" [expr {double($column * $tile) / $dbu}] [expr {double($row * $tile) / $dbu}] \
    [expr {double(($column + 1) * $tile) / $dbu}] [expr {double(($row + 1) * $tile) / $dbu}] $share]
  lappend shares [list $column $row $share]
}
close $output
foreach entry [lrange [lsort -real -decreasing -index 2 $shares] 0 9] {
  lassign $entry column row share
  puts [format "tile at (%.0f, %.0f) um: %.0f%% of its area in cells" [expr {double($column * $tile) / $dbu}] [expr {double($row * $tile) / $dbu}] $share]
}
puts "== wrote $build/reports/${stage}_density.csv from $cells cells"
