M1: timing margins by class
===========================

We read the routed layout in ``build/thirlmere_lag/final/final.odb``, rebuilt from the flow files of commit
``4727f30`` (they are unchanged at ``df7c0b2``). Its DEF is byte for byte the one that SO3 signed off (sha256
``ad5f77ba...``), so these are the margins of SO3's layout. ``make margin_report`` runs
``scripts/margin_report.tcl`` once for each mode's constraints, with parasitics that the layout tool extracts
from the routed wires, as the flow and the target checks do. Setup is at SS with the constraints' OCV derates,
and hold is at FF and SS. The tables and the path reports are in ``build/thirlmere_lag/margins/``, which takes
about 20 seconds to write.

Every figure rests on the abstract, typical-only SRAM views and is an estimate.

Margins by class
----------------

The worst slack (ps) of each class of start and end in ``func``, with the hold buffers whose worst FF hold path
belongs to the class. "Needed" means that the path through the buffer would fail hold at SS or FF without its
hold buffers. The rest ("margin only") would still meet hold without them.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS
     - hold FF
     - hold SS
     - hold buffers (needed)
     - limited by
   * - flop to flop
     - +30.1
     - +11.9
     - +43.4
     - 33 (0)
     - setup: logic depth, 26 cells from a queue's occupancy to another queue's deficit
   * - flop to flop scan input
     - +694.0
     - +5.8
     - +20.0
     - 1,932 (293)
     - hold: chain hops with no logic, clock-to-output against hold time and uncertainty
   * - flop to 128x64 register file
     - +159.9
     - +67.8
     - +174.0
     - 0
     - hold: the files' 50 ps hold time
   * - flop to 256x34 bank
     - +155.6
     - +48.3
     - +161.5
     - 0
     - hold: the banks' 50 ps hold time
   * - flop to 64x64 register file
     - +144.1
     - +44.2
     - +159.3
     - 14 (0)
     - hold: the files' 50 ps hold time
   * - 128x64 register file to flop
     - +43.1
     - +173.8
     - +166.8
     - 0
     - setup: macro clock-to-output and 23 cells of the flowlet decision
   * - 256x34 bank to flop
     - +408.7
     - +156.1
     - +133.7
     - 0
     - none near
   * - 64x64 register file to flop
     - +382.7
     - +143.4
     - +109.5
     - 0
     - none near
   * - input to flop
     - +295.9
     - +4.0
     - +20.6
     - 621 (619)
     - hold: port budget, inputs held 0 ps after the mean clock edge
   * - input to flop scan input
     - +265.8
     - +13.7
     - +25.3
     - 11 (11)
     - hold: port budget
   * - flop to output
     - +227.6
     - +39.6
     - +91.3
     - 0
     - hold: port budget, outputs held 0 ps after the mean clock edge

No path is timed from an input to a macro, from a macro to an output, between macros or from port to port. In
``shift`` every hold figure is the same as in ``func``, because the same paths meet the same checks, and the worst
setup slack is +912.7 ps (the register-port crossing against its 1,111 ps bound), so the shift mode adds no limit.

Limits and what we would try next
---------------------------------

**Flop to flop, setup.** The deficit round robin's pick and deficit update, 905 ps of data through 26 cells,
with a ripple of full adders at the end::

     0.4  289.9 ^ u_queue_manager.u_queue_state.g_queue[0].occupancy[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   103.7  393.6 ^ u_queue_manager.u_queue_state.g_queue[0].occupancy[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    25.1  842.7 v _082259_/CON (FAx1_ASAP7_75t_L)
    46.5 1298.1 v _082514_/Y (AO22x1_ASAP7_75t_R)
    27.7 1349.0   clock reconvergence pessimism
          30.1   slack (MET)

Next we would compute each queue's next deficit a cycle early, so that the pick only selects among ready values.

**Scan chain hops, hold.** The worst hop has no logic and both flops hang on one leaf buffer. An SLVT x4 flop's
23.4 ps clock-to-output at FF meets a 7.7 ps hold time and 10 ps of uncertainty::

    23.4  163.5 v u_queue_manager.u_deq_engine.pick_queue[5]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     0.4  163.8 v u_queue_manager.g_link[4].u_credit_counter.credit[5]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
   -21.5  150.3   clock reconvergence pessimism
     7.7  158.0   library hold time
           5.8   slack (MET)

Every hold buffer of this class sits on a hop between flops of different leaf buffers. Next we would order each
chain by leaf buffer when stitching, so that few hops cross between leaves.

**Macro to flop, setup.** The flowlet table read feeds the one-cycle decision and the occupancy of the chosen
link, the loop that the plan names as a risk. The macro pin is clocked early, at 178 ps against a flop mean of
265 ps, and that gives the path its margin::

    15.8  178.1 ^ u_flowlet_table.g_ram[0].u_ram.u_memory/rclk (fakeregfile_128x64)
   239.8  417.9 v u_flowlet_table.g_ram[0].u_ram.u_memory/rdata_out[38] (fakeregfile_128x64)
    28.8 1252.7 v _074725_/Y (AO32x1_ASAP7_75t_SL)
     0.0 1252.7 v u_link_load.occupancy[83]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R)
          43.1   slack (MET)

Next we would move the occupancy increment out of the decision cycle and register the target link first. The
occupancy may already lag by one cycle, as ``best`` does.

**Flop to macro.** The macro clock pins are reached 89 to 119 ps ahead of the mean flop at SS and 42 to 65 ps
ahead at FF, which is their assumed latency less the offset in the clock report. Setup into the macros pays for
that and still has 144 ps or more left. Hold at FF is the Liberty's 50 ps hold time against a short path, for
example a bank address at 48.3 ps::

    31.4  178.1 ^ u_queue_manager.u_deq_engine.read_bank[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     7.7  222.1 v u_queue_manager.g_memory[6].u_desc_bank.u_macro/addr_in[7] (fakeram7_256x34)
    16.8  113.8 ^ u_queue_manager.g_memory[6].u_desc_bank.u_macro/clk (fakeram7_256x34)
    50.0  173.8   library hold time
          48.3   slack (MET)

Nothing is needed here. How far the macros' internal latency may move before this or the skew fails is in the
clock report.

**Ports, hold.** An input may change 0 ps after the clock of the reference flop. The hold check takes that clock
early (146.3 ps at FF) and the capture flop's clock late (173.4 ps), with no reconvergence credit between the
two, although the input flops' mid arrivals lie within 8 ps of the reference's. With the uncertainty and the
hold time added, a descriptor input falls up to 38 ps short on its own, and chains of up to five hold buffers
make up the difference::

     0.0  146.3 v input external delay
    11.8  158.6 v hold8442/Y (BUFx2_ASAP7_75t_R)
    11.5  192.7 v hold8445/Y (BUFx2_ASAP7_75t_R)
     0.0  200.9 v u_in_stage.port_data[122]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     1.1  173.4 ^ u_in_stage.port_data[122]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  183.4   clock reconvergence pessimism
     6.2  189.7   library hold time
          11.2   slack (MET)

The worst input (4.0 ps) is the register port (``reg_wdata[24]``), with 11.4 ps of hold buffers. Input setup has
296 ps to spare, so next we would give the input-stage flops an earlier branch of the tree. That would make most
of these hold buffers unnecessary, with the port budgets unchanged.

Hold buffers
------------

There are 2,611 hold buffers (``hold*``, 1,852 BUFx2 and 759 BUFx4, 2.47% of cell area). The flow logs show
where they came from: 8 from placement's setup repair, 1,473 from the tree stage (23 inside its setup repair and
1,450 from its hold repair), 1,130 from the global-route stage and none after routing. Every insertion that the
logs report is named ``hold*``. Traced forward through logic to the registers and ports that they feed:

.. list-table::
   :header-rows: 1

   * - fed
     - hold buffers
     - where
   * - flop scan inputs
     - 1,941
     - chain hops: 947 in ``u_queue_manager``, 791 in ``u_queue_seq``, 114 in ``u_reg_file``, 89 in seven other
       units
   * - flop data inputs
     - 654
     - 575 on the descriptor input flops of ``u_in_stage``, 43 on the register port's request flops, 33 between
       flops, 3 on other input flops
   * - 64x64 register files
     - 12
     - read addresses of the link RAMs
   * - two kinds at once
     - 4
     - 2 feed a link RAM and a flop, 2 a flop's D and another flop's SI

Without a hold buffer's delay, the slack of the worst hold path through it would be below zero for 923 buffers,
from 0 to 5 ps for 623 and 5 ps or more for 1,065. By stage, the tree stage's 1,473 split 753, 454 and 266, and
the global-route stage's 1,130 split 162, 169 and 799. The 8 from placement are all needed. The figure subtracts
the buffers' delay, with the wire into each, from the path's slack. It is an estimate that ignores the load that
each buffer takes off its driver.

Macro latency tolerance
-----------------------

``make clock_report`` now also gives how far each macro type's internal latency may move from its assumed value
before skew, hold or setup fails (``doc/clock_report.rst``). We checked the banks (``fakeram7_256x34``, 90 ps
assumed) by hand. At FF their counted arrivals span 184.2 to 195.8 ps and everything else 149.3 (first flop) to
176.3 ps, so skew allows 80 - (195.8 - 149.3) = 33.5 ps later and 80 - (176.3 - 184.2) = 87.9 ps earlier. Hold into
the banks is +48.3 ps (the address path above) and out of them +156.1 ps, so skew binds both ways. At SS the spans
are 236.2 to 247.8 ps against 223.5 to 276.3 ps, giving 55.7 ps later and 39.9 ps earlier, again bound by skew.
The flowlet RAMs at SS are the one case where setup binds: 43.1 ps later (the path above), against 68.9 ps for
skew and 174.0 ps for hold.

Margins that rest on a setting
------------------------------

- **Hold of the inputs** (input to flop, +4.0 ps at FF) is met by hold buffers, which are cells of the layout,
  not by a setting that eases a check. Its cause is the port model: an input counts from the reference flop's
  clock taken early and is captured by a flop whose clock is taken late, with no reconvergence credit between the
  two, so a port path with no logic falls up to 38 ps short at FF. The 4.0 ps that remain are the repair's
  ``hold_margin`` of 5 ps (``flow/thirlmere_lag/clock.tcl``) less what extraction took back, as on any repaired path.
  Moving the input flops' clock earlier is bounded by the sign-off rule that port registers sit near their mean
  arrival, and it moves the reference flop with them, so it would only replace some of the buffers. The 293 needed
  buffers on scan hops are the same case, although their paths now sit 11 ps or more above zero.
- **1,688 hold buffers (65%) are not needed on the routed wires.** Of these, 623 exist only for the 5 ps
  ``hold_margin``. The other 1,065 would leave 5 ps or more without them: 799 come from the global-route stage and
  266 from the tree stage. Both repairs worked on estimated wires, and the extracted routes leave those paths more
  hold slack than the estimates showed. The global-route stage's repair reported 3 endpoints with hold violations
  and added 1,129 buffers. The hold-buffer target (under 10%) is far off, so this costs area, not margin.
- **Setup out of the flowlet RAMs** (+43.1 ps) rests on the derate choice for the typical-only SRAM views: 10%,
  as sign-off asks for an instance with a typical view only, in place of a slow-corner view. The slack absorbs a
  slow-corner clock-to-output of up to 283 ps, 30% over the typical 218 ps. Hold out of the macros (+109 ps or
  more) rests on the same typical view, early-derated to 196 ps.
- **Flop-to-flop setup** counts 27.7 ps of clock reconvergence pessimism removal on the shared part of the tree.
  The sign-off timer gives the same credit, and without it the path still meets with +2.4 ps.

No target was eased, and no constraint or flow setting was changed for this run.

What was not checked
--------------------

- The layout tool's extraction is more pessimistic than sign-off's. A separate session that read the SPEF of SO3
  in place of ours gave +37.9 ps for flop-to-flop setup (SO3: +38.1) and +45.2 ps out of the flowlet RAMs. FF hold
  moved by 2 ps or less, except to the outputs (6.4 ps less).
- Both corners share one session, as in the target checks. The port budgets then count from the register nearest
  the mean at both corners, where sign-off picks one for each corner. In one-corner sessions, hold to the outputs
  read +44.5 ps at FF and +102.5 ps at SS, against +39.6 and +91.3 here. The inputs moved by 1.1 ps or less.
- The TT corner was not timed here (SO3: hold +8.8 ps at TT).
- The report judges nothing, so it has no bad-input case. It fails only when a set of starts or ends comes out
  empty.
