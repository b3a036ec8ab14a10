SO3: whole sign-off run, SIGNOFF PASS
=====================================

The whole sign-off command on the layout of R4, from a clean checkout of commit ``ad8453f``, ``-j 12``,
17 minutes::

    SIGNOFF PASS thirlmere_lag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SO2
     - SO3
   * - static IR drop
     - 15.1% (VSS)
     - 1.43%
   * - setup slack, worst mode and corner
     - +20.8 ps
     - +38.1 ps
   * - hold slack, worst mode and corner
     - +4.5 ps
     - +4.2 ps
   * - power, TT, workload window
     - 156.9 mW
     - 156.9 mW
   * - wire length
     - 398,610 um
     - 399,530 um
   * - enqueues / dequeues per 1,000 cycles, idle latency
     - 1,000 / 1,000, 8 cycles
     - 1,000 / 1,000, 8 cycles

The run also recorded its figures in ``runs/signoff.csv``.

The project's own checks ran on the same build and passed: ``make check_targets`` (skew with macro latency 52.9 /
46.5 ps at SS / FF, insertion 276.3 / 195.8 ps, hold buffers 2.47%, SLVT 9.61%, 55,358 cells, no shape on a
reserved M7 track, starting utilization 53.05%), ``make scan_sim`` on the routed netlist (all eight chains, 82 and
1,602 or 1,603 flops, no mismatch) and ``make four_state_netlist`` on the routed netlist (no unknown control output).

Every timing, power and IR figure rests on the abstract, typical-only SRAM views and the assumed macro latencies,
so each is an estimate. Antenna rules do not exist in the kit, and DRC ran on 59 of the die's 294 windows.

Mutants: 28 of 30 caught over all modules (93.3%) and 19 of 20 in control logic (95%). Three survivors stay
listed, since no test at the ports reaches them:

- 9, ``rtl/enq_engine.sv:88``, a bit of the bank round robin: it changes only which bank an enqueue uses; slot
  numbers never reach the ports and the sustained rate stays at 1,000.
- 13, ``rtl/reg_port.sv:48``, the condition that clears ``reg_ack``: it differs only when ``reg_req`` falls before
  ``reg_ack`` rises, which the four-phase handshake forbids.
- 97, ``rtl/free_list.sv:137``, the reset value of a release-buffer entry: every entry is written before it is read.

Reproduction: ``make signoff`` in a clean clone of commit ``a28749b`` (after its CI run had built the stages
through scan stitching) rebuilt the layout to GDS, gave SIGNOFF PASS with the same figures (setup +38.1 ps, hold
+4.2 ps, 156.93 mW, 399,530 um of wire) and passed the scan-shift, four-state and target checks, in 26 minutes.
CI itself (``.ci/run`` with an empty home folder) passed in 11 minutes on the same clone.
