foreach name {TRIAL_DATABASE TRIAL_TECH_LEF TRIAL_LEF TRIAL_PINS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "handoff-trial: pins: FAIL setting $name is missing"
    exit 1
  }
}
set top portia_blw
set edges {north east south west}
# the pins file gives micrometres to three places
set tolerance 0.0006

set failures 0
proc fault { message } {
  puts "handoff-trial: pins: FAIL $message"
  incr ::failures
}

# routed database
# openroad reads only databases of its own schema revision, so the DEF that
# the flow writes from the same layout can stand in for one
if { [file extension $::env(TRIAL_DATABASE)] eq ".odb" } {
  read_db $::env(TRIAL_DATABASE)
} else {
  read_lef $::env(TRIAL_TECH_LEF)
  foreach lef $::env(TRIAL_CELL_LEFS) {
    read_lef $lef
  }
  read_def $::env(TRIAL_DATABASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_lef $::env(TRIAL_LEF)
set master [[ord::get_db] findMaster $top]
if { $master eq "NULL" || $master eq "" } {
  puts "handoff-trial: pins: FAIL no macro $top in $::env(TRIAL_LEF)"
  exit 1
}

# {edge layer offset width} of a pin with one shape, in micrometres, with
# offsets from the west end of the north and south edges and from the south
# end of the west and east edges
proc pin_record { name shapes outline } {
  if { [llength $shapes] != 1 } {
    fault "$name has [llength $shapes] shapes, expected one"
    return ""
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  lassign $outline left bottom right top
  set touching {}
  foreach edge $::edges test [list [expr { $y2 == $top }] [expr { $x2 == $right }] [expr { $y1 == $bottom }] [expr { $x1 == $left }]] {
    if { $test } {
      lappend touching $edge
    }
  }
  if { [llength $touching] != 1 } {
    fault "$name touches [expr { [llength $touching] ? [join $touching { and }] : {no edge} }] of the outline"
    return ""
  }
  set edge [lindex $touching 0]
  if { $edge in {north south} } {
    set offset [expr { ($x1 + $x2) / 2.0 - $left }]
    set width [expr { $x2 - $x1 }]
  } else {
    set offset [expr { ($y1 + $y2) / 2.0 - $bottom }]
    set width [expr { $y2 - $y1 }]
  }
  return [list $edge $layer [expr { $offset / $::dbu }] [expr { double($width) / $::dbu }]]
}

set database {}
set die [$block getDieArea]
set die_outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set database [$bterm getName] [pin_record "[$bterm getName] in the database" $shapes $die_outline]
}

set lef {}
set lef_outline [list 0 0 [$master getWidth] [$master getHeight]]
if { $lef_outline ne [list 0 0 [$die dx] [$die dy]] } {
  fault "LEF outline [$master getWidth] by [$master getHeight] differs from the die, [$die dx] by [$die dy] database units"
}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef [$mterm getName] [pin_record "[$mterm getName] in the LEF" $shapes $lef_outline]
}

# order along each edge, from the database
set order {}
foreach edge $edges {
  set placed {}
  dict for {name record} $database {
    if { [lindex $record 0] eq $edge } {
      lappend placed [list [lindex $record 2] $name]
    }
  }
  set index 0
  foreach entry [lsort -real -index 0 $placed] {
    dict set order [lindex $entry 1] $index
    incr index
  }
}

# pins file
set pins_file {}
set stream [open $::env(TRIAL_PINS)]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [catch { llength $line } words] || $words != 6 || [lindex $line 1] ni $edges
       || ![string is integer -strict [lindex $line 2]]
       || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]] } {
    fault "line $number of the pins file is not 'pin edge order layer offset width': $line"
    continue
  }
  lassign $line name edge index layer offset width
  dict set pins_file $name [list $edge $layer $offset $width $index]
}
close $stream

# pin by pin
set names [lsort -unique [concat [dict keys $database] [dict keys $lef] [dict keys $pins_file]]]
set agreeing 0
foreach name $names {
  set missing {}
  foreach source {database lef pins_file} title {database LEF {pins file}} {
    if { ![dict exists [set $source] $name] } {
      lappend missing $title
    }
  }
  if { [llength $missing] > 0 } {
    fault "$name is missing from the [join $missing { and the }]"
    continue
  }
  set from_database [dict get $database $name]
  set from_lef [dict get $lef $name]
  set from_file [dict get $pins_file $name]
  if { $from_database eq "" || $from_lef eq "" } {
    continue
  }
  set differences {}
  foreach field {edge layer offset width} position {0 1 2 3} {
    set values [list [lindex $from_file $position] [lindex $from_lef $position] [lindex $from_database $position]]
    if { $field in {edge layer} } {
      set same [expr { [llength [lsort -unique $values]] == 1 }]
      set shown $values
    } else {
      lassign $values in_file in_lef in_database
      set same [expr { abs($in_file - $in_database) <= $tolerance && abs($in_lef - $in_database) < 1e-6 }]
      set shown [lmap value $values { format %.3f $value }]
    }
    if { !$same } {
      lappend differences "$field [lindex $shown 0] in the pins file, [lindex $shown 1] in the LEF, [lindex $shown 2] in the database"
    }
  }
  if { [lindex $from_file 4] != [dict get $order $name] } {
    lappend differences "order [lindex $from_file 4] in the pins file, [dict get $order $name] in the database"
  }
  if { [llength $differences] > 0 } {
    fault "$name: [join $differences {; }]"
    continue
  }
  incr agreeing
}

set counts {}
foreach edge $edges {
  lappend counts "[llength [lsearch -all -index 0 [dict values $database] $edge]] $edge"
}
puts [format "handoff-trial: pins: %d of %d signal pins agree in the pins file, the LEF and %s (edge, order, layer, offset, width; %s), outline %.3f by %.3f um" \
  $agreeing [llength $names] [file tail $::env(TRIAL_DATABASE)] [join $counts {, }] \
  [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]

if { $failures > 0 } {
  puts "handoff-trial: pins: FAIL ($failures faults)"
  exit 1
}
puts "handoff-trial: pins: pass"
