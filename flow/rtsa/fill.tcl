# rtsa fill

source flow/common/stage.tcl
set build $::env(RTSA_BUILD)

puts "== open $build/6_4_eco.odb"
read_db $build/6_4_eco.odb

# Decap takes every gap that it fits, filler the rest. Each gap gets the Vt of
# its neighbours' implant, so every flavour in use is offered.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement

save_stage $build/6_5_fill.odb
