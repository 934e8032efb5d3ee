# the buffer below the compute clock's root gate turned into a delay cell, as
# a hold repair that reached into the clock tree would leave it

set database $::env(RESULTS_DIR)/6_final.odb
read_db $database
set block [ord::get_db_block]

# root gate and the buffer on its output
set gate ""
foreach inst [$block getInsts] {
  if { [string match {u_clock_control.u_root_gate*} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]] } {
    set gate $inst
  }
}
if { $gate eq "" } {
  puts "fault: FAIL root gate not found in $database"
  exit 1
}
set buffers {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
    lappend buffers [list [$inst getName] $inst]
  }
}
if { [llength $buffers] == 0 } {
  puts "fault: FAIL no buffer on the root gate's output in $database"
  exit 1
}
set buffer [lindex [lsort -index 0 $buffers] 0 1]

# delay cell of the same threshold
set old [[$buffer getMaster] getName]
if { ![regexp {_ASAP7_75t_\w+$} $old suffix] } {
  puts "fault: FAIL $old has no threshold suffix"
  exit 1
}
set delay_cell [[ord::get_db] findMaster HB4xp67$suffix]
if { $delay_cell eq "NULL" || ![$buffer swapMaster $delay_cell] } {
  puts "fault: FAIL [$buffer getName] could not turn from $old into HB4xp67$suffix"
  exit 1
}

# written beside and renamed, never through a link
write_db $database.fault
file rename -force $database.fault $database
puts "fault: [$buffer getName] below [$gate getName] turned from $old into HB4xp67$suffix in $database"
