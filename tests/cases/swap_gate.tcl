lassign $argv good_netlist bad_netlist

set handle [open $good_netlist]
set text [read $handle]
close $handle

set pattern {\n AND2x2_ASAP7_75t_R (\S+) }
if {![regexp $pattern $text unused instance]} {
  puts "no AND2x2_ASAP7_75t_R in $good_netlist"
  exit 1
}
regsub $pattern $text "\n OR2x2_ASAP7_75t_R \\1 " text

set handle [open $bad_netlist w]
puts -nonewline $handle $text
close $handle
puts "swapped $instance from AND2x2 to OR2x2"
