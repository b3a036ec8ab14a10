# PARASITICS OF A REPORT
# placement: wires estimated from placement, ideal clocks, for a database before the tree. none:
# no wires and ideal clocks, for a synthesized netlist. extract: the routed wires, extracted into
# spef. Any other value names a SPEF file, such as a sign-off run's. Routed wires come with the
# tree, so their clocks propagate.
proc load_parasitics {parasitics spef} {
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement
      return
    }
    none {
      return
    }
    extract {
      extract_for_timing $spef
    }
    default {
      if {![file exists $parasitics]} {
        error "parasitics $parasitics: neither placement, none, extract nor a file"
      }
      read_spef $parasitics
    }
  }
  set ::clock_tree_built 1
}
