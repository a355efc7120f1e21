# rtsa fill

source flow/common/stage.tcl
set build $::env(RTSA_BUILD)

# The input is the last repair's database; FILL_INPUT names another, such as the routed database before the repairs.
set input [expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "6_4_last.odb"}]
puts "== open $build/$input"
read_db $build/$input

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
