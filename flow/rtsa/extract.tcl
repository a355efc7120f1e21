# rtsa extraction of the routed database ahead of its repair round

source flow/common/stage.tcl
source flow/common/eco.tcl
set build $::env(RTSA_BUILD)

# This session writes no database, since extraction drops the router's patches.
puts "== open $build/6_4_route.odb"
read_db $build/6_4_route.odb
read_corner_libraries slow
extract_to $build/6_4_extract.spef
