# Partition abstract check against a bad abstract

# Write a copy of the placed abstract with one pin moved and M3 no longer obstructed, then check the placed top against it.
source flow/rtsa/corners.tcl
set good $::env(GOOD_LEF)
set bad $::env(BAD_LEF)
set source [open $good]
set text [read $source]
close $source
set rect [string first "RECT  0 " $text [string first "PIN " $text]]
set text [string replace $text $rect [expr {$rect + 7}] "RECT  0.048 "]
set layer [string first "LAYER M3 ;" $text [string first "OBS" $text]]
set text [string replace $text $layer [expr {$layer + 9}] "LAYER M7 ;"]
set target [open $bad w]
puts -nonewline $target $text
close $target
puts "== wrote $bad"

read_db $::env(CHECK_DB)
check_band_abstract $bad
