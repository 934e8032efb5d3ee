# the register clock pin that at_mean_arrival picks for each port budget of
# one mode, on the routed netlist and parasitics of one corner

foreach name {ARRIVAL_LEFS ARRIVAL_NETLIST ARRIVAL_SPEF ARRIVAL_LIBS ARRIVAL_SDC ARRIVAL_CORNER ARRIVAL_OUTPUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "arrival: setting $name is missing"
    exit 1
  }
}
set top portia_blw
set sdc $::env(ARRIVAL_SDC)
set corner $::env(ARRIVAL_CORNER)

# budgets named in the constraints
set stream [open $sdc]
set budgets {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock] } {
    lappend budgets $variable $clock
  } elseif { [string match "*at_mean_arrival*" [lindex [split $line "#"] 0]] } {
    puts stderr "arrival: unexpected use of at_mean_arrival in $sdc: [string trim $line]"
    exit 1
  }
}
close $stream
if { ![llength $budgets] } {
  puts stderr "arrival: $sdc calls no at_mean_arrival"
  exit 1
}

# The helper leaves the SRAMs out of the tree's sinks only when it finds
# their LEF masters in the database, so the LEFs are read first.
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}

# With scan_en held high by case analysis, OpenSTA disables the clock arcs
# of the kit's clock gates whose falling arc carries the condition
# (ENA)+(!ENA*SE), and the shift mode's mean would then count only the
# ungated registers. The libraries are read from copies without that
# condition. Where the enable is not held constant the arc is timed as before.
set copies [file rootname $::env(ARRIVAL_OUTPUT)].libs
file mkdir $copies
set conditions 0
foreach lib $::env(ARRIVAL_LIBS) {
  if { [file extension $lib] eq ".lib" } {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*} \
      $text {\1} text]
    if { $count > 0 } {
      set lib [file join $copies [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream $text
      close $stream
      incr conditions $count
    }
  }
  read_liberty $lib
}
file delete -force $copies
puts "arrival: clock gate condition left out of $conditions arcs"
read_verilog $::env(ARRIVAL_NETLIST)
link_design $top
read_spef $::env(ARRIVAL_SPEF)

# the helper measures the tree only once it is told that one is built, and
# then propagates every clock itself
set ::clock_tree_built 1
read_sdc $sdc

set lines [list [list sdc $sdc] [list corner $corner]]
set failures 0
foreach {variable clock} $budgets {
  if { ![info exists ::$variable] } {
    puts stderr "arrival: $sdc left $variable unset"
    incr failures
    continue
  }
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if { [lrange $words 0 1] ne [list -clock $clock] || $at < 0 } {
    puts stderr "arrival: at_mean_arrival $clock gave no reference pin: $words"
    incr failures
    continue
  }
  set pin [sta::get_full_name [lindex $words $at+1]]
  set mean [mean_clock_arrival $clock]
  puts [format "arrival: %s = at_mean_arrival %s at %s: -reference_pin %s, mean arrival %.2f" \
    $variable $clock $corner $pin $mean]
  lappend lines [list arrival $variable $clock $pin]
}
if { $failures } {
  exit 1
}

set stream [open $::env(ARRIVAL_OUTPUT) w]
foreach fields $lines {
  puts $stream [join $fields "\t"]
}
close $stream
puts "arrival: [expr { [llength $lines] - 2 }] reference pins in $::env(ARRIVAL_OUTPUT)"
