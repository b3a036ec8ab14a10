SO17: sign-off of the three layouts with the block's quarter buffers
=====================================================================

Record SO16 left the layouts with the slot claim and lane short of sign-off: the block's whole run failed the clean
run of the fault check of its clock plan (tree-stage FF skew estimate 85.0 ps against 80), the grade's 57,548
routed cells missed the project's bound of 57,500, and the derivative had no whole run. Two commits change the flow,
and nothing else: no RTL, constraints or locked file.

- ``4663bfc``: the block's clock plan (``flow/thirlmere_lag/clock.tcl``) takes the quarter buffers of the macro
  branch that the derivative and the grade already set: a ``BUFx16f_ASAP7_75t_L`` for each quarter of the macro
  field carries the register files' taps, the descriptor banks' taps stay on the root, and the taps get three
  sizing rounds. The derivative and the grade take the plan from the block's file, so their effective settings are
  unchanged. The grade's hold repair before routing pads only the ends that miss the margin, as the derivative's
  has since 1.2 (specification, section Hold repair of the derivative).
- ``ef5f4b9``: the post-route hold repair pads as the plan's repair before routing does. On the derivative's layout
  of ``4663bfc`` (the same DEF as SO16's, ``60cd2c73...``), routing left one end at -0.4 ps of hold, and the
  repair, which padded ends under its 2 ps margin and not only the one that missed, added 1,612 hold buffers: 84,063 routed cells against the
  project's bound of 83,950 (73,000 plus 15%). The derivative's whole run with ``--record`` on that layout passed
  (SIGNOFF PASS, 29 passed, 4,074 s), but its project checks failed on the cell count, so that layout was set
  aside. With the change the repair adds one buffer and the derivative has 82,452 routed cells. The block's and
  the grade's routes end with no hold miss, so their repair stage adds nothing and their DEFs are unchanged.

All builds ran at eight threads. A clean clone with HOME unset built the three layouts from synthesis at
``4663bfc`` and then again at ``ef5f4b9``, and its final DEFs equal those of the work build byte for byte: block
``e625cf6a...`` and grade ``98337741...`` at both commits, derivative ``60cd2c73...`` at ``4663bfc`` and
``8a02dcfa...`` at ``ef5f4b9``. Each configuration then had a whole sign-off run with ``--record`` in the work
build, one at a time, followed by the project's checks of its layout (``make layout_checks LAYOUT_STAGE=final``):
the block and the grade at ``4663bfc``, the derivative at ``ef5f4b9``. Every timing, clock, power and IR figure
rests on the abstract, typical-only SRAM views and is an estimate.

Clock plan of the block
-----------------------

``make check_clock_tree`` on the block's new clock-tree database, the clean run of the sign-off command's fault
``macro_tap_latency``::

   TARGET clk_skew_ss_ps 28.7 <=80 PASS
   TARGET clk_skew_ff_ps 58.6 <=80 PASS
   TARGET clk_insertion_ff_ps 214.1 <=350 PASS

against 54.2 and 85.0 ps of skew at SS and FF on the layout of ``37eabec``. The tap-sizing rounds bring the worst
macro offset from the flop mean to 41.0 ps on the global-route parasitics. On the routed layout the descriptor
banks' counted arrival lies 23.1 to 33.3 ps after the flop mean at FF (44 to 59 ps on the layout of ``37eabec``),
and the routed skew falls to 42.7 ps at SS and 41.1 ps at FF (``doc/clock_report.rst``). In the whole run the fault
check now passes its clean run and the fault itself fails the check::

   macro_tap_latency the command exited with 2 and printed 'clock tree target failed: clk_skew_ff_ps'

Hold repair of the grade
------------------------

The grade's repair at the global-route stage padded 2,710 hold buffers when it also padded ends that met the 5 ps
margin. Padding only the ends that miss it leaves 1,286, the hold-buffer share of the cell area falls from 2.49% to
1.16%, and the routed cells from 57,548 to 56,134. After routing no end missed hold, so the post-route repair did not
run. Hold at FF in sign-off is +3.3 ps (+4.1 ps before), on the scan path from the flowlet decision's link
register to an event counter's scan input.

Runs
----

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - block
     - ``--record`` in the work build at ``4663bfc``
     - SIGNOFF PASS, 29 passed, record written, 2,303 s; scan shift, four-state, targets and LEF check pass
   * - block
     - ``make check_clock_tree`` on the clock-tree database at ``4663bfc``
     - pass: clk skew 28.7 ps at SS and 58.6 ps at FF
   * - grade
     - ``--record`` in the work build at ``4663bfc``
     - SIGNOFF PASS, 29 passed, record written, 2,337 s; scan shift, four-state, targets and LEF check pass
   * - derivative
     - ``--record`` in the work build at ``4663bfc`` (DEF ``60cd2c73...``)
     - SIGNOFF PASS, 29 passed, record written, 4,074 s; scan shift, four-state and LEF check pass, and of the
       targets all but the cell count (84,063 routed cells against the project's bound of 83,950); set aside
   * - derivative
     - ``--record`` in the work build at ``ef5f4b9`` (DEF ``8a02dcfa...``)
     - SIGNOFF PASS, 29 passed, record written over the first run's, 3,732 s; scan shift, four-state, targets and
       LEF check pass

Last lines of the three runs (excerpts of the sign-off logs)::

   SIGNOFF PASS thirlmere_lag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS thirlmere_lag_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS thirlmere_lag_q64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - block, SO16
     - block, SO17
     - grade, SO16
     - grade, SO17
     - derivative, SO17
   * - setup at SS (ps)
     - +56.5
     - +22.9
     - +24.1
     - +27.9
     - +34.9
   * - hold at FF / SS (ps)
     - +4.1 / +19.0
     - +4.9 / +20.8
     - +4.1 / +20.6
     - +3.3 / +17.0
     - +3.2 / +13.8
   * - clk skew SS / FF, routed (ps)
     - 43.5 / 65.4
     - 42.7 / 41.1
     - 45.2 / 38.9
     - 43.6 / 40.2
     - 49.3 / 39.4
   * - clk insertion SS / FF (ps)
     - 269.4 / 213.2
     - 270.4 / 188.0
     - 278.5 / 190.1
     - 279.0 / 191.6
     - 298.2 / 200.9
   * - hold-buffer share of area
     - 2.36%
     - 2.32%
     - 2.49%
     - 1.16%
     - 0.91%
   * - SLVT share of cells
     - 11.57%
     - 9.55%
     - 6.84%
     - 7.04%
     - 9.48%
   * - static IR drop, worse rail
     - 1.43%
     - 1.43%
     - 1.72%
     - 1.71%
     - 1.45%
   * - power at TT, workload (mW)
     - 157.39
     - 157.32
     - 174.11
     - 174.08
     - 160.92
   * - cells synthesized / routed
     - 49,320 / 56,570
     - 49,320 / 56,536
     - 50,313 / 57,548
     - 50,313 / 56,134
     - 74,228 / 82,452
   * - cell area (um2)
     - 8,745.1
     - 8,734.7
     - 8,830.8
     - 8,714.7
     - 13,175.3
   * - idle-link latency (cycles)
     - 8
     - 8
     - 8
     - 8
     - 8
   * - mutants all / control
     - 27/30, 18/20
     - 27/30, 18/20
     - 27/30, 18/20
     - 27/30, 18/20
     - 27/30, 17/20
   * - coverage lines / branches
     - 99.73% / 99.28%
     - 99.72% / 99.28%
     - n/a
     - 99.72% / 99.28%
     - 99.72% / 98.91%

The block's worst setup path is now the flowlet decision's link register into the carry of event counter 27 (+22.9
ps at SS), a path class that has set the derivative's and the 1.5 block's worst slack before; the time base's path
that was worst on the layout of ``37eabec`` (+56.5 ps) moved with the new clock arrivals. The grade's worst setup path
runs from a free-list bank's prefetch count into another bank's list count (+27.9 ps), inside the free list's refill logic
near the cone of review P2; it meets the 1,000 ps period. The derivative's worst setup path is the time base's prescaler into ``window_wrapped``
(+34.9 ps). The worst hold paths at FF are input ports: the register port's write data in the block (+4.9 ps) and
``in_data[136]`` into the input stage in the derivative (+3.2 ps); the grade's is the scan path above (+3.3 ps).

Mutants 12, 19 and 21 survive in all three, 91 (4 queues) or 92 and 102 (8 queues) of the mark-age logic, and 98,
which ``make proof_release_buffer`` covers, as in SO16. The derivative's control draw catches 17 of 20 (bar 70%).
The 8-queue bench's runs took 56.1 s in the first derivative run and 71.9 s in the second, which ran beside CI.

Release bars of the block
-------------------------

The clean clone, brought to ``28550e9`` (which adds only documents, pictures, clock reports and the recorded
figures to ``ef5f4b9``, so its layouts stayed up to date), ran the block's whole sign-off with ``--release`` with
HOME unset, alone on the machine: 2,006 s, and the record check found the 21 figures equal to ``runs/signoff.csv``::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI
--

``.ci/run`` ran on a clean clone of ``ef5f4b9`` with HOME unset, at a lower priority beside the derivative's second
sign-off run, and passed after 2,190 s (run C17)::

   CI gates took 2190 s

Not done
--------

- ``make signoff`` on a clean clone, and the derivative's and the grade's release runs. So none of the three layouts
  is a release, and 1.5 (``7ad3ad9``) stays the block's release.
- The hand-off views were built only by the project's LEF check in ``make layout_checks``; no release carries them.
