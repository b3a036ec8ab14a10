# Prints one field of a design description for make: "top" gives the top module, "defines" the
# project defines as NAME=VALUE words (none when the description has no defines).
# Usage: tclsh scripts/design_field.tcl DESIGN_JSON top|defines
package require json

lassign $argv path field
if {[llength $argv] != 2 || $field ni {top defines}} {
  puts stderr "usage: design_field.tcl DESIGN_JSON top|defines"
  exit 2
}
set handle [open $path]
set text [read $handle]
close $handle
if {[catch {json::json2dict $text} design]} {
  puts stderr "cannot parse $path: $design"
  exit 1
}
switch $field {
  top {
    if {![dict exists $design top] || [dict get $design top] eq ""} {
      puts stderr "$path names no top module"
      exit 1
    }
    puts [dict get $design top]
  }
  defines {
    set words {}
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
      set defines [dict get $design defines]
      if {[llength $defines] % 2 != 0} {
        puts stderr "$path: defines must be an object of names and values"
        exit 1
      }
      dict for {name value} $defines {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] || ![regexp {^[A-Za-z0-9_.]+$} $value]} {
          puts stderr "$path: define $name=$value is not a plain name and value"
          exit 1
        }
        lappend words $name=$value
      }
    }
    puts [join $words " "]
  }
}
