# band_engine power grid

source flow/common/stage.tcl
source flow/band_engine/settings.tcl
set build $::env(BAND_BUILD)

open_stage $build/2_4_tapcells.odb constraints/band_engine_func.sdc

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid ends on M6, whose straps are the pins that the top joins through M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins run on M4 across macros only 6 to 17 um wide, so the core's M5 straps at 5.4 um crossed each macro once to three times, and the routed partition dropped 2.45% at the 32 x 46 register file. The macro grid adds its own M5 pairs every 1.08 um over each macro, tied to its M4 pins and to the core's M6 straps.
# The macro grid takes no halo. With the placement halo of 2 um it cut the
# core's M5 pair beside the persistence bank for 44 um of its height, and the
# rows there ended 5.4 um past the last VSS strap (1.08% drop).
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage $build/3_pdn.odb
