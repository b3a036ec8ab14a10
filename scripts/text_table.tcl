# Lines of a table in plain columns, each as wide as its longest entry
proc table_lines {header rows} {
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  return [lmap row [concat [list $header] $rows] {
    string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]
  }]
}
