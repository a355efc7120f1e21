# rtsa clock trees

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
source flow/rtsa/corners.tcl
set build $::env(RTSA_BUILD)

open_top_corners $build/5_4_place.odb slow
check_band_abstract $::env(RTSA_BAND_VIEWS)/band_engine.lef
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -] -clock M4-M7
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# partition latency from its view
# The tree builder balances a partition by the clock tree path of its view. A
# view written with ideal clocks still carries the unbuffered clock net there,
# but none of it in its arcs, so the path is honoured only when the shortest
# clock-to-output covers it.
set source [open $::env(RTSA_BAND_VIEWS)/band_engine_slow.lib]
set view [read $source]
close $source
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> tree_rise tree_fall]} {
  error "the partition view has no clock tree path on its clock pin"
}
set tree_path [expr {($tree_rise + $tree_fall) / 2}]
set clock_to_output {}
foreach {match value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("\s*([-0-9.]+)} $view] {
  lappend clock_to_output $value
}
set shortest [tcl::mathfunc::min {*}$clock_to_output]
puts [format "== partition view: clock tree path %.1f ps, shortest clock-to-output %.1f ps" $tree_path $shortest]
if {$tree_path < $shortest} {
  set insertion {}
  set partition_latency $tree_path
  puts "== partitions balanced by their clock tree path"
} else {
  set insertion -no_insertion_delay
  set partition_latency 0.0
  puts "== partition view has ideal clocks: no insertion delay"
}

# tree
# The platform estimates clock wires at 51 ohm/um, and M5 has 19. Small
# clusters keep the leaf slew inside 60 ps at the typical corner. The H-tree
# is built without regard to the partitions, because with it the branch point
# of the west half was moved 430 um east and the west strip arrived 250 ps late.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -no_obstruction_aware {*}$insertion
report_cts

# legalize the tree's buffers
detailed_placement
check_placement

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/rtsa_func.sdc
estimate_parasitics -placement

# partitions
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "band_engine"} {
    lappend partitions $inst
  }
}

# partition clock pins
# The tree builder leaves each partition clock pin on a long branch, 186 ps of
# slew at the typical corner, so each pin gets a buffer of its own beside it.
foreach inst $partitions {
  set pin [get_pins [$inst getName]/clk]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set name [$inst getName]_clock
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
    -location [list [expr {double($x) / $dbu + 3.0}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
}
estimate_parasitics -placement

# leaf balance
# Registers along the channels still arrive up to 150 ps after those beside
# the clock pin. Each pass gives the registers of every early leaf net one more
# buffer at its driver, until every leaf comes within the tolerance of the
# latest leaf that holds a port register, so that the port registers stay
# inside the sign-off window around the mean. Clock gates on a leaf are left
# out, since their own leaves are balanced in turn. A partition counts with its
# view's clock tree path.

# Find the registers on port paths.
set port_registers [dict create]
foreach side {endpoint startpoint} {
  if {$side eq "endpoint"} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[string first / [get_full_name $pin]] > 0} {
      dict set port_registers [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
}
puts "== [dict size $port_registers] port registers"

set tolerance 15.0
set inserted 0
for {set pass 0} {$pass < 10} {incr pass} {
  set leaves [dict create]
  set leaf_pins [dict create]
  set port_leaves [dict create]
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend leaves $net [expr {[dict get $corners slow] * 1e12}]
    dict lappend leaf_pins $net $pin
    if {[dict exists $port_registers [$iterm getInst]]} {
      dict set port_leaves $net 1
    }
  }
  set port_means {}
  dict for {net values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set leaves $net $mean
    if {[dict exists $port_leaves $net]} {
      lappend port_means $mean
    }
  }

  # Aim at the latest leaf with a port register, as found before the first
  # pass. A target taken afresh in each pass rose by 77 ps over eight passes,
  # because every buffer moves its leaf past the leaves that were already late.
  if {$pass == 0} {
    set target [tcl::mathfunc::max {*}$port_means]
  }
  set early 0
  dict for {net mean} $leaves {
    if {$mean < $target - $tolerance} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set name clock_balance_${pass}_$early
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [dict get $leaf_pins $net] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
      incr early
    }
  }
  foreach inst $partitions {
    set pin [get_pins [$inst getName]/clk]
    if {[get_property $pin arrival_max_rise] + $partition_latency < $target - $tolerance} {
      lassign [[$inst findITerm clk] getAvgXY] found x y
      set name clock_balance_${pass}_$early
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -location [list [expr {double($x) / $dbu + 3.0}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
      incr early
    }
  }
  puts [format "== balance pass %d: target %.1f ps, %d early leaves of %d" $pass $target $early [expr {[dict size $leaves] + [llength $partitions]}]]
  incr inserted $early
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}
puts "== $inserted balance buffers"

# legalize the balance buffers
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

save_stage $build/6_1_cts.odb
