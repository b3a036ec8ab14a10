read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
lassign $macros unplaced shifted stacked target outside

# MACROS
$unplaced setPlacementStatus NONE
puts "unplaced [$unplaced getName]"

lassign [$shifted getLocation] x y
$shifted setPlacementStatus PLACED
$shifted setLocation [expr {$x + 27}] $y
puts "moved [$shifted getName] 27 units east"

$stacked setPlacementStatus PLACED
$stacked setLocation {*}[$target getLocation]
puts "stacked [$stacked getName] on [$target getName]"

lassign [$outside getLocation] x y
$outside setPlacementStatus PLACED
$outside setLocation $x [expr {[[$block getDieArea] yMax] - 1000}]
puts "moved [$outside getName] across the north core edge"

# SUPPLY
foreach inst [$block getInsts] {
  set supply [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $supply ne "NULL" && [$supply getNet] ne "NULL"} {
    $supply disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

# UNTIMED OUTPUT
# A new port on a register output that no output delay names
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if {[string match u_time_base.now* [$inst getName]] && $output ne "NULL"} {
    set net [$output getNet]
    break
  }
}
set port [odb::dbBTerm_create $net probe_out]
$port setIoType OUTPUT
puts "added output probe_out on [$net getName]"

write_db $::env(BAD_ODB)
