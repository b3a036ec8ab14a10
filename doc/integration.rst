Thirlmere-LAG integration notes
===============================

Thirlmere-LAG goes into the chip as a hard macro, the flat level ``thirlmere_lag``. It is 202.392 um wide and
135.540 um high (27,432 um2), holds 24 SRAM macros and 53,675 standard cells after routing, routes its signals on
M1 to M7 and carries its power grid on M8 and M9. The packet pipeline meets it on the west edge, the buffer read
unit and the stack MACs on the east edge, and software on the north edge through the register port, which brings
its clock and reset with it. ``clk``, ``rst_n`` and the scan ports are on the south edge. These notes cover the
4-queue block and, in sections of their own, its status ECO, its 64-queue derivative and its 1 GHz speed grade.

The layouts we hand over as current are those of 1.5, in the section of that name below, which also says what differs
for the chip. 1.5 has passed ``make signoff`` in all three configurations and is the block's release; the derivative
and the grade have had no release run at 1.5. The rest of these notes was written for releases 1.0 to 1.4. The 1.1
layout starts from the routed layout of run R4, which the whole sign-off command passed in run SO3 at commit
``ad8453f`` and again, rebuilt byte for byte from a clean checkout with the release bars, in runs SO4 and SO5
(release 1.0, commit ``ba18969``). The whole sign-off command passed on the 1.1 layout in the release run SO7, from a
clean checkout. The 1.1 database is ``build/thirlmere_lag/recovery/recovery.odb``, with its DEF, GDS and netlist
beside it. Release 1.3 is the 1.1 layout with sticky error flags added to ``STATUS`` by a functional ECO. Its pins,
outline and every 1.1 cell's place are unchanged, and its own section gives what differs. A chip that reads the flags
takes the 1.3 views.

Release 1.1 differs from 1.0 only in its hold buffers. A scripted ECO on the released layout (``make recovery``,
run E1) removed the 1,683 of the 2,611 hold buffers that the routed wires do not need, routed again only the 1,655
nets that reach their loads, and filled the freed sites. The sign-off command's frozen check confirmed against the
1.0 DEF that no cell was added, moved or resized and that logic, pins, pin order, outline, clock tree and placement
are otherwise unchanged. Every position, pin, strap and clock arrival is therefore as in 1.0. The timing margins,
the cell count and the power moved slightly, and the sections below give their 1.1 figures.

Positions, layers and counts below were read from the final database of R4 with read-only queries, and they are
layout facts. The 1.1 layout has the same positions, pins and straps, so the tables that name R4 hold for it as
well, and the counts that the ECO changed are given for 1.1. The two DEFs, read side by side in the record of run
SO7, have the same pins, power straps, routing blockages and clock-net routes, and 3,208 fill and decap cells in the
freed sites. The figures of the 1.1 layout come from the whole sign-off run SO6 on the recovery configuration unless
another run is named. Every timing, clock, power and IR figure rests on the kit's abstract, typical-only SRAM views
and on the macro clock latencies that we assumed, so each is an estimate and is marked as one. The behaviour at the
ports is specified in the *Thirlmere-LAG interface* and is not repeated here.

1.5
---

Releases 1.0 to 1.4 carry five faults of the function: two ways to break packet order on a reachable link, two ways
to miss the 10-cycle idle-link latency, and a register read that can return a changing word when ``rst_n`` falls
while the read completes (rows O1 to O5 of the *Thirlmere-LAG design review*). Every layout of those releases has
them, the 1.0 and 1.1 blocks, the 1.2 derivative, the 1.3 status ECO and the 1.4 grade, and so does every chip that
takes their views. 1.5 mends them in all three configurations, and its layouts replace the earlier ones:

- the block ``thirlmere_lag`` at 900 MHz, with 4 queues per link;
- the derivative ``thirlmere_lag_q64`` at 900 MHz, with 8 queues per link;
- the speed grade ``thirlmere_lag_1ghz`` at 1 GHz, with 4 queues per link.

Each is built in full from the synthesis of the mended sources, not as an ECO, on the outline frozen with its first
netlist (block 202.392 x 135.540 um, derivative 227.016 x 152.010 um, grade 202.716 x 135.810 um). Macro places,
pin edges, pin layers, reserved tracks and the power grid come from the same scripts and settings as before. Pin
positions along each edge follow the placement, so they differ from those of 1.4, and the chip takes the 1.5 LEF.
The block and the derivative now have the ``STATUS`` flags of release 1.3, so every 1.5 layout has them.

What the chip sees change:

- A queue whose MAC holds frames while its link is marked down closes at 1,792 deferred drains, and its descriptors
  leave as cap discards until those credits return. Before, its order test could wrap.
- A read or write that the core has performed when ``rst_n`` falls is acknowledged with the word read before the
  reset and is not performed again. Before, it was performed again after the reset, and a read could return a
  changing word.
- The idle-link latency holds through discard bursts and links waiting for credit.

The *Thirlmere-LAG interface* gives the rules. The figures of the three layouts are in record SO15 and in the
README's table. Every timing, clock, power and IR figure is an estimate on the abstract SRAM views.

Placement
---------

The die runs from (0, 0) to (202.392, 135.540) um and the core is inset by 1.080 um on all four sides. All
coordinates below are from the block's lower-left die corner.

The block carries the kit's track offsets from its origin. M4 (horizontal) and M5 (vertical) tracks start at
0.012 um and repeat every 0.048 um, and M7 (vertical) tracks start at 0.016 um and repeat every 0.064 um. With the
chip's grids at the same offsets from the chip's origin, an origin on a multiple of 0.192 um in x and of 0.048 um in
y keeps the pins on the chip's M4 and M5 tracks and lines up the M7 tracks. No other x phase does both, because
0.192 um is the least common multiple of the two pitches. The reserved tracks then lie at x = 0.016 um plus a
multiple of 0.192 um in the chip's coordinates as well, so the chip's buses must use that third of its M7 tracks.

The block is prepared for R0 only. Its width is not a whole number of M7 pitches (3,162.375), so a placement
mirrored in x puts its M7 tracks, reserved ones included, off the chip's grid. Mirrored in y, the M4 pins leave the
chip's tracks and the register port moves to the south side.

Pins
----

.. list-table:: Signal pins (final database of R4)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - pins
     - layer
     - span of pin centres (um)
   * - west
     - ``in_valid``, ``in_data[161:0]``, ``in_ready``
     - 164
     - M4
     - y 28.044 to 88.140
   * - east
     - ``deq_valid``, ``deq_data[36:0]``, ``crd_return[7:0]``
     - 46
     - M4
     - y 1.260 to 134.412, most between 43.4 and 79.2
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 79
     - M5
     - x 69.132 to 82.092
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5
     - x 0.780 to 201.612

.. list-table:: Clock, reset, control and scan pins (final database of R4)
   :header-rows: 1
   :widths: 30 12 58

   * - port
     - edge
     - pin centre (um)
   * - ``clk``
     - south
     - x 105.132
   * - ``rst_n``
     - south
     - x 70.668
   * - ``scan_en``
     - south
     - x 62.220
   * - ``scan_in[2:0]``
     - south
     - x 0.780, 0.876, 0.972
   * - ``scan_in[7:3]``
     - south
     - x 200.748, 200.844, 200.940, 201.516, 201.612
   * - ``scan_out[7:0]``
     - south
     - x 110.412 to 114.924 (see Scan)
   * - ``reg_clk``
     - north
     - x 74.796
   * - ``reg_rst_n``
     - north
     - x 70.572
   * - ``reg_req``, ``reg_ack``
     - north
     - x 71.532, 72.396

Each pin is a rectangle on the die edge, 0.024 um wide (the layer's minimum width) and 0.084 um deep, centred on a
track of its layer. The closest pins are 0.096 um apart, two tracks.

The floorplan fixes the edge of each port and the span of the register port, which stands above the gap in the
north macro row between the flowlet RAMs and the queue group. Positions along an edge are the pin placer's
choice and follow no bit order (``deq_data[2]`` is at y 1.260 and ``deq_data[33]`` at y 134.220). A rebuild can move
them, so the chip must take them from the LEF abstract of each hand-off.

Reserved M7 tracks
------------------

The chip runs its packet-buffer read buses across the block on every third M7 track. The block keeps free the
track at x = 0.016 um and every third one after it, that is x = 0.016 + 0.192 k um for k = 0 to 1,053, the last at
202.192 um. Each of these 1,054 tracks carries a routing blockage 0.032 um wide (the M7 wire width), centred on
the track and running the full die height from y = 0 to 135.540 um. No block wire, pin or via lies on them.
``make check_targets`` found no block shape on a reserved track in the final database of R4 or in the 1.1 database,
and the routing check passed in run SO3 and in the release run SO7.

The block's own signals use the other 2,108 M7 tracks. The clock report (section Hold buffers and reserved tracks)
gives 1,506 of them with signal wire and 32,333 um of M7 signal wire in the 1.1 layout (32,317 um in R4).

- The buses must be minimum-width M7 wires that cross the block straight from north to south. M6 below is
  taken by the block's signals and M8 above by its power mesh.
- Each track that the block uses lies next to a reserved one, so each bus wire runs at minimum spacing
  (0.032 um) beside block wires. About 1,100 um of the block's M7 wire is clock wire (our count on the final
  database of R4).
- The block was extracted and timed with the reserved tracks empty. Coupling to the chip's buses is in none of
  the block's figures, and the chip's extraction and timing must add it. The block's margins are small, setup
  +37.5 ps and hold +3.9 ps in run SO6 (estimates). Release 1.0 had +38.1 ps and +4.2 ps in run SO3.

Power
-----

The block's supply pins are its M9 straps, 26 a net. Via stacks join the M1 and M2 cell rails to them, an M8 mesh
runs across them, and an M5 grid over each macro (0.12 um straps every 1.92 um a net) rises to M8. The vertical
straps are centred between two reserved M7 tracks, so their via stacks pass M7 beside them.

.. list-table:: Power straps (final database of R4)
   :header-rows: 1
   :widths: 8 8 10 36 10 28

   * - layer
     - net
     - straps
     - centres (um)
     - width (um)
     - extent (um)
   * - M9
     - VDD
     - 26
     - x = 4.144 + 7.68 k, to 196.144
     - 0.064
     - y 1.071 to 134.469
   * - M9
     - VSS
     - 26
     - x = 7.984 + 7.68 k, to 199.984
     - 0.064
     - y 1.040 to 134.500
   * - M8
     - VDD
     - 61
     - y = 3.915 + 2.16 k, to 133.515
     - 0.14
     - x 4.112 to 196.176
   * - M8
     - VSS
     - 60
     - y = 4.995 + 2.16 k, to 132.435
     - 0.14
     - x 7.952 to 200.016

The block puts nothing above M9. The LEF abstract lists the M8 straps as supply pins too, but the IR analysis fed
the block through the M9 straps alone, so the chip should connect there. It should connect each M9 strap along its
length, with chip straps on the layer above (Pad) crossing them and V9 vias onto each, at the pitch that the chip's
budget needs. Feeding the straps only at their ends will not do, because a strap 0.064 um wide and 133 um long is
about 2,100 squares of M9, far more resistance than the budget allows. The straps stop 1.04 to 1.07 um short of the
north and south die edges.

.. list-table:: Static IR drop and power (estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - run
   * - drop on the worse rail, M9 straps to cell and macro pins
     - 1.43% (10.0 mV)
     - SO6, the same as SO3
   * - drop on VDD, at next-pointer RAM 6
     - 1.432% (10.0 mV)
     - R4, grid, power and IR checks alone
   * - drop on VSS, at next-pointer RAM 4
     - 1.428% (10.0 mV)
     - R4, grid, power and IR checks alone
   * - power at TT, sustained-rate workload
     - 156.9 mW, about 224 mA a rail
     - SO6 (156.905 mW), SO3 (156.934 mW)
   * - of which in the macros, as the analysis takes them
     - 144.0 mW
     - R4, grid, power and IR checks alone

The analysis runs at TT on a 0.7 V supply with the activity of the sustained-rate workload, and it holds each
M9 strap at the supply over its whole length. The block's figure therefore starts at the straps, and any drop
along them belongs to the chip.

The specification allows 3% a rail, and because the block is one level the whole of it went to the block's grid
(*Thirlmere-LAG specification*, section Power grid). In the chip the drops add. The block takes 10.0 mV of the
21 mV that 3% of 0.7 V gives, so a chip that holds the total to the same 3% has 11.0 mV (1.57%) left for the chip
grid up to the straps over this block.

The block's figure is pessimistic. The sign-off analysis adds the specification's macro power (1.5 mW a bank,
2 mW a register file, 44 mW in all) to the 1.345 pJ a clock edge that the macros' Liberty views already give, so
it runs the macros at 144 mW.

Power budget
------------

The chip's power budget should take the block's power by class below, from the sign-off power check of run SO6
on the 1.1 layout, split by class with ``make power_classes LAYOUT_STAGE=recovery``
(``build/thirlmere_lag/recovery/margins/power_classes.txt``). The check ran at the typical corner (TT) with the
activity of the testbench's sustained-rate workload run. The figures rest on the abstract, typical-only SRAM views
and on that one run's activity, so every figure is an estimate. The specified macro power is the figure that the
sign-off command adds for each macro on top of its Liberty power.

.. list-table:: Power by class in mW, TT, sustained-rate workload (run SO6, estimates)
   :header-rows: 1
   :widths: 22 10 11 11 11 11 13 11

   * - class
     - cells
     - internal
     - switching
     - leakage
     - Liberty
     - specified macro power
     - total
   * - ``fakeram7_256x34``
     - 8
     - 19.389
     - 0.009
     - 1.031
     - 20.430
     - 12.000
     - 32.430
   * - ``fakeregfile_128x64``
     - 8
     - 38.741
     - 0.013
     - 1.031
     - 39.784
     - 16.000
     - 55.784
   * - ``fakeregfile_64x64``
     - 8
     - 38.742
     - 0.003
     - 1.031
     - 39.777
     - 16.000
     - 55.777
   * - flops
     - 11,302
     - 5.303
     - 0.175
     - 0.007
     - 5.485
     -
     - 5.485
   * - clock-tree buffers
     - 852
     - 1.469
     - 2.646
     - 0.003
     - 4.117
     -
     - 4.117
   * - clock gates
     - 205
     - 0.252
     - 0.133
     - 0.008
     - 0.393
     -
     - 0.393
   * - hold buffers
     - 928
     - 0.135
     - 0.031
     - 0.000
     - 0.166
     -
     - 0.166
   * - other logic
     - 40,388
     - 0.707
     - 1.978
     - 0.068
     - 2.753
     -
     - 2.753
   * - fill, decap and taps
     - 58,806
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - all
     - 112,505
     - 104.739
     - 4.987
     - 3.179
     - 112.905
     - 44.000
     - 156.905

Against 1.0 (run SO5, split by class in run PW1), the 928 hold buffers left take 0.166 mW where the 2,611 of 1.0
took 0.196 mW, and the total falls from 156.934 mW to 156.905 mW. Every other class is within 0.001 mW of its 1.0
figure. The 3,208 cells more under fill, decap and taps are the fill and decap cells in the sites that the removed
buffers freed, and the analysis gives them no power.

The macros take 144.0 mW of the 156.9 mW. Of their 100.0 mW of Liberty power, 96.8 mW is the views' energy for
each edge at the 40 macro clock pins, which run ungated. The standard cells take 12.9 mW in all. The total is
pessimistic, because the specified macro power comes on top of what the views already give (see Power), and real
macro views will move it far more than any change to the standard cells.

Clocks
------

.. list-table:: Clock ports (final database of R4)
   :header-rows: 1
   :widths: 12 24 32 32

   * - port
     - frequency
     - first load
     - load at the pin, SS and FF
   * - ``clk``
     - 900 MHz (1,111 ps), 100 MHz in ``shift``
     - the register tree's delay chain (``BUFx12f_ASAP7_75t_L``) and the macro branch root
       (``BUFx24_ASAP7_75t_L``), 60 to 70 um north of the pin
     - 11.0 to 12.2 fF, 12.0 to 13.1 fF
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``, 100 MHz in ``shift``
     - the root of a separate small tree (``BUFx12f_ASAP7_75t_L``) by the register port
     - 5.0 to 5.5 fF, 5.5 to 6.0 fF

The block's constraints drive all inputs, the clocks included, from a ``BUFx4_ASAP7_75t_R``. In a timing session on
the final database of R4 with its extracted parasitics, that cell gives a rising slew at the ``clk`` pin of 55 to 59
ps at SS and 26 to 28 ps at FF, and at ``reg_clk`` of 30 to 32 ps and 15 to 16 ps. The loads in the table come from
the same session. The chip's clocks should reach the pins no slower.

.. list-table:: Clock arrival from the port (clock report of the 1.1 layout, estimates)
   :header-rows: 1
   :widths: 12 10 10 13 13 13 14 15

   * - clock
     - corner
     - flops
     - first flop (ps)
     - last flop (ps)
     - flop mean (ps)
     - skew (ps)
     - insertion (ps)
   * - ``clk``
     - SS
     - 11,218
     - 252.4
     - 276.3
     - 265.5
     - 52.9
     - 276.3
   * - ``clk``
     - FF
     - 11,218
     - 149.3
     - 166.4
     - 158.6
     - 46.5
     - 195.8
   * - ``reg_clk``
     - SS
     - 84
     - 62.3
     - 63.2
     - 62.8
     - 0.9
     - 63.2
   * - ``reg_clk``
     - FF
     - 84
     - 35.8
     - 37.0
     - 36.6
     - 1.2
     - 37.0

Every figure in the table equals that of R4 to 0.1 ps. Skew and insertion count each macro clock pin at its
arrival plus the macro's assumed internal latency, so the FF insertion of ``clk`` is set by a descriptor bank. The
limits are 80 ps of skew and 350 ps of insertion.

The port budgets count from the mean clock arrival at the block's registers (*Thirlmere-LAG interface*, section
Ports). The chip must therefore balance its flops that talk to the block against the flop mean, not against the
``clk`` pin. In the 1.1 layout, as in R4, that means the edge reaches the ``clk`` pin about 265.5 ps (SS) and
158.6 ps (FF) before it reaches the chip's flops (estimates). The block's figures fall by a factor of 0.60 from SS to
FF. A chip tree that scales differently leaves the difference as skew at one corner, and that skew comes out of the
chip's side of the port budgets.

The clock report counts from the input of the driving cell that the constraints assume, so its arrivals include that
cell's delay. That delay is 16 to 19 ps at SS in a timing session on the final database of R4 with its extracted
parasitics. The Liberty views are written without it (see Hand-off views), and their latencies are lower by about
that much. The chip should balance to the views at each corner.

``reg_clk`` runs only the ``reg_clk`` side of the register port, 84 flops in the north of the block. Its 4 ns budgets
leave ample room for balancing.

In scan shift both clocks run at 100 MHz on the same pins and through the same trees, with ``scan_en`` high. The
clock gates then pass the clock.

Macro clock latencies
---------------------

The kit's macro views are abstract and typical-only. They give 218 ps clock to output and 50 ps setup and hold,
and no internal clock latency, so we assumed one for each macro (``flow/thirlmere_lag/clock.tcl``). The constraints
derate the macros by 10% each way in place of the 5% OCV on the cells.

.. list-table:: Assumed internal clock latencies (estimates)
   :header-rows: 1
   :widths: 30 10 20 40

   * - macro
     - count
     - clock pins
     - assumed latency
   * - ``fakeregfile_128x64`` (flowlet table)
     - 8
     - ``rclk``, ``wclk``
     - 60 ps
   * - ``fakeram7_256x34`` (descriptor banks)
     - 8
     - ``clk``
     - 90 ps
   * - ``fakeregfile_64x64`` (next pointers)
     - 8
     - ``rclk``, ``wclk``
     - 60 ps

The macros hang on a separate branch from ``clk``, with one tap for each of their 40 clock pins. Three buffers delay
the register tree by about the macros' latency, so that each pin's arrival plus its latency lands near the flop mean
at SS and at FF. The clock report (section Macro clock pins) lists the pins.

The clock report (section Macro latency tolerance) also gives how far each macro type's latency may move from the
assumed one before skew, setup or hold fails (estimates). The ECO narrowed one of these limits. At FF the
next-pointer RAMs' latency may now be at most 37.6 ps later than assumed before hold into them fails, against
44.2 ps in 1.0. Every other limit that binds is as in 1.0 to 0.1 ps.

When real macro views arrive, the following changes, and each change needs a new hand-off:

- The latencies are replaced by the views' figures. The taps are sized again and the register tree's delay can
  change, so the flop mean, the chip's balancing point, moves.
- SS and FF macro views replace the 10% derate. Paths into and out of the macros are timed again against the
  setup margin of +37.5 ps and the hold margin of +3.9 ps of run SO6 (estimates). The port paths pass through no
  macro, since each data port is registered at the edge, so the budgets stay.
- The views' macro power replaces the assumed figures, and the power and IR checks are run again.
- The footprints (8.36 x 33.6, 8.93 x 42.0 and 8.36 x 28.0 um) come from the abstract LEF views. A macro of
  another size or pin layout changes the floorplan, and can change the outline and the pin map.
- The GDS holds the macros as empty cells, since the kit has no layout for them, and the block's DRC and LVS
  treated them as black boxes. The chip's merge and checks need the real layouts.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - port
     - pin
     - domain
     - behaviour
   * - ``rst_n``
     - south, x 70.668
     - ``clk``
     - active low, asserted asynchronously, released through a two-flop ``reset_sync`` in ``clk``
   * - ``reg_rst_n``
     - north, x 70.572
     - ``reg_clk``
     - active low, asserted asynchronously, released through a two-flop ``reset_sync`` in ``reg_clk``

Each reset must reach its synchronizer within one ``clk`` period (``set_max_delay`` of 1,111 ps in
``constraints/func.sdc``). It has no hold or removal check, because the synchronizer takes care of the release. A
domain stays in reset until the second edge of its clock after the reset rises, or the third when the release falls
close to an edge. Both clocks must run while their resets are asserted, because all other flops take a synchronous
reset. At power-up both resets are asserted together, as in the testbench. In scan shift the tester holds both high.

``rst_n`` alone resets the core domain:

- ``in_ready`` falls at once, without an edge, because it is gated by the synchronized reset. The sender must
  treat that fall as asynchronous. ``deq_valid`` is 0 from the first ``clk`` edge after ``rst_n`` falls.
- Descriptors held in the block are lost with their buffer handles, which the buffer manager must reclaim.
  Registers and counters return to their reset values.
- ``in_ready`` stays low after the release until ``STATUS.init_done`` is set, after the synchronizer's two or three
  cycles and the 128-cycle table clear.
- Each link's credit is 0. Each MAC must then return its whole allowance of 64 credits, which only add credit, and
  must not start before the fourth rising ``clk`` edge after ``rst_n`` rises, because earlier pulses can be lost in the
  synchronizer. The MACs' credit state must therefore be reset with the core domain.
- The ``reg_clk`` side keeps its state. A register request raised during the reset waits and is served after the
  release. A request that the core still sees high at the release is performed then, even if it was performed
  before the reset, so a write can land again on the reset values.

``reg_rst_n`` alone resets the ``reg_clk`` side of the register port. ``reg_ack`` and ``reg_rdata`` go to 0, and
traffic, configuration and counters are not disturbed. An access the core has started finishes once. A request
still high at the release is served again once the core side is idle, even if it was served before the reset.
One raised in the first ``reg_clk`` cycle after the release is served.

The *Thirlmere-LAG interface*, sections Resets and Where requests meet, gives the full rules, and the
*Thirlmere-LAG specification*, section Credits and departures, gives the allowance.

Register port
-------------

All ``reg_`` ports belong to ``reg_clk``. The master must be clocked by the clock that enters the ``reg_clk`` pin,
launching ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` and sampling ``reg_ack`` and ``reg_rdata`` within
4 ns budgets each way.

The handshake is a four-phase level handshake. The master raises ``reg_req`` with the other three inputs stable
and holds all four until ``reg_ack`` is 1. ``reg_rdata`` is valid while ``reg_ack`` is 1 (0 for a write). The master
then lowers ``reg_req`` and may raise it again once ``reg_ack`` is 0.

The block performs the access in ``clk``. The request level crosses into ``clk`` and the done level back into
``reg_clk`` through two-flop synchronizers, while address, data and read data cross as qualified data, bounded to
one ``clk`` period. The chip has nothing to constrain inside. Because the access needs ``clk``, that clock must run
for a request to be acknowledged. The number of ``reg_clk`` cycles from request to acknowledge depends on the phase
of the two clocks and is not fixed, so the master must wait for the levels. The *Thirlmere-LAG interface*, sections
Register port and Registers, specifies the rest.

Port budgets
------------

The budgets are the specification's, set in ``constraints/func.sdc``. An input delay is the time after the edge by
which the input arrives at the pin, and an output delay is the time that the outside needs before the next edge.
Both count from the mean clock arrival at the block's registers, and all minimum delays are 0. They are targets, not
estimates. Layout R4 met all of them in run SO3, and the 1.1 layout in the release run SO7.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 40 14 23 23

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 450
     -
   * - ``in_ready``
     - ``clk``
     -
     - 450
   * - ``deq_valid``, ``deq_data``
     - ``clk``
     -
     - 500
   * - ``crd_return``
     - ``clk``
     - 580
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 4,000
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 4,000
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - 4,000 (40%)
     - 4,000 (40%)
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - 444.4 (40%)
     - 444.4 (40%)
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 1,111 maximum delay to the synchronizer
     -
   * - ``scan_en``
     - none
     - held at 0
     -

The block takes the 35 ps setup and 10 ps hold uncertainty and its OCV derates on its side of each port path, so
the chip's side has the whole budget, at SS with the chip's derates.

- All inputs are assumed driven by a ``BUFx4_ASAP7_75t_R`` and all outputs loaded with 4 fF. The chip must drive no
  weaker, and must buffer close to an output where its wire and load would pass 4 fF.
- Data ports are driven by a flop or drive only a flop. ``in_ready`` is the exception, a flop gated by the
  synchronized core reset, and so it also has a path from ``rst_n``.
- The block's hold margin is +3.9 ps in run SO6 (estimate). We advise flat hold timing at the chip with the block's
  netlist and SPEF, rather than the Liberty views alone.

Scan
----

Both domains have full scan in eight chains, stitched after placement (``flow/lib/scan.tcl`` swaps in the scan flops,
``flow/lib/stitch.tcl`` stitches them). Chain 0 holds the ``reg_clk`` flops, and chains 1 to 7 split the core flops
into columns from west to east. Only the four flops of the two reset synchronizers are on no chain. No chain
crosses between the clocks, so the chains need no lockup latches, and no chain ends on the first stage of a
synchronizer.

.. list-table:: Chains (``build/thirlmere_lag/scan/chains.txt`` and the final database of R4)
   :header-rows: 1
   :widths: 10 14 22 22 14

   * - chain
     - clock
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
     - flops
   * - 0
     - ``reg_clk``
     - 0.780
     - 111.756
     - 82
   * - 1
     - ``clk``
     - 0.876
     - 114.924
     - 1,602
   * - 2
     - ``clk``
     - 0.972
     - 113.004
     - 1,602
   * - 3
     - ``clk``
     - 200.748
     - 114.252
     - 1,602
   * - 4
     - ``clk``
     - 200.844
     - 112.428
     - 1,603
   * - 5
     - ``clk``
     - 200.940
     - 113.580
     - 1,602
   * - 6
     - ``clk``
     - 201.516
     - 111.084
     - 1,602
   * - 7
     - ``clk``
     - 201.612
     - 110.412
     - 1,603

In ``shift`` (``constraints/shift.sdc``) ``scan_en`` is high, both resets are held high, and both clocks run at
100 MHz with the same 10 ns waveform. The scan ports then have 40% of the period, 4 ns, each way. In ``func`` the scan
ports stay timed at 40% of their chain's clock.

- Each flop's QN feeds the next scan input, so the data inverts at every stage. The chain list gives each chain's
  flops in order from ``scan_in`` to ``scan_out``, under a line ``chain N scan_in[N] scan_out[N] CLOCK COUNT``.
- The chain order follows placement, so the chain list must come from the same build as the netlist.
- Each ``scan_in`` enters through a ``BUFx4_ASAP7_75t_R`` at its pin, and each ``scan_out`` is driven by a buffer
  kept through repair.
- ``scan_en`` is also the test enable of all clock gates. Both modes hold it constant, so its switching is not
  timed, and the test controller must change it with the clocks stopped or allow its buffer tree time to settle.
- The scan-shift simulation through all eight chains passed on the routed netlist of R4 (run SO3) and on the
  1.1 netlist (release run SO7). No capture mode is constrained apart from ``func``, no test patterns or fault
  coverage have been produced, and the macros are not tested.

Hand-off views
--------------

``make handoff LAYOUT_STAGE=recovery`` writes the views of the 1.1 layout into
``build/thirlmere_lag/recovery/handoff/``, all from the 1.1 database. Plain ``make handoff`` still writes those of
1.0 into ``build/thirlmere_lag/handoff/``, and the two sets must not be mixed. They differ in the GDS, the netlists
and the SPEF, where the hold buffers went, and in the Liberty models, whose figures moved slightly (estimates). The
LEF abstract and the SDC files of the two sets are the same byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the routed block merged with the kit's cells, the 24 macros as empty cells
   * - LEF abstract
     - outline, signal pins, supply pins on the M9 and M8 straps, and obstructions, with an open channel on each
       reserved M7 track wide enough for a minimum-width wire and its spacing
   * - Liberty at SS and FF
     - timing models of the ports with the block's clock latency inside the arcs (estimates)
   * - netlists
     - one with the physical-only cells (taps, fill and decap) and the supply connections for LVS, one without
       them for simulation, equivalence and timing
   * - SPEF at each corner
     - the block's extracted parasitics, for flat timing
   * - SDC for ``func`` and ``shift``
     - the block's constraints for each mode as read on the 1.1 database, written out in full

The Liberty views are written without a driving cell on the clock port, so the clock latency inside their arcs
starts at the pin. Each corner's view is written in a session with only that corner loaded, so that the FF view
carries FF clock-to-output figures. Three more points matter when the chip reads them:

- The arcs already carry the block's 5% OCV derates and the 10% on the macros. A chip that derates the models
  again counts them twice.
- The models leave out the exceptions that have ``-through`` or ``-to``, which here are the bounds on the register
  port's crossings inside the block. Those paths are then modelled tighter than the block timed them.
- The arcs count from the ``clk`` pin and include the block's insertion delay. They must be timed with propagated
  clocks at the chip, since with ideal clocks the timer takes the insertion back out and setup and hold look
  about 256 ps better at SS than they are.

Status flags of release 1.3
---------------------------

Release 1.3 adds two kinds of sticky error flag to ``STATUS`` (0x001): ``unreachable`` in bit 1 and
``credit_error[l]`` in bits 15:8, one per link. Software clears a flag by writing 1 to its bit. The *Thirlmere-LAG
interface*, sections Registers and Where requests meet, gives the rules. Only the 1.3 layout (configuration
``thirlmere_lag_status``) and the 1 GHz speed grade (configuration ``thirlmere_lag_1ghz``) have the flags. The 1.0
and 1.1 layouts and the 64-queue derivative read 0 in those bits, so chip software that uses the flags must know
which layout it runs on.

The 1.1 layout held no spare cells, so the change was made as an all-layer ECO on the 1.1 final database (``make
status_eco``, run E2):

- the new cells are placed in free sites beside ``reg_file``'s logic, and no other cell moves;
- each flag's read term joins the old read-mux output in an OR in front of its read-data flop, so no cell of the
  read mux is replaced and none is removed;
- a new clock gate hangs on the ungated ``clk`` net that feeds ``reg_file``'s clock gates, and the nine flag flops
  on its output;
- the nine flops are scan flops, stitched into a ``clk`` chain, never the ``reg_clk`` chain.

Pins, pin order, outline, the placement of every other cell and the clock tree are those of 1.1, as the sign-off
frozen check confirms against the 1.1 DEF (6 of 6 items, with the new gate and the nine flops excepted from the clock
tree, runs E2 and SO10). The ECO added 103 cells and removed, moved or resized none. Chain 4 grows from 1,603 to 1,612
flops, with the flags after ``u_reg_bridge.u_request_sync.stage1``. The other chains keep their lengths (chain 0 82,
chains 1, 2, 3, 5 and 6 1,602, chain 7 1,603). The chain list must therefore come from the 1.3 build
(``build/thirlmere_lag/status/chains.txt``), like the netlist.

For the chip the 1.3 layout times as 1.1 does: setup +37.5 ps at SS, hold +3.9 ps at FF and +15.3 ps at SS, 156.913 mW
(run SO10, estimates on the abstract SRAM views). The flags' flops are the latest at SS, so the clk insertion at SS is
282.2 ps (276.3 on 1.1) and the skew 58.6 ps. The 1.3 layout's own clock report is ``doc/clock_report_status.rst``.
The pins and their budgets are unchanged. ``make handoff
LAYOUT_STAGE=status`` writes the 1.3 views into ``build/thirlmere_lag/status/handoff/``, under the design name
``thirlmere_lag`` like those of 1.1, so the chip library holds one of the two.

Derivative with 64 queues
-------------------------

The derivative ``thirlmere_lag_q64`` is the same RTL and top module, ``thirlmere_lag``, built with 8 queues per link,
so that every link and module has a queue of its own (*Thirlmere-LAG specification*, section Derivative with 64
queues). Its ports, edges, layers and reserved tracks are the block's, and its outline, macro positions and pin
positions are its own. We read the layout figures below from the routed DEF of run Q2,
``build/thirlmere_lag_q64/final/final.def``, with read-only scripts, and checked them against the derivative's LEF
abstract.

Outline
~~~~~~~

The die runs from (0, 0) to (227.016, 152.010) um, 34,508.7 um2, which is 24.624 um wider and 16.470 um higher than
the block. The core is inset by 1.080 um on all four sides, as in the block, and is 224.856 x 149.850 um. The track
offsets and the origin rules of Placement above hold unchanged. The width is 3,547.125 M7 pitches, so the derivative
too is prepared for R0 only.

The 24 macros keep the block's order and orientations in two rows, one along the north and one along the south
core edge. The table gives each column of the two rows, with the orientation as written in the DEF. Flowlet RAM n
is ``u_flowlet_table.g_ram[n].u_ram.u_memory``, descriptor bank n ``u_queue_manager.g_memory[n].u_desc_bank.u_macro``
and next-pointer RAM n ``u_queue_manager.g_memory[n].u_link_ram.u_macro``.

.. list-table:: Macro columns (final DEF of run Q2)
   :header-rows: 1
   :widths: 18 22 30 30

   * - x (um)
     - master
     - north row
     - south row
   * - 19.216 to 27.576
     - ``fakeregfile_128x64``
     - flowlet RAM 0, FN
     - flowlet RAM 4, S
   * - 35.728 to 44.088
     - ``fakeregfile_128x64``
     - flowlet RAM 1, N
     - flowlet RAM 5, FS
   * - 47.440 to 55.800
     - ``fakeregfile_128x64``
     - flowlet RAM 2, FN
     - flowlet RAM 6, S
   * - 63.952 to 72.312
     - ``fakeregfile_128x64``
     - flowlet RAM 3, N
     - flowlet RAM 7, FS
   * - 91.024 to 99.954
     - ``fakeram7_256x34``
     - descriptor bank 0, FN
     - descriptor bank 4, S
   * - 108.112 to 116.472
     - ``fakeregfile_64x64``
     - next-pointer RAM 0, N
     - next-pointer RAM 4, FS
   * - 119.824 to 128.754
     - ``fakeram7_256x34``
     - descriptor bank 1, FN
     - descriptor bank 5, S
   * - 136.912 to 145.272
     - ``fakeregfile_64x64``
     - next-pointer RAM 1, N
     - next-pointer RAM 5, FS
   * - 148.624 to 157.554
     - ``fakeram7_256x34``
     - descriptor bank 2, FN
     - descriptor bank 6, S
   * - 165.712 to 174.072
     - ``fakeregfile_64x64``
     - next-pointer RAM 2, N
     - next-pointer RAM 6, FS
   * - 177.424 to 186.354
     - ``fakeram7_256x34``
     - descriptor bank 3, FN
     - descriptor bank 7, S
   * - 194.512 to 202.872
     - ``fakeregfile_64x64``
     - next-pointer RAM 3, N
     - next-pointer RAM 7, FS

In the north row the flowlet RAMs and banks end at y 150.912 and the next-pointer RAMs at y 150.928. In the south
row the flowlet RAMs and banks start at y 1.080 and the next-pointer RAMs at y 1.112. Each macro steps in from the
core edge by up to 0.032 um so that its pins lie on tracks. The band between the two bank rows is 65.832 um high.

- Each facing pair shares a channel between its pin edges, 8.152 um wide in the flowlet group and 8.158 um between
  a bank and its next-pointer RAM, as in the block.
- The floorplan spreads the spare width evenly between the pairs, 3.31 um by its setting (floorplan log of run Q2).
  Each macro's x is rounded up onto the 0.192 um period of the reserved tracks, so the measured gap between the back
  edges of two pairs is 3.352 um. Each row has one such gap in the flowlet group and three in the queue group.
- The register-port gap runs from the flowlet group's east edge at x 72.312 to the queue group's west edge at
  x 91.024, 18.712 um in both rows (19.0 um by the setting, 13.144 um in the block). It holds tapped rows of cells,
  where the block's gap was closed to placement.
- The west strip is 18.136 um wide and the east strip 23.064 um.

The routed layout holds 81,090 standard cells by the flow's count in run Q2, which takes in the logic, flops, clock
gates and clock-tree and hold buffers and leaves out the macros, taps, fill and decap. The DEF's COMPONENTS section
lists 169,505 instances, which are those 81,090 cells, the 24 macros, 4,094 tap cells, 42,780 decap cells and
41,517 fill cells.

Pins
~~~~

.. list-table:: Signal pins of the derivative (final DEF of run Q2)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - pins
     - layer
     - span of pin centres (um)
   * - west
     - ``in_valid``, ``in_data[161:0]``, ``in_ready``
     - 164
     - M4
     - y 38.508 to 115.980
   * - east
     - ``deq_valid``, ``deq_data[36:0]``, ``crd_return[7:0]``
     - 46
     - M4
     - y 47.340 to 99.180, all but three below 74.0
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 79
     - M5
     - x 76.716 to 90.828
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5
     - x 0.780 to 226.188

The ports, edges and layers match the block's, and so do the pin shapes, 0.024 x 0.084 um on a track of their layer
and 0.096 um apart at the closest. The positions differ because the die is larger, and the pin placer chose them
afresh for this layout. The register port stands above the register-port gap (x 72.312 to 91.024). On the
south edge ``clk`` is at x 115.116, ``rst_n`` at 77.388 and ``scan_en`` at 72.972, ``scan_in[2:0]`` at 0.780 to
0.972, ``scan_in[7:3]`` at 225.324 to 226.188 and ``scan_out[7:0]`` at 117.996 to 119.052. On the north edge
``reg_clk`` is at x 83.052 and ``reg_rst_n`` at 76.716. The chip must take the positions from the derivative's own
LEF abstract, never from the block's.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The rule is the block's, and every third M7 track belongs to the chip. The derivative keeps free the track at
x = 0.016 um and every third one after it, x = 0.016 + 0.192 k um for k = 0 to 1,182, the last at 226.960 um. Each of
these 1,183 tracks carries a routing blockage 0.032 um wide over the full die height, from y = 0 to 152.010 um, and
the derivative's own signals use the other 2,364 M7 tracks. The derivative's target check found 0 shapes on reserved
tracks, and the LEF check passed on its abstract, both in run Q2. The notes on the chip's buses and on coupling under
Reserved M7 tracks above apply to the derivative too.

Hand-off views
~~~~~~~~~~~~~~

``make handoff DESIGN=thirlmere_lag_q64`` writes the derivative's views into ``build/thirlmere_lag_q64/handoff/``,
all from the routed database of run Q2 (``build/thirlmere_lag_q64/final/final.odb``). Each view is made as the
block's (see Hand-off views above).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - view
   * - ``thirlmere_lag_q64.gds``
     - GDS of the routed layout
   * - ``thirlmere_lag_q64.lef``
     - LEF abstract
   * - ``thirlmere_lag_q64.v``
     - netlist for simulation, equivalence and timing
   * - ``thirlmere_lag_q64_physical.v``
     - netlist with the physical-only cells and supply connections, for LVS
   * - ``thirlmere_lag_q64_ss.lib``, ``thirlmere_lag_q64_ff.lib``
     - Liberty at SS and FF (estimates)
   * - ``thirlmere_lag_q64_ss.spef``, ``thirlmere_lag_q64_ff.spef``
     - SPEF at SS and FF
   * - ``thirlmere_lag_q64_func.sdc``, ``thirlmere_lag_q64_shift.sdc``
     - SDC for ``func`` and ``shift``

The file names carry the configuration's name, but the design inside them does not. The derivative's LEF MACRO and
its Liberty cell are both named ``thirlmere_lag``, like the block's, and so are the netlists' module, the SPEF's
``*DESIGN``, the SDC views' ``current_design`` and the GDS top cell. Only the Liberty libraries are named for the
configuration (``thirlmere_lag_q64_ss`` and ``thirlmere_lag_q64_ff``).

A chip that uses one configuration takes that configuration's views alone, and the shared name does no harm. A
chip library that held both would hold two different designs under one name, and nothing in the views tells them
apart:

- LEF: two MACROs ``thirlmere_lag`` with different sizes (227.016 x 152.010 um against 202.392 x 135.540 um), pins
  and obstructions. A reader either refuses the second or keeps one, and every instance then gets that one's
  outline and pins.
- Liberty: two libraries that each define the cell ``thirlmere_lag``. An instance binds to the cell of whichever
  library the timer links first, so one configuration would be timed with the other's arcs, latencies and pin
  capacitances, with no error.
- Netlists, SPEF and SDC: one chip netlist cannot hold two modules of one name, and the parasitics and
  constraints name the design, not the configuration.
- GDS: two top cells of one name in the chip's merge, where one replaces or renames the other.

Such a library must first rename one configuration's design in every view together (LEF MACRO, Liberty cell,
netlist module, SPEF design, SDC ``current_design`` and GDS top cell), so that each instance's layout, timing and
netlist stay the same design. The project builds no renamed set, and none has been checked. Renaming the RTL top
for the derivative would change its synthesis, layout and sign-off, and was not done for release 1.2.

The LEF abstract gives a size of 227.016 by 152.01 um and the 308 signal pins at the DEF's positions. Its supply
pins are the M9 straps, 29 a net (VDD at x = 4.144 + 7.68 k um to 219.184, VSS at x = 7.984 + 7.68 k um to 223.024),
and the M8 straps. Its obstructions cover M1 to M8, with an open channel 0.096 um wide centred on each of the 1,183
reserved M7 tracks. The chip should feed the M9 straps along their length, as Power above describes for the block.

Timing, clocks and power
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's port budgets, clocks, modes and constraints are the block's. Its SDC views come from the same
``constraints/func.sdc`` and ``constraints/shift.sdc``, and its clock tree is built to the same limits with the same
assumed macro latencies, so the rules of Port budgets, Clocks, Macro clock latencies and Scan above hold for it,
while the block's measured figures do not. As for the block, every timing, clock, power and IR figure of the
derivative rests on the abstract SRAM views and is an estimate.

The derivative's own figures, from the whole sign-off run Q4 on the layout of run Q2 unless another run is named:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - derivative (estimates)
   * - worst setup slack, ``func`` at SS
     - +24.5 ps
   * - worst hold slack at FF / SS
     - +1.7 ps / +11.1 ps, on a scan hop between two queues' tail-slot flops
   * - ``clk`` insertion, SS / FF (``make check_targets``, run Q2)
     - 301.8 ps / 209.2 ps
   * - ``clk`` skew with the macros' latency, SS / FF (run Q2)
     - 63.6 ps / 49.3 ps
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 288.9 ps / 212.9 ps / 172.1 ps
   * - power in the workload run
     - 160.68 mW, of which standard cells 16.69 mW and macros 143.99 mW
   * - static IR drop
     - 1.66% (11.6 mV)

The Liberty views carry the derivative's own clock latency in their arcs. Its mean flop arrival is 289.6 ps at
SS and 171.5 ps at FF, against 265.5 ps and 158.6 ps in the block at release 1.1 (both clock reports), so a chip
that swaps one configuration for the other must time its port paths again.

Status
~~~~~~

The derivative is signed off in release 1.2 (run SO9, commit ``977546a``): its configuration gives SIGNOFF PASS on
the layout of run Q2, rebuilt byte for byte from a clean checkout, and passes the release bars too (``signoff run
--release``). The testbench's start-up run, which had failed at 8 queues on the bench's own timing, now takes its
window from the start-up it observes and passes on the RTL and on both netlists, and coverage and mutants meet
their bars at 8 queues (run B5). The derivative's layout checks pass on the same layout (``make layout_checks
DESIGN=thirlmere_lag_q64``): every scan chain shifts, no control output is unknown after reset, every target that
the target check measures passes, and the abstract passes the LEF check. Hold at FF is +1.7 ps, the thinnest
margin of the three layouts. Release 1.1 stays the release of the 4-queue block.

1 GHz speed grade
-----------------

The speed grade ``thirlmere_lag_1ghz`` is the block at 1 GHz for the chip's faster bin (*Thirlmere-LAG
specification*, section 1 GHz speed grade). It has the function of release 1.3 at 4 queues per link, and its top
module is ``thirlmere_lag``. Unlike 1.3 it is implemented afresh from synthesis, with its own outline, macro
positions and pins. Its ports, edges, layers and reserved M7 tracks follow the block's rules.

The grade is released in 1.4. We read its layout figures below from the routed DEF of run T3 (commit
``d5e36d7``), ``build/thirlmere_lag_1ghz/final/final.def``, with read-only scripts, and checked them against its
LEF abstract.

Outline
~~~~~~~

The die runs from (0, 0) to (202.716, 135.810) um, 27,530.9 um2, which is 0.324 um wider and 0.270 um higher than
the block. The core is inset by 1.080 um on all four sides, as in the block, and runs from (1.080, 1.080) to
(201.636, 134.730) um, 200.556 x 133.650 um or 26,804.3 um2. The track offsets and the origin rules of Placement
above hold unchanged. The width is 3,167.4375 M7 pitches, so the grade too is prepared for R0 only.

The 24 macros keep the block's order and orientations in two rows, one along the north and one along the south
core edge. Their instances are named as under Outline of the derivative, and the table gives the orientation as
written in the DEF. The flowlet group stands at the block's x positions, and the queue group 0.384 um further east.

.. list-table:: Macro columns of the grade (final DEF of run T3)
   :header-rows: 1
   :widths: 18 22 30 30

   * - x (um)
     - master
     - north row
     - south row
   * - 19.216 to 27.576
     - ``fakeregfile_128x64``
     - flowlet RAM 0, FN
     - flowlet RAM 4, S
   * - 35.728 to 44.088
     - ``fakeregfile_128x64``
     - flowlet RAM 1, N
     - flowlet RAM 5, FS
   * - 44.176 to 52.536
     - ``fakeregfile_128x64``
     - flowlet RAM 2, FN
     - flowlet RAM 6, S
   * - 60.688 to 69.048
     - ``fakeregfile_128x64``
     - flowlet RAM 3, N
     - flowlet RAM 7, FS
   * - 82.576 to 91.506
     - ``fakeram7_256x34``
     - descriptor bank 0, FN
     - descriptor bank 4, S
   * - 99.664 to 108.024
     - ``fakeregfile_64x64``
     - next-pointer RAM 0, N
     - next-pointer RAM 4, FS
   * - 108.112 to 117.042
     - ``fakeram7_256x34``
     - descriptor bank 1, FN
     - descriptor bank 5, S
   * - 125.200 to 133.560
     - ``fakeregfile_64x64``
     - next-pointer RAM 1, N
     - next-pointer RAM 5, FS
   * - 133.648 to 142.578
     - ``fakeram7_256x34``
     - descriptor bank 2, FN
     - descriptor bank 6, S
   * - 150.736 to 159.096
     - ``fakeregfile_64x64``
     - next-pointer RAM 2, N
     - next-pointer RAM 6, FS
   * - 159.184 to 168.114
     - ``fakeram7_256x34``
     - descriptor bank 3, FN
     - descriptor bank 7, S
   * - 176.272 to 184.632
     - ``fakeregfile_64x64``
     - next-pointer RAM 3, N
     - next-pointer RAM 7, FS

In the north row the flowlet RAMs and banks end at y 134.688 and the next-pointer RAMs at y 134.704. In the south
row the flowlet RAMs and banks start at y 1.080 and the next-pointer RAMs at y 1.112. Each macro steps in from the
core edge by up to 0.042 um so that its pins lie on tracks. The band between the two bank rows, from y 43.080 to
92.688, is 49.608 um high (49.368 um in the block).

- Each facing pair shares a channel between its pin edges, 8.152 um wide in the flowlet group and 8.158 um between
  a bank and its next-pointer RAM, as in the block.
- Within each group the pairs stand back to back, as in the block. Each macro's x is rounded up onto the 0.192 um
  period of the reserved tracks, which leaves 0.088 um between the back edges of two pairs.
- The register-port gap runs from the flowlet group's east edge at x 69.048 to the queue group's west edge at
  x 82.576, 13.528 um in both rows (13.144 um in the block). Like the block's, it is closed to placement from
  x 71.064 to 80.568 beside each macro row (y 1.080 to 36.720 and 98.820 to 134.730).
- The west strip is 18.136 um wide, as in the block, and the east strip 17.004 um (17.064 um in the block).

The routed layout holds 55,469 standard cells by the flow's count (53,778 in the block's 1.3 layout), which takes
in the logic, flops, clock gates and clock-tree and hold buffers and leaves out the macros, taps, fill and decap.
The DEF's COMPONENTS section lists 111,514 instances, which are those 55,469 cells, the 24 macros, 2,472 tap cells,
26,010 decap cells and 27,539 fill cells.

Pins
~~~~

.. list-table:: Signal pins of the grade (final DEF of run T3)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - pins
     - layer
     - span of pin centres (um)
   * - west
     - ``in_valid``, ``in_data[161:0]``, ``in_ready``
     - 164
     - M4
     - y 28.140 to 86.316
   * - east
     - ``deq_valid``, ``deq_data[36:0]``, ``crd_return[7:0]``
     - 46
     - M4
     - y 1.164 to 86.220, all but two at 43.980 or above
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 79
     - M5
     - x 69.132 to 79.884
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5
     - x 0.780 to 115.308

The ports, edges and layers match the block's, and so do the pin shapes, 0.024 x 0.084 um on a track of their layer
and 0.096 um apart at the closest. The pin placer chose the positions afresh for this layout, and although the
outline is close to the block's, only ``scan_in[2:0]`` keep the block's positions. The register port stands above
the register-port gap (x 69.048 to 82.576). On the south edge ``clk`` is at x 105.324, ``rst_n`` at 65.100 and
``scan_en`` at 63.948, ``scan_in[7:0]`` at 0.780 to 1.452 in bit order and ``scan_out[7:0]`` at 110.796 to
115.308. On the north edge ``reg_clk`` is at x 73.164 and ``reg_rst_n`` at 71.532. The two east pins near the
south corner are ``deq_data[36]`` at y 1.164 and ``deq_data[12]`` at y 1.260. The chip must take the positions from
the grade's own LEF abstract, never from the block's.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The rule is the block's, and every third M7 track belongs to the chip. The grade keeps free the track at
x = 0.016 um and every third one after it, x = 0.016 + 0.192 k um for k = 0 to 1,055, the last at 202.576 um. Each of
these 1,056 tracks carries a routing blockage 0.032 um wide over the full die height, from y = 0 to 135.810 um, and
the grade's own signals use the other 2,111 M7 tracks. We found no M7 wire or via of the grade on a reserved track
in the DEF. The notes on the chip's buses and on coupling under Reserved M7 tracks above apply to the grade too.

Hand-off views
~~~~~~~~~~~~~~

``make handoff DESIGN=thirlmere_lag_1ghz`` writes the grade's views into ``build/thirlmere_lag_1ghz/handoff/``, a
folder of their own, all from the routed database of run T3 (``build/thirlmere_lag_1ghz/final/final.odb``). Each
view is made as the block's (see Hand-off views above).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - view
   * - ``thirlmere_lag.gds``
     - GDS of the routed layout
   * - ``thirlmere_lag.lef``
     - LEF abstract
   * - ``thirlmere_lag.v``
     - netlist for simulation, equivalence and timing
   * - ``thirlmere_lag_physical.v``
     - netlist with the physical-only cells and supply connections, for LVS
   * - ``thirlmere_lag_ss.lib``, ``thirlmere_lag_ff.lib``
     - Liberty at SS and FF (estimates)
   * - ``thirlmere_lag_ss.spef``, ``thirlmere_lag_ff.spef``
     - SPEF at SS and FF
   * - ``thirlmere_lag_func.sdc``, ``thirlmere_lag_shift.sdc``
     - SDC for ``func`` and ``shift``

Unlike the derivative's, the file names carry the module name, because the grade replaces the block in a chip at
1 GHz. Every design name inside the views is ``thirlmere_lag`` as well: the LEF MACRO, the Liberty cell, the
netlists' module, the SPEF's ``*DESIGN``, the SDC views' ``current_design`` and the GDS top cell. The Liberty
libraries are ``thirlmere_lag_ss`` and ``thirlmere_lag_ff``.

The block's views (those of 1.3 in ``build/thirlmere_lag/status/handoff/``, like those of 1.0 and 1.1) have the
same file names, library names and design names, but they are a different layout. The two sets must never be mixed
or held in one library, for the reasons given under Hand-off views of the derivative. A chip takes either the
grade's set or the block's, whole.

The LEF abstract gives a size of 202.716 by 135.81 um and the 308 signal pins at the DEF's positions. Its supply
pins are the M9 straps, 26 a net (VDD at x = 4.144 + 7.68 k um to 196.144, VSS at x = 7.984 + 7.68 k um to
199.984, the block's positions), and the M8 straps, 61 a net. Its obstructions cover M1 to M8, with an open channel
0.096 um wide centred on each of the 1,056 reserved M7 tracks. The chip should feed the M9 straps along their
length, as Power above describes for the block.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 1,000 ps (1 GHz) in ``func``. ``reg_clk`` and both clocks in ``shift`` keep their 10 ns. The
grade's constraints keep the block's external delays, so the table in Port budgets above holds for it with these
changes:

- ``scan_in[7:1]`` and ``scan_out[7:1]`` keep 40% of the core period, 400 ps each way.
- ``rst_n`` and ``reg_rst_n`` must reach their synchronizers within 1,000 ps.

The chip's side of the ``in_``, ``deq_`` and ``crd_`` paths therefore keeps its whole budget, and the 111 ps that
the faster clock takes comes out of the block's side. The Liberty views carry the grade's own clock latency, so a
chip that swaps the block for the grade must time its port paths again with the grade's views.

Timing, clocks and power
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's clocks, modes and assumed macro latencies are the block's, and its tree is built to the same limits.
Its macro branch differs in one point: the register files' taps hang on a buffer for each quarter of the macro
field, and the descriptor banks' taps on the branch root, a buffer ahead (record T3). Every timing, clock, power
and IR figure below rests on the abstract SRAM views and is an estimate. The figures come from the whole
sign-off run SO14 on the layout of run T3 unless another source is named.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - grade (estimates)
   * - worst setup slack, ``func`` at SS
     - +51.1 ps, ``time_base.prescale[0]`` to ``window_wrapped``
   * - worst hold slack at FF / SS
     - +5.8 ps / +21.1 ps, ``reg_addr[9]`` into the register port's request register, in both modes
   * - ``clk`` insertion, SS / FF (``make check_targets``)
     - 276.0 ps / 184.7 ps
   * - ``clk`` skew with the macros' latency, SS / FF (``make check_targets``)
     - 42.1 ps / 39.7 ps
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 262.9 ps / 193.5 ps / 156.1 ps
   * - power in the workload run
     - 173.76 mW, of which standard cells 14.04 mW and macros 159.73 mW
   * - static IR drop
     - 1.61% (11.3 mV)

The grade's clock report (``doc/clock_report_1ghz.rst``) gives every macro clock pin and how far each macro type's
latency may move before skew, setup or hold fails. The descriptor banks bind at both corners. At SS their latency
may be 38.0 ps shorter than assumed before the skew limit is reached, and at FF 40.3 ps longer. In 1.3 the
tightest limits were 21.3 ps (next-pointer RAMs, shorter, at SS) and 33.6 ps (banks, longer, at FF). The Liberty
views carry the grade's own clock latency, so its mean flop arrival differs from 1.3's by a few ps at each corner
(264.3 ps at SS and 156.4 ps at FF in the clock report, against 265.6 ps and 158.7 ps).

Registers
~~~~~~~~~

Its ``STATUS`` flags are set, read and cleared as in release 1.3 (see Status flags of release 1.3 above).

``TICK_DIV`` resets to 900, as in the block. At 1 GHz that gives 0.9 us ticks, and ``GAP_THRESHOLD``'s reset value
of 100 ticks then means 90 us. Software must write 1,000 to ``TICK_DIV`` for 1 us ticks. Chip software that serves
both bins therefore sets ``TICK_DIV`` from the clock of the bin it runs on.

Status
~~~~~~

The grade is signed off in release 1.4 (run SO14, commit ``fc2fac8``): on a build of five configurations from a
clean checkout its configuration gives SIGNOFF PASS with its die-area goal of at most 27,540 um2 met (27,531 um2),
and it passes the release bars with nothing open. Its layout checks pass on the same layout: every scan chain
shifts, no control output is unknown after reset, every target passes, and the abstract passes the LEF check.
Release 1.3 stays the release of the 4-queue block at 900 MHz.

Not checked
-----------

- Coupling between the chip's read buses and the block's M7 wires, clock wires included.
- Real macro views, their latencies, power and layout.
- The hand-off views have not been read back into a chip-level session, so the open channels on the reserved M7
  tracks have not been tried with a chip router.
- The drop of the chip's grid up to the M9 straps, and a chip-level IR analysis with the block's current in it.
- Hold at the ports in flat timing at the chip.
- Test patterns and fault coverage.
