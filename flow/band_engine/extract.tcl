# band_engine extraction of the routed database ahead of a repair round

source flow/common/stage.tcl
source flow/common/eco.tcl
set build $::env(BAND_BUILD)

# This session writes no database, since extraction drops the router's patches.
set input $build/$::env(EXTRACT_INPUT)
puts "== open $input"
read_db $input
read_corner_libraries slow
extract_to $build/$::env(EXTRACT_OUTPUT)
