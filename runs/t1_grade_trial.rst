T1: trial of the 1 GHz speed grade
==================================

Before any work on the grade we timed the released 1.3 routing against the grade's constraints, then synthesized
the patched 1.3 sources at 1,000 ps, sized the grade's outline from that netlist and placed it with the block's
flow. The configuration is ``thirlmere_lag_1ghz`` at commit ``ce6fe86``; the scripts that list endpoints by cone
and the margin report on placed and synthesized databases are ``c514830``. Every layout run used eight threads,
and every report below was run with four.

Release 1.3 at 1,000 ps
-----------------------

``make grade_trial`` times the status ECO's routed database (DEF ``3e4dfc2c...``, release 1.3) at SS with the
grade's functional constraints and lists every setup endpoint under 0 ps by cone. A cone is the register or clock
gate that the endpoint ends on, with bit and generate indices taken out, so the bits of every event counter are one
cone. We ran it twice, on the layout tool's own extraction and on the SS parasitics of the 1.3 sign-off
run (``TRIAL_SPEF``).

.. list-table::
   :header-rows: 1

   * - parasitics
     - failing endpoints
     - cones
     - WNS (ps)
     - TNS (ps)
   * - 1.3 sign-off run
     - 748
     - 21
     - -74.1
     - -22,532.4
   * - layout tool's extraction
     - 812
     - 24
     - -80.7
     - -28,937.2

The sign-off parasitics give the plan's sign-off basis (about -73.5 ps for the DRR class) within 0.6 ps. The
layout tool's extraction reads 6.6 ps worse, and fails three more cones by under 10 ps. The list on the
sign-off parasitics, with the cone's worst path start and its depth in cells:

.. code-block:: text

   cone                                                       class              ends    WNS        TNS  start, cells
   u_queue_manager.u_queue_state.g_queue[*].deficit_count[*]  flop                464  -74.1   -15022.5  ...g_queue[15].occupancy[8], 16
   u_link_load.occupancy[*]                                   flop                 96  -65.9    -3274.4  u_flowlet_table.g_ram[0].u_ram.u_memory, 13
   u_reg_file.g_counter[*].count[*]                           flop                 56  -73.6    -1459.5  u_flowlet_decide.c3_link[0], 17
   u_queue_manager.u_queue_state.g_queue[*].occupancy[*]      flop                 56  -57.6    -1350.7  ...g_link[1].u_drr_sched.ready, 15
   u_queue_seq.g_queue[*].u_enqueue_gate.u_icg                clock-gate enable    32  -54.0     -585.6  u_flowlet_table.g_ram[0].u_ram.u_memory, 12
   u_flowlet_decide.write_entry[*]                            flop                 12  -26.1     -264.1  u_flowlet_table.g_ram[0].u_ram.u_memory, 12
   u_queue_manager.u_queue_state.g_queue[*].u_gate.u_icg      clock-gate enable     7  -37.6     -122.3  ...g_link[7].u_drr_sched.turn[1], 12
   u_queue_manager.u_free_list.g_bank[*].list_count[*]        flop                  6  -23.6      -87.0  ...g_bank[7].defer_count[2], 13
   u_flowlet_decide.c3_queue_index[*]                         flop                  2  -28.7      -54.9  u_flowlet_table.read_select[1], 15
   u_flowlet_decide.enq_discard                               flop                  1  -47.5      -47.5  u_flowlet_table.read_select[1], 15
   u_flowlet_decide.event_forced                              flop                  1  -43.7      -43.7  u_flowlet_table.g_ram[0].u_ram.u_memory, 14
   u_time_base.window_wrapped                                 flop                  1  -43.0      -43.0  u_reg_file.tick_divider[0], 14
   u_queue_manager.u_deq_engine.discard_count[*]              flop                  2  -30.6      -43.0  ...g_link[1].u_drr_sched.ready, 14
   u_flowlet_decide.event_move                                flop                  1  -37.1      -37.1  u_flowlet_table.g_ram[0].u_ram.u_memory, 14
   u_queue_manager.u_deq_engine.discard_priority              flop                  1  -36.9      -36.9  ...g_link[1].u_drr_sched.ready, 15
   u_queue_manager.u_free_list.g_bank[*].prefetch_count[*]    flop                  1  -27.1      -27.1  ...g_bank[1].defer_count[0], 11
   u_flowlet_decide.event_cap_discard                         flop                  1  -10.1      -10.1  u_flowlet_table.read_select[1], 15
   u_queue_manager.u_deq_engine.deq_data[*]                   flop                  5   -4.3       -9.7  ...g_link[1].u_drr_sched.ready, 13
   u_flowlet_decide.c3_enqueued                               flop                  1   -9.4       -9.4  u_flowlet_table.g_ram[0].u_ram.u_memory, 13
   u_queue_seq.g_queue[*].sent[*]                             flop                  1   -3.1       -3.1  ...g_link[2].u_credit_counter.crd_pulse, 9
   u_flowlet_decide.c3_link[*]                                flop                  1   -0.8       -0.8  u_flowlet_table.g_ram[0].u_ram.u_memory, 12

By unit, the list confirms the four cones that the plan review named and adds three:

- DRR pick and deficit update: the deficit counts (464 ends, the worst of all) and occupancies of the queue state,
  the queue state's 7 clock-gate enables, and the dequeue engine's discard and output registers.
- Flowlet decision: seven registers of ``flowlet_decide`` from the flowlet RAM row or its read select.
- Register file counters: 56 bits of the 32-bit increments, from the decision's link, -73.6 ps, nearly as bad as
  the DRR cone.
- Time base gap window: one register, ``window_wrapped``, -43.0 ps.
- Not in the plan: the link load occupancies (96 ends, -65.9 ps, from the flowlet RAM), the 32 enqueue clock-gate
  enables of ``queue_seq`` (-54.0 ps) and the free list's counts (-23.6 ps).

Clock-gate enables account for 39 of the 748 ends.

Synthesis at 1,000 ps
---------------------

``make synth DESIGN=thirlmere_lag_1ghz`` maps the patched 1.3 sources with the grade's functional constraints. Cells
and area are from the synthesis reports, the area by LEF footprint from the floorplan stage.

.. list-table::
   :header-rows: 1

   * - figure
     - at 1,000 ps (grade)
     - at 1,111 ps (1.3 patched synthesis)
   * - cells
     - 48,692 (48,668 standard cells, 24 macros)
     - 47,921 (47,897 standard cells, 24 macros)
   * - registers
     - 11,311
     - 11,311
   * - standard-cell area
     - 7,094.8 um2
     - n/a
   * - SLVT share of standard cells
     - 9.86% (4,798)
     - 6.55% (3,135)
   * - LVT share
     - 9.45%
     - 7.27%
   * - synthesis's own estimate of the worst path, with layout
     - 14 ps inside the clock
     - 4 ps inside the clock

The worst path of each class on the synthesized netlist, with ideal clocks and no wires (``make margin_report
LAYOUT_STAGE=floorplan PARASITICS=none``), at SS:

.. code-block:: text

   class                       setup SS  hold FF  hold SS
   flop to flop                17.8      16.3     48.8
   flop to fakeregfile_128x64  -8032.9   6.5      75.3
   flop to fakeram7_256x34     207.9     -16.4    23.8
   flop to fakeregfile_64x64   -57.7     -0.3     63.5
   flop to output              315.1     33.3     80.2
   input to flop               326.9     -18.2    -22.3
   fakeregfile_128x64 to flop  67.9      243.8    295.9
   fakeram7_256x34 to flop     391.5     234.1    277.1
   fakeregfile_64x64 to flop   398.4     205.0    230.3

The two failing classes into the register files end on macro inputs that nets of high fan-out drive. Synthesis
leaves the buffering of 26 such nets to layout, so their transition times on this netlist mean nothing; the placed
figures below are the ones to judge. The flop-to-flop path runs from the dequeue engine's bank select through 22
cells into a free list count.

Outline
-------

The floorplan stage sizes the core from this netlist at 53% and 3:2 (derivation in the specification, section 1 GHz
speed grade, Outline).

.. list-table::
   :header-rows: 1

   * - figure
     - grade
     - block
   * - standard cells and macros
     - 7,094.8 + 7,120.3 um2
     - 7,048.7 + 7,120.3 um2
   * - core
     - 200.556 x 133.65 um (3,714 sites by 495 rows), 26,804.3 um2
     - 200.23 x 133.38 um
   * - die
     - 202.716 x 135.810 um, 27,530.9 um2
     - 202.39 x 135.54 um, 27,432 um2
   * - starting utilization
     - 0.530
     - 0.531

The macro areas come from the kit's abstract views, so the outline is an estimate.

Placement
---------

The block's flow placed the grade with its scan flops, 206 clock gates, OCV and uncertainty, repaired timing at
placement, and stitched the chains (``make stitch DESIGN=thirlmere_lag_1ghz``). Margins by class at SS and hold at
FF and SS, on wires estimated from placement and ideal clocks (``make margin_report LAYOUT_STAGE=stitch
PARASITICS=placement``), against the plan's estimate for 1 GHz:

.. list-table::
   :header-rows: 1

   * - class
     - plan, sign-off basis
     - placed, layout tool
     - routed, layout tool
     - routed, sign-off
   * - flop to flop
     - about -73.5
     - +9.7
     - +16.8
     - +24.0
   * - 128x64 register file to flop
     - about -66
     - +37.4
     - +36.8
     - n/a
   * - flop to 64x64 register file
     - about +33
     - +118.3
     - +121.1
     - n/a
   * - flop to 256x34 bank
     - about +45
     - +141.9
     - +129.1
     - n/a
   * - flop to 128x64 register file
     - about +49
     - +175.4
     - +92.4
     - n/a
   * - flop to output
     - about +117
     - +106.8
     - +148.2
     - n/a
   * - input to flop
     - about +185
     - +228.5
     - +159.3
     - n/a
   * - input to flop scan input, ``func``
     - about +199
     - +277.5
     - +313.2
     - n/a

The routed columns are from the grade's first routing (record T2) and its sign-off run (record SO11). The sign-off
command reports its worst setup path, not a figure a class: that path, 24.0 ps, runs from ``flowlet_decide`` into
an event counter, a flop-to-flop path. Timed by the layout tool on the sign-off run's own parasitics, the same
database reads 23.9 ps, so the 7.2 ps between the layout tool and sign-off lies in the layout tool's extraction,
not in its timer. The last class is the core scan inputs in ``func``, whose inside part is 66.7 ps shorter at
1 GHz; it keeps more than 270 ps.

The failing list by cone, again on the placed database (``make cone_timing LAYOUT_STAGE=stitch``), is empty. The
cones nearest to failing, under 30 ps:

.. code-block:: text

   setup endpoints at SS under 30 ps: 6 in 6 cones; parasitics placement
   WNS 9.7 ps, TNS 0.0 ps
   u_queue_manager.u_free_list.busy                            flop  1   9.7  ...g_bank[1].prefetch_count[2], 13
   u_reg_file.g_counter[*].count[*]                            flop  1  25.1  ...g_link[7].u_credit_counter.crd_pulse, 11
   u_queue_seq.g_queue[*].deferred[*]                          flop  1  25.7  u_queue_manager.u_deq_engine.pick_queue[4], 11
   u_time_base.window_wrapped                                  flop  1  25.9  u_time_base.prescale[2], 15
   u_queue_manager.u_free_list.g_bank[*].list_count[*]         flop  1  26.6  ...g_bank[1].prefetch_count[2], 15
   u_queue_manager.u_queue_state.g_queue[*].deficit_count[*]   flop  1  26.9  ...g_queue[13].occupancy[5], 15

Not checked here: placement with ideal clocks says nothing of skew, which the tree adds; record T2 reads the routed
database.
