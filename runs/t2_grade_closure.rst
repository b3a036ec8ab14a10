T2: closing the 1 GHz grade's failing cones
============================================

Record T1 lists 748 endpoints in 21 cones that fail when the released 1.3 routing is timed at 1,000 ps. This record
covers the one attempt that the grade needed, aimed at that whole list: the patched sources synthesized for the real
clock and implemented in full with the block's flow, RTL frozen. Configuration ``thirlmere_lag_1ghz`` at commit
``ce6fe86`` (the constraints' comments moved in ``5fde18b``, after which the rebuilt final DEF was the same,
``521cead7...``), eight threads.

Cause
-----

The 1.3 netlist was mapped and sized for 1,111 ps. Its worst paths at 1,000 ps are the ones that the plan review
expected: a queue's occupancy through the DRR pick and the deficit adder into ``deficit_count`` (16 cells,
-74.1 ps), the decision's link through the counter select and a 32-bit increment into an event counter (17 cells,
-73.6 ps), and the flowlet RAM row through the decision into the link load and the enqueue clock-gate enables
(12 to 15 cells, -54 to -66 ps). None of these is long in cells. They are slow because their adders, increments and
selects were built from RVT cells with the drive that 1,111 ps asked for, and the placement repair, the tree and
routing had all worked against 1,111 ps.

Fix
---

Synthesis maps the sources against the grade's functional constraints, so the deficit adder, the pick's selects,
the counter increments and the time base's arithmetic are built for 1,000 ps (SLVT share at synthesis 6.55% to
9.86%, 771 cells more). The block's flow then repairs against 1,000 ps at placement, after the tree, at global
route and after routing, with the block's floorplan, clock structure and scan. No setting of the block's flow was
changed for the grade.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 at 1,000 ps
     - grade, placed (stitched)
     - grade, routed (layout tool)
     - grade, sign-off (SO11, SO12)
   * - failing endpoints
     - 748 in 21 cones
     - 0
     - 0
     - 0
   * - WNS at SS
     - -74.1 ps
     - +9.7 ps
     - +16.8 ps
     - +24.0 ps
   * - TNS at SS
     - -22,532.4 ps
     - 0
     - 0
     - 0
   * - hold at FF
     - +3.9 ps (1.3 sign-off)
     - n/a (before hold repair)
     - +6.2 ps
     - +6.4 ps
   * - hold buffers, share of cell area
     - 1.01%
     - n/a
     - 2.35% (2,488 buffers)
     - n/a
   * - SLVT share of cells
     - 9.90%
     - n/a
     - 7.85%
     - n/a
   * - cell area
     - 8,483.55 um2
     - n/a
     - n/a
     - 8,583.8 um2
   * - clk skew at SS and FF
     - 58.6 and 46.5 ps
     - n/a
     - 50.6 and 69.9 ps
     - n/a

The routed figures are the repair stage's and ``make check_targets``; the sign-off column is the sign-off command's.
The first routing is the one that run SO11 signed off, so there is no ECO stage for the grade.

The cones nearest to failing on the routed database, under 50 ps on the sign-off run's parasitics (``make
cone_timing CONE_LIMIT=50``), are the same units as in T1, each with at least 23.9 ps:

.. code-block:: text

   setup endpoints at SS under 50 ps: 281 in 8 cones; parasitics SO12's SS.spef
   WNS 23.9 ps, TNS 0.0 ps
   u_reg_file.g_counter[*].count[*]                            flop   43  23.9  u_flowlet_decide.c3_link[1], 14
   u_queue_manager.u_queue_state.g_queue[*].deficit_count[*]   flop  185  25.7  ...g_queue[14].occupancy[2], 13
   u_queue_seq.g_queue[*].deferred[*]                          flop    5  26.2  u_queue_seq.g_queue[18].deferred[7], 9
   u_queue_manager.u_free_list.g_bank[*].list_count[*]         flop    8  29.2  ...g_bank[0].prefetch_count[1], 14
   u_queue_manager.u_queue_state.g_queue[*].occupancy[*]       flop   33  30.2  u_queue_manager.u_link_arbiter.last_pick[1], 15
   u_link_load.occupancy[*]                                    flop    3  41.1  u_flowlet_table.g_ram[5].u_ram.u_memory, 11
   u_flowlet_decide.event_forced                               flop    1  44.7  u_flowlet_table.g_ram[5].u_ram.u_memory, 12
   u_link_load.best_link[*]                                    flop    3  46.1  u_link_load.occupancy[51], 10

No clock-gate enable is among them: the worst, a queue state gate, has 44.3 ps on the layout tool's extraction.

Hold and threshold voltage
--------------------------

Hold at FF was read after the repair stage (+6.2 ps by the layout tool, input to flop) and at sign-off (+6.4 ps,
``reg_wdata[27]`` into the register port's request register, in both modes). Both are above 1.3's +3.9 ps. The
hold buffers are 2.35% of the cell area, against the 10% limit, most of them on scan inputs (1,791) and on inputs
(584), as in the block. SLVT ends at 7.85% of the cells against the 32% limit, below the synthesis's 9.86%, because
the 597 tree buffers are LVT and the 2,488 hold buffers RVT.

What was not needed
-------------------

The other means that the plan lists were not used, because no cone was left to aim them at: threshold-voltage swaps
on the cones, placement that groups each link's queue state beside its scheduler, and useful skew. No cone went to
``tb/pending``, and no RTL change is called for. The nearest figure to a limit is the clk skew at FF, 69.9 ps of
80 ps, which 1.3 had at 46.5 ps. The clock report of ``make check_targets`` gives its ends: the earliest flop at
145.3 ps and the clock pin of descriptor bank 3 at 125.2 ps, which counts as 215.2 ps with the bank's assumed 90 ps
of internal latency. The banks' taps come 10 to 20 ps later at FF than in the block (there the latest counted at
195.8 ps). The tree stage sizes each tap for both corners at once, in two rounds on global-route parasitics, and its
log shows the worst tap offset falling from 70.5 to 59.8 ps in the grade against 62.2 to 43.7 ps in the block, so
two rounds leave the grade's banks further from the flops' mean. The tree is the block's, and a later change to it
should start from these figures.

Netlist freeze
--------------

The grade's synthesis is final. Its netlist is the one of commit ``5fde18b`` (the same as ``ce6fe86``'s, sha256
``1842eb9e...``): 48,692 cells, of which 48,668 standard cells and 24 macros, 7,094.8 um2 of standard cells by LEF
footprint, and an outline of 202.716 x 135.810 um at 3:2 and 53%, a die area of 27,530.9 um2 (sign-off reads
27,531). That die area is the figure for the grade's die-area goal. A later change to this netlist needs a reason
from a report, a review or a failing test.
