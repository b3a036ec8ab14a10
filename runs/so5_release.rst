SO5: release 1.0
================

The release run, on commit ``ba18969``, in a clean clone with an empty build folder:

#. ``make signoff THREADS=8`` rebuilt the block from its sources to GDS, ran the whole sign-off command (``-j 8``)
   and then the project's own checks, in 32 minutes.
#. ``signoff run signoff/thirlmere_lag.toml --record -j 8`` on the same build wrote ``runs/signoff.csv`` again, in
   23 minutes. The file came out unchanged, since every recorded figure equals SO3's at its recorded precision. The
   command takes ``--record`` and ``--release`` only in runs of their own.
#. ``signoff run signoff/thirlmere_lag.toml --release -j 8`` on the same build, in 24 minutes.
#. ``make handoff`` had built the views on the way, since ``make check_lef`` in step 1 needs the abstract.
   ``make clock_report margin_report`` regenerated ``doc/clock_report.rst`` and the margin tables on this build.

The first and the release run ended with::

    SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the recording run with the same verdict, its ``record`` check not applicable while it writes the record. The
release run had nothing open (no pending file, no extra bench). From the release run::

    PASS  goals        4 of 4 items passed
      die_area_um2: 27432 (at most 27450)
    PASS  faults       3 of 3 items passed
    PASS  mutants      2 of 2 items passed
      survivor 9 (all): rtl/enq_engine.sv:88: bit 3 of '9'd2 << last_bank' stuck at 0
      survivor 97 (control): rtl/free_list.sv:137: the value after 'if (core_reset) begin' stuck at 1
    PASS  record       21 of 21 items passed

The project's own checks in step 1::

    scan check: PASS                 (8 chains, 82 and 1,602 or 1,603 flops, no mismatch)
    four-state check: PASS           (0 unknown, 0 register errors)
    TARGET clk_skew_ss_ps 52.9 <=80 PASS
    TARGET clk_skew_ff_ps 46.5 <=80 PASS
    TARGET clk_insertion_ss_ps 276.3 <=350 PASS
    TARGET hold_buffer_area_pct 2.47 <10.0 PASS
    TARGET slvt_cell_pct 9.61 <=32.0 PASS
    TARGET reserved_track_shapes 0 0 PASS
    TARGET start_utilization_pct 53.05 53+-2 PASS
    LEF check: passed

.. list-table::
   :header-rows: 1

   * - figure
     - SO4
     - SO5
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
     - 156.93 mW
     - 156.93 mW
   * - die area
     - 27,432 um2
     - 27,432 um2
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - design's own faults caught
     - 3 of 3
     - 3 of 3

The power moved in its fourth decimal because the testbench changed between the two runs (run B4); no layout
input changed, and the margin tables of ``make margin_report`` equal those of run M1.

The hand-off views in ``build/thirlmere_lag/handoff/``: ``thirlmere_lag.gds`` (81 MB), ``thirlmere_lag.lef`` (101
kB, 308 signal pins, VDD and VSS on 26 M9 and 60 or 61 M8 straps, M1 to M6 obstructed, M7 obstructed in 1,054
strips that leave the reserved tracks open), ``thirlmere_lag_ss.lib`` and ``thirlmere_lag_ff.lib``,
``thirlmere_lag.v`` and ``thirlmere_lag_physical.v``, ``thirlmere_lag_ss.spef`` and ``thirlmere_lag_ff.spef``,
``thirlmere_lag_func.sdc`` and ``thirlmere_lag_shift.sdc``.

Every timing, clock, power and IR figure rests on the abstract, typical-only SRAM views and the assumed macro
latencies, and is an estimate. Antenna rules do not exist in the kit, and DRC ran on the command's sample of
windows. Mutants 9 and 97 stay survivors of the sign-off check; ``make bench_checks`` catches mutant 9 with a bound
assertion and ``make proof_release_buffer`` proves mutant 97 equivalent (runs B2, B3), both in CI.
