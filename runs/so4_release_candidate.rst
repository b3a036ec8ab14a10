SO4: release candidate, make signoff and the release bars
========================================================

``make signoff THREADS=8`` in a clean clone of commit ``34f6be1``, with an empty build folder, rebuilt the block
from its sources to GDS, ran the whole sign-off command (``-j 8``) and then the project's own checks, in 31
minutes. ``signoff run signoff/thirlmere_lag.toml --release -j 8`` followed on the same build, in 26 minutes. Both
gave::

    SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against SO3 two checks are new. ``goals`` now holds the die area, and ``faults`` plants the design's own
faults from ``tests/faults/``::

    PASS  goals        4 of 4 items passed
      die_area_um2: 27432 (at most 27450)
    PASS  faults       3 of 3 items passed, 145 s
      startup_pop: caught by bench:run/test=startup: BENCH FAIL ... cycle 741 test startup: handle 2 (flow 0 #1):
        sent on link 0, model expected kind KIND_ENQUEUE link 3
      flowlet_bypass: caught by bench:run/test=flowlet: BENCH FAIL ... cycle 30845 test flowlet: register 0x058
        MOVE_COUNT[0] against the model: read 00000008, expected 00000007
      macro_tap_latency: the command exited with 2 and printed 'clock tree target failed: clk_skew_ff_ps'
    PASS  record       21 of 21 items passed

The layout is SO3's. The final DEF of the rebuild has the same checksum (``ad5f77ba...``), and every figure that
the layout decides is unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - SO3
     - SO4
   * - setup slack, worst mode and corner
     - +38.1 ps
     - +38.1 ps
   * - hold slack, worst mode and corner
     - +4.2 ps
     - +4.2 ps
   * - static IR drop
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - power, TT, workload window
     - 156.9 mW
     - 156.9 mW
   * - die area
     - 27,432 um2
     - 27,432 um2
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - design's own faults caught
     - not run
     - 3 of 3

The project's own checks passed on the same build: ``make check_targets`` (skew with macro latency 52.9 / 46.5 ps
at SS / FF, insertion 276.3 / 195.8 ps, hold buffers 2.47%, SLVT 9.61%, 55,358 cells, no shape on a reserved M7
track, starting utilization 53.05%), ``make scan_sim`` and ``make four_state_netlist`` on the routed netlist (all
eight chains, no mismatch, no unknown control output) and ``make check_lef`` on the hand-off abstract, which
``make handoff`` built on the way (GDS, LEF, Liberty and SPEF at SS and FF, both netlists, both modes' SDC).
``doc/clock_report.rst`` was regenerated on this build, with the same figures as before.

Every timing, clock, power and IR figure rests on the abstract, typical-only SRAM views and the assumed macro
latencies, and is an estimate. Antenna rules do not exist in the kit, and DRC ran on the command's sample of
windows. Mutants 9 and 97 stay survivors of the sign-off check (runs B2 and B3 give the tests outside it).

After this run, the testbench and its reference model changed (run B4), the simulation checks took their common
start from one file, CI came to require ``patch`` and SymbiYosys, and the documents were brought up to the release.
None of those files is an input of the layout.
