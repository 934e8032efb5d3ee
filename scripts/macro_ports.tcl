# ports of a netlist's top module as {direction range name}, and their bits

proc macro_ports { netlist top } {
  set ports {}
  set stream [open $netlist]
  set in_top 0
  while { [gets $stream line] >= 0 } {
    if { [regexp "^module $top\\M" $line] } {
      set in_top 1
    } elseif { $in_top && [regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name] } {
      lappend ports [list $direction [string trim $range] $name]
    } elseif { $in_top && [regexp {^\s*(wire|endmodule)\M} $line] } {
      break
    }
  }
  close $stream
  if { [llength $ports] == 0 } {
    error "no ports of $top found in $netlist"
  }
  return $ports
}

proc port_bits { port } {
  lassign $port direction range name
  if { $range eq "" } {
    return [list $name]
  }
  regexp {\[([0-9]+):([0-9]+)\]} $range -> high low
  set bits {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# constraints of the macro read onto a netlist of models; that netlist has no
# inner cells, and OpenSTA widens a command whose object list comes back empty
# to every path, so commands that name them are skipped
proc read_sdc_without_cells { sdc } {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set command ""
  set skipped 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    if { [regexp {get_(cells|pins|nets|lib_cells)\M} $command] } {
      incr skipped
    } elseif { [catch { uplevel #0 $command } message] } {
      error "constraint failed: [string trim $command]: $message"
    }
    set command ""
  }
  return $skipped
}
