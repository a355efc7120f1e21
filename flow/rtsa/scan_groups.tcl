# Scan chain grouping

# Deal the partition chains, farthest first, into the clk chains as evenly as
# they go, and return the groups with the indices of those that also take a run
# of the top's own clk flops: the groups with the fewest partition chains.
proc scan_groups {segments clk_chains} {
  set count [llength $segments]
  if {$clk_chains < 1 || $count < $clk_chains} {
    error "$count partition chains do not fill $clk_chains clk chains"
  }
  set base [expr {$count / $clk_chains}]
  set extra [expr {$count % $clk_chains}]
  set groups {}
  set takers {}
  set next 0
  for {set group 0} {$group < $clk_chains} {incr group} {
    set size [expr {$group < $extra ? $base + 1 : $base}]
    lappend groups [lrange $segments $next [expr {$next + $size - 1}]]
    incr next $size
    if {$extra == 0 || $group >= $extra} {
      lappend takers $group
    }
  }
  return [list $groups $takers]
}
