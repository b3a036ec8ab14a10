SO11: first sign-off of the 1 GHz grade
========================================

The grade's first full pass, synthesis at 1,000 ps to GDS with the block's flow (``make gds
DESIGN=thirlmere_lag_1ghz THREADS=8``, final DEF ``521cead7...``), signed off whole with ``signoff run
signoff/thirlmere_lag_1ghz.toml -j 8``. Run SO11 was made at commit ``c514830`` and took 19.4 minutes. Every check
passed except ``record``, since ``runs/signoff.csv`` had no row for the new configuration. Run SO12 repeated it
with ``--record`` at commit ``3082078`` (the constraints' comments moved, the same DEF), which wrote the row and
gave SIGNOFF PASS; the row is committed in ``5639f53``.

.. code-block:: text

   SO11: SIGNOFF FAIL thirlmere_lag_1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
         ERROR record  0 of 1 items passed: runs/signoff.csv has no row for thirlmere_lag_1ghz
   SO12: SIGNOFF PASS thirlmere_lag_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layout is in ``doc/images/layout_1ghz.png``.

Figures
-------

From SO12's report. Timing, power and IR rest on the abstract, typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (SO12)
     - release 1.3 (SO10)
     - limit or goal
   * - setup at SS, ``func``
     - +24.0 ps, ``flowlet_decide.c3_link[1]`` to ``g_counter[6].count[31]``
     - +37.5 ps at 1,111 ps
     - 0
   * - hold at FF, both modes
     - +6.4 ps, ``reg_wdata[27]`` to the register port
     - +3.9 ps
     - 0
   * - power at the workload (TT)
     - 173.73 mW, of which macros 159.73 mW
     - 156.913 mW
     - none
   * - static IR drop, VSS and VDD
     - 2.07% (14.5 mV) and 1.58% (11.1 mV)
     - 1.43%
     - 3%
   * - cells at synthesis
     - 48,668
     - 47,897
     - 100,000
   * - cell area
     - 8,583.8 um2
     - 8,483.55 um2
     - none yet
   * - die area
     - 27,530.9 um2
     - 27,432 um2 (1.1 outline)
     - none yet
   * - clock skew (sign-off's own measure) and latency at SS
     - 30.0 ps, 263.0 ps
     - n/a
     - n/a
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0
   * - bench, lines and branches, mutants
     - 16 of 16, 99.70% and 99.59%, 29 of 30 and 19 of 20
     - the same
     - the block's bars

The workload power is 10.7% above 1.3's, of which the macros take most (their power in the limits rises by 11.1%).
The plan estimated about 175 mW and about 1.6% of drop. The worst drop is on VSS at a free-list flop, 2.07%.

Project checks
--------------

``make layout_checks DESIGN=thirlmere_lag_1ghz`` on the same build:

.. code-block:: text

   chain 7: length 1604, measured 1604 and 1604, 11230 shifts, 0 output mismatches, 16 snapshots, 0 flop mismatches
   scan check: PASS
   four-state: 132 init cycles, 16 of 16 descriptors out, 1670 core samples, 179 register samples, 0 unknown, 0 register errors
   TARGET clk_skew_ss_ps 50.6 <=80 PASS
   TARGET clk_insertion_ss_ps 277.4 <=350 PASS
   TARGET clk_skew_ff_ps 69.9 <=80 PASS
   TARGET clk_insertion_ff_ps 215.2 <=350 PASS
   TARGET reg_clk_skew_ss_ps 0.8 <=80 PASS
   TARGET reg_clk_insertion_ss_ps 64.4 <=350 PASS
   TARGET reg_clk_skew_ff_ps 0.8 <=80 PASS
   TARGET reg_clk_insertion_ff_ps 36.8 <=350 PASS
   TARGET hold_buffer_area_pct 2.35 <10.0 PASS
   TARGET slvt_cell_pct 7.85 <=32.0 PASS
   TARGET cells 55306 42500..57500 PASS
   TARGET reserved_track_shapes 0 0 PASS
   TARGET start_utilization_pct 53.03 53+-2 PASS
   LEF check: passed

Every chain shifts (eight chains, 11,307 scan flops), no control output is unknown after reset on the routed
netlist, and the abstract, built from this database by ``make check_lef``, passed its check. The abstract and the
timing views are named after the configuration; the hand-off with the module name ``thirlmere_lag`` in a folder of
its own belongs to the grade's release.

The early check and both modes' placement checks passed on the stitched database (``make ci_grade``), and the
mutant survivors are 9 and 97, as in the block.

Open
----

- No die-area goal is locked yet. The grade's netlist is frozen here (record T2 and the README); 27,530.9 um2 is
  the figure for the goal.
- The clk skew at FF, 69.9 ps, is the target nearest its limit.
- The hand-off views of the grade, ``--release`` and the grade's place in ``make signoff`` as a released
  configuration are the next release's work. ``make signoff`` already builds and signs off the grade.
