# rtsa flow settings

# partition timing view
set band_lib $::env(RTSA_BAND_LIB)

# floorplan
set strip 12.0
set channel 12.0
set top_region_min 60.0
set core_margin 0.54
set partition_halo 1.08

# The grid's straps stop closer to the partitions than the rows do, so that the
# rail on the edge of the last row beside a partition still meets a strap.
set grid_halo 0.54

# pins
set pin_layers {M4 M5}
set pin_pitch 0.192

# placement
# The top's own cells fill 6% of its rows, so the placer can spread them. At
# 60% the readout above the arm partition, the seams and the weight square
# reached 60% to 95% of their area once the tree and hold buffers were in,
# and detailed routing stalled there.
set place_density 0.30
set max_fanout 24
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# routing
set routing_layers {M2 M7}

# Open a stage's database at the slow corner, with the partition's timing view.
proc open_top_stage {database} {
  global band_lib
  puts "== open $database"
  read_db $database
  read_corner_libraries slow
  read_liberty $band_lib
  read_sdc constraints/rtsa_func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
