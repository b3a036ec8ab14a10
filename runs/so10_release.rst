SO10: release 1.3, make signoff of the four configurations and the status ECO's release run
===========================================================================================

``make signoff THREADS=8`` on a clean clone of commit ``3dc635f``, with ``build/`` a link to an empty folder. It
rebuilt the block from its sources to GDS, the recovery ECO from the block's final database, the status ECO from the
recovered database and the patched synthesis, and the derivative from its sources. It then ran the whole sign-off
command on the block, the recovery, the status ECO and the derivative in turn, each followed by the project's own
checks of its layout (``make layout_checks``: scan shift through every chain and four-state outputs on the routed
netlist, ``make check_targets``, and ``make check_lef``, which builds the hand-off views first). Before the status
configuration it checked the committed list of the ECO's new clock-tree cells and proved the ECO's netlist equal to
the patched synthesis (``make status_equiv``), and after it read hold at the new ends with the sign-off parasitics
(``make status_new_paths``). It took 8,681 s (145 minutes) and exited 0. Later commits change documents and records,
and ``0932637`` puts the stage's two legalisation steps into one procedure, after which ``make status_eco`` rebuilt
the same DEF (``3e4dfc2c...``).

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF sha256
     - same as
   * - block, release 1.0
     - ``ad5f77ba...``
     - runs SO5, SO7, SO8 and SO9
   * - recovery ECO, release 1.1
     - ``db4fca54...``
     - runs SO7, SO8 and SO9
   * - derivative, release 1.2
     - ``b06e852a...``
     - runs Q2, SO8 and SO9
   * - status ECO, release 1.3
     - ``3e4dfc2c...``
     - run E2

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_recovery: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_status: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_q64: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The status configuration's checks of the change, from its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  slack        39 of 39 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  bench        16 of 16 items passed, 751 s
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1251 s
           note: survivor 9 (all): .../thirlmere_lag_status/src/rtl/enq_engine.sv:88: bit 3 of '9'd2 << last_bank' ...
           note: survivor 97 (control): .../thirlmere_lag_status/src/rtl/free_list.sv:137: the value after ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 240 s
   PASS  record       21 of 21 items passed, 0 s

(the times are from the start of the run, with the other checks beside them). The faults are the block's two RTL
faults, planted through the patched copy, and the ECO fault that hangs the flags' gate on the read-data gate's
output. The record check compared the figures that the ``--record`` run of E2 wrote, and every one matched.

The project's own checks passed on all four layouts. On the status ECO:

.. code-block:: text

   chain list: 8 chains, 11307 scan flops, all in the netlist
   scan check: PASS
   four-state: 132 init cycles, 16 of 16 descriptors out, 1670 core samples, 179 register samples, 0 unknown, 0 register errors
   TARGET clk_skew_ss_ps 58.6 <=80 PASS
   TARGET clk_insertion_ss_ps 282.2 <=350 PASS
   TARGET clk_skew_ff_ps 46.5 <=80 PASS
   TARGET clk_insertion_ff_ps 195.8 <=350 PASS
   TARGET hold_buffer_area_pct 1.01 <10.0 PASS
   TARGET slvt_cell_pct 9.90 <=32.0 PASS
   TARGET cells 53778 42500..57500 PASS
   TARGET reserved_track_shapes 0 0 PASS
   TARGET start_utilization_pct 53.05 53+-2 PASS
   LEF check: passed
   equivalence: exit 0
   new paths: 29 ends, worst hold 15.57 ps, limit 4 ps

The block's, the recovery's and the derivative's figures are those of run SO9. Their record checks passed on
``runs/signoff.csv``, so none of them moved.

Release run of the status ECO
-----------------------------

``signoff run signoff/thirlmere_lag_status.toml --release -j 8`` on the same build (1,611 s, 27 minutes), where any
open item fails and the release bars apply:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 863 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  gatesim      24 of 24 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 270 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS thirlmere_lag_status: 31 passed; not applicable: antenna, rebuilt, levels

Its report has ``release`` true. Every other check passed as in the make signoff run. The status ECO is released as
release 1.3, commit ``3dc635f``.

``signoff run signoff/thirlmere_lag_status.toml --record -j 8`` on the same build (1,457 s, 24 minutes) gave
``SIGNOFF PASS thirlmere_lag_status: 30 passed; not applicable: antenna, rebuilt, levels, record``. The record check
wrote its 19 figures to ``runs/signoff.csv`` instead of comparing them, and the file came out byte for byte as
committed after run E2, so it is not committed again. The other configurations' figures were not recorded again,
since none moved.

``make handoff LAYOUT_STAGE=status`` on the same build exited 0 with nothing to rebuild, since ``make check_lef``
in the make signoff run had built the views. They are in ``build/thirlmere_lag/status/handoff/``: GDS, LEF,
netlists, SS and FF Liberty and SPEF, and the func and shift SDC, all under the design name ``thirlmere_lag``.
