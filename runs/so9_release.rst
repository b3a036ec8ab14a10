SO9: release 1.2, make signoff of the three configurations and the derivative's release run
============================================================================================

``make signoff THREADS=8`` on a clean clone of commit ``977546a``, with ``build/`` a link to an empty folder and
HOME set to an empty folder. It rebuilt the block from its sources to GDS, the recovery ECO from the block's final
database and the derivative from its sources, then ran the whole sign-off command on
``signoff/thirlmere_lag.toml``, ``signoff/thirlmere_lag_recovery.toml`` and ``signoff/thirlmere_lag_q64.toml`` in
turn, each followed by the project's own checks of its layout (``make layout_checks``: scan shift through every
chain and four-state outputs on the routed netlist, ``make check_targets``, and ``make check_lef``, which builds
the hand-off views first). It took 7,309 s (122 minutes) and exited 0. Commit ``977546a`` holds the mended
start-up run and the flowlet run's departure sweep (run B5); later commits change only documents, records and the
tools notes.

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF sha256
     - same as
   * - block, release 1.0
     - ``ad5f77ba...``
     - runs SO5, SO7 and SO8
   * - recovery ECO, release 1.1
     - ``db4fca54...``
     - runs SO7 and SO8
   * - derivative
     - ``b06e852a...``
     - runs Q2 and SO8

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_recovery: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_q64: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative's RTL checks, from its report:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 709 s
   PASS  coverage     3 of 3 items passed, 1347 s
   PASS  gatesim      24 of 24 items passed, 1960 s
   PASS  mutants      2 of 2 items passed, 2207 s
           note: survivor 9 (all): rtl/enq_engine.sv:88: bit 3 of '9'd2 << last_bank' stuck at 0, ...
           note: survivor 97 (control): rtl/free_list.sv:137: the value after 'if (core_reset) begin' stuck at 1, ...
   PASS  faults       3 of 3 items passed, 162 s
   PASS  record       21 of 21 items passed, 0 s

(the times are from the start of the run, with the other checks beside them). The start-up fault is caught by
``bench:run/test=startup`` again.

.. list-table::
   :header-rows: 1

   * - figure
     - block 1.0
     - recovery 1.1
     - derivative
   * - setup / hold worst slack (ps)
     - +38.1 / +4.2
     - +37.5 / +3.9
     - +24.5 / +1.7
   * - power (mW)
     - 156.934
     - 156.905
     - 160.677
   * - static IR drop
     - 1.43%
     - 1.43%
     - 1.66%
   * - cells placed after routing / cell area (um2)
     - 55,358 / 8,598.35
     - 53,675 / 8,471.72
     - 81,090 / 12,871.81
   * - coverage, lines / branches
     - 99.70% / 99.59%
     - 99.70% / 99.59%
     - 99.70% / 99.59%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The block's and the recovery's figures are those of runs SO7 and SO8, and their record checks passed on
``runs/signoff.csv``, so no recorded figure of theirs moved and neither was recorded again. The mended bench
changed no bench figure: those come from the workload and latency runs. Only ``bench_max_cycles`` of the 4-queue
configurations moved, from 116,411 to 130,341 cycles with the flowlet run's new part (the derivative's stays at
140,818, from another run), and it is not recorded.

The project's own checks passed on all three layouts, with the figures of run SO8. On the derivative:

.. code-block:: text

   chain list: 8 chains, 17387 scan flops, all in the netlist
   scan check: PASS
   four-state: 132 init cycles, 16 of 16 descriptors out, 1670 core samples, 179 register samples, 0 unknown, 0 register errors
   TARGET clk_skew_ss_ps 63.6 <=80 PASS
   TARGET clk_insertion_ss_ps 301.8 <=350 PASS
   TARGET clk_skew_ff_ps 49.3 <=80 PASS
   TARGET clk_insertion_ff_ps 209.2 <=350 PASS
   TARGET hold_buffer_area_pct 0.94 <10.0 PASS
   TARGET slvt_cell_pct 6.72 <=32.0 PASS
   TARGET cells 81090 62050..83950 PASS
   TARGET reserved_track_shapes 0 0 PASS
   TARGET start_utilization_pct 53.01 53+-2 PASS
   LEF check: passed

Release run of the derivative
-----------------------------

``signoff run signoff/thirlmere_lag_q64.toml --release -j 8`` on the same build (2,322 s, 39 minutes), where any
open item fails and the release bars apply:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 1872 s
   PASS  mutants      2 of 2 items passed, 2132 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 170 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS thirlmere_lag_q64: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report has ``release`` true and nothing not run. Every other check passed as in the make signoff run, with the
same figures but the simulation time. The derivative is released as release 1.2, commit ``977546a``.

``signoff run signoff/thirlmere_lag_q64.toml --record -j 8`` on the same build (2,510 s, 42 minutes) gave
``SIGNOFF PASS thirlmere_lag_q64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``; the record
check wrote its 19 figures to ``runs/signoff.csv`` instead of comparing them, and the file came out byte for byte as
committed (the figures first recorded in run Q4), so it is not committed again. The block's and the recovery's
figures were not recorded again, since none moved.

``make handoff DESIGN=thirlmere_lag_q64`` on the same build exited 0 with nothing to rebuild: ``make check_lef``
had built the views from ``build/thirlmere_lag_q64/final/final.odb`` within the make signoff run, and their inputs
had not changed. ``build/thirlmere_lag_q64/handoff/`` holds ``thirlmere_lag_q64.gds``, ``.lef``, ``.v``,
``_physical.v``, ``_ss.lib``, ``_ff.lib``, ``_ss.spef``, ``_ff.spef``, ``_func.sdc`` and ``_shift.sdc``; none is
committed. The LEF's MACRO, the Liberty cell, the netlist's module, the SPEF's design, the SDC's
``current_design`` and the GDS top cell are all ``thirlmere_lag``, as in the block's views (integration notes).

Every timing, clock, power and IR figure rests on the abstract, typical-only SRAM views and the assumed macro clock
latencies, and is an estimate.
