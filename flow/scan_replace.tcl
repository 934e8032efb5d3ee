# scan flops and clock gates
# every plain flop becomes its LVT scan twin under the same name, with SE on
# scan_en and SI open until the chains are stitched after placement; like the
# plain flops, the scan flops have QN only

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set gates 0
set rewired 0
set faults 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^SDF[HL]x[1-4]_ASAP7_75t_} $master_name] } {
    set enable [$inst findITerm SE]
    if { [$enable getNet] != $scan_enable } {
      $enable disconnect
      $enable connect $scan_enable
      incr rewired
    }
  } elseif { [regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_(L|R|SL)$} $master_name -> base vt] } {
    if { $vt != "SL" } {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    }
    set enable [$inst findITerm SE]
    if { [$enable getNet] != $scan_enable } {
      $enable disconnect
      $enable connect $scan_enable
      incr rewired
    }
    incr gates
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    puts "flow: error: $master_name [$inst getName] has no scan twin"
    incr faults
  }
}

puts "flow: scan replace: $swapped flops swapped, $gates clock gates in SLVT, $rewired SE pins moved to scan_en"
if { $faults > 0 } {
  error "$faults sequential cells without a scan twin"
}

# deleting a flop also drops the exceptions that name it, so the constraints
# are read again for the scan flops that took its place
read_sdc $::env(PORTIA_SDC)
