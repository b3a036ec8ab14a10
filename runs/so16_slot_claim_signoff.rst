SO16: sign-off of the layouts with the slot claim and lane
==========================================================

The block, the derivative and the grade were laid out afresh from the sources with the slot claim and lane (record
F3) at eight threads, first in the work build and then in a clean clone of ``37eabec`` with HOME unset. The three
final DEFs of the clone equal those of the work build byte for byte: block ``8fec2c4a...``, derivative
``60cd2c73...``, grade ``cf3f6eb7...``. The clone was then brought to ``9bf28d4``, which changes only the bench
patch, the pictures and the clock reports, so the layouts stayed up to date, and the whole sign-off command ran on
one configuration at a time with ``--record``, followed by the project's checks of its layout (``make layout_checks
LAYOUT_STAGE=final``). The sign-off command refuses ``--release`` together with ``--record``, and there was no time
for release runs after the record runs. Every timing, clock, power and IR figure rests on the abstract,
typical-only SRAM views and is an estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
   * - block
     - ``--record`` on the clean clone at ``9bf28d4``
     - SIGNOFF FAIL, 28 passed, failed: faults; record written; scan shift, four-state, targets and LEF check pass
   * - grade
     - ``--record`` on the clean clone at ``9bf28d4``
     - SIGNOFF PASS, 29 passed, record written, 2,080 s; scan shift, four-state and LEF check pass, and of the
       targets all but the cell count (57,548 routed cells against the project's bound of 57,500)
   * - derivative
     - none
     - not run in this session; only the timing checks of the sign-off command ran on its work build (all pass)

The block fails one check, and only through the clean run of a fault. The fault ``macro_tap_latency`` plants a
macro tap that ignores the macros' internal latency and expects the tree-stage clock check (``make
check_clock_tree``, on the CTS database with estimated parasitics) to fail. The sign-off command first runs that
command without the fault, and on this layout it already fails there::

   TARGET clk_skew_ss_ps 54.2 <=80 PASS
   TARGET clk_skew_ff_ps 85.0 <=80 FAIL
   error macro_tap_latency: the command fails without the fault

The routed tree meets the target (skew 65.4 ps at FF and 43.5 ps at SS, the sign-off command's clock checks pass),
but the estimate of the tree stage does not, so the check of the clock plan has lost its clean reference on this
layout. In 1.5 the derivative's tree stage failed the same way (87.5 ps) and took the grade's quarter buffers for
its register-file taps. The block's clock plan was not changed in this session, so the block is not signed off.

Figures
-------

Block, against 1.5 (run SO15):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (SO15)
     - layout of ``37eabec`` (SO16)
   * - setup at SS (ps)
     - +30.5
     - +56.5
   * - hold at FF / SS (ps)
     - +5.7 / +21.1
     - +4.1 / +19.0
   * - clk skew SS / FF, routed (ps)
     - 51.0 / 46.6
     - 43.5 / 65.4
   * - clk insertion SS / FF (ps)
     - 273.5 / 194.8
     - 269.4 / 213.2
   * - hold-buffer share of area
     - 2.24%
     - 2.36%
   * - SLVT share of cells
     - 7.77%
     - 11.57%
   * - static IR drop VDD / VSS
     - 1.43% / 1.65%
     - 1.43% / 1.43%
   * - power at TT, workload (mW)
     - 156.86
     - 157.39
   * - cells synthesized / routed
     - 48,569 / 55,717
     - 49,320 / 56,570
   * - cell area (um2)
     - 8,686.7
     - 8,745.1
   * - idle-link latency (cycles)
     - 8
     - 8
   * - mutants all / control
     - 26/30, 18/20
     - 27/30, 18/20
   * - coverage lines / branches
     - 99.71% / 99.23%
     - 99.73% / 99.28%

The grade: setup +24.1 ps at SS (``pick_link[0]`` into the carry of event counter 12), hold +4.1 ps at FF and
+20.6 ps at SS on the register port's write data, skew 45.2 / 38.9 ps and insertion 278.5 / 190.1 ps at SS / FF,
IR 1.72%, 174.11 mW, 50,313 cells synthesized and 57,548 routed, 8,830.8 um2, idle-link latency 8, mutants 27/30
and 18/20. The derivative's whole run was started after the grade's and stopped unfinished, since it could not end
before the work had to land.

The worst setup path of the block is in the time base (``prescale[0]`` to ``window_wrapped``, +56.5 ps at SS), and
its worst hold path is the register port's address input at FF (+4.1 ps). The new path from the enqueue's bank
choice through the prefetch refill to the slot count (review P2) is not among the worst paths of any layout.

The grade's verdict line and the block's::

   SIGNOFF PASS thirlmere_lag_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL thirlmere_lag (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

CI
--

``.ci/run`` ran on a clean clone of ``9bf28d4`` with HOME unset, beside the block's sign-off run, and failed after
2,382 s in the block's gates at ``equiv_bad``, the bad input of the equivalence check::

   swapped _051750_ from AND2x2 to OR2x2
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 790 s
   changed gate gave exit 2, not 1

The netlist's first AND2x2, which the script swapped, lies in a register loop of the new netlist, and the proof
of a difference needs a relation between registers that the check did not find within its budget. The same target
in the work build gave exit 2 again. ``3b6b0d8`` takes the first AND2x2 in the data cone of the output register
``deq_valid`` instead, and on the same clone brought to ``3b6b0d8``::

   swapped _053752_ in the cone of \u_queue_manager.u_deq_engine.deq_valid$_SDFF_PP0_ from AND2x2 to OR2x2
   Verdict: NOT-EQUIVALENT (exit 1)

Every gate of ``make ci`` after ``equiv_bad`` then passed there (exit 0), and the derivative's and the grade's gates
had passed in the first run. A whole ``.ci/run`` on the final commit did not run in this session.
