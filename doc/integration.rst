Thirlmere-LAG integration notes
===============================

Thirlmere-LAG goes into the chip as a hard macro, the flat level ``thirlmere_lag``, in one of three configurations.
Each holds 24 SRAM macros, routes its signals on M1 to M7 and carries its power grid on M8 and M9. The packet
pipeline meets it on the west edge, the buffer read unit and the stack MACs on the east edge, and software on the
north edge through the register port, which brings its clock and reset with it. ``clk``, ``rst_n`` and the scan
ports are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - configuration
     - queues per link
     - ``clk``
     - hand-off views
   * - ``thirlmere_lag``, the block
     - 4
     - 900 MHz
     - ``build/thirlmere_lag/handoff/thirlmere_lag.*``
   * - ``thirlmere_lag_q64``, the derivative
     - 8
     - 900 MHz
     - ``build/thirlmere_lag_q64/handoff/thirlmere_lag_q64.*``
   * - ``thirlmere_lag_1ghz``, the speed grade
     - 4
     - 1 GHz
     - ``build/thirlmere_lag_1ghz/handoff/thirlmere_lag.*``

The chip takes the layouts of the current release. The *Thirlmere-LAG releases* list them with their commits and say
which configurations have had a release run. Each is built in full from synthesis on an outline that its setup
fixes, so the outline, the macro rows, the pin edges and layers, the reserved tracks, the power grid and the clock
structure below hold for every layout that the flow builds of that configuration. Cell counts, pin positions,
timing, clock arrivals, power and IR drop belong to one layout. The README's table of targets and measured results
gives them for the current layouts, each configuration's clock report (``doc/clock_report.rst``,
``doc/clock_report_q64.rst``, ``doc/clock_report_1ghz.rst``) gives its clock arrivals, and the LEF abstract and
Liberty views of a hand-off give what the chip reads. Every timing, clock, power and IR figure rests on the kit's
abstract, typical-only SRAM views and on the macro clock latencies that we assumed, so each is an estimate.

These notes describe the block. The derivative and the speed grade follow its rules, and their own sections give
what differs. The behaviour at the ports is specified in the *Thirlmere-LAG interface* and is not repeated here.

Outline and placement
---------------------

The core is inset by 1.080 um from the die edge on all four sides. The outline of each configuration is frozen in
its setup (``core_size``) with the netlist of its first release, and a later netlist keeps it at a starting
utilization within two points of 53%.

.. list-table:: Outlines (set by the flow's setup files)
   :header-rows: 1
   :widths: 22 20 20 18 20

   * - configuration
     - die (um)
     - core (um)
     - width in M7 pitches
     - register-port gap, x (um)
   * - block
     - 202.392 x 135.540
     - 200.232 x 133.380
     - 3,162.375
     - 69.048 to 82.192
   * - derivative
     - 227.016 x 152.010
     - 224.856 x 149.850
     - 3,547.125
     - 72.312 to 91.024
   * - speed grade
     - 202.716 x 135.810
     - 200.556 x 133.650
     - 3,167.4375
     - 69.048 to 82.576

All coordinates are from the lower-left die corner. The block carries the kit's track offsets from its origin. M4
(horizontal) and M5 (vertical) tracks start at 0.012 um and repeat every 0.048 um, and M7 (vertical) tracks start
at 0.016 um and repeat every 0.064 um. With the chip's grids at the same offsets from the chip's origin, an origin
on a multiple of 0.192 um in x and of 0.048 um in y keeps the pins on the chip's M4 and M5 tracks and lines up the
M7 tracks. No other x phase does both, because 0.192 um is the least common multiple of the two pitches.

Every configuration is prepared for R0 only. No width is a whole number of M7 pitches, so a placement mirrored in x
puts the M7 tracks, reserved ones included, off the chip's grid. Mirrored in y, the M4 pins leave the chip's tracks
and the register port moves to the south side.

The floorplan script places the macros in two rows, one along the north and one along the south core edge. The
flowlet group (eight ``fakeregfile_128x64``) stands behind an 18 um west strip, and the queue group (eight
``fakeram7_256x34`` descriptor banks, each facing its ``fakeregfile_64x64`` next-pointer RAM) ends at the east
strip. Facing macros share an 8 um channel between their pin edges, and each macro's x is rounded up onto the
0.192 um period of the reserved tracks. The gap in the north row between the two groups is the register-port gap
of the table, above which the register port's pins stand. The logic fills the band between the two rows and the
strips at the west and east edges. The *Thirlmere-LAG specification*, section Floorplan, gives the regions and the
orientations.

Pins
----

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 52 8 8

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``in_valid``, ``in_data[161:0]``, ``in_ready``
     - 164
     - M4
   * - east
     - ``deq_valid``, ``deq_data[36:0]``, ``crd_return[7:0]``
     - 46
     - M4
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - 79
     - M5
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5

Each pin is a rectangle on the die edge, 0.024 um wide (the layer's minimum width) and 0.084 um deep, centred on a
track of its layer. The closest pins are two tracks (0.096 um) apart.

The floorplan fixes the edge of each port and confines the north pins to the span of the register-port gap. The
pin placer chooses the positions along an edge for each layout, in no bit order, so they change whenever the
block is laid out again. The chip must take them from the LEF abstract of the hand-off it uses, never from another
layout's or another configuration's.

Reserved M7 tracks
------------------

The chip runs its packet-buffer read buses across the block on every third M7 track. The block keeps free the
track at x = 0.016 um and every third one after it, that is x = 0.016 + 0.192 k um. The floorplan puts on each a
routing blockage 0.032 um wide (the M7 wire width), centred on the track and running the full die height. No block
wire, pin or power via lies on them.

.. list-table:: Reserved tracks
   :header-rows: 1
   :widths: 25 25 25 25

   * - configuration
     - reserved tracks
     - last at x (um)
     - tracks left to the block
   * - block
     - 1,054
     - 202.192
     - 2,108
   * - derivative
     - 1,183
     - 226.960
     - 2,364
   * - speed grade
     - 1,056
     - 202.576
     - 2,111

The target check counts block shapes on reserved tracks (0 is the limit, in the README's table), and the LEF check
requires an open channel on each reserved track.
The clock report (section Hold buffers and reserved tracks) gives how many of the block's own tracks carry signal
wire.

- The buses must be minimum-width M7 wires that cross the block straight from north to south. M6 below is taken by
  the block's signals and M8 above by its power mesh.
- Each track that the block uses lies next to a reserved one, so each bus wire runs at minimum spacing (0.032 um)
  beside block wires, some of them clock wires.
- The block was extracted and timed with the reserved tracks empty. Coupling to the chip's buses is in none of the
  block's figures, and the chip's extraction and timing must add it. The block's margins (the README's table) are
  small against what such coupling can take.

Power
-----

The block's supply pins are its M9 straps. Via stacks join the M1 and M2 cell rails to them, an M8 mesh runs
across them, and an M5 grid over each macro rises to M8. Every vertical strap is centred between two reserved M7
tracks, so its via stacks pass M7 beside them.

.. list-table:: Power grid (``flow/lib/grid.tcl`` and the setup)
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - layer
     - direction
     - width (um)
     - pitch a net (um)
     - place
   * - M1, M2
     - horizontal
     - 0.018
     - row
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 1.92
     - over each macro, to its M4 supply pins
   * - M8
     - horizontal
     - 0.14
     - 2.16
     - between two rails, VDD from y 3.915 um and VSS from y 4.995 um
   * - M9
     - vertical
     - 0.064
     - 7.68
     - VDD from x 4.144 um and VSS from x 7.984 um, 26 a net in the block and the grade, 29 in the derivative

The block puts nothing above M9. The LEF abstract lists the M8 straps as supply pins too, but the IR analysis fed
the block through the M9 straps alone, so the chip should connect there. It should connect each M9 strap along its
length, with chip straps on the layer above (Pad) crossing them and V9 vias onto each, at the pitch that the chip's
budget needs. Feeding the straps only at their ends will not do, because a strap 0.064 um wide and about 133 um long
is some 2,100 squares of M9. The straps stop 1.04 to 1.07 um short of the north and south die edges.

The IR analysis runs at TT on a 0.7 V supply with the activity of the testbench's sustained-rate workload, and it
holds each M9 strap at the supply over its whole length. The block's figure therefore starts at the straps, and
any drop along them belongs to the chip. The specification allows 3% a rail, and because the block is one level the
whole of it went to the block's grid (*Thirlmere-LAG specification*, section Power grid). In the chip the drops
add, so the chip's grid up to the straps has what the block leaves of the 3%. The README's table gives the block's
drop on its worse rail. For the block's layout built at ``4663bfc`` it is 1.43% (run SO17), which leaves 1.57% to the chip.

The block's drop is pessimistic. The sign-off analysis adds the specification's macro power (1.5 mW a bank, 2 mW a
register file, 44 mW in all) to the power that the macros' Liberty views already give (1.345 pJ a clock edge).

Power budget
------------

The README's table gives the power of each current layout at TT with the activity of the sustained-rate workload.
``make power_classes`` splits the sign-off power table by class (each macro type, flops, clock-tree buffers, clock
gates, hold buffers, other logic, and fill, decap and taps). It runs after the sign-off command and ``make
margin_report`` on the same build and writes ``build/DESIGN/margins/power_classes.txt``.

The macros take most of the block's power. Their 40 clock pins hang on the ungated macro branch of the clock tree,
so their clock energy is spent in every cycle, and the specified macro power comes on top (see Power). Real macro
views will move the total far more than any change to the standard cells.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 12 30 58

   * - port
     - frequency
     - first load
   * - ``clk``
     - 900 MHz (1,111 ps), 100 MHz in ``shift``
     - the delay chain ahead of the register tree and the root of the macro branch (see Macro clock latencies)
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``, 100 MHz in ``shift``
     - the root (``BUFx12f_ASAP7_75t_L``) of a separate small tree by the register port

The block's constraints drive every input, the clocks included, from a ``BUFx4_ASAP7_75t_R``, and the chip's clocks
should reach the pins no slower. The pin capacitance of each clock is in the Liberty views.

The port budgets count from the mean clock arrival at the block's registers (*Thirlmere-LAG interface*, section
Ports). The chip must therefore balance its flops that talk to the block against that flop mean, not against the
``clk`` pin. The Liberty views carry each layout's own latency, and the clock report gives its flop mean, skew and
insertion at SS and FF (section Totals). The block's arrivals shrink from SS to FF by the scaling of its buffers,
and a chip tree that scales differently leaves the difference as skew at one corner, which comes out of the chip's
side of the port budgets.

The clock reports and the target checks time the block with the assumed driver on the clock port, so their arrivals
include that cell's delay. The Liberty views are written without it (see Hand-off views), and their latencies are
lower by that much. The chip should balance to the views at each corner.

The limits are 80 ps of skew, with each macro clock pin counted at its arrival plus the macro's assumed latency, and
350 ps of insertion. ``reg_clk`` runs only the ``reg_clk`` side of the register port, and its 4 ns budgets leave
ample room for balancing. In scan shift both clocks run at 100 MHz on the same pins and through the same trees, with
``scan_en`` high, and the clock gates pass the clock.

Macro clock latencies
---------------------

The kit's macro views are abstract and typical-only. They give 218 ps clock to output and 50 ps setup and hold, and
no internal clock latency, so we assumed one for each macro (``flow/thirlmere_lag/clock.tcl``). The constraints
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

The macros hang on a branch of their own from the clock port. Its root (``BUFx24_ASAP7_75t_L``) stands at the
centre of the channel mouths, and one tap drives each of the 40 macro clock pins from the mouth of its channel. A
``BUFx16f_ASAP7_75t_L`` for each quarter of the macro field, at the centre of its mouths, carries the register
files' taps; the descriptor banks' taps, whose assumed latency is 30 ps longer, hang on the root, a buffer ahead.
Each tap's drive is chosen, in three rounds, so that its pin's arrival plus the latency lands nearest the flop mean
at SS and FF together.
Three ``BUFx12f_ASAP7_75t_L`` between the ``clk`` pin and the register tree's root delay every flop by about the
macros' latency. The clock report lists every macro clock pin with its counted
arrival (section Macro clock pins), and how far each macro type's latency may move from the assumed one before skew,
setup or hold fails (section Macro latency tolerance).

When real macro views arrive, the following changes, and each change needs a new hand-off:

- The latencies are replaced by the views' figures. The taps are sized again and the register tree's delay can
  change, so the flop mean, the chip's balancing point, moves.
- SS and FF macro views replace the 10% derate, and the paths into and out of the macros are timed again. The port
  paths pass through no macro, since each data port is registered at the edge, so the budgets stay.
- The views' macro power replaces the assumed figures, and the power and IR checks are run again.
- The footprints (8.36 x 33.6, 8.93 x 42.0 and 8.36 x 28.0 um) come from the abstract LEF views. A macro of
  another size or pin layout changes the floorplan, and can change the outline and the pin map.
- The GDS holds the macros as empty cells, since the kit has no layout for them, and the block's DRC and LVS
  treated them as black boxes. The chip's merge and checks need the real layouts.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - port
     - edge
     - synchronizers
   * - ``rst_n``
     - south
     - ``u_core_reset`` in ``clk``
   * - ``reg_rst_n``
     - north
     - ``u_reg_reset`` in ``reg_clk``, and ``u_port_reset`` in ``clk``, which the register handshake alone uses

Both resets are active low and asserted asynchronously, and each synchronizer (``reset_sync``, two flops) releases
its reset in its own clock. Each reset must reach its synchronizers within one ``clk`` period (``set_max_delay`` in
``constraints/func.sdc``). It has no hold or removal check, because the synchronizer takes care of the release.
Both clocks must run while their resets are asserted, because all other flops take a synchronous reset. At
power-up both resets are asserted together, as in the testbench. In scan shift the tester holds both high.

For the chip, three rules matter most:

- ``in_ready`` falls as soon as ``rst_n`` falls, without an edge, so the sender must treat that fall as
  asynchronous. Descriptors held in the block are lost with their buffer handles, which the buffer manager must
  reclaim.
- Each link's credit is 0 after ``rst_n``. Each MAC must then return its whole allowance of 64 credits, and must not
  start before the fourth rising ``clk`` edge after ``rst_n`` rises. The MACs' credit state must therefore be reset
  with the core domain.
- ``reg_rst_n`` alone leaves traffic, configuration and counters as they are.

The *Thirlmere-LAG interface*, sections Resets and Where requests meet, gives the full rules, register accesses
across either reset included, and the *Thirlmere-LAG specification*, section Credits and departures, gives the
allowance.

Register port
-------------

All ``reg_`` ports belong to ``reg_clk``. The master must be clocked by the clock that enters the ``reg_clk`` pin,
launching ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` and sampling ``reg_ack`` and ``reg_rdata``
within 4 ns budgets each way. The handshake is a four-phase level handshake.

The block performs the access in ``clk``. The request level crosses into ``clk`` and the done level back into
``reg_clk`` through two-flop synchronizers, while address, data and read data cross as qualified data, bounded to
one ``clk`` period. The chip has nothing to constrain inside. Because the access needs ``clk``, that clock must run
for a request to be acknowledged, and the number of ``reg_clk`` cycles from request to acknowledge is not fixed.
The *Thirlmere-LAG interface*, sections Register port and Registers, specifies the rest, the ``STATUS`` flags
included.

Port budgets
------------

The budgets are the specification's, set in ``constraints/func.sdc``. An input delay is the time after the edge by
which the input arrives at the pin, and an output delay is the time that the outside needs before the next edge.
Both count from the mean clock arrival at the block's registers, and all minimum delays are 0. They are targets, not
estimates, and the sign-off command checks them on every layout.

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
     - 1,111 maximum delay to the synchronizers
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
- The hold margins at FF are small (the README's table). We advise flat hold timing at the chip with the block's
  netlist and SPEF, rather than the Liberty views alone.

Scan
----

Both domains have full scan in eight chains, stitched after placement (``flow/lib/scan.tcl`` swaps in the scan flops,
``flow/lib/stitch.tcl`` stitches them). Chain 0 holds the ``reg_clk`` flops. The core flops are cut into seven
columns of equal count from west to east, and each column goes to the core chain whose ``scan_in`` stands nearest.
Only the six flops of the three reset synchronizers are on no chain. No chain crosses between the clocks, so the
chains need no lockup latches, and no chain ends on the first stage of a synchronizer.

In ``shift`` (``constraints/shift.sdc``) ``scan_en`` is high, both resets are held high, and both clocks run at
100 MHz with the same 10 ns waveform. The scan ports then have 40% of the period, 4 ns, each way. In ``func`` the scan
ports stay timed at 40% of their chain's clock.

- Each flop's QN feeds the next scan input, so the data inverts at every stage. The chain list
  (``build/DESIGN/scan/chains.txt``) gives each chain's flops in order from ``scan_in`` to ``scan_out``, under a line
  ``chain N scan_in[N] scan_out[N] CLOCK COUNT``.
- The chain order follows placement, so the chain list must come from the same build as the netlist.
- Each ``scan_in`` enters through a ``BUFx4_ASAP7_75t_R`` at its pin, and each ``scan_out`` is driven by a buffer
  kept through repair.
- ``scan_en`` is also the test enable of all clock gates. Both modes hold it constant, so its switching is not
  timed, and the test controller must change it with the clocks stopped or allow its buffer tree time to settle.
- ``make signoff`` runs a scan-shift simulation through all eight chains on each routed netlist. No capture mode is
  constrained apart from ``func``, no test patterns or fault coverage have been produced, and the macros are not
  tested.

Hand-off views
--------------

``make handoff`` writes a configuration's views from its final database into ``build/DESIGN/handoff/``, each file
named ``NAME`` plus the suffix below. ``NAME`` is the configuration's name, except in the speed grade (see there).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``NAME.gds``
     - the routed block merged with the kit's cells, the 24 macros as empty cells
   * - ``NAME.lef``
     - LEF abstract: outline, signal pins, supply pins on the M9 and M8 straps, and obstructions on M1 to M7 and
       over the other supply metal of M8 and M9, with an open channel 0.096 um wide on each reserved M7 track for a
       minimum-width wire and its spacing
   * - ``NAME_ss.lib``, ``NAME_ff.lib``
     - Liberty timing models of the ports, with the block's clock latency inside the arcs (estimates)
   * - ``NAME.v``
     - netlist for simulation, equivalence and timing
   * - ``NAME_physical.v``
     - netlist with the physical-only cells (taps, fill and decap) and the supply connections, for LVS
   * - ``NAME_ss.spef``, ``NAME_ff.spef``
     - the block's extracted parasitics at each corner, for flat timing
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the block's constraints for each mode as read on the final database, written out in full

Every design name inside the views is ``thirlmere_lag``, in every configuration: the LEF MACRO, the Liberty cell,
the netlists' module, the SPEF's ``*DESIGN``, the SDC views' ``current_design`` and the GDS top cell. The Liberty
libraries are named ``NAME_ss`` and ``NAME_ff``. A chip takes one configuration's set whole, and the sets of two
layouts must never be mixed.

The Liberty views are written from the functional constraints without their driving cells, so the clock latency
inside the arcs starts at the pin. Each corner's view is written in a session with only that corner loaded, so that
the FF view carries FF clock-to-output figures. Three more points matter when the chip reads them:

- The arcs already carry the block's 5% OCV derates and the 10% on the macros. A chip that derates the models
  again counts them twice.
- The models leave out the exceptions that have ``-through`` or ``-to``, which here are the bounds on the register
  port's crossings inside the block. Those paths are then modelled tighter than the block timed them.
- The arcs count from the ``clk`` pin and include the block's insertion delay. They must be timed with propagated
  clocks at the chip, since with ideal clocks the timer takes the insertion back out and setup and hold look better
  by about that delay than they are.

Derivative with 64 queues
-------------------------

The derivative ``thirlmere_lag_q64`` is the block's RTL and top module built with 8 queues per link, so that every
link and module has a queue of its own (*Thirlmere-LAG specification*, section Derivative with 64 queues). All
``QUANTUM[j]`` addresses from 0x010 to 0x017 are then mapped. Its ports, edges, layers, reserved-track rule, power
grid, constraints and port budgets are the block's. What differs:

- The outline is larger (see Outline and placement). The east strip is 24 um wide for the eight queues of each
  scheduler. The register-port gap is sized for tapped rows of cells (19.0 um in the setup), where the block's and the
  grade's gaps are closed to placement beside the macro rows. The remaining width is spread evenly between the
  macro pairs.
- Its clock plan (``flow/thirlmere_lag_q64/clock.tcl``) is the block's, except that hold repair before and after
  routing pads only the ends that miss the margin.
- The views are named ``thirlmere_lag_q64.*`` and the Liberty libraries ``thirlmere_lag_q64_ss`` and
  ``thirlmere_lag_q64_ff``, but the design inside them is ``thirlmere_lag``, as in the block's.

A chip library that held the derivative's views beside the block's would hold two designs under one name, and
nothing in the views tells them apart. A LEF reader keeps one of the two MACROs, and every instance gets its outline
and pins. An instance binds to the Liberty cell of whichever library the timer links first, so one configuration
would be timed with the other's arcs, with no error. One chip netlist cannot hold two modules of one name, and the
GDS merge replaces or renames one top cell. Such a library must first rename one configuration's design in every
view together. The project builds no renamed set.

The derivative's mean flop arrival differs from the block's (both clock reports), so a chip that swaps one
configuration for the other must time its port paths again with the new views.

1 GHz speed grade
-----------------

The speed grade ``thirlmere_lag_1ghz`` is the block at 1 GHz for the chip's faster bin (*Thirlmere-LAG
specification*, section 1 GHz speed grade). It builds the block's RTL at 4 queues per link with its own
constraints (``constraints/thirlmere_lag_1ghz/``) and its own outline, and its macros keep the block's order and
orientations. Its ports, edges, layers, reserved-track rule and power grid are the block's. What differs:

- ``clk`` runs at 1,000 ps in ``func``. ``reg_clk`` and both clocks in ``shift`` keep their 10 ns.
- The external delays stay as in Port budgets, so the chip's side of the ``in_``, ``deq_`` and ``crd_`` paths keeps
  its whole budget and the 111 ps that the faster clock takes come out of the block's side. ``scan_in[7:1]`` and
  ``scan_out[7:1]`` keep 40% of the core period, 400 ps each way, and ``rst_n`` and ``reg_rst_n`` must reach their
  synchronizers within 1,000 ps.
- Its clock plan (``flow/thirlmere_lag_1ghz/clock.tcl``) is the block's, except that hold repair before and after
  routing pads only the ends that miss the margin, as in the derivative.
- ``TICK_DIV`` resets to 900, as in the block, which gives 0.9 us ticks at 1 GHz (*Thirlmere-LAG interface*,
  section Registers). Chip software that serves both bins sets ``TICK_DIV`` from the clock of the bin it runs on.
- The views are written under the module's name, ``thirlmere_lag.*``, into ``build/thirlmere_lag_1ghz/handoff/``,
  because the grade replaces the block in a chip at 1 GHz. File, library and design names are then the same as the
  block's, so a chip takes either the grade's set or the block's, whole.

The Liberty views carry the grade's own clock latency, so a chip that swaps the block for the grade must time its
port paths again with the grade's views.

Not checked
-----------

- Coupling between the chip's read buses and the block's M7 wires, clock wires included.
- Real macro views, their latencies, power and layout.
- The hand-off views have not been read back into a chip-level session, so the open channels on the reserved M7
  tracks have not been tried with a chip router.
- The drop of the chip's grid up to the M9 straps, and a chip-level IR analysis with the block's current in it.
- Hold at the ports in flat timing at the chip.
- Test patterns and fault coverage.
