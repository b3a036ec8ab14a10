if {$argc != 2} {
  puts stderr "usage: cell_models.tcl MODEL_DIR OUTPUT"
  exit 2
}
lassign $argv model_dir output

set model_files [lsort [glob -nocomplain -directory $model_dir asap7sc7p5t_*_RVT_*.v]]
if {[llength $model_files] == 0} {
  puts stderr "no cell models in $model_dir"
  exit 1
}

# LVT AND SLVT COPIES
# The kit models only its RVT cells, and the threshold does not change the function. The
# primitives stand behind define guards, so the renamed copies reuse them.
file mkdir [file dirname $output]
set handle [open $output w]
foreach suffix {R L SL} {
  foreach path $model_files {
    set source [open $path r]
    set text [read $source]
    close $source
    if {$suffix ne "R"} {
      regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix" text
    }
    puts $handle $text
  }
}
close $handle
