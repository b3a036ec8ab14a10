SO14: release 1.4, make signoff of the five configurations and the grade's release run
======================================================================================

``make signoff THREADS=8`` on a clean clone of commit ``fc2fac8`` in ``/var/cache``, with ``build/`` a link to an
empty folder and HOME unset. It rebuilt the block, the recovery ECO, the status ECO, the derivative and the 1 GHz
grade from their sources to GDS, ran the whole sign-off command on each configuration in turn, each followed by the
project's checks of its layout, and finished after 6,806 s (113 minutes) with no failed recipe in its log. The
candidate holds the grade's locked die-area goal (``d970853``), its split macro clock branch (``d5e36d7``, record
T3), the hand-off views under the module's name and the per-layout clock reports (``5413a12``), and the grade's
recorded figures (``eee7f64``). ``flow/lib/cts.tcl`` and ``flow/lib/handoff.tcl`` are read by every configuration,
so this run shows the released DEFs and verdicts again.

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF sha256
     - same as
   * - block, release 1.0
     - ``ad5f77ba...``
     - runs SO5 and SO7 to SO13
   * - recovery ECO, release 1.1
     - ``db4fca54...``
     - runs SO7 to SO13
   * - derivative, release 1.2
     - ``b06e852a...``
     - runs Q2, SO8 to SO13
   * - status ECO, release 1.3
     - ``3e4dfc2c...``
     - runs E2, SO10 and SO13
   * - 1 GHz grade, release 1.4
     - ``091c91fe...``
     - run T3

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS thirlmere_lag: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_recovery: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_status: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_q64: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The ``lock`` check had nothing to compare in this clone (``N/A lock: there is no ../shared/lock``), because the
clone was made outside the project's working area, where the locked files are not beside it. Every record check
passed (21 of 21 items each, the grade's against the row of ``eee7f64``), and every goal check passed, the grade's
die-area goal with 27,531 um2 of at most 27,540.

The project's checks passed on all five layouts: every chain shifts, no control output is unknown after reset (0
unknown in 1,670 core and 179 register samples each), no ``TARGET`` line failed, and every abstract passed the LEF
check. The recovery's removed list and the status ECO's changed list matched their layouts, the status ECO's
equivalence proof exited 0, and its new paths read as in SO10 (29 ends, worst hold 15.57 ps, limit 4 ps). The
grade's targets:

.. code-block:: text

   TARGET clk_skew_ss_ps 42.1 <=80 PASS
   TARGET clk_insertion_ss_ps 276.0 <=350 PASS
   TARGET clk_skew_ff_ps 39.7 <=80 PASS
   TARGET clk_insertion_ff_ps 184.7 <=350 PASS
   TARGET hold_buffer_area_pct 2.33 <10.0 PASS
   TARGET slvt_cell_pct 10.88 <=32.0 PASS
   TARGET cells 55469 42500..57500 PASS
   TARGET reserved_track_shapes 0 0 PASS
   TARGET start_utilization_pct 53.03 53+-2 PASS

Release run of the grade
------------------------

The remaining steps ran on the same build folder from a second clone of ``fc2fac8``, placed beside the locked files
so that the lock is compared, with HOME unset:

.. code-block:: text

   signoff lock                                                  LOCK PASS
   signoff run signoff/thirlmere_lag_1ghz.toml --release -j 8    881 s
     PASS  lock         3 of 3 items passed, 0 s
     PASS  goals        4 of 4 items passed, 0 s
     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS thirlmere_lag_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/thirlmere_lag_1ghz.toml --record -j 8     910 s, SIGNOFF PASS (29 passed;
                                                                 not applicable: frozen, antenna, rebuilt, levels, record)
   make handoff DESIGN=thirlmere_lag_1ghz                         39 s, exit 0
   make check_lef DESIGN=thirlmere_lag_1ghz                       LEF check: passed

Nothing was open in the release run. Its ``report.json`` was replaced by the ``--record`` run's before it was read,
so this record gives its log. The ``--record`` run wrote the same 19 figures as
``eee7f64``, so ``runs/signoff.csv`` did not change.

``make handoff`` found the views already built by ``make check_lef`` within ``make signoff``, all but the GDS. In
the second clone the GDS merge script was dated after the grade's build, so make merged the GDS again from the same
final DEF and copied it into the folder. A third merge of that DEF differed from it only in the 1,148 bytes of the
GDS records' time stamps. ``build/thirlmere_lag_1ghz/handoff/`` holds ``thirlmere_lag.gds``, ``.lef``, ``.v``,
``_physical.v``, ``_ss.lib``, ``_ff.lib`` (libraries ``thirlmere_lag_ss`` and ``thirlmere_lag_ff``),
``_ss.spef``, ``_ff.spef``, ``_func.sdc`` and ``_shift.sdc``, every design name in them ``thirlmere_lag``. The LEF
check passed on the abstract: MACRO 202.716 x 135.81 um, 308 signal pins, 26 M9 and 61 M8 straps a net, and 1,056
open channels on the reserved M7 tracks.

Figures of the grade
--------------------

From the release run and ``make check_targets``. Timing, clock, power and IR rest on the abstract, typical-only SRAM
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - limit or goal
   * - setup at SS, ``func``
     - +51.1 ps, ``time_base.prescale[0]`` to ``window_wrapped``
     - 0
   * - hold at FF / SS, both modes
     - +5.8 / +21.1 ps, ``reg_addr[9]`` into the register port's request register
     - 0
   * - clk skew / insertion, SS
     - 42.1 / 276.0 ps
     - 80 / 350 ps
   * - clk skew / insertion, FF
     - 39.7 / 184.7 ps
     - 80 / 350 ps
   * - power at the workload (TT)
     - 173.76 mW, of which macros 159.73 mW
     - none
   * - static IR drop, VSS and VDD
     - 1.61% and 1.58%
     - 3%
   * - cells at synthesis / after routing
     - 48,668 / 55,469
     - 100,000 / 42,500 to 57,500
   * - cell area
     - 8,591.8 um2
     - none
   * - die area
     - 27,531 um2
     - at most 27,540 um2
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 85% / 70%

Clock reports
-------------

On the same build, ``make clock_report`` wrote the reports of all four released layouts and of the grade again, each
naming its database and commit ``fc2fac8``: ``doc/clock_report.rst`` (1.1, recovery database),
``doc/clock_report_q64.rst`` (1.2), ``doc/clock_report_status.rst`` (1.3, new) and ``doc/clock_report_1ghz.rst``
(1.4, new). The 1.1 and derivative reports differ from their earlier versions in their title, wording and commit
only. The generated files were copied into the repository unchanged. The first pass
of the reports named ``fc2fac8-dirty``, because the old reports had been deleted to make them anew, so they were
made again with ``COMMIT=fc2fac8``.

Not done
--------

- The ``lock`` check did not run inside ``make signoff`` in this clone, as above. It ran and passed in ``signoff
  lock`` and in the grade's release run on the same build.
- Coverage, mutants and faults of the grade run in ``make signoff`` and the release run only, as for 1.3.

After the release
-----------------

``04743b5`` rewrote the tree stage's group branch in ``flow/lib/cts.tcl`` without changing what it builds. It was
not signed off again. Rebuilt from it in the working build, the tree stages of the block (``e13fd811...``) and the
derivative (``76d8d498...``) gave the same DEFs as before at four threads, and the grade's at eight threads gave the
same tap-sizing log and a database that left the later stages unchanged (final DEF ``091c91fe...``).
