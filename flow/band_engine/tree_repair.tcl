# band_engine repair with the clock tree

source flow/common/stage.tcl
source flow/band_engine/settings.tcl
source flow/band_engine/corners.tcl
set build $::env(BAND_BUILD)

open_repair_stage $build/6_1_cts.odb placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# Aim 25% inside the 120 ps slew limit, which is the 90 ps of rev B, so that its ECO finds few slew misses. The constraints hold scan_en at 0, which hides its tree from the repair, so the case analysis is lifted for it; with it in place the tree's upper nets kept up to 727 ps of slew.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10

# setup at the slow corner, with scan_en held low as in sign-off's functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
report_worst_slack -max
report_tns

# Repair hold at both corners with scan_en free, so that the shift paths are repaired too. The margin of 10 ps covers rev B's hold uncertainty of 10 ps and the few ps that flat timing of the top finds.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
report_worst_slack -min

# legalize
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $build/6_2_repair.odb
