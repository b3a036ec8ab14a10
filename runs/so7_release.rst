SO7: release 1.1
================

The release run, on commit ``d4ff8f0``, in a clean clone with an empty build folder:

#. ``make signoff THREADS=8`` rebuilt the 1.0 block from its sources to GDS and the recovery ECO from its final
   database, ran the whole sign-off command (``-j 8``) on ``signoff/thirlmere_lag.toml`` and on
   ``signoff/thirlmere_lag_recovery.toml``, and the project's own checks on both layouts, in 66 minutes.
#. ``signoff run signoff/thirlmere_lag_recovery.toml --release -j 8`` on the same build, in 33 minutes.
#. ``signoff run signoff/thirlmere_lag_recovery.toml --record -j 8`` on the same build, in 32 minutes.
   ``runs/signoff.csv`` came out unchanged. Its recovery rows had been written by run SO6, the first whole run of
   that configuration, on the same layout.
#. ``make handoff LAYOUT_STAGE=recovery`` had built the 1.1 views on the way, since the LEF check in step 1 needs
   the abstract. ``make clock_report readme_picture LAYOUT_STAGE=recovery`` regenerated ``doc/clock_report.rst``
   and the README's picture, and ``make margin_report power_classes hold_gap LAYOUT_STAGE=recovery`` the tables
   that record E1 and the integration notes quote, each the same as on the working build of E1 and SO6.

The rebuilt 1.0 final DEF has sha256 ``ad5f77ba...`` and the recovery DEF ``db4fca54...``, as in the working build
of E1 and SO6. The runs ended with::

    SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS thirlmere_lag_recovery: 31 passed; not applicable: antenna, rebuilt, levels

and the release run, with nothing open (no pending file, no extra bench), with the same verdict as the second line.
The recording run gave it too, its ``record`` check not applicable while it writes the record.

From the recovery configuration's run in step 1, and the faults, goals and mutants of the release run::

    PASS  frozen       7 of 7 items passed, 205 s
            note: placement: frozen.except allows 1683 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 749 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=8471.7 ... power_mw=156.91 period_ns=1.111 setup_slack_ns=0.037542
      hold_slack_ns=0.003919 ...

    goals: cell_area_um2 8471.7 (at most 8598.4), power_mw 156.91 (at most 156.93), die_area_um2 27432
      (at most 27450), bench figures as in 1.0
    faults: startup_pop caught by bench:run/test=startup, flowlet_bypass caught by bench:run/test=flowlet,
      recovery_margin caught by slack:hold/func/SS: -0.028048 ns (at least 0), scan_in[1] to
      u_queue_seq.g_order[2].slot[21][1]$_DFF_P_/SI; 187 of 25239 endpoints miss, by 2.625 ns in all
    mutants: 29 of 30 caught (1 other proved equivalent), 19 of 20 in control logic; survivors 9 and 97 as in 1.0

The project's own checks on the 1.1 layout in step 1::

    chain list: 8 chains, 11298 scan flops, all in the netlist
    scan check: PASS                 (chains of 82 and 1,602 or 1,603 flops, no mismatch)
    four-state check: PASS           (0 unknown, 0 register errors)
    TARGET clk_skew_ss_ps 52.9 <=80 PASS
    TARGET clk_skew_ff_ps 46.5 <=80 PASS
    TARGET clk_insertion_ss_ps 276.3 <=350 PASS
    TARGET hold_buffer_area_pct 1.01 <10.0 PASS
    TARGET slvt_cell_pct 9.92 <=32.0 PASS
    TARGET cells 53675 42500..57500 PASS
    TARGET reserved_track_shapes 0 0 PASS
    TARGET start_utilization_pct 53.05 53+-2 PASS
    LEF check: passed

The scan-shift simulation runs without cell delays, so it shows that every chain is still connected where a hop
lost its buffer. Shifting at FF is the sign-off hold check in mode ``shift`` at FF, +3.9 ps. The checks on the 1.0
layout gave the figures of SO5 again.

Before and after
----------------

Sign-off figures of both configurations in step 1, and the flow's own where named. Every timing, power and IR
figure rests on the abstract, typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``thirlmere_lag``)
     - 1.1 (``thirlmere_lag_recovery``)
   * - placed cells, fill and taps aside
     - 55,358
     - 53,675
   * - cell area (um2)
     - 8,598.35
     - 8,471.72
   * - hold buffers, flop to flop scan input
     - 1,932
     - 356
   * - hold buffers, input to flop
     - 621
     - 564
   * - hold buffers, input to flop scan input
     - 11
     - 8
   * - hold buffers, flop to flop
     - 33
     - 0
   * - hold buffers, flop to 64x64 register file
     - 14
     - 0
   * - hold buffers, all (share of cell area)
     - 2,611 (2.47%)
     - 928 (1.01%)
   * - worst hold, ``func`` SS / FF (ps)
     - +19.9 / +4.2
     - +15.3 / +3.9
   * - worst hold, ``shift`` SS / FF (ps)
     - +19.9 / +4.2
     - +15.3 / +3.9
   * - worst hold at TT, both modes (ps)
     - +8.8
     - +8.8
   * - worst setup, ``func`` SS (ps)
     - +38.1
     - +37.5
   * - worst setup, ``shift`` SS (ps)
     - +913.8
     - +913.8
   * - power at TT, workload (mW)
     - 156.934
     - 156.905
   * - of which hold buffers (mW)
     - 0.196
     - 0.166
   * - static IR drop, worse rail
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - cells removed, added, moved, resized (frozen check)
     - n/a
     - 1,683, 0, 0, 0
   * - nets routed again (frozen check)
     - n/a
     - 3,347

The classes of the hold buffers are those of ``make margin_report`` on each layout (class of the worst FF path
through each buffer). The worst hold at FF of 1.1 is the scan hop from
``u_queue_manager.u_queue_state.g_queue[25].descriptor[2]`` into the scan input of
``u_queue_manager.u_deq_engine.candidate_desc[14]``, which lost its two hold buffers in series (``hold8809`` and
``hold10327``, in rounds 2 and 1) and keeps 3.9 ps at sign-off in both modes. The recovery stage read 5.5 ps there
after routing, 1.6 ps more, within the gap of up to 2 ps between the two timers on such paths (record E1).

The two DEFs, read side by side, have the same PINS, SPECIALNETS, DIEAREA and BLOCKAGES sections and the same
routes on all 1,059 nets marked ``USE CLOCK``. The recovery DEF has 3,208 more fill and decap cells in the sites
that the buffers left. Power fell by 0.029 mW, since the hold buffers took 0.196 mW of the 156.934 mW.

After the release commit
------------------------

Release 1.1 is commit ``d4ff8f0``. The commits after it change no input of the 1.0 flow or of the sign-off
configurations:

- ``b1a3cf8`` moves the table writer of the margin report and the power classes into ``scripts/text_table.tcl``, and
  their tables of the 1.1 layout came out byte for byte the same.
- ``706ad05`` and ``ecb84b0`` add and correct a note in ``tools/README.rst``.
- ``8017f1e`` adds these documents, the clock report and picture of the 1.1 layout, and three Makefile lines:
  ``make hold_gap`` no longer hides a failing table behind a pipe, a comment names the database under check, and
  ``make test`` also validates the recovery configuration.
- ``a99787e`` moves the two-mode session that the recovery stage and ``make hold_gap`` both set up into
  ``flow/lib/mode_scenes.tcl``, and ``752160d`` keeps each removed buffer's loads in one place. Both change the
  recovery script, so the ECO fault's patch follows. Rerun on the working build after each, the recovery DEF
  (``db4fca54...``), netlist, removed list, ``removed.tsv``, ``kept.tsv`` and summary equal SO7's byte for byte.
  After ``a99787e`` also ``make hold_gap`` gave SO7's session slacks and table, and the patched stage still gave
  -27.8 ps of hold at FF. No whole sign-off run was repeated on these commits.

What was not run
----------------

- The faults check of the ECO configuration rebuilds the recovery with a margin of -30 ps, which gave hold of
  -27.8 ps in the stage's own timing, and must fail the slack check. The 1.0 configuration's clock-tree fault is
  not in the ECO configuration, since the ECO never rebuilds the tree. Its frozen clock tree stands in for it.
- No TT-corner judgement inside the recovery stage. Sign-off's TT hold is unchanged at +8.8 ps.
