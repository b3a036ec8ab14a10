E1: hold-buffer recovery on the released layout
===============================================

``make recovery THREADS=8`` at commit ``d4ff8f0`` starts from the final database of release 1.0 (final DEF sha256
``ad5f77ba...``, rebuilt byte for byte by the released flow) and writes ``build/thirlmere_lag/recovery/``. The
stage script is ``flow/thirlmere_lag/recovery.tcl``. It took 37 s and the GDS merge 50 s. Its recovery DEF has
sha256 ``db4fca54...``, the same in three runs on this machine, the last from a clean clone (run SO7). Every timing
figure below rests on the abstract, typical-only SRAM views and is an estimate.

Why the flow put them in
------------------------

We listed the ``hold*`` instances of each stage's DEF. The placement stage added 8, the clock tree stage 1,473 and
the global-route stage 1,130, and the post-route repair none. The recovery removed none of the first 8, 557 of the
tree stage's and 1,126 of the global-route stage's.

- The tree stage repairs hold with the scan enable free, on parasitics estimated from placement, to a 5 ps margin
  (``hold_margin`` in ``flow/thirlmere_lag/clock.tcl``). It found 548 ends under the margin, mostly chain hops,
  and added 1,450 buffers. Placement estimates leave out the detour and the vias of the routed wires, so many hops
  came out with more hold slack after routing than the repair saw.
- The global-route stage first resized 3,413 cells for setup and area, then repaired hold on parasitics estimated
  from the global routes, again to 5 ps. Only 3 ends were under the margin (worst 3.7 ps), yet it added 1,129
  buffers. The layout tool's hold repair also pads ends that already meet the margin narrowly, unless it is told
  to keep nothing in hand (``tools/README.rst``). Almost all of those (1,126) were unneeded on the routed wires.

A later full build would repair hold at the global-route stage only at ends under the margin, would leave the last
few ps to the post-route repair, which works on extracted wires, and would order each chain by leaf buffer as run
M1 proposes. None of this changes in this job, since the released flow must still rebuild 1.0.

Margin
------

The removals must leave every path through a removed buffer with 4 ps of hold on wires extracted after routing.
That is the post-route repair's 2 ps plus the 2.01 ps by which this stage's timer read hold through a hold buffer
better than the sign-off timer on the released layout. ``make hold_gap`` measures that gap. It reads the slack of
the worst hold path through each hold buffer in a session set up as the recovery's (own extraction, both modes and
corners), and again in one session a mode and corner with the sign-off run's parasitics, as the sign-off timer
does. Over the paths that the stage reads under 25 ps, on SO5's layout and parasitics:

.. list-table:: Stage's timer less the sign-off timer, hold through a hold buffer (ps)
   :header-rows: 1

   * - scene
     - paths
     - least
     - most
   * - func and shift, FF
     - 1,653
     - -1.49
     - +2.01
   * - func and shift, SS
     - 23
     - -2.56
     - +1.67

On the recovery's own layout and the parasitics of run SO6 the most is 1.67 ps (925 paths at FF, 23 at SS). Removals
are judged before the changed nets are routed, on the merged wires of each removed buffer, and for that the stage
asks 1 ps more (5 ps). The router then took up to 1.3 ps from a path near the margin (paths under 8 ps before
routing, 424 of them), 0.3 ps over that allowance, and every path still kept 4.7 ps, over the 4 ps. The 10 ps hold
uncertainty of the constraints stays in every figure.

Method
------

The stage times the released database in one session with four scenes: ``func`` at SS and FF and ``shift`` at SS
and FF, each mode with its own constraints, on parasitics it extracts from the routed wires. Each round then:

#. times the worst hold path through the output of every hold buffer left, at each scene and edge. A buffer whose
   path is already under 5 ps is kept.
#. takes the rest in order of the slack they would keep without their own delay, one buffer to a path: a buffer
   waits for a later round when a chosen one lies on its worst paths, or it lies on a chosen one's. Two buffers in
   series are thus never judged in the same round.
#. removes the whole batch in a trial, times the paths into the removed buffers' former loads at the four scenes,
   and takes the trial back. A buffer whose loads fall under 5 ps is kept.
#. removes the others for good, times again, and checks that no endpoint in the design has newly fallen under
   5 ps nor got worse if it was already under.

After the last round only the nets that reach a removed buffer's loads lose their wires and are routed again, fill
goes into the freed sites, and nothing else moves. The stage then extracts the new routes, times the four scenes
again and fails unless every removal's paths keep 4 ps and no endpoint has newly fallen under 4 ps. It writes the
database, DEF, netlist and a GDS as the final stage does, the tables ``removed.tsv`` and ``kept.tsv``, and the list
of removed buffers that ``signoff/thirlmere_lag_recovery.removed.toml`` must equal.

.. list-table:: Rounds
   :header-rows: 1

   * - round
     - judged
     - tried
     - removed
     - kept
   * - 1
     - 2,607 (4 more under 5 ps)
     - 1,994
     - 1,655
     - 339
   * - 2
     - 613
     - 361
     - 28
     - 333
   * - 3
     - 252
     - 166
     - 0
     - 166
   * - 4
     - 86
     - 85
     - 0
     - 85
   * - 5
     - 1
     - 1
     - 0
     - 1

Results
-------

1,683 of the 2,611 hold buffers are removed, and 1,655 nets are routed again with no router violation. Of the 928
that stay, 885 are needed (their paths would fall under 5 ps), 4 sit on paths already under 5 ps, and 39 could not
be removed because they drive the kept buffers of input ports.

.. list-table:: Hold buffers by class (class of the worst FF path through each, margin report)
   :header-rows: 1

   * - class
     - 1.0
     - removed
     - 1.1
     - 1.1 area (um2)
   * - flop to flop scan input
     - 1,932
     - 1,576
     - 356
     - 33.2
   * - input to flop
     - 621
     - 57
     - 564
     - 51.8
   * - input to flop scan input
     - 11
     - 3
     - 8
     - 0.8
   * - flop to flop
     - 33
     - 33
     - 0
     - 0
   * - flop to 64x64 register file
     - 14
     - 14
     - 0
     - 0
   * - all
     - 2,611
     - 1,683
     - 928
     - 85.8

The 174 removed buffers that run M1 had called needed were judged by subtracting their delay alone. Without them
their drivers carry the whole wire, which gives back part of that delay, and the trial timing showed their paths
keeping 5 ps.

.. list-table:: The stage's own figures, extracted wires (ps unless named)
   :header-rows: 1

   * - figure
     - 1.0 (final)
     - 1.1 (recovery)
   * - cells, fill and taps aside
     - 55,358
     - 53,675
   * - cell area (um2)
     - 8,598.4
     - 8,471.7
   * - hold-buffer share of cell area
     - 2.47%
     - 1.01%
   * - worst setup, func SS
     - +30.1
     - +30.3
   * - worst hold, func FF and shift FF
     - +4.1
     - +4.0
   * - worst hold, func SS and shift SS
     - +20.0
     - +15.9
   * - clock skew SS and FF, macros' latency counted
     - 52.9, 46.5
     - 52.9, 46.5

The sign-off figures of both layouts are in the record of run SO7.

What failed on the way
----------------------

- The first trial estimated each buffer's slack without it as the path's slack less the buffer's delay and removed
  only those over 5 ps. That kept 1,305 buffers in all, since it ignores that the driver takes over the buffer's
  wire. The stage now judges by timing the removal itself.
- 39 buffers were reported removed in every round while they stayed, because the removal refuses a buffer in front
  of a kept port buffer. The stage now checks that each buffer is gone and keeps the refused ones.
- With one margin of 5 ps before and after routing, the routed check failed on 15 endpoints at 4.7 to 5.0 ps. The
  margin is now split as derived above.
- Run SO6, the first whole sign-off run of the recovery configuration (on this layout, with ``--record``), passed
  29 checks and failed ``faults``: the ECO fault's build (margin -30 ps) stopped on a load that a later round had
  removed, which is no catch. The stage now follows a removed buffer's loads through later removals. The released
  build's removals and DEF were the same before and after, and the fault is caught in SO7.

What was not checked
--------------------

- The stage does not time the TT corner, which sign-off checks for hold too (run SO6: +8.8 ps at TT, as in SO5).
- Crosstalk is not in this timer or in sign-off's.
- The gap between the two timers was measured on paths through hold buffers only.
