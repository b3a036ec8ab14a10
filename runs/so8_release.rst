SO8: make signoff of the three configurations, and the derivative's release bars
================================================================================

``make signoff THREADS=8`` on a clean clone of commit ``3ee4860``, with ``build/`` a link to an empty folder. It
rebuilt the block from its sources to GDS, the recovery ECO from the block's final database and the derivative
from its sources, then ran the whole sign-off command on ``signoff/thirlmere_lag.toml``,
``signoff/thirlmere_lag_recovery.toml`` and ``signoff/thirlmere_lag_q64.toml`` in turn, each followed by the
project's own checks of its layout (``make layout_checks``: scan shift through every chain and four-state outputs
on the routed netlist, ``make check_targets``, and ``make check_lef``, which builds the hand-off views first).
Later commits change only documents, records, comments, the generated clock report and ``make drr_path``.

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF sha256
     - same as
   * - block, release 1.0
     - ``ad5f77ba...``
     - run SO5 and SO7
   * - recovery ECO, release 1.1
     - ``db4fca54...``
     - run SO7
   * - derivative
     - ``b06e852a...``
     - run Q2, signed off in Q3 and Q4

The block's RTL now reads the queue count from a define, absent here. Its synthesis gave the netlist of release
1.1 byte for byte, and the sign-off equivalence and rtl checks of the block's configuration passed on it, so the
changed RTL is proved equal to the released netlists.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_recovery: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF OPEN thirlmere_lag_q64 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels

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

The derivative's open items are those of run Q4, all from the locked testbench's start-up run at 8 queues
(``tb/pending``, record ``q3_closure.rst``); its record check passed on the figures that Q4 wrote, and its three
faults were caught. The whole command took 111 minutes, and ``make signoff`` exited 1 because the derivative's
verdict is not SIGNOFF PASS, as the target requires.

The project's own checks passed on all three layouts. On the derivative:

.. code-block:: text

   chain list: 8 chains, 17387 scan flops, all in the netlist
   scan check: PASS
   four-state: 132 init cycles, 16 of 16 descriptors out, 1670 core samples, 179 register samples, 0 unknown, 0 register errors
   TARGET clk_skew_ss_ps 63.6 <=80 PASS
   TARGET clk_insertion_ss_ps 301.8 <=350 PASS
   TARGET hold_buffer_area_pct 0.94 <10.0 PASS
   TARGET slvt_cell_pct 6.72 <=32.0 PASS
   TARGET cells 81090 62050..83950 PASS
   TARGET reserved_track_shapes 0 0 PASS
   TARGET start_utilization_pct 53.01 53+-2 PASS
   LEF check: passed

The block's and the recovery's targets, scan, four-state and LEF checks gave the figures of run SO7. The hand-off
views of the derivative (GDS, LEF, Liberty at SS and FF, netlist with and without physical cells, SPEF at SS and
FF, SDC of ``func`` and ``shift``) were built into ``build/thirlmere_lag_q64/handoff/`` by ``make check_lef``
within this run, as ``make handoff DESIGN=thirlmere_lag_q64`` builds them.

Release bars
------------

``signoff run signoff/thirlmere_lag_q64.toml --release`` on the same build (34 minutes), where an open item fails:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  bench        15 of 16 items passed
   FAIL  gatesim      22 of 24 items passed
   SIGNOFF FAIL thirlmere_lag_q64 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels

The four are the open items of the start-up run, and nothing else failed, so the derivative is not released.
The figures were first recorded in run Q4 on the same layout, and SO8's record check matched them. A further
``signoff run signoff/thirlmere_lag_q64.toml --record`` on the SO8 build (34 minutes) gave SIGNOFF OPEN with the
same open items and left ``runs/signoff.csv`` unchanged. Release 1.1 (run SO7) stays the signed-off release.

Every timing, clock, power and IR figure rests on the abstract, typical-only SRAM views and the assumed macro clock
latencies, and is an estimate.
