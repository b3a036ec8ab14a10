if {$argc != 2} {
  puts stderr "usage: drop_reset.tcl RTL_DIR OUT_DIR"
  exit 2
}
lassign $argv rtl_dir out_dir

file mkdir $out_dir
foreach path [glob -directory $rtl_dir *.sv] {
  file copy -force $path $out_dir
}

# The acknowledge flop of the register port loses its reset value
set path $out_dir/reg_port.sv
set handle [open $path r]
set text [read $handle]
close $handle
if {[regsub {(if \(reg_reset\) begin(?:[^\n]*\n)*?)\s*reg_ack <= 1'b0;\n} $text {\1} text] != 1} {
  puts stderr "no reset of reg_ack in $path"
  exit 1
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
puts "reg_ack keeps no reset in $path"
