SO15: sign-off of the three mended layouts and the block's release 1.5
======================================================================

The block, the derivative and the grade were laid out afresh from the mended sources (record F2) at eight threads in
the work build, and each configuration then had a whole sign-off run with ``--record`` there, which writes its
figures into ``runs/signoff.csv``. ``make signoff THREADS=8`` then ran on a clean clone of commit ``7ad3ad9`` beside
the locked files, with HOME unset, and the block's release run followed on the same build. Every timing, clock,
power and IR figure rests on the abstract, typical-only SRAM views and is an estimate.

The machine was restarted while the derivative's record run with the quarter buffers was under way, and both build
folders were lost. Both were rebuilt from synthesis with ``make gds THREADS=8``: the work build's derivative at
``c3fdec4``, and the clone's three layouts at ``c3fdec4`` in a build folder that had been emptied. All three final
DEFs came out the same byte for byte as before the restart: block ``1f3a2911...``, derivative ``9a142d92...``,
grade ``fac0719e...``. Commit ``7ad3ad9`` adds only the derivative's recorded figures to ``c3fdec4``, so ``make
signoff`` on the clone found the three layouts up to date and ran the sign-off command and the project's checks on
them.

Runs
----

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - build
     - verdict
   * - block
     - ``--record``
     - work build of ``c912452``'s sources and flow
     - SIGNOFF PASS, 29 passed, record written
   * - block
     - ``make signoff``
     - clean clone of ``c912452``
     - SIGNOFF PASS, 30 passed (lock and record included); scan shift, four-state, targets and LEF check pass
   * - derivative, block's clock plan
     - ``--record``
     - work build of ``c912452``
     - SIGNOFF FAIL, 28 passed: faults (the clean run of the tree-stage skew check failed)
   * - derivative, quarter buffers
     - ``--record``
     - work build of ``27210af``
     - not finished: the machine was restarted during the run
   * - derivative, quarter buffers
     - ``--record``
     - work build rebuilt at ``c3fdec4``
     - SIGNOFF PASS, 29 passed, record written (``7ad3ad9``)
   * - grade
     - ``--record``
     - work build of ``c912452``'s sources and flow
     - SIGNOFF PASS, 29 passed, record written
   * - grade
     - whole run on the clean clone's build
     - clone brought to ``c3fdec4``
     - not known: the result was lost with the restart
   * - all three
     - ``make signoff``
     - clean clone of ``7ad3ad9``, layouts built in it at ``c3fdec4``
     - SIGNOFF PASS on each, 30 passed (lock included, record 21 of 21); scan shift, four-state, targets and LEF
       check pass on each layout; exit 0 after 8,865 s
   * - block
     - ``--release``
     - the clone's build, after ``make signoff``
     - SIGNOFF PASS, 30 passed, release true, nothing open; 2,289 s

Last lines of the three runs of ``make signoff`` and of the block's release run, and the derivative's slack
and IR items (excerpts of the sign-off logs and of its report)::

   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_q64: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS thirlmere_lag: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   setup/func/SS  0.0208 ns, u_flowlet_decide.c3_link[0]$_SDFF_PP0_/QN to u_reg_file.g_counter[30].count[31]$_SDFF_PP0_/D
   hold/func/FF   0.001485 ns, u_queue_seq.g_queue[33].sent[4]$_SDFF_PP0_/QN to u_queue_seq.g_order[6].slot[22][0]$_DFF_P_/SI
   drop/VDD       1.413 % (at most 3), 9.89 mV at macro_clock_tap_22 (160.92, 120.15)
   drop/VSS       1.4307 % (at most 3), 10 mV at u_queue_manager.g_memory[4].u_link_ram.u_macro (112.292, 15.192)

The record check of the clone's run compared the 21 recorded figures of each configuration with
``runs/signoff.csv`` and found them equal, so the figures below are those of the clean clone as well.

The derivative's tree
---------------------

The fault ``macro_tap_latency`` rebuilds the tree stage with a faulty tap plan and expects ``make
check_clock_tree`` to fail, which needs the clean tree stage to pass it. On the mended derivative with the block's
plan it did not::

   TARGET clk_skew_ss_ps 42.7 <=80 PASS
   TARGET clk_skew_ff_ps 87.5 <=80 FAIL

The clock report of that layout put the descriptor banks 40.4 to 58.4 ps after the flops' mean at FF, and the
routed skew at FF was 69.1 ps (49.3 at release 1.2). This is the case of the grade in record T3: the root's one wire
to all the taps takes as long at FF as at SS. The derivative now takes the grade's plan, a BUFx16f buffer for each
quarter of the macro field carrying the register files' taps, the banks on the root, and three tap-sizing rounds.

.. list-table::
   :header-rows: 1

   * - clk skew (ps)
     - block's plan
     - quarter buffers
   * - tree stage, SS / FF
     - 42.7 / 87.5
     - 37.7 / 57.0
   * - routed, SS / FF
     - 48.3 / 69.1
     - 52.6 / 39.0

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - derivative
     - grade
   * - setup at SS (ps)
     - +30.5
     - +20.8
     - +36.6
   * - hold at FF / SS (ps)
     - +5.7 / +21.1
     - +1.5 / +13.7
     - +4.5 / +20.7
   * - IR drop VDD / VSS
     - 1.43% / 1.65%
     - 1.41% / 1.43%
     - 1.58% / 1.65%
   * - power (mW)
     - 156.86
     - 160.74
     - 174.13
   * - cells synthesized / after routing
     - 48,569 / 55,717
     - 73,692 / 81,636
     - 49,779 / 56,884
   * - cell area (um2)
     - 8,686.7
     - 13,038.9
     - 8,766.6
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.71% / 99.23%
     - 99.71% / 98.84%
     - 99.71% / 99.23%

The worst setup path of the block runs from the pick register to an event counter, and the grade's from the time
base's prescaler, as at 1.4; the derivative's runs from the flowlet decision's link register to an event counter.
Hold at FF is thinnest on the register port's write data against its port budget in the block and the grade, and in
the derivative on a scan shift path from a queue's send count to an order slot's scan input, which the func mode
times too. Against 1.3 and 1.4 the block loses 7.0 ps of setup and the grade 14.5 ps, and against 1.2 the derivative
loses 3.7 ps. The derivative's worst path, read cell by cell in this run's report, is the link register's select
into the carry chain of a 32-bit event counter, outside the mended logic; the block's and the grade's paths were not
read cell by cell in this run, and the loss was not traced further.

Not done: the release runs (``--release``) of the derivative and the grade. The hand-off views of all three were
written by ``make handoff`` in the clone's build during the project's checks. ``make model`` ran in record F2, and
the models have not changed since. ``.ci/run`` on a clean clone of ``7ad3ad9`` with HOME unset exited 0 after
1,976 s; it started while the grade's layout checks of ``make signoff`` were still running.
