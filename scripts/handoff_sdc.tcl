foreach name {TRIAL_NETLIST TRIAL_LIBS TRIAL_SDC TRIAL_MODE TRIAL_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "handoff-trial: sdc: FAIL setting $name is missing"
    exit 1
  }
}
set top portia_blw
set label "sdc $::env(TRIAL_MODE)"
set sdc $::env(TRIAL_SDC)

set failures 0
proc fault { message } {
  puts "handoff-trial: $::label: FAIL $message"
  incr ::failures
}

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRIAL_NETLIST)
link_design $top

# every message of the load is kept, since a pattern that matches nothing
# only warns and leaves its command without objects
sta::redirect_string_begin
set status [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
if { $status } {
  fault "[file tail $sdc] stops: $error"
}
foreach message [split [string trim $messages] "\n"] {
  if { [regexp {^(Warning|Error)} $message] } {
    fault $message
  } elseif { $message ne "" } {
    puts "handoff-trial: $label: $message"
  }
}

# the load above passes here even when the constraints source a file from
# outside the hand-off, such as the sign-off helper, which the chip's site
# does not have
set stream [open $sdc]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*source\s+(\S+)} $line -> sourced]
       && [file dirname [file normalize $sourced]] ne [file dirname [file normalize $sdc]] } {
    fault "[file tail $sdc] sources $sourced, which the hand-off does not hold"
  }
}
close $stream

set warnings [regexp -all -line {^Warning} $messages]
puts [format "handoff-trial: %s: %s loads on %s with the kit's %s libraries: %d clocks, %d warning%s" \
  $label [file tail $sdc] [file tail $::env(TRIAL_NETLIST)] $::env(TRIAL_CORNER) [llength [all_clocks]] \
  $warnings [expr { $warnings == 1 ? "" : "s" }]]
if { $failures > 0 } {
  puts "handoff-trial: $label: FAIL ($failures faults)"
  exit 1
}
puts "handoff-trial: $label: pass"
