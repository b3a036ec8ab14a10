read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Taps, fill and decaps carry no logic
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(NETLIST)

# EQUIVALENCE COPY
# The RTL drives no scan output, so the copy drops those ports.
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] "" port
  if {$port in $::env(REMOVED_PORTS)} {
    puts "removed port [$bterm getName]"
    odb::dbBTerm_destroy $bterm
  }
}

# Scan inputs that no chain reaches yet are tied low in the copy, because an open input
# cannot be compared. scan_en is held low in the comparison, so no register takes them.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] open_scan_input_tie]
set tie_net [odb::dbNet_create $block open_scan_input_low]
[$tie findITerm L] connect $tie_net
set tied 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect $tie_net
    incr tied
  }
}
puts "open scan inputs tied low: $tied"
write_verilog -remove_cells $physical_masters $::env(NETLIST_COPY)
