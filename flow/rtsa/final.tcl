# rtsa final database

source flow/common/stage.tcl
source flow/common/eco.tcl
set build $::env(RTSA_BUILD)

puts "== open $build/6_5_fill.odb"
read_db $build/6_5_fill.odb
file mkdir $build/final

# Rename each cell that shares a net's name (the scan enable tree's buffers
# do), since a written netlist cannot hold both and the SPEF writer gives the
# net's nodes the cell's index, which drops their coupling.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_buffer
    incr renamed
  }
}
puts "== $renamed cells renamed that shared a net's name"

# The GDS is streamed from the DEF, beside the database.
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
save_stage $build/final/6_final.odb

# Extract last, since extraction drops the router's patches.
read_corner_libraries slow
extract_to $build/final/6_final.spef
