SO13: make signoff of the five configurations with the 1 GHz grade
==================================================================

``make signoff THREADS=8`` on a clean clone of commit ``4dada9e``, with ``build/`` a link to an empty folder and
HOME unset. It rebuilt the block, the recovery ECO, the status ECO, the derivative and the 1 GHz grade from their
sources to GDS, then ran the whole sign-off command on each configuration in turn, each followed by the project's
checks of its layout. It took 6,905 s (115 minutes) and exited 0. The grade joined ``make signoff`` in ``f9ad8e0``,
and ``3082078`` added the functional constraints to every layout stage's inputs. The Makefile is read by the
released configurations' builds, so this run shows their verdicts again as well as their DEFs.

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF sha256
     - same as
   * - block, release 1.0
     - ``ad5f77ba...``
     - runs SO5 and SO7 to SO10
   * - recovery ECO, release 1.1
     - ``db4fca54...``
     - runs SO7 to SO10
   * - derivative, release 1.2
     - ``b06e852a...``
     - runs Q2, SO8 to SO10
   * - status ECO, release 1.3
     - ``3e4dfc2c...``
     - runs E2 and SO10
   * - 1 GHz grade
     - ``521cead7...``
     - runs SO11 and SO12

An earlier clean clone, of ``7cfbd84`` (the grade's configuration, constraints and make targets in place, before
``3082078``), rebuilt the four released DEFs with the same sums (``make gds recovery status_eco`` and ``make gds
DESIGN=thirlmere_lag_q64``, eight threads, 6.4 and 6 minutes).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_recovery: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_status: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_q64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's ``record`` check compared its figures with the row that SO12 wrote (21 of 21 within 2%): setup +24.0 ps
at SS, hold +6.4 ps at FF, 173.73 mW, 8,583.8 um2 of cells, die 27,531 um2, IR drop 2.07%. The status
configuration's new-path check read the same as in SO10 (29 ends, worst hold 15.57 ps, limit 4 ps).

The project's checks passed on all five layouts (scan shift, four-state outputs, targets, LEF abstract). On the
grade, the targets read as in record SO11:

.. code-block:: text

   TARGET clk_skew_ss_ps 50.6 <=80 PASS
   TARGET clk_skew_ff_ps 69.9 <=80 PASS
   TARGET clk_insertion_ss_ps 277.4 <=350 PASS
   TARGET clk_insertion_ff_ps 215.2 <=350 PASS
   TARGET hold_buffer_area_pct 2.35 <10.0 PASS
   TARGET slvt_cell_pct 7.85 <=32.0 PASS
   TARGET start_utilization_pct 53.03 53+-2 PASS
   TARGET reserved_track_shapes 0 0 PASS

Not run here: the grade's ``--release`` run and hand-off views, which belong to its release.
