# rtsa extraction of a routed database ahead of a repair

source flow/common/stage.tcl
source flow/common/eco.tcl
set build $::env(RTSA_BUILD)

# EXTRACT_INPUT and EXTRACT_OUTPUT name another database and SPEF, such as the repair round's for the last repair.
set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "6_4_route.odb"}]
set output [expr {[info exists ::env(EXTRACT_OUTPUT)] ? $::env(EXTRACT_OUTPUT) : "6_4_extract.spef"}]

# This session writes no database, since extraction drops the router's patches.
puts "== open $build/$input"
read_db $build/$input
read_corner_libraries slow
extract_to $build/$output
