source [file join [file dirname [info script]] common.tcl]

load_stage place
set_layout_rules
set block [ord::get_db_block]

# Centre of an instance in microns
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine through bands of one column, upward or downward
proc serpentine {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set index [expr {int(floor($y / $band))}]
    if {$direction eq "down"} {
      set index [expr {-$index}]
    }
    set along [expr {($index % 2) ? -$x : $x}]
    lappend keyed [list $index $along $inst]
  }
  return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

# One chain's order: up the west half of its flops and back down the east half,
# so that both ends lie near the south edge where the scan ports stand
proc chain_order {insts band} {
  set by_x [lsort -real -index 0 [lmap inst $insts { list [lindex [centre_of $inst] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
  set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
  set ordered {}
  foreach item [concat [serpentine $west $band up] [serpentine $east $band down]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# SCAN FLOPS BY CLOCK
set register_flops {}
foreach pin [all_registers -clock $scan_register_clock -clock_pins] {
  lappend register_flops [get_full_name [$pin instance]]
}
# The timer's names carry no escapes
set register_flops [lsort -unique $register_flops]
set chain_zero {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {[lsearch -exact -sorted $register_flops [string map {\\ {}} [$inst getName]]] >= 0} {
    lappend chain_zero $inst
  } else {
    lappend core_flops $inst
  }
}
puts "scan flops: [llength $chain_zero] on $scan_register_clock, [llength $core_flops] on the core clock"

# CHAINS
# Chain 0 holds the register-port clock. The core flops are cut into columns of equal count
# from west to east, and each column goes to the core chain whose scan input stands nearest.
set core_chains [expr {$scan_chain_count - 1}]
set by_x [lsort -real -index 0 [lmap inst $core_flops { list [lindex [centre_of $inst] 0] $inst }]]
set ports_by_x {}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  lappend ports_by_x [list [ord::dbu_to_microns [$box xMin]] $chain]
}
set ports_by_x [lsort -real -index 0 $ports_by_x]
set chains(0) [chain_order $chain_zero $scan_band_height]
set total [llength $by_x]
for {set column 0} {$column < $core_chains} {incr column} {
  set first [expr {$column * $total / $core_chains}]
  set last [expr {($column + 1) * $total / $core_chains - 1}]
  set members [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
  set chain [lindex $ports_by_x $column 1]
  set chains($chain) [chain_order $members $scan_band_height]
}

# A synchronizer's first stage may not close a chain, so it trades places with its neighbour
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set last [lindex $chains($chain) end]
  if {[string match $scan_chain_end_excluded [$last getName]]} {
    set chains($chain) [lreplace $chains($chain) end-1 end $last [lindex $chains($chain) end-1]]
  }
}

# STITCHING
# A scan input gets a buffer at its port. Each flop's QN feeds the next scan input, so the chain
# inverts at every stage, and the last QN takes over the scan output's buffer from its tie cell.
proc place_at_pin {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set freed_ties {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input_port [$block findBTerm scan_in\[$chain\]]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$chain]
  place_at_pin $buffer $input_port
  [$buffer findITerm A] connect [$input_port getNet]
  set net [odb::dbNet_create $block scan_input_$chain]
  [$buffer findITerm Y] connect $net
  foreach inst $chains($chain) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }

  # The output buffer that synthesis left on a tied-off scan output
  set output_port [$block findBTerm scan_out\[$chain\]]
  set driver ""
  foreach pin [[$output_port getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    set driver [odb::dbInst_create $block $buffer_master scan_output_buffer_$chain]
    place_at_pin $driver $output_port
    [$driver findITerm Y] connect [$output_port getNet]
  } else {
    set old_net [[$driver findITerm A] getNet]
    if {$old_net ne "NULL"} {
      # The port buffer is kept through repair, so it is released for its new input alone
      $driver setDoNotTouch 0
      [$driver findITerm A] disconnect
      lappend freed_ties $old_net
    }
  }
  [$driver findITerm A] connect $net
  $driver setDoNotTouch 1
}

# Tie cells left without a load go
foreach net [lsort -unique $freed_ties] {
  set loads 0
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# CHAIN LIST
# One block a chain, its flops from scan input to scan output
file mkdir $build_dir/scan
set handle [open $build_dir/scan/chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set clock [expr {$chain == 0 ? $scan_register_clock : $scan_core_clock}]
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $chains($chain)]"
  foreach inst $chains($chain) {
    puts $handle [$inst getName]
  }
}
close $handle

# CHECKS
# Every scan flop has a scan input, and its enable comes from scan_en through buffers and an
# even number of inverters
set unlinked 0
foreach inst [concat $chain_zero $core_flops] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  error "$unlinked scan flops were left without a scan input"
}
set reached 0
set inverted 0
set tree_cells 0
set front [list [$block findNet scan_en] 0]
while {[llength $front] > 0} {
  set next {}
  foreach {net parity} $front {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
        incr tree_cells
        set flip [expr {[string match *INV $kind] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet] $flip
          }
        }
      } elseif {[[$pin getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
        incr reached
        incr inverted $parity
      }
    }
  }
  set front $next
}
set scan_flop_count [expr {[llength $chain_zero] + [llength $core_flops]}]
puts "scan enable: $tree_cells buffers and inverters, $reached of $scan_flop_count scan flops"
if {$reached != $scan_flop_count || $inverted > 0} {
  error "scan enable reaches $reached of $scan_flop_count scan flops, $inverted of them inverted"
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts [format "chain %d: %d flops, ends on %s" $chain [llength $chains($chain)] [[lindex $chains($chain) end] getName]]
}

# REPAIR
# The chains load every QN a little more, and the new port buffers need legal places
connect_supplies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set figures {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set figures chain_${chain}_flops [llength $chains($chain)]
}
dict set figures scan_enable_tree_cells $tree_cells
write_summary stitch $figures

save_stage stitch
