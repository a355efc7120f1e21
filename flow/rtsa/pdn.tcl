# rtsa power grid

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
set build $::env(RTSA_BUILD)

open_top_stage $build/2_3_tapcells.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails with M5 and M6 straps as in the partition
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh over the whole outline
# M7 crosses the partitions' M6 straps, and M8 and M9 carry the current from
# the bumps. At a 10.8 um pitch the placed top dropped 4.95% (VDD) at the
# partition pins with the bump model, against 2.06% at 5.4 um. M7 keeps 70%
# of its tracks for the top's signals, which used 1.8% of them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0

# via stacks
# V6 and V8 arrays need wider cut pitches than pdngen's default, which break
# the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps under the top's M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells band_engine \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/3_pdn.odb
