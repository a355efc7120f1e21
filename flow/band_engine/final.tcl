# band_engine fill and final database

source flow/common/stage.tcl
source flow/common/eco.tcl
set build $::env(BAND_BUILD)

# The routed database after both repair rounds, the route fix of the second and the clock leaf repair.
puts "== open $build/7_11_clock.odb"
read_db $build/7_11_clock.odb
read_corner_libraries slow

# Rename each cell that shares a net's name, as the repair round's split clock buffers do, since a written netlist cannot hold both.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "== renamed [$inst getName] to [$inst getName]_buffer"
    $inst rename [$inst getName]_buffer
  }
}

# Fill every free site with decap first and fillers after. Each Vt needs its own, since the placer fills beside a cell with its implant.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement

# Write the database and the DEF ahead of extraction, which drops the router's patches.
file mkdir $build/final
global_connect
write_db $build/final/6_final.odb
puts "== wrote $build/final/6_final.odb"
write_def $build/final/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final/6_final.v

# extract with the platform's rules
extract_to $build/final/6_final.spef
