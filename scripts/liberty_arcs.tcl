# worst slack of every port arc at one corner, either through the macro's own
# netlist and parasitics or through its timing model in an empty wrapper

foreach name {ARCS_SOURCE ARCS_NETLIST ARCS_SDC ARCS_OUTPUT ARCS_PROPAGATED} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "arcs: setting $name is missing"
    exit 1
  }
}
source [file join [file dirname [info script]] macro_ports.tcl]
set source $::env(ARCS_SOURCE)
set top portia_blw
set ports [macro_ports $::env(ARCS_NETLIST) $top]

if { $source eq "netlist" } {
  # With scan_en held high by case analysis, OpenSTA disables the clock arcs
  # of the kit's clock gates whose falling arc carries the condition
  # (ENA)+(!ENA*SE), and no gated register is clocked in the shift mode. The
  # libraries are read from copies without that condition, which changes
  # nothing where the gate's enable is unknown.
  set copies [file rootname $::env(ARCS_OUTPUT)].libs
  file mkdir $copies
  set conditions 0
  foreach lib $::env(ARCS_LIBS) {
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
  puts "arcs: clock gate condition left out of $conditions arcs"
  read_verilog $::env(ARCS_NETLIST)
  link_design $top
  # port delays count from the ideal clock edge at the pin, as they do against
  # the model, so the constraints are read before the clocks are propagated
  read_sdc $::env(ARCS_SDC)
  if { $::env(ARCS_PROPAGATED) } {
    set_propagated_clock [all_clocks]
  }
  read_spef $::env(ARCS_SPEF)
} elseif { $source eq "model" } {
  read_liberty $::env(ARCS_MODEL)

  # wrapper with the model as its only instance
  set wrapper [file rootname $::env(ARCS_OUTPUT)].v
  set stream [open $wrapper w]
  puts $stream "module ${top}_model ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $stream "  $direction [expr { $range eq {} ? {} : "$range " }]$name;"
  }
  puts $stream "  $top u_model ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${top}_model

  puts "arcs: [read_sdc_without_cells $::env(ARCS_SDC)] constraints on inner cells skipped"
  if { $::env(ARCS_PROPAGATED) } {
    set_propagated_clock [all_clocks]
  }
} else {
  puts stderr "arcs: unknown source $source"
  exit 1
}

# one row an arc: port, check, data edge, clock, the clock's port, worst slack in ps
proc clock_names { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return {- -}
  }
  set sources [get_property $clock sources]
  set port [expr { [llength $sources] == 1 ? [get_full_name [lindex $sources 0]] : "-" }]
  return [list [get_name $clock] $port]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

set rows {}
foreach port $ports {
  set direction [lindex $port 0]
  foreach bit [port_bits $port] {
    if { $bit in $clock_ports } {
      continue
    }
    set pin [get_ports $bit]
    foreach edge {rise fall} {
      foreach delay {max min} {
        if { $direction eq "input" } {
          set check [expr { $delay eq "max" ? "setup" : "hold" }]
          set ends [find_timing_paths -${edge}_from $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
          set check [expr { $delay eq "max" ? "late" : "early" }]
          set ends [find_timing_paths -${edge}_to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        set worst {}
        foreach end $ends {
          if { $direction eq "input" } {
            set clock [clock_names [get_property $end endpoint_clock]]
          } else {
            set clock [clock_names [get_property $end startpoint_clock]]
          }
          set slack [get_property $end slack]
          if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
            dict set worst $clock $slack
          }
        }
        dict for {clock slack} $worst {
          lappend rows [format "%s\t%s\t%s\t%s\t%s\t%.3f" $bit $check $edge {*}$clock $slack]
        }
      }
    }
  }
}

set stream [open $::env(ARCS_OUTPUT) w]
puts $stream [join $rows "\n"]
close $stream
puts "arcs: [llength $rows] arcs through the $source written to $::env(ARCS_OUTPUT)"
