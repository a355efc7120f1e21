# band_engine extraction of the routed database ahead of its repair round

source flow/common/stage.tcl
source flow/common/eco.tcl
set build $::env(BAND_BUILD)

# This session writes no database, since extraction drops the router's patches.
puts "== open $build/7_2_route.odb"
read_db $build/7_2_route.odb
read_corner_libraries slow
extract_to $build/7_3_extract.spef
