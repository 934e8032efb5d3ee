# deliberate test bug: the clock buffer of SRAM 0 turned into a delay cell, as
# a hold repair that reached into the SRAM's clock would leave it

set database $::env(RESULTS_DIR)/6_final.odb
read_db $database
set block [ord::get_db_block]

set sram [$block findInst u_far_tail.u_sram0.u_macro]
set buffer NULL
if { $sram ne "NULL" } {
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
}
if { $buffer eq "NULL" } {
  puts "fault: FAIL no buffer drives the clock of SRAM 0 in $database"
  exit 1
}
set old [[$buffer getMaster] getName]
if { ![regexp {_ASAP7_75t_\w+$} $old suffix] } {
  puts "fault: FAIL $old has no threshold suffix"
  exit 1
}
set delay_cell [[ord::get_db] findMaster HB1xp67$suffix]
$buffer setDoNotTouch 0
if { $delay_cell eq "NULL" || ![$buffer swapMaster $delay_cell] } {
  puts "fault: FAIL [$buffer getName] could not turn from $old into HB1xp67$suffix"
  exit 1
}

write_db $database.fault
file rename -force $database.fault $database
puts "fault: [$buffer getName] of SRAM 0 turned from $old into HB1xp67$suffix in $database"
