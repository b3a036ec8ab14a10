source [file join [file dirname [info script]] common.tcl]

load_stage grid

# SCAN FLOPS
# Each plain flop takes the kit's scan flop of the same drive, clock edge and Vt, with its
# scan enable on scan_en. Scan inputs stay open until the chains are stitched by placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name unused edge drive vt]} {
    if {[string match DFF* $name]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  # The scan flop has more pins, so it replaces the flop under the same name
  set inst_name [$inst getName]
  set pin_nets {}
  foreach pin {CLK D QN} {
    lappend pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] kept without a twin"
foreach line $kept {
  puts "  kept $line"
}
connect_supplies

save_stage scan
