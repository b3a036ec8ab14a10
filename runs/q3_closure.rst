Q3 and Q4: sign-off of the 64-queue derivative
==============================================

Two whole runs of the sign-off command on ``signoff/thirlmere_lag_q64.toml``, both on the layout of run Q2
(final DEF sha256 ``b06e852a...``), eight cores, about 40 minutes each. Q3 ran on the tree of commit ``84008d8``
before ``tb/pending`` had rows for the derivative. Q4 ran with ``--record`` at commit ``fff429d``, and its figures
are in ``runs/signoff.csv`` since commit ``3ee4860``.

Q3
--

Every layout, timing, power, equivalence and structure check passed at the first run: slack (39 items), clocks,
electrical, sdc, constrained, exceptions, routing, DRC, LVS, IR, power, grid, placement, equivalence of both
netlists to the RTL, crossings and the outline goal. What failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=startup: BENCH FAIL 3293000 ns cycle 2961 test startup: scenario: the flowlet left link 3 during start-up
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=startup: fails from seed1, seed2, seed3, ones
           fail final/test=startup: fails from seed1, seed2, seed3, ones
   FAIL  faults       2 of 3 items passed
           fail startup_pop: no item of bench:run/test=startup went from pass to fail
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for thirlmere_lag_q64

Causes:

- The start-up run of the locked bench fails at 8 queues on the RTL and on both netlists, at the same cycle. The
  bench finds the queue count from the QUANTUM words that hold their reset value. At 8 queues the first read
  ends the search, at 4 queues it takes four, so at 8 queues link 3's first start-up return (cycle 118) comes
  before ``run_startup`` restarts ``mac_startup_at``. Start-up then ends at cycle 2925, while the scenario's
  window runs to 3005. The flowlet's move at cycle 2961 is one the reference model makes too, and the design's
  outputs matched the model throughout, so the fault is in the bench's timing, not in the design (run Q1's
  record). The bench and its model are locked.
- Coverage and mutants are measured only when every run passes with no mutant on, so neither could run.
- The start-up fault's patch can no longer turn the start-up run from pass to fail. At 8 queues its pops of an
  empty credit-order FIFO show in the flowlet run, as a ``CREDIT_ERROR_COUNT`` of 0x3c against 0.
- The derivative had no row in ``runs/signoff.csv`` yet.

Fixes (commit ``fff429d``): ``tb/pending`` narrows the locked row to the derivative's start-up run on the RTL
and the netlists and its coverage and mutant checks, each with its reason, and the derivative's start-up fault
names the flowlet run. Q4 then wrote the record.

Q4
--

.. code-block:: text

   PASS  faults       3 of 3 items passed, 163 s
   SIGNOFF OPEN thirlmere_lag_q64 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Worst slack by mode and corner (ps, estimates)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +24.5
     - +286.6
     - +378.5
     - +11.1
     - +7.3
     - +1.7
   * - ``shift``
     - +885.7
     - +964.7
     - +1,006.8
     - +11.1
     - +7.3
     - +1.7

.. list-table:: Q3 and Q4 against the block's release 1.1 (run SO7)
   :header-rows: 1

   * - figure
     - block 1.1
     - derivative
   * - setup / hold worst slack
     - +37.5 / +3.9 ps
     - +24.5 / +1.7 ps
   * - power
     - 156.905 mW
     - 160.677 mW
   * - static IR drop
     - 1.43%
     - 1.66% (11.6 mV)
   * - cells placed after routing / cell area
     - 53,675 / 8,471.7 um2
     - 81,090 / 12,871.8 um2
   * - die
     - 27,432 um2
     - 34,508.7 um2 (goal 34,510)
   * - wire length
     - n/a
     - 562.9 mm
   * - clock slew at register pins (TT)
     - n/a
     - 27.3 ps

Standard cells draw 16.69 mW of the 160.68 mW: the rest is the macros' Liberty power and the specified macro power,
which the sign-off analysis adds together, as for the block. ``make margin_report power_classes
DESIGN=thirlmere_lag_q64`` splits Q4's per-instance power table:

.. code-block:: text

   class                 cells   internal  switching  leakage  liberty  specified  total
   fakeram7_256x34       8       19.390    0.009      1.031    20.431   12.000     32.431
   fakeregfile_128x64    8       38.742    0.010      1.031    39.782   16.000     55.782
   fakeregfile_64x64     8       38.743    0.004      1.031    39.778   16.000     55.778
   flops                 17391   6.929     0.167      0.009    7.106    0.000      7.106
   clock-tree buffers    1253    2.193     3.532      0.004    5.729    0.000      5.729
   clock gates           337     0.421     0.222      0.015    0.658    0.000      0.658
   hold buffers          1517    0.125     0.032      0.000    0.157    0.000      0.157
   other logic           60592   0.732     2.228      0.075    3.036    0.000      3.036
   fill, decap and taps  88391   0.000     0.000      0.000    0.000    0.000      0.000
   all                   169505  107.275   6.205      3.197    116.677  44.000     160.677

Of the 1,517 hold buffers, 921 (68.7 um2) sit on scan hops and 586 (51.0 um2) behind inputs. The margin report
counts 621 of the scan-hop buffers as margin only: their paths would meet hold without them. Every timing, power
and IR figure rests on the abstract, typical-only SRAM views and is an estimate.

Hold is the thinnest margin: +1.7 ps at FF, against the block's +3.9 ps. The derivative's repairs before routing
pad only the ends that miss their 5 ps margin, and the post-route repair runs only when an end is under 0 ps, so
an end can be left with less than the post-route repair's 2 ps. No ECO was run for it, since every end meets the
sign-off bar with the 10 ps hold uncertainty already inside the constraints.

Not measured: the derivative's coverage and mutants, for the reason above. The block's coverage and mutants, on
the same RTL at 4 queues, pass in every CI run and in its sign-off.
