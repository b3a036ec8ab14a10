# How much better the recovery stage's timer reads hold through each hold buffer than the sign-off
# timer does, by scene, over the paths that the stage's timer reads under the limit
lassign $argv limit session_file
set signoff_files [lrange $argv 2 end]

proc fail {message} {
  puts "hold gap failed: $message"
  exit 1
}

proc read_slacks {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "no slacks in '$path'"
  }
  set slacks {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[scan $line "%s %s %f%s" buffer scene slack rest] != 3} {
      fail "line $number of $path: '$line'"
    }
    dict set slacks "$buffer $scene" $slack
  }
  close $handle
  return $slacks
}

if {![string is double -strict $limit] || [llength $signoff_files] == 0} {
  fail "usage: tclsh hold_gap_table.tcl LIMIT_PS SESSION_FILE SIGNOFF_FILE ..."
}
set session [read_slacks $session_file]
set signoff {}
foreach path $signoff_files {
  set signoff [dict merge $signoff [read_slacks $path]]
}

set table {}
dict for {key theirs} $signoff {
  if {![dict exists $session $key]} {
    fail "no slack of the session for '$key'"
  }
  set ours [dict get $session $key]
  if {$ours >= $limit} {
    continue
  }
  set scene [lindex $key 1]
  set gap [expr {$ours - $theirs}]
  if {![dict exists $table $scene]} {
    dict set table $scene [list 0 $gap $gap]
  }
  lassign [dict get $table $scene] count low high
  dict set table $scene [list [incr count] [expr {min($low, $gap)}] [expr {max($high, $gap)}]]
}
if {[dict size $table] == 0} {
  fail "no path under $limit ps"
}
puts [format "%-10s %8s %10s %10s" scene paths "least gap" "most gap"]
foreach scene [lsort [dict keys $table]] {
  lassign [dict get $table $scene] count low high
  puts [format "%-10s %8d %10.2f %10.2f" $scene $count $low $high]
}
