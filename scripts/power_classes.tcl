if {[llength $argv] < 7} {
  puts "usage: tclsh power_classes.tcl instances.tsv final.def limits.toml hold_buffers.txt hold_buffer_classes.txt\
output.txt cells.lef ..."
  exit 1
}
set lef_files [lassign $argv table_file def_file limits_file hold_file hold_classes_file output_file]

proc fail {message} {
  puts "power classes failed: $message"
  exit 1
}

foreach path [list $table_file $def_file $limits_file $hold_file $hold_classes_file {*}$lef_files] {
  if {![file isfile $path]} {
    fail "no file '$path'"
  }
  if {[file size $path] == 0} {
    fail "'$path' is empty"
  }
}

# POWER TABLE
set header [join {instance cell internal_w switching_w leakage_w total_w} \t]
set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set handle [open $table_file]
if {[gets $handle line] < 0 || $line ne $header} {
  fail "$table_file does not start with the header '[string map {\t " "} $header]'"
}
set rows {}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "line $line_number of $table_file has [llength $fields] fields, not 6: '$line'"
  }
  lassign $fields instance cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![regexp $number $value]} {
      fail "line $line_number of $table_file: '$value' is not a number: '$line'"
    }
  }
  if {$instance eq "" || $cell eq ""} {
    fail "line $line_number of $table_file has no instance or cell: '$line'"
  }

  # In the sign-off table a row's parts miss its total by up to about 1e-7 of it
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
    fail "line $line_number of $table_file: internal, switching and leakage do not add up to the total: '$line'"
  }
  if {[dict exists $rows $instance]} {
    fail "line $line_number of $table_file: instance $instance is listed twice"
  }
  dict set rows $instance [list $cell $internal $switching $leakage $total]
}
close $handle
if {[dict size $rows] == 0} {
  fail "$table_file has no rows"
}

# CELL LEFS
# Size, class and output pins of each standard cell
set cell_area {}
set cell_class {}
set cell_outputs {}
foreach path $lef_files {
  set handle [open $path]
  set master ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master $name
      set pin ""
      dict set cell_outputs $master {}
    } elseif {$master eq ""} {
      continue
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin eq "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $master} {
      set master ""
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
      dict lappend cell_outputs $master $pin
    } elseif {$pin eq "" && ![dict exists $cell_class $master] && [regexp {^\s*CLASS\s+([^;]*);} $line -> class]} {
      dict set cell_class $master [string trim $class]
    } elseif {$pin eq "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set cell_area $master [expr {$width * $height}]
    }
  }
  close $handle
}
if {[dict size $cell_area] == 0} {
  fail "no SIZE in [join $lef_files {, }]"
}

# SPECIFIED MACRO POWER
set macro_mw {}
set handle [open $limits_file]
set in_section 0
while {[gets $handle line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^\[(.*)\]$} $line -> section]} {
    set in_section [expr {$section eq "power.macro_mw"}]
  } elseif {$in_section && $line ne ""} {
    if {![regexp {^(\S+)\s*=\s*(\S+)$} $line -> name value] || ![regexp $number $value]} {
      fail "unreadable line in \[power.macro_mw\] of $limits_file: '$line'"
    }
    dict set macro_mw [string trim $name \"] $value
  }
}
close $handle
if {[dict size $macro_mw] == 0} {
  fail "no \[power.macro_mw\] in $limits_file"
}

# ROUTED LAYOUT
# Components with their masters, and the instances whose output pin is on a net marked USE CLOCK.
# DEF escapes the brackets in names; the power table does not.
set masters {}
set clock_drivers {}
set clock_nets 0
set handle [open $def_file]
set section ""
set in_header 0
while {[gets $handle line] >= 0} {
  set trimmed [string trim $line]
  if {[regexp {^(COMPONENTS|NETS)\s} $trimmed -> name]} {
    set section $name
    continue
  }
  if {[string match "END *" $trimmed]} {
    set section ""
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^-\s+(\S+)\s+(\S+)} $trimmed -> name master]} {
      dict set masters [string map {\\ {}} $name] $master
    }
  } elseif {$section eq "NETS"} {
    if {[string match "- *" $trimmed]} {
      set in_header 1
      set pins {}
      set use ""
    }
    if {$in_header} {
      if {[regexp {^(\+\s*(ROUTED|FIXED|COVER|NOSHIELD)|NEW)\M} $trimmed]} {
        set in_header 0
      } else {
        foreach {match instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $trimmed] {
          lappend pins [string map {\\ {}} $instance] $pin
        }
        regexp {\+\s*USE\s+(\w+)} $trimmed -> use
        set in_header [expr {[string index $trimmed end] ne ";"}]
      }
      if {!$in_header && $use eq "CLOCK"} {
        incr clock_nets
        foreach {instance pin} $pins {
          if {$instance eq "PIN"} {
            continue
          }
          if {![dict exists $masters $instance]} {
            fail "a clock net of $def_file reaches $instance, which is not a component"
          }
          set master [dict get $masters $instance]
          if {[dict exists $cell_outputs $master] && $pin in [dict get $cell_outputs $master]} {
            dict set clock_drivers $instance 1
          }
        }
      }
    }
  }
}
close $handle
if {[dict size $masters] == 0} {
  fail "no COMPONENTS in $def_file"
}
if {$clock_nets == 0} {
  fail "no net marked USE CLOCK in $def_file"
}

# TABLE AGAINST LAYOUT
dict for {instance row} $rows {
  if {![dict exists $masters $instance]} {
    fail "$instance of $table_file is not a component of $def_file"
  }
  if {[dict get $masters $instance] ne [lindex $row 0]} {
    fail "$instance is [lindex $row 0] in $table_file and [dict get $masters $instance] in $def_file"
  }
}
if {[dict size $masters] != [dict size $rows]} {
  fail "$def_file has [dict size $masters] components and $table_file [dict size $rows] rows"
}

# CLASSES
# In this order of precedence: macros by master, fill, decap and taps by LEF class, clock gates and
# flops by master, clock-tree buffers from the clock nets, hold buffers by the repair's naming
proc instance_class {instance cell} {
  global macro_mw cell_area cell_class clock_drivers
  if {[dict exists $macro_mw $cell]} {
    return $cell
  }
  if {![dict exists $cell_area $cell]} {
    return ""
  }
  if {[dict get $cell_class $cell] in {"CORE SPACER" "CORE WELLTAP"}} {
    return "fill, decap and taps"
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
    return flops
  }
  if {[dict exists $clock_drivers $instance]} {
    return "clock-tree buffers"
  }
  if {[string match hold* $instance]} {
    return "hold buffers"
  }
  return "other logic"
}

set class_order [list {*}[dict keys $macro_mw] flops "clock-tree buffers" "clock gates" "hold buffers" \
  "other logic" "fill, decap and taps"]
set sums {}
foreach class $class_order {
  dict set sums $class {0 0.0 0.0 0.0 0.0}
}
set classes {}
set clock_masters {}
set cell_area_total 0.0
set table_total 0.0
dict for {instance row} $rows {
  lassign $row cell internal switching leakage total
  set class [instance_class $instance $cell]
  if {$class eq ""} {
    fail "$instance ($cell) has no class: its master is neither in the cell LEFs nor in \[power.macro_mw\]"
  }
  dict set classes $instance $class
  lassign [dict get $sums $class] count class_internal class_switching class_leakage class_total
  dict set sums $class [list [incr count] [expr {$class_internal + $internal}] [expr {$class_switching + $switching}] \
    [expr {$class_leakage + $leakage}] [expr {$class_total + $total}]]
  set table_total [expr {$table_total + $total}]
  if {$class eq "clock-tree buffers"} {
    dict incr clock_masters $cell
  }
  if {[dict exists $cell_area $cell] && $class ne "fill, decap and taps"} {
    set cell_area_total [expr {$cell_area_total + [dict get $cell_area $cell]}]
  }
}

# TOTAL
set all {0 0.0 0.0 0.0 0.0}
dict for {class sum} $sums {
  set all [lmap part $all value $sum { expr {$part + $value} }]
}
lassign $all count internal switching leakage total
if {$count != [dict size $rows] || abs($total - $table_total) > 1e-12} {
  fail "the classes hold $count rows and [format %.6f [expr {$total * 1e3}]] mW, the table [dict size $rows] rows and\
[format %.6f [expr {$table_total * 1e3}]] mW"
}
if {abs(($internal + $switching + $leakage - $total) * 1e3) > 0.0005} {
  fail "internal, switching and leakage add up to [format %.4f [expr {($internal + $switching + $leakage) * 1e3}]] mW,\
not to the table's [format %.4f [expr {$total * 1e3}]] mW"
}

# HOLD BUFFERS
# The margin report writes plain columns, each as wide as its longest entry, so each column starts
# where its title does in the header
proc read_columns {path titles} {
  set handle [open $path]
  gets $handle header
  set starts {}
  set from 0
  foreach title $titles {
    set start [string first $title $header $from]
    if {$start < 0} {
      fail "$path has no column '$title' in its header"
    }
    lappend starts $start
    set from [expr {$start + [string length $title]}]
  }
  set rows {}
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      break
    }
    set row {}
    set index 0
    foreach start $starts {
      if {$index > 0 && $start <= [string length $line] && [string index $line $start-1] ne " "} {
        fail "line $line_number of $path does not fit the header's columns: '$line'"
      }
      set next [lindex $starts [incr index]]
      set end [expr {$next eq "" ? "end" : $next - 1}]
      lappend row [string trim [string range $line $start $end]]
    }
    lappend rows $row
  }
  close $handle
  return $rows
}

set hold_sums {}
set hold_buffers {}
foreach row [read_columns $hold_file {buffer master feeds "FF slack" "FF without" "FF end" "SS slack" "SS without" \
  "SS end" class verdict}] {
  set instance [lindex $row 0]
  set master [lindex $row 1]
  set class [lindex $row 9]
  if {$instance eq "" || $master eq "" || $class eq ""} {
    fail "a row of $hold_file has no buffer, master or class: '$row'"
  }
  if {![dict exists $classes $instance] || [dict get $classes $instance] ne "hold buffers"} {
    fail "$instance of $hold_file is not a hold buffer of $table_file"
  }
  if {[dict get $masters $instance] ne $master} {
    fail "$instance is $master in $hold_file and [dict get $masters $instance] in $def_file"
  }
  dict set hold_buffers $instance 1
  set area [dict get $cell_area $master]
  if {![dict exists $hold_sums $class]} {
    dict set hold_sums $class {0 0.0}
  }
  lassign [dict get $hold_sums $class] count class_area
  dict set hold_sums $class [list [incr count] [expr {$class_area + $area}]]
}
if {[dict size $hold_buffers] != [lindex [dict get $sums "hold buffers"] 0]} {
  fail "$hold_file lists [dict size $hold_buffers] buffers and $table_file has\
[lindex [dict get $sums "hold buffers"] 0] instances named hold*"
}
set listed_total ""
foreach row [read_columns $hold_classes_file {class "hold buffers" "needed for hold" "margin only" untimed}] {
  lassign $row class count
  if {$class eq "all"} {
    set listed_total $count
  } elseif {![dict exists $hold_sums $class] || [lindex [dict get $hold_sums $class] 0] != $count} {
    fail "$hold_classes_file gives $count hold buffers for '$class', $hold_file\
[expr {[dict exists $hold_sums $class] ? [lindex [dict get $hold_sums $class] 0] : 0}]"
  }
}
if {$listed_total != [dict size $hold_buffers]} {
  fail "$hold_classes_file gives '$listed_total' hold buffers in all, $hold_file [dict size $hold_buffers]"
}

# OUTPUT
source [file join [file dirname [info script]] text_table.tcl]

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

set power_rows {}
set specified_total 0.0
foreach class $class_order {
  lassign [dict get $sums $class] count internal switching leakage total
  set specified 0.0
  if {[dict exists $macro_mw $class]} {
    set specified [expr {$count * [dict get $macro_mw $class] * 1e-3}]
  }
  set specified_total [expr {$specified_total + $specified}]
  lappend power_rows [list $class $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] [mw $specified] \
    [mw [expr {$total + $specified}]]]
}
lassign $all count internal switching leakage total
lappend power_rows [list all $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] [mw $specified_total] \
  [mw [expr {$total + $specified_total}]]]

set hold_rows {}
set hold_count 0
set hold_area 0.0
foreach class [lsort [dict keys $hold_sums]] {
  lassign [dict get $hold_sums $class] count area
  lappend hold_rows [list $class $count [format %.3f $area] [format %.2f [expr {100.0 * $area / $cell_area_total}]]]
  incr hold_count $count
  set hold_area [expr {$hold_area + $area}]
}
lappend hold_rows [list all $hold_count [format %.3f $hold_area] \
  [format %.2f [expr {100.0 * $hold_area / $cell_area_total}]]]

set clock_rows {}
foreach master [lsort [dict keys $clock_masters]] {
  lappend clock_rows [list $master [dict get $clock_masters $master]]
}

set lines [list "Power by class (mW), $table_file"]
lappend lines {*}[table_lines {class cells internal switching leakage liberty specified total} $power_rows]
lappend lines "" "Clock-tree buffers: cells that drive any of the $clock_nets nets marked USE CLOCK in $def_file,\
less clock gates, flops and macros"
lappend lines {*}[table_lines {master cells} $clock_rows]
lappend lines "" "Hold buffers by class, $hold_file, against [format %.3f $cell_area_total] um2 of standard cells\
without fill, decap and taps"
lappend lines {*}[table_lines {class buffers "area (um2)" "share (%)"} $hold_rows]
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
