# Hold and setup at the ends of the new paths over every mode and corner, against the hold limit.
# Each end must be timed for hold in some mode at each corner.
lassign $argv limit
set files [lrange $argv 1 end]

proc fail {message} {
  puts "new path check failed: $message"
  exit 1
}

if {![string is double -strict $limit] || [llength $files] == 0} {
  fail "usage: tclsh new_path_table.tcl HOLD_LIMIT_PS FILE ..."
}
set rows {}
set corners {}
foreach path $files {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no slacks in '$path'"
  }
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      fail "line $number of $path: '$line'"
    }
    lassign $fields pin mode corner hold setup
    foreach value [list $hold $setup] {
      if {$value ne "untimed" && ![string is double -strict $value]} {
        fail "line $number of $path: '$value' is no slack"
      }
    }
    dict set rows $pin "$mode $corner" [list $hold $setup]
    dict set corners $corner 1
  }
  close $handle
}

set faults 0
set worst ""
puts [format "%-56s %-9s %-9s %8s %8s" end mode corner hold_ps setup_ps]
dict for {pin scenes} $rows {
  foreach corner [dict keys $corners] {
    set timed 0
    dict for {scene figures} $scenes {
      lassign $scene mode scene_corner
      if {$scene_corner ne $corner} {
        continue
      }
      lassign $figures hold setup
      puts [format "%-56s %-9s %-9s %8s %8s" $pin $mode $corner $hold $setup]
      if {$hold ne "untimed"} {
        set timed 1
        if {$worst eq "" || $hold < $worst} {
          set worst $hold
        }
        if {$hold < $limit} {
          puts "FAIL $pin: hold $hold ps in $mode at $corner, under $limit"
          incr faults
        }
      }
      if {$setup ne "untimed" && $setup < 0} {
        puts "FAIL $pin: setup $setup ps in $mode at $corner"
        incr faults
      }
    }
    if {!$timed} {
      puts "FAIL $pin: no hold path at $corner"
      incr faults
    }
  }
}
if {$faults > 0} {
  fail "$faults faults"
}
puts "new paths: [dict size $rows] ends, worst hold $worst ps, limit $limit ps"
