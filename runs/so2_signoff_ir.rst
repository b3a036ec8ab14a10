SO2: second whole sign-off run
==============================

The whole sign-off command on the layout of R3, from a clean checkout of commit ``dda69e1``, ``-j 10``,
19 minutes. The verdict was SIGNOFF FAIL on one check: static IR drop. Every other check passed, among them
bench, coverage, mutants, gate-level simulation, equivalence with the synthesized netlist and with the RTL,
structure, crossings, slack in both modes at SS, TT and FF, clocks, electrical, placement, routing, DRC, LVS,
power and the three goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (worst mode and corner)
     - +20.8 ps
   * - hold slack (FF)
     - +4.5 ps
   * - clock latency / flop skew at SS
     - 261 ps / 23.2 ps
   * - power at TT in the workload window
     - 156.9 mW, of which 144.0 mW in the macros
   * - static IR drop, VDD / VSS
     - 11.5% / 15.1% against 3%

The report's lines::

    FAIL  ir           0 of 2 items passed, 939 s
            fail drop/VDD: 11.543 % (at most 3), 80.8 mV at u_flowlet_table.g_ram[5].u_ram.u_memory
            fail drop/VSS: 15.109 % (at most 3), 106 mV at u_queue_manager.g_memory[6].u_link_ram.u_macro

Diagnosis
---------

The standard cells are not the problem: their worst drop is 24 mV on VDD and 10 mV on VSS, and 99% of them
see 5 mV or less. The drop sits in the macros, 30 to 106 mV each. A macro's current leaves its M4 pins through the
M5 macro straps (two a net over each macro), single-cut stacks to M8 where an M8 strap crosses (three a net over a
macro at a 10.8 um pitch), and then along 0.14 um M8 straps, at 2.9 ohm/um, to the nearest M9 strap of its net,
which at a 15 um pitch often misses the macro entirely. At 3 to 7 mA a macro, 15 to 20 ohm give the drops seen.

The command takes each macro's power from its Liberty view, where every clock edge costs 1.345 pJ, and adds the
power that the limits give (2 mW a register file, 1.5 mW a bank). A register file then draws 7.0 mW and a bank
4.1 mW in the analysis, three and a half and two and a half times the figures of the specification.

Fix
---

The grid gets denser where the macros need it, with no change to the stacks that avoid the reserved M7 tracks:
M9 straps every 7.68 um a net (below a macro's width, so every macro is crossed by both nets), M8 straps every
2.16 um a net, and M5 macro straps every 1.92 um a net. Run SO3 judges it.
