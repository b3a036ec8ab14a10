R3: rebuild with kept port buffers and renamed branch nets
==========================================================

The layout rebuilt from commit ``8eb3a9d`` (flow files as at ``dda69e1``) after the two faults that SO1 found:
the clock-branch nets now have names of their own, every port buffer is kept through repair, and the routed
stages time through a written SPEF. Eight threads, nine minutes from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - router violations
     - 0
     - 0
   * - setup WNS at SS after routing (ps)
     - +35.9
     - +14.5
   * - hold WNS SS / FF after routing (ps)
     - +22.4 / +4.4
     - +17.7 / +4.5
   * - hold buffers added after routing
     - 105
     - 0
   * - skew with macro latency, SS / FF (ps)
     - 52.9 / 46.6
     - 51.0 / 47.6
   * - insertion from ``clk``, SS / FF (ps)
     - 277.2 / 194.7
     - 273.8 / 194.6
   * - hold-buffer share of cell area
     - 2.26%
     - 2.47%
   * - standard cells / SLVT share
     - 55,015 / 8.4%
     - 55,379 / 9.6%
   * - cell area (um2)
     - 8,559
     - 8,608

Setup margin fell because placement drew differently once the port buffers could no longer be sized or
removed. The worst path is now an event counter of the register file: from the decision's link register through
the 32-bit increment of counter 27 (``u_reg_file.g_counter[27]``), which synthesis built as a chain of OR gates: data arrives at 1,299 ps against 1,314 ps
required, behind a clock gate. It meets, with 14.5 ps to spare, and it is the first place to look if setup closes
worse in a later run.

The target checks (``make check_targets``) passed on this database: skew 51.0 / 47.6 ps, insertion 273.8 /
194.6 ps, ``reg_clk`` skew 0.8 / 1.0 ps, hold buffers 2.47%, SLVT 9.62%, 55,379 cells, no shape on a reserved
M7 track, starting utilization 53.05%. The clock report (``doc/clock_report.rst``) comes from this build.
