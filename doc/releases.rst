Thirlmere-LAG releases
======================

A release is named by its commit. It is a commit on which ``make signoff`` from a clean checkout passed, followed by
``signoff run --release`` of the released configuration on the same build with nothing open. At ``fc2fac8``,
``make signoff`` rebuilds the layouts of 1.0 to 1.4 byte for byte, and run SO14 found the final DEFs of 1.0, 1.1, the
derivative and 1.3 at sha256 ``ad5f77ba...``, ``db4fca54...``, ``b06e852a...`` and ``3e4dfc2c...``, as first built.
The final DEFs of 1.5 (run SO15) are at ``1f3a2911...`` (block), ``9a142d92...`` (derivative) and ``fac0719e...``
(grade).

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 20 30

   * - release
     - commit
     - configuration
     - release run
     - record
   * - 1.0
     - ``ba18969``
     - ``thirlmere_lag``
     - SO5
     - ``runs/so5_release.rst``
   * - 1.1
     - ``d4ff8f0``
     - ``thirlmere_lag_recovery``
     - SO7 (ECO run E1)
     - ``runs/so7_release.rst``, ``runs/e1_recovery.rst``
   * - 1.2
     - ``977546a``
     - ``thirlmere_lag_q64``
     - SO9
     - ``runs/so9_release.rst``
   * - 1.3
     - ``3dc635f``
     - ``thirlmere_lag_status``
     - SO10 (ECO run E2)
     - ``runs/so10_release.rst``, ``runs/e2_status_eco.rst``
   * - 1.4
     - ``fc2fac8``
     - ``thirlmere_lag_1ghz``
     - SO14 (runs T1 to T3)
     - ``runs/so14_release.rst``, ``runs/t3_grade_skew.rst``
   * - 1.5
     - ``7ad3ad9``
     - ``thirlmere_lag``
     - SO15
     - ``runs/so15_mend_signoff.rst``, ``runs/f2_order_mend.rst``

Every timing, clock, power and IR figure below rests on the abstract, typical-only SRAM views and the assumed macro
clock latencies, and is an estimate.

1.0, the block's first layout
-----------------------------

The released layout is that of run R4, first signed off by the whole sign-off command in run SO3 at commit
``ad8453f``. Run SO4 rebuilt it byte for byte and passed the release bars, and run SO5 did the same on ``ba18969``,
with ``--record`` and the hand-off views on the same build.

Figures of SO5: setup +38.1 ps, hold +4.2 ps at FF, static IR 1.43%, 156.934 mW, die 27,432 um2, mutants 29 of 30
(19 of 20 in control logic), and the design's three faults caught.

Open at 1.0:

- Mutants 9 (a bit of the bank choice) and 97 (the reset value of a release-buffer entry) survive the sign-off
  check within its bars. ``make bench_checks`` catches 9 with a bound assertion, and ``make proof_release_buffer``
  proves 97 equivalent (runs B2, B3).
- Hold at FF is met at the ports and on scan hops by 2,611 hold buffers (2.47% of cell area), about two thirds of
  which the routed wires do not need (run M1).
- The IR analysis adds the specified macro power on top of the macros' Liberty power, so the drop is pessimistic.
- A register request held high through ``reg_rst_n`` is served again after the release. The specification states
  this, and testbench run ``resets`` checks it.

1.1, hold-buffer recovery
-------------------------

A scripted ECO on the 1.0 final database (``make recovery``, run E1) judges each hold buffer on extracted wires at
SS and FF in ``func`` and ``shift`` and removes it only where every path through it keeps 4 ps of hold. It removed
1,683 of the 2,611 buffers and routed again only the nets that changed. The configuration freezes logic, pins, pin
order, outline, clock tree and placement against the 1.0 DEF, with the removed buffers listed, and asks for less
cell area and no more power than 1.0. Run SO6 was its first whole sign-off. In run SO7 on ``d4ff8f0`` ``make
signoff`` rebuilt 1.0 and the ECO and passed both configurations, and the release run, ``--record`` and ``make
handoff LAYOUT_STAGE=recovery`` followed on the same build.

Figures of SO7: setup +37.5 ps, hold +3.9 ps at FF and +15.3 ps at SS, 928 hold buffers (1.01%), 8,471.72 um2 of
cells, 156.905 mW, IR 1.43%. Split by class (run SO6, ``make power_classes``), the macros took 144.0 mW, of which
44.0 mW was the specified macro power added to their Liberty power, and the standard cells 12.9 mW (flops 5.5 mW,
clock-tree buffers 4.1 mW, clock gates 0.4 mW, hold buffers 0.2 mW, other logic 2.8 mW).

Open at 1.1:

- Hold at FF fell to +3.9 ps, on a scan hop that lost its two hold buffers. 39 of the buffers kept drive the input
  port buffers, which the router does not let the ECO remove.
- The ECO keeps the 1.0 flow, whose tree and global-route stages insert the unneeded buffers. A later full build
  would change the global-route stage's hold repair (record E1).
- Mutants 9 and 97 and the IR pessimism as in 1.0.

1.2, the 64-queue derivative
----------------------------

``thirlmere_lag_q64`` builds the block's RTL with ``THIRLMERE_QUEUES_PER_LINK`` at 8 (4 when absent, so the block
rebuilds unchanged), with its own outline at 53% and 3:2, the block's macro order spread over the wider die, and
hold repair that pads only the ends that miss the margin. Its layout is that of run Q2. Run SO8 on ``3ee4860``
passed the block and the recovery, but the derivative stayed open on the testbench's start-up run, which at 8
queues judged the flowlet against an assumed window. Run B5 took the window from the observed start-up and gave the
derivative's two new surviving mutants a test. In run SO9 on ``977546a`` ``make signoff`` rebuilt all three layouts
byte for byte and passed all three configurations, and the derivative's release run, ``--record`` and ``make
handoff DESIGN=thirlmere_lag_q64`` followed on the same build. The block's and the recovery's figures did not move.

Figures of SO9 for the derivative: setup +24.5 ps, hold +1.7 ps at FF, skew 63.6 ps at SS, insertion 301.8 ps at
SS, IR 1.66%, 160.677 mW, 81,090 cells after routing, die 34,508.7 um2.

Open at 1.2:

- Hold at FF is +1.7 ps, the thinnest of the three layouts. No ECO was run on the derivative.
- The derivative's LEF macro, Liberty cell, netlist module and GDS top cell are named ``thirlmere_lag``, like the
  block's, so one chip library cannot hold both configurations without renaming one.
- Mutants 9 and 97 and the IR pessimism as in 1.0.

1.3, status flags
-----------------

``STATUS`` gains sticky error flags, ``unreachable`` in bit 1 and ``credit_error[l]`` in bits 15:8, so that software
finds an unreachable module or a misbehaving stack MAC with one read. The change is the patch set in ``eco/``, which
make applies to copies of the frozen RTL, reference model and testbench. It changes ``reg_file`` alone in the RTL:
nine flops behind a clock gate of their own, their set and clear, and the write decode and read mux of ``STATUS``.
The derivative is built from the unpatched RTL and is not changed.

1.1 held no spare cells, so the layout change is an all-layer ECO on the 1.1 final database (``make status_eco``, run
E2). It places the new cells in free sites beside ``reg_file``'s logic with every 1.1 cell locked, and joins each
flag's read term to the old read-mux output in an OR in front of its read-data flop, so no read-mux cell is replaced
or removed. The new gate hangs on the ungated net that feeds the read-data gate, and the nine flops go into chain 4, a
``clk`` chain. Hold is repaired on the new paths only, and only the changed nets are routed again. The session judges
the new paths at 6 ps of hold so that sign-off sees at least 4 ps, because the recovery's session read 5.5 ps on a
path where sign-off found 3.9 ps (run E1). The configuration freezes pins, pin order, outline, placement and clock
tree against the 1.1 DEF, with the new gate and flops listed, and checks equivalence against the synthesis of the
patched RTL. Run SO10 on ``3dc635f`` rebuilt 1.0, 1.1, the derivative and the ECO from a clean checkout and passed all
four configurations, and the release run, ``--record`` and ``make handoff LAYOUT_STAGE=status`` of the ECO followed on
the same build.

Figures of E2 and SO10: 103 cells added (9 flops, 1 clock gate, 92 logic cells, 1 hold buffer), none removed, moved or
resized, 215 nets routed again, chain 4 from 1,603 to 1,612 flops. Against 1.1: setup +37.5 ps (+37.5), hold +3.9 ps
at FF and +15.3 ps at SS (the same), hold on the new paths at least 15.6 ps at FF and 52.1 ps at SS, clk skew 58.6 ps
at SS (52.9) and 46.5 ps at FF (46.5), insertion 282.2 ps at SS (276.3) and 195.8 ps at FF (195.8), 156.913 mW
(156.905), 8,483.55 um2 of cells (8,471.72).

Open at 1.3:

- The flags exist only in the 1.3 layout. The 1.0 and 1.1 layouts and the derivative read 0 in those bits and ignore
  writes to ``STATUS``.
- The flags are now the latest flops at SS, 5.9 ps after the former latest, so the clk skew at SS rose by 5.7 ps.
- The status configuration's coverage and mutant checks run in ``make signoff`` and the release run, not in CI. No
  mutant of the sign-off draw fell in the flag logic. Five more hand faults in it (a flag that cannot clear, the
  decode at another address, either event missing from the gate enable, a read bit stuck at 0) were each caught by the
  patched testbench in scratch runs, and are not kept among the bad inputs.
- Mutants 9 and 97, hold at FF and the IR pessimism as in 1.1.

1.4, the 1 GHz speed grade
--------------------------

``thirlmere_lag_1ghz`` builds the 1.3 function, from the same patched copies of the frozen sources, in full at
1,000 ps: synthesis against its own constraints (``constraints/thirlmere_lag_1ghz/``, the block's with the core
period at 1,000 ps in both modes), its own outline at 53% and 3:2, and the block's flow. Timed at 1,000 ps, the 1.3
routing failed on 748 endpoints in 21 cones (run T1). The grade's synthesis and the block's flow closed every cone
in one attempt (T2), and its netlist is frozen at ``5fde18b`` (48,692 cells, die 27,530.9 um2), the figure behind its
die-area goal of at most 27,540 um2. Its first whole sign-off passed in SO12 and again in ``make signoff`` (SO13).

That layout had clk skew at FF of 69.9 ps against 80, because the descriptor banks' branch ran over one long wire
from the macro root that does not speed up at FF. The grade's clock plan now drives each quarter of the macro field
through a buffer of its own and keeps the banks on the root, which took the FF skew to 39.7 ps and setup to +51.1 ps
(run T3). The block's plan names no group buffer, and its DEFs are unchanged. Run SO14 on ``fc2fac8`` rebuilt
all five layouts from a clean checkout, the four released DEFs byte for byte, and passed all five configurations
with the project's checks on every layout. The grade's release run, ``--record`` and ``make handoff
DESIGN=thirlmere_lag_1ghz`` followed on the same build, from a second clone of the commit beside the locked files,
so that the release run compared the lock.

The hand-off views are written by ``make handoff DESIGN=thirlmere_lag_1ghz`` into ``build/thirlmere_lag_1ghz/handoff/``
under the module's name, ``thirlmere_lag.*``, because the grade replaces the block in a chip at 1 GHz.

Figures of SO14 for the grade: setup +51.1 ps, hold +5.8 ps at FF and +21.1 ps at SS, clk skew 42.1 / 39.7 ps and
insertion 276.0 / 184.7 ps at SS / FF, IR 1.61%, 173.76 mW (macros 159.73), 55,469 cells after routing, 8,591.8 um2
of cells, die 27,531 um2.

Open at 1.4:

- The grade's descriptor banks set both ends of its clk skew. Their offset from the flop mean moves by about 53 ps
  between SS and FF, since the assumed latency is the same at both corners, so a real macro view with a latency that
  scales by corner would change the balance (``doc/clock_report_1ghz.rst``).
- The grade's views and the block's share every file, library and design name, so a chip takes one set whole.
- ``TICK_DIV`` resets to 900 in the grade too, so software must write 1,000 for 1 us ticks at 1 GHz.
- The grade's coverage and mutant checks run in ``make signoff`` and the release run, not in CI, where the grade
  runs only to scan stitching with the early check.
- Mutants 9 and 97, hold at FF and the IR pessimism as in 1.3.

1.5, the order and latency mend
-------------------------------

1.5 mends five faults of the function that every layout from 1.0 to 1.4 carries (rows O1 to O5 of the design review,
record F2): the 12-bit sequence window wrapped behind deferred drains, a drain mark reached late made a queued packet
read as departed, links waiting for credit and discard bursts delayed an idle link beyond 10 cycles, and a read
completed across ``rst_n`` could return a changing word. The mend is the patch set ``eco/mend_*.patch``, applied
after the status patches of 1.3, so every 1.5 layout has the ``STATUS`` flags, the derivative included. The block,
the derivative and the grade were laid out afresh from synthesis on their frozen outlines. The derivative's clock
plan takes the grade's quarter buffers for the register files' macro taps (``27210af``), since its banks otherwise
set a tree-stage skew of 87.5 ps at FF.

What a chip sees change against 1.4:

- A queue whose MAC holds frames while its link is marked down closes at 1,792 deferred drains, and its descriptors
  leave as cap discards until those credits return. Before, its order test could wrap.
- A read or write that the core has performed when ``rst_n`` falls is acknowledged with the word read before the
  reset and is not performed again. Before, it was performed again after the reset, and a read could return a
  changing word. ``reg_rst_n`` now also reaches a synchronizer in ``clk`` (``u_port_reset``), under the same bound.
- The idle-link latency holds through discard bursts and links waiting for credit.
- The outlines, macro places, pin edges and layers, reserved tracks and power grid are those of the earlier layouts
  of each configuration, but the pin positions along each edge are new, so the chip takes the 1.5 LEF.

The recovery and status ECOs of 1.1 and 1.3 are not part of the 1.5 build. Their scripts, sign-off configurations
and lists stay in the tree and run at commit ``fc2fac8``.

In run SO15, ``make signoff`` on a clean clone of ``7ad3ad9`` passed all three configurations, each with the verdict
SIGNOFF PASS (30 checks passed, the record among them) and the project's checks of its layout. The figures are in
the README's table and in record SO15. The block's release run (``--release``) on the same build passed with nothing
open, so 1.5 is the block's release. The derivative's and the grade's 1.5 layouts have had no release run, so their
views from ``make handoff`` carry none.

Open at 1.5:

- When the other links fill the store, a descriptor for an idle link waits for a free slot and the 10-cycle latency
  does not hold. No testbench case measures it (review V3).
- Mutants 12, 19 and 21, and the mark-age mutants 91 (4 queues), 92 and 102 (8 queues), survive within the bars,
  beside 9 and 98 (record F2).
- The 8-queue bench's runs take 54 s in the sign-off command, over its 40 s aim.
- Hold at FF, the IR pessimism and the design name of the views as in 1.4.

After 1.5, not released
-----------------------

The tree after 1.5 mends the store-full idle-link latency with a slot claim at the input and a lane for enqueues
to empty queues (``eco/admission_*.patch``, record F3). Its first layouts, built at ``37eabec``, fell short of
sign-off (run SO16). The layouts of ``ef5f4b9``, with the quarter buffers in the block's clock plan, the
derivative's hold repair in the grade's flow and after routing, were rebuilt byte for byte by a clean clone (the
block's and the grade's DEFs are those of ``4663bfc``), and each configuration's
whole sign-off run with ``--record`` ended SIGNOFF PASS, with the project's checks of each layout passing (run SO17).
The block's run with ``--release`` on a clean clone of ``28550e9`` passed with nothing open, but ``make signoff`` on a
clean clone has not run on them, so none is a release yet, and 1.5 stays the current release. What a chip will see change against 1.5:

- ``in_ready`` falls while no prefetched free slot is left for another descriptor, so nothing is accepted while
  the store is full, discards included, and a descriptor for an idle link leaves within 10 cycles of its
  acceptance whatever the other links hold.
- Pin positions along each edge are new again, so a chip takes the new LEF.
- The block's register-file clock taps hang on quarter buffers, which moves the macros' clock arrivals
  (``doc/clock_report.rst``); the flop mean, the chip's balancing point, stays within 1 ps of the layout of
  ``37eabec``.
