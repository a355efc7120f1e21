# rtsa corners after placement

# Open a stage's database with the kit's cells and the partition view at each named corner.
proc open_top_corners {database corners} {
  puts "== open $database ([join $corners {, }])"
  read_db $database
  define_corners {*}$corners
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib*]
      }
    }
    read_liberty -corner $corner $::env(RTSA_BAND_VIEWS)/band_engine_$corner.lib
  }
  read_sdc constraints/rtsa_func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Read the layout's own parasitics into every corner.
proc read_extracted {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# The top is placed with the placed partition's abstract. Stop unless the abstract in the given LEF has the same size, pin shapes and obstructed layers as the partition master in the database.
proc check_band_abstract {lef} {
  set source [open $lef]
  set text [read $source]
  close $source
  set master [[ord::get_db] findMaster band_engine]
  if {$master eq "NULL"} {
    error "no band_engine master in the database"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set differences {}
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $lef"
  }
  if {round($width * $dbu) != [$master getWidth] || round($height * $dbu) != [$master getHeight]} {
    lappend differences "size $width x $height um"
  }
  # pins and obstructions: layer and rectangles of each, in database units
  set lef_pins [dict create]
  set lef_layers {}
  set section ""
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section $pin
      dict set lef_pins $pin {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$section eq "OBS"} {
        lappend lef_layers $layer
      }
    } elseif {$section ne "" && $section ne "OBS" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      dict lappend lef_pins $section [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
  }
  set lef_layers [lsort -unique $lef_layers]
  dict for {name shapes} $lef_pins {
    dict set lef_pins $name [lsort $shapes]
  }
  set db_pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set db_pins [$mterm getName] [lsort $shapes]
  }
  if {[lsort [dict keys $lef_pins]] ne [lsort [dict keys $db_pins]]} {
    lappend differences "pin names"
  } else {
    dict for {name shapes} $lef_pins {
      if {[dict get $db_pins $name] ne $shapes} {
        lappend differences "pin $name"
      }
    }
  }
  # obstructed layers
  set db_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  if {$lef_layers ne $db_layers} {
    lappend differences "obstructed layers [join $lef_layers ,] against [join $db_layers ,]"
  }
  if {[llength $differences]} {
    error "the routed partition's abstract $lef differs from the one the top was placed with: [join $differences {; }]"
  }
  puts "== routed partition abstract matches the placed one: [dict size $lef_pins] pins, obstructions on [join $lef_layers ,]"
}
