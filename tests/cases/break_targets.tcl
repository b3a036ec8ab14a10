read_db $::env(GOOD_FINAL_ODB)
set block [ord::get_db_block]
set database [ord::get_db]

# Puts a chain of delay cells in front of one clock pin
proc delay_clock_pin {inst_name pin_name stages tag} {
  global block database
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $pin_name]
  set feed [$pin getNet]
  set box [$pin getBBox]
  $feed setDoNotTouch 0
  $pin disconnect
  set master [$database findMaster HB4xp67_ASAP7_75t_R]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $master delay_${tag}_$stage]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block delay_${tag}_net_$stage]
    [$cell findITerm Y] connect $feed
  }
  $pin connect $feed
  puts "delayed $inst_name/$pin_name by $stages cells"
}

# LATE CLOCK PINS
# One descriptor bank and the register-port acknowledge flop
set banks {}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    lappend banks [$inst getName]
  } elseif {[string match u_reg_port.reg_ack* [$inst getName]]} {
    lappend registers [$inst getName]
  }
}
delay_clock_pin [lindex [lsort -dictionary $banks] 0] clk 8 bank
delay_clock_pin [lindex $registers 0] CLK 12 register

# SHAPES ON A RESERVED TRACK
# A stray net that climbs from M6 onto the reserved track nearest the core centre, and a pin on it
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set core [$block getCoreArea]
set index [expr {([llength $tracks] / 2) / 3 * 3}]
set x [lindex $tracks $index]
set y [expr {[$core yMin] + 20000}]
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
    break
  }
}
set net [odb::dbNet_create $block stray_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + 20000}]
$encoder end
set half_width [expr {[$layer getWidth] / 2}]
set pin [odb::dbBPin_create [odb::dbBTerm_create $net stray_m7]]
odb::dbBox_create $pin $layer [expr {$x - $half_width}] [$core yMax] [expr {$x + $half_width}] [expr {[$core yMax] + 500}]
puts "wire, [$via getName] and pin of stray_m7 on M7 track $index at x $x"

# HOLD BUFFERS
# Unconnected buffers under the repair's naming, to 12% of the cell area; they also take the cell
# count past its tolerance
set buffer [$database findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set area 0.0
set hold_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
  }
  lappend cells $inst
}
set added [expr {int(ceil((0.12 * $area - $hold_area) / (0.88 * $buffer_area)))}]
for {set count 0} {$count < $added} {incr count} {
  odb::dbInst_create $block $buffer hold_probe_$count
}
puts "added $added hold buffers"

# SLVT SWAPS
# Regular-Vt cells go to SLVT until 40% of all cells are SLVT. The tree is LVT and is left alone.
set total [expr {[llength $cells] + $added}]
set slvt [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] *_SL]]
foreach inst $cells {
  if {$slvt >= 0.4 * $total} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_R $name] || [string match delay_* [$inst getName]]} {
    continue
  }
  set swap [$database findMaster [string range $name 0 end-1]SL]
  if {$swap ne "NULL" && [$inst swapMaster $swap]} {
    incr slvt
  }
}
puts "SLVT cells now $slvt of $total"
write_db $::env(BAD_FINAL_ODB)

# MACRO CLOCK PIN WITHOUT A CLOCK
# A copy of its own, so that the other clock faults do not hide it
ord::clear
read_db $::env(GOOD_FINAL_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set pin [$inst findITerm wclk]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    puts "disconnected [$inst getName]/wclk"
    break
  }
}
write_db $::env(BAD_OPEN_ODB)

# STARTING UTILIZATION
# Cells added to the floorplan after its outline was sized, 4% of the core
ord::clear
read_db $::env(GOOD_FLOORPLAN_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set added [expr {int(ceil(0.04 * $core_area / $buffer_area))}]
for {set count 0} {$count < $added} {incr count} {
  odb::dbInst_create $block $buffer extra_$count
}
puts "added $added cells to the floorplan"
write_db $::env(BAD_FLOORPLAN_ODB)
