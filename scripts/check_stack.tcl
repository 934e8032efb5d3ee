# two copies of the macro stepped vertically from its LEF abstract: the lower
# copy's north pins must meet the upper copy's south pins, and the M8 and M9
# supply straps must run on across the seam

foreach name {STACK_TECH_LEF STACK_LEF STACK_DIR STACK_PITCH_M8} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "stack: FAIL setting $name is missing"
    exit 1
  }
}
set top portia_blw

set failures 0
proc fault { message } {
  puts "stack: FAIL $message"
  incr ::failures
}

read_lef $::env(STACK_TECH_LEF)
read_lef $::env(STACK_LEF)
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set master [$db findMaster $top]
if { $master eq "NULL" || $master eq "" } {
  puts "stack: FAIL no macro $top in $::env(STACK_LEF)"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}

# the pair: lower copy at the origin, upper copy one height above, same orientation
set def [file join $::env(STACK_DIR) stacked_pair.def]
set stream [open $def w]
puts $stream "VERSION 5.8 ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DESIGN stacked_pair ;"
puts $stream "UNITS DISTANCE MICRONS $dbu ;"
puts $stream "DIEAREA ( 0 0 ) ( $width [expr { 2 * $height }] ) ;"
puts $stream "COMPONENTS 2 ;"
puts $stream "  - u_lower $top + FIXED ( 0 0 ) N ;"
puts $stream "  - u_upper $top + FIXED ( 0 $height ) N ;"
puts $stream "END COMPONENTS"
puts $stream "END DESIGN"
close $stream
read_def $def
set block [ord::get_db_block]
set lower [$block findInst u_lower]
set upper [$block findInst u_upper]
set seam $height
puts "stack: two copies of [um $width] by [um $height] um, seam at y = [um $seam] um"

# shapes of a copy in die coordinates; both copies stand in R0
proc placed { inst box } {
  lassign [$inst getLocation] x y
  return [list [[$box getTechLayer] getName] \
    [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
    [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
}
foreach inst [list $lower $upper] {
  if { [$inst getOrient] ne "R0" } {
    fault "[$inst getName] stands in [$inst getOrient], not R0"
  }
}

# signal pins on the seam: north pins of the lower copy, south pins of the upper one
proc seam_pins { inst side } {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [placed $inst $box]
        if { ($side eq "north" && [lindex $shape 4] == $::seam) ||
             ($side eq "south" && [lindex $shape 2] == $::seam) } {
          dict lappend pins [$mterm getName] $shape
        }
      }
    }
  }
  return $pins
}
set north [seam_pins $lower north]
set south [seam_pins $upper south]

set matched 0
dict for {name shapes} $north {
  if { ![regexp {^(pkt_in_|scan_in\[)} $name] } {
    fault "north pin $name is no packet or scan input of the chain"
    continue
  }
  set twin [string map {pkt_in_ pkt_out_ scan_in scan_out} $name]
  if { ![dict exists $south $twin] } {
    fault "north pin $name of the lower copy meets no $twin of the upper copy"
    continue
  }
  if { [llength $shapes] != 1 || [llength [dict get $south $twin]] != 1 } {
    fault "$name or $twin has more than one shape on the seam"
    continue
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  lassign [lindex [dict get $south $twin] 0] twin_layer twin_x1 twin_y1 twin_x2 twin_y2
  if { $layer ne $twin_layer || $x1 != $twin_x1 || $x2 != $twin_x2 } {
    fault "$name ($layer, x [um $x1] to [um $x2]) and $twin ($twin_layer, x [um $twin_x1] to [um $twin_x2]) do not line up"
    continue
  }
  incr matched
}
dict for {name shapes} $south {
  set twin [string map {pkt_out_ pkt_in_ scan_out scan_in} $name]
  if { ![dict exists $north $twin] } {
    fault "south pin $name of the upper copy meets no $twin of the lower copy"
  }
}
set expected [expr { 16 + 4 + 8 }]
if { [dict size $north] != $expected } {
  fault "[dict size $north] north pins on the seam, expected $expected (pkt_in_* and scan_in\[*\])"
}
puts "stack: pins: $matched of [dict size $north] north pins meet their south twins at the same x, layer and width"

# M9 straps: supply pin shapes over the whole height, at the same x and width in both copies
proc supply_straps { inst layer } {
  set straps {}
  set pieces {}
  set height [[$inst getMaster] getHeight]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [placed $inst $box] shape_layer x1 y1 x2 y2
        if { $shape_layer ne $layer } {
          continue
        }
        if { $y2 - $y1 == $height } {
          lappend straps [list [$mterm getName] $x1 $x2]
        } else {
          lappend pieces [list [$mterm getName] $x1 $x2 $y1 $y2]
        }
      }
    }
  }
  # a shorter shape must lie on a strap of its own net
  foreach piece $pieces {
    lassign $piece net x1 x2 y1 y2
    set covered 0
    foreach strap $straps {
      if { [lindex $strap 0] eq $net && [lindex $strap 1] <= $x1 && $x2 <= [lindex $strap 2] } {
        set covered 1
      }
    }
    if { !$covered } {
      fault "$layer $net shape x [um $x1] to [um $x2], y [um $y1] to [um $y2] of [$inst getName] does not run the whole height"
    }
  }
  return [lsort -unique $straps]
}
set lower_m9 [supply_straps $lower M9]
set upper_m9 [supply_straps $upper M9]
set strap_matched 0
foreach strap $lower_m9 {
  if { $strap in $upper_m9 } {
    incr strap_matched
  } else {
    lassign $strap net x1 x2
    fault "M9 $net strap at x [um $x1] to [um $x2] of the lower copy is not continued by the upper copy"
  }
}
foreach strap $upper_m9 {
  if { $strap ni $lower_m9 } {
    lassign $strap net x1 x2
    fault "M9 $net strap at x [um $x1] to [um $x2] of the upper copy has no twin below"
  }
}
if { [llength $lower_m9] == 0 } {
  fault "no M9 supply straps over the whole height"
}
set nets [lsort -unique [lmap strap $lower_m9 { lindex $strap 0 }]]
puts "stack: M9: $strap_matched of [llength $lower_m9] supply straps ([join $nets {, }]) run on across the seam at the same x and width"

# M8 straps: run east-west, so each set of equal straps must keep its pitch across the seam
set pitch [expr { round($::env(STACK_PITCH_M8) * $dbu) }]
if { $height % $pitch != 0 } {
  fault "height [um $height] um is not a whole number of $::env(STACK_PITCH_M8) um M8 pitches"
}
set sets {}
foreach inst [list $lower $upper] {
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      set boxes [concat $boxes [$mpin getGeometry]]
    }
  }
  foreach box $boxes {
    if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M8" } {
      continue
    }
    lassign [placed $inst $box] layer x1 y1 x2 y2
    dict lappend sets [list $x1 $x2 [expr { $y2 - $y1 }]] [list [$inst getName] [expr { $y1 + $y2 }]]
  }
}
set m8_straps 0
set m8_joined 0
dict for {key members} $sets {
  lassign $key x1 x2 thickness
  set counts {}
  foreach member $members {
    dict incr counts [lindex $member 0]
  }
  if { [dict size $counts] != 2 || [dict get $counts u_lower] != [dict get $counts u_upper] } {
    fault "M8 straps x [um $x1] to [um $x2], [um $thickness] um wide, are not repeated in both copies: $counts"
    continue
  }
  # centres are kept doubled, so that they stay whole database units
  set centres [lsort -integer -unique [lmap member $members { lindex $member 1 }]]
  set previous ""
  set regular 1
  foreach centre $centres {
    if { $previous ne "" && $centre - $previous != 2 * $pitch } {
      set regular 0
    }
    set previous $centre
  }
  if { !$regular } {
    fault "M8 straps x [um $x1] to [um $x2] do not keep the $::env(STACK_PITCH_M8) um pitch across the seam"
    continue
  }
  incr m8_straps [dict get $counts u_lower]
  incr m8_joined
}
if { [dict size $sets] == 0 } {
  fault "no M8 straps in the abstract"
}
puts "stack: M8: $m8_joined sets of straps, $m8_straps a copy, keep the $::env(STACK_PITCH_M8) um pitch across the seam; height [um $height] um is [expr { double($height) / $pitch }] pitches"

if { $failures > 0 } {
  puts "stack: FAIL ($failures faults)"
  exit 1
}
puts "stack: pass"
