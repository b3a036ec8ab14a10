lassign $argv good_netlist bad_netlist

set handle [open $good_netlist]
set text [read $handle]
close $handle

# CELLS
# Each instance with its type and pin connections, and the instance that drives each net
set drivers [dict create]
set cells [dict create]
foreach {unused type name pins} [regexp -all -inline {\n (\S+) (\S+) +\(([^;]*)\);} $text] {
  set connections [dict create]
  foreach {unused pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  dict set cells $name [list $type $connections]
  foreach output {Y Q QN} {
    if {[dict exists $connections $output]} {
      dict set drivers [dict get $connections $output] $name
    }
  }
}

# The first AND2x2 in the data cone of the output register deq_valid, so that the swap changes what
# the block puts on a port and a proof of difference needs no relation between other registers
set target {}
dict for {name cell} $cells {
  if {[string match {*u_deq_engine.deq_valid*} $name]} {
    set target $name
  }
}
if {$target eq ""} {
  puts "no deq_valid register in $good_netlist"
  exit 1
}
set queue [list [dict get [lindex [dict get $cells $target] 1] D]]
set seen [dict create]
set instance {}
while {[llength $queue] > 0 && $instance eq ""} {
  set queue [lassign $queue net]
  if {![dict exists $drivers $net]} continue
  set driver [dict get $drivers $net]
  if {[dict exists $seen $driver]} continue
  dict set seen $driver 1
  lassign [dict get $cells $driver] type connections
  if {$type eq "AND2x2_ASAP7_75t_R"} {
    set instance $driver
    break
  }
  if {[string match {*DFF*} $type] || [string match {SDF*} $type]} continue
  dict for {pin input} $connections {
    if {$pin ni {Y Q QN}} {
      lappend queue $input
    }
  }
}
if {$instance eq ""} {
  puts "no AND2x2_ASAP7_75t_R in the cone of $target"
  exit 1
}
regsub "\n AND2x2_ASAP7_75t_R [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $instance] " $text "\n OR2x2_ASAP7_75t_R $instance " text

set handle [open $bad_netlist w]
puts -nonewline $handle $text
close $handle
puts "swapped $instance in the cone of $target from AND2x2 to OR2x2"
