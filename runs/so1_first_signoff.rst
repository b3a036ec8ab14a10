SO1: first whole sign-off run
=============================

The first whole run of the sign-off command, on the routed block of R2, from a clean checkout of commit
``a0cdbeb`` with the build folder shared, ``-j 8``, 16 minutes. The layout was rebuilt once while the run was
going, with the fix of the net names below in the working tree and identical figures, so the checks that
started late may have read that rebuild. The verdict was SIGNOFF FAIL.

Every check that ran to its end passed on its own items: lock, design, bench, coverage, size, placement,
macros, grid, routing, antenna (the kit has no antenna rules), DRC (on 59 of 294 windows; 23,779 markers in
the 15 rules that stock blocks also break are not judged), LVS (metal and vias traced to the pins; the macros are
black boxes), corners, slack (39 of 40 items; setup +44.0 ps, hold +5.0 ps), clocks, sdc, constrained and
exceptions. Their remaining item each time was a pending row with nothing under it.

Two faults of the layout stopped the rest::

    error run: yosys exited with 1: .../layout/final.v:221107: ERROR: Cannot add cell `\macro_clock_root'
      because a signal with the same name was already created at .../layout/final.v:50641.7-50641.23!
    fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

- The macro clock branch named each new net after its buffer. OpenROAD accepts that, but the netlist reader of
  the sign-off command does not, so rtl, structure, crossings, equiv, gatesim, power and ir could not run, and
  the 43 branch nets had no parasitics. The nets are now named ``<buffer>_clock``.
- Placement's timing repair had removed the port buffer of ``reg_rst_n``, whose only loads are the two flops of
  its reset synchronizer. Port buffers are now kept through every repair; the stitch stage releases a kept
  buffer only while it moves its input to a chain end.

The run also wrote the first ``runs/signoff.csv``.

Not judged in this run: mutants (open under a pending row), the equivalence and RTL proofs, gate-level
simulation, power and static IR drop.
