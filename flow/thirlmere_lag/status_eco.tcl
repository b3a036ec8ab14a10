source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/lib/mode_scenes.tcl
source $flow_dir/$design/clock.tcl

# SETTINGS
# This session reads hold on the recovered layout up to 2 ps better than the sign-off timer does, so
# new paths are judged at 6 ps for 4 ps at sign-off.
set status_hold_margin 6.0 ;# ps
set status_hold_rounds 3
set status_hold_buffer BUFx2_ASAP7_75t_R
set status_dir $build_dir/status
file mkdir $status_dir

# START DATABASE
# The 1.1 layout, as the recovery stage left it, timed in both modes at SS and FF
read_db $build_dir/recovery/recovery.odb
set_layout_rules
set scenes [load_mode_scenes $status_dir/start.spef]
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Register names without escapes and without the suffix that synthesis gives a register's cell
proc plain_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} plain
  return $plain
}

# Tie cells that synthesis named after a register share its plain name, so only clocked cells count
set registers_by_name {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set registers_by_name [plain_name [$inst getName]] $inst
  }
}

proc register {name} {
  global registers_by_name
  if {![dict exists $registers_by_name $name]} {
    error "no register $name in the released layout"
  }
  return [dict get $registers_by_name $name]
}

# Every register of the layout drives its state inverted, from QN
proc inverted_output {name} {
  set pin [[register $name] findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "register $name has no driven QN"
  }
  return [$pin getNet]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEW REGISTERS
# The flops and the clock gate of the patched synthesis that the released layout lacks, by name
set netlist_handle [open $::env(STATUS_NETLIST)]
set netlist [read $netlist_handle]
close $netlist_handle
set new_flops {}
set new_gates {}
foreach {match master name} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+\\?(u_reg_file\.[^ ]+)\s*\(} $netlist] {
  set db_name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $db_name] ne "NULL"} {
    continue
  }
  if {[string match DFF* $master]} {
    dict set new_flops [plain_name $name] $db_name
  } elseif {[string match ICG* $master]} {
    dict set new_gates [plain_name $name] [list $db_name $master]
  } else {
    error "patched synthesis has a new register-file cell $name ($master) that is neither flop nor clock gate"
  }
}
set flag_bits [dict create u_reg_file.unreachable 1]
for {set link 0} {$link < 8} {incr link} {
  dict set flag_bits u_reg_file.credit_error_flag\[$link\] [expr {8 + $link}]
}
if {[lsort [dict keys $new_flops]] ne [lsort [dict keys $flag_bits]] || [dict size $new_gates] != 1} {
  error "patched synthesis adds flops {[dict keys $new_flops]} and gates {[dict keys $new_gates]}, not the nine flags and one gate"
}
puts "new flops: [dict size $new_flops], new clock gates: [dict keys $new_gates]"

# CELLS OF THE CHANGE
# Each new cell with its pins; a pin's net is a database net or the name of a new net
set added {}
set new_nets {}
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block status_net_$name]
  }
  return [dict get $new_nets $name]
}

proc net_of {item} {
  if {[string match *dbNet* $item]} {
    return $item
  }
  return [new_net $item]
}

proc add_cell {master name output inputs} {
  global block db added
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach {pin item} $inputs {
    [$inst findITerm $pin] connect [net_of $item]
  }
  if {$output ne ""} {
    [$inst findITerm Y] connect [new_net $output]
  }
  lappend added $inst
  return $inst
}

# Access decode: a write of STATUS and a read of it. The access is valid while started is set and
# done_level clear.
set n_started [inverted_output u_reg_bridge.started]
set n_done [inverted_output u_reg_bridge.done_level]
set n_write [inverted_output u_reg_bridge.access_write]
add_cell NOR2x1_ASAP7_75t_R status_write_started write_started [list A $n_started B $n_write]
add_cell AND2x2_ASAP7_75t_R status_write_access write_access [list A write_started B $n_done]
add_cell INVx1_ASAP7_75t_R status_address_0 address_0 [list A [inverted_output u_reg_bridge.access_address\[0\]]]
add_cell AND5x1_ASAP7_75t_R status_address_low address_low_zero [list \
  A [inverted_output u_reg_bridge.access_address\[1\]] B [inverted_output u_reg_bridge.access_address\[2\]] \
  C [inverted_output u_reg_bridge.access_address\[3\]] D [inverted_output u_reg_bridge.access_address\[4\]] \
  E [inverted_output u_reg_bridge.access_address\[5\]]]
add_cell AND4x1_ASAP7_75t_R status_address_high address_high_zero [list \
  A [inverted_output u_reg_bridge.access_address\[6\]] B [inverted_output u_reg_bridge.access_address\[7\]] \
  C [inverted_output u_reg_bridge.access_address\[8\]] D [inverted_output u_reg_bridge.access_address\[9\]]]
add_cell AND3x1_ASAP7_75t_R status_address address_status [list A address_low_zero B address_high_zero C address_0]
add_cell NAND2x1_ASAP7_75t_R status_write_n write_n [list A address_status B write_access]
add_cell INVx1_ASAP7_75t_R status_write write [list A write_n]
add_cell NAND2x1_ASAP7_75t_R status_read_n read_n [list A address_status B $n_write]

# Events: the unreachable register, and each link's return that finds nothing outstanding, taken
# from the return pulse, the end of the start-up allowance and an empty order
add_cell INVx1_ASAP7_75t_R status_event_unreach event_unreach [list A [inverted_output u_flowlet_decide.event_unreach]]
set core_reset [inverted_output u_core_reset.stage2_n]
add_cell INVx1_ASAP7_75t_R status_core_run core_run [list A $core_reset]
for {set link 0} {$link < 8} {incr link} {
  set order u_queue_seq.g_order\[$link\]
  add_cell NOR2x1_ASAP7_75t_R status_return_$link return_$link [list \
    A [inverted_output u_queue_manager.g_link\[$link\].u_credit_counter.crd_pulse] \
    B [inverted_output $order.allowance\[6\]]]
  add_cell AND4x1_ASAP7_75t_R status_empty_low_$link empty_low_$link [list \
    A [inverted_output $order.count\[0\]] B [inverted_output $order.count\[1\]] \
    C [inverted_output $order.count\[2\]] D [inverted_output $order.count\[3\]]]
  add_cell AND3x1_ASAP7_75t_R status_empty_high_$link empty_high_$link [list \
    A [inverted_output $order.count\[4\]] B [inverted_output $order.count\[5\]] C [inverted_output $order.count\[6\]]]
  add_cell AND3x1_ASAP7_75t_R status_credit_error_$link credit_error_$link [list \
    A return_$link B empty_low_$link C empty_high_$link]
}

# Gate enable: a STATUS write, either event or the core reset
add_cell OR4x1_ASAP7_75t_R status_errors_low errors_low [list A credit_error_0 B credit_error_1 C credit_error_2 D credit_error_3]
add_cell OR4x1_ASAP7_75t_R status_errors_high errors_high [list A credit_error_4 B credit_error_5 C credit_error_6 D credit_error_7]
add_cell OR3x1_ASAP7_75t_R status_events events [list A errors_low B errors_high C event_unreach]
add_cell OR3x1_ASAP7_75t_R status_enable enable [list A events B write C $core_reset]

# Flags: set by the event, cleared by a written 1, all cleared by the core reset
dict for {flag bit} $flag_bits {
  set event [expr {$bit == 1 ? "event_unreach" : "credit_error_[expr {$bit - 8}]"}]
  set data [inverted_output u_reg_bridge.access_write_data\[$bit\]]
  add_cell NOR2x1_ASAP7_75t_R status_clear_$bit clear_$bit [list A write_n B $data]
  add_cell NOR2x1_ASAP7_75t_R status_keep_$bit keep_$bit [list A flag_n_$bit B clear_$bit]
  add_cell OA21x2_ASAP7_75t_R status_next_$bit next_$bit [list A1 $event A2 keep_$bit B core_run]
  add_cell NOR2x1_ASAP7_75t_R status_read_$bit read_$bit [list A read_n B flag_n_$bit]
}

# READ PATH
# Each flag's bit of the read data takes the flag in a STATUS read: the old read-mux output and the
# flag term meet in an OR in front of the read-data flop, so no read-mux cell is replaced
set read_flops {}
dict for {flag bit} $flag_bits {
  set read_flop [register u_reg_file.read_data\[$bit\]]
  set data_pin [$read_flop findITerm D]
  set old_net [$data_pin getNet]
  $data_pin disconnect
  add_cell OR2x2_ASAP7_75t_R status_read_data_$bit read_data_$bit [list A $old_net B read_$bit]
  $data_pin connect [new_net read_data_$bit]
  dict set read_flops $bit $read_flop
}

# CLOCK GATE
# On the ungated net that feeds the read-data gate, with the test enable of the nearest scan flop.
# The smallest gate, which synthesis chose, clocked the flags 34 ps after every other flop at SS,
# and the read-data gate's own cell loads the shared net enough to cost 2 ps of hold at the read
# data. The new gate takes the cell of the register-file gate whose load is nearest nine flops.
set read_gate [register u_reg_file.u_read_gate.u_icg]
set clock_net [[$read_gate findITerm CLK] getNet]
set scan_enable [[[dict get $read_flops 1] findITerm SE] getNet]
set gate_name [lindex [dict values $new_gates] 0 0]
set gate_master ""
foreach inst [$block getInsts] {
  if {![string match u_reg_file.*u_icg [plain_name [$inst getName]]]} {
    continue
  }
  set load [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$gate_master eq "" || abs($load - 9) < abs([lindex $gate_master 0] - 9)} {
    set gate_master [list $load [[$inst getMaster] getName] [$inst getName]]
  }
}
puts "new clock gate cell: [lindex $gate_master 1], as [lindex $gate_master 2] with [lindex $gate_master 0] flops"
set gate [add_cell [lindex $gate_master 1] $gate_name "" [list CLK $clock_net ENA enable SE $scan_enable]]
[$gate findITerm GCLK] connect [new_net flag_clock]

# FLOPS
dict for {flag bit} $flag_bits {
  set flop [add_cell SDFHx1_ASAP7_75t_R [dict get $new_flops $flag] "" \
    [list D next_$bit CLK flag_clock SE $scan_enable]]
  [$flop findITerm QN] connect [new_net flag_n_$bit]
  dict set flag_flops $bit $flop
}
puts "cells added: [llength $added]"

# PLACEMENT
# Flops start beside the read-data flop of their bit, and every other new cell at the centre of the
# cells it connects to. Only the new cells may move: the released cells are locked for legalising.
proc seed_location {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
dict for {bit flop} $flag_flops {
  lassign [centre_of [dict get $read_flops $bit]] x y
  seed_location $flop $x $y
}
lassign [centre_of $read_gate] x y
seed_location $gate $x $y
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "UNPLACED" && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [centre_of $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    if {$inst eq $gate || [lsearch -exact [dict values $flag_flops] $inst] >= 0} {
      continue
    }
    set centre [neighbour_centre $inst]
    if {$centre ne ""} {
      seed_location $inst {*}$centre
    }
  }
}

# Legalises the given cells alone, with every other placed cell locked for the while
proc legalize_only {moving} {
  global block
  set free {}
  foreach inst $moving {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement 20
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers
legalize_only $added
check_placement -verbose
connect_supplies

# SCAN
# The nine flops join the clk chain where they add the least wire: between two neighbours of the
# chain, in place order from the first. Chain 0 runs on reg_clk and is never taken.
proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc place_order {start flops} {
  set ordered {}
  set here $start
  while {[llength $flops] > 0} {
    set best [lindex $flops 0]
    foreach flop $flops {
      if {[distance $here $flop] < [distance $here $best]} {
        set best $flop
      }
    }
    lappend ordered $best
    set flops [lsearch -all -inline -not -exact $flops $best]
    set here $best
  }
  return $ordered
}

set chains {}
set chain_handle [open $build_dir/scan/chains.txt]
foreach line [split [read $chain_handle] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number input output clock length]} {
    set chain $number
    dict set chains $chain header [list $input $output $clock]
    dict set chains $chain flops {}
  } elseif {$line ne ""} {
    dict with chains $chain {
      lappend flops $line
    }
  }
}
close $chain_handle

set flag_list [dict values $flag_flops]
set best ""
dict for {chain item} $chains {
  if {[lindex [dict get $item header] 2] ne $scan_core_clock} {
    continue
  }
  set flops [dict get $item flops]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set before [$block findInst [lindex $flops $index]]
    set after [$block findInst [lindex $flops $index+1]]
    set order [place_order $before $flag_list]
    set cost [expr {[distance $before [lindex $order 0]] + [distance [lindex $order end] $after] - [distance $before $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $chain $index $order]
    }
  }
}
lassign $best cost chain index order
set flops [dict get $chains $chain flops]
set after [$block findInst [lindex $flops $index+1]]
set scan_input [$after findITerm SI]
set net [$scan_input getNet]
$scan_input disconnect
foreach flop $order {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
}
$scan_input connect $net
dict set chains $chain flops [linsert $flops $index+1 {*}[lmap flop $order { $flop getName }]]
puts [format "chain %d: the flags go after %s, before %s, adding %.1f um" $chain [lindex $flops $index] \
  [$after getName] [ord::dbu_to_microns $cost]]

set chain_handle [open $status_dir/chains.txt w]
dict for {number item} $chains {
  lassign [dict get $item header] input output clock
  puts $chain_handle "chain $number $input $output $clock [llength [dict get $item flops]]"
  foreach name [dict get $item flops] {
    puts $chain_handle $name
  }
}
close $chain_handle
set chain_lengths {}
dict for {number item} $chains {
  dict set chain_lengths chain_${number}_flops [llength [dict get $item flops]]
}

# ROUTING
# Every net that a new cell touches is routed again, with its wires taken off first
proc touched_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc route_changed {insts label} {
  global fill_cells status_dir
  dict for {name net} [touched_nets $insts] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$label: [dict size [touched_nets $insts]] nets routed again"
  filler_placement -prefix STATUS_FILLER_ $fill_cells
  connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $status_dir/drc_$label.rpt -verbose 1
  return [count_router_violations $status_dir/drc_$label.rpt]
}

set rerouted [touched_nets $added]
set drc_count [route_changed $added eco]
extract_for_timing $status_dir/status.spef

# HOLD ON THE NEW PATHS
# Ends of the new paths: the flags' data and scan inputs, the gate's enable, the flag bits of the
# read data and the scan input after the last flag. A miss gets buffers in front of the pin, one
# for each 8 ps short, and the changed nets are routed again.
set new_ends {}
dict for {bit flop} $flag_flops {
  lappend new_ends "[$flop getName]/D" "[$flop getName]/SI"
  lappend new_ends "[[dict get $read_flops $bit] getName]/D"
}
lappend new_ends "[$gate getName]/ENA" "[$after getName]/SI"
set new_ends [lmap name $new_ends { string map {\\ {}} $name }]

proc worst_at {pin path_delay} {
  global scenes
  set worst ""
  foreach scene $scenes {
    foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay $path_delay -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] {
      set slack [ps [$path_end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $scene]
      }
    }
  }
  return $worst
}

set hold_buffers {}
for {set round 1} {$round <= $status_hold_rounds} {incr round} {
  set short {}
  foreach pin $new_ends {
    set worst [worst_at $pin min]
    if {$worst eq ""} {
      error "no hold path to $pin"
    }
    puts [format "round %d: %-60s hold %6.1f ps (%s)" $round $pin {*}$worst]
    if {[lindex $worst 0] < $status_hold_margin} {
      dict set short $pin [lindex $worst 0]
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  if {$round == $status_hold_rounds} {
    error "hold on new paths still short after $status_hold_rounds rounds: $short"
  }
  global_route -start_incremental
  remove_fillers
  set inserted {}
  dict for {pin slack} $short {
    set count [expr {int(ceil(($status_hold_margin - $slack) / 8.0))}]
    for {set step 0} {$step < $count} {incr step} {
      set number [llength $hold_buffers]
      set buffer [insert_buffer -buffer_cell $status_hold_buffer -load_pins [get_pins $pin] \
        -buffer_name hold_status_$number -net_name status_hold_net_$number]
      set inst [$block findInst [get_full_name $buffer]]
      lappend hold_buffers $inst
      lappend inserted $inst
    }
  }
  foreach inst $inserted {
    set centre [neighbour_centre $inst]
    if {$centre ne ""} {
      seed_location $inst {*}$centre
    }
  }
  legalize_only $inserted
  set rerouted [dict merge $rerouted [touched_nets $inserted]]
  set drc_count [route_changed $inserted hold_$round]
  extract_for_timing $status_dir/status.spef
}
check_placement -verbose

# STATUS DATABASE
save_stage status
write_verilog -remove_cells [list $tap_master FILLER* DECAP* STATUS_FILLER* RECOVERY_FILLER*] $status_dir/status.v

# REPORTS
proc write_rows {path header rows} {
  set handle [open $path w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}
set rows {}
foreach inst [concat $added $hold_buffers] {
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.3f [ord::dbu_to_microns $x]] \
    [format %.3f [ord::dbu_to_microns $y]]]
}
write_rows $status_dir/added.tsv {cell master x y} $rows
set rows {}
foreach pin $new_ends {
  lappend rows [list $pin {*}[worst_at $pin min] {*}[worst_at $pin max]]
}
write_rows $status_dir/new_paths.tsv {end hold_ps hold_scene setup_ps setup_scene} $rows
write_rows $status_dir/rerouted.tsv {net} [lmap name [lsort [dict keys $rerouted]] { list $name }]

# The new clock gate and flops, which the frozen clock tree lacks, for the sign-off configuration
set handle [open $status_dir/changed.toml w]
puts $handle "# Generated by flow/$design/status_eco.tcl and copied by make status_list: the clock gate and"
puts $handle "# the flops that the status ECO added to the released clock tree. No start cell was removed."
puts $handle "\[frozen\]"
puts $handle "except = \["
foreach inst [concat [list $gate] $flag_list] {
  puts $handle "  \"[string map {\\ {}} [$inst getName]]\","
}
puts $handle "\]"
close $handle

foreach scene $scenes {
  report_checks -scenes $scene -path_delay min -group_path_count 5 > $status_dir/hold_$scene.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 5 > $status_dir/setup_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $status_dir/electrical.rpt
set figures [dict create drc_violations $drc_count cells_added [expr {[llength $added] + [llength $hold_buffers]}] \
  hold_buffers_added [llength $hold_buffers] nets_rerouted [dict size $rerouted]]
set figures [dict merge $figures $chain_lengths]
foreach scene {shift_ss shift_ff} {
  dict set figures setup_wns_${scene}_ps [format %.1f [ps [sta::worst_slack_scene [sta::find_scene $scene] max]]]
  dict set figures hold_wns_${scene}_ps [format %.1f [ps [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
set figures [dict merge $figures [clock_figures status clk] [clock_figures status reg_clk]]
write_summary status $figures
if {$drc_count > 0} {
  puts "status ECO failed: $drc_count routing violations"
  exit 1
}
