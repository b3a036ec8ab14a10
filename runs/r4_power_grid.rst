R4: denser power grid
=====================

The layout rebuilt from commit ``ad8453f`` with the grid of SO2's fix: M9 straps every 7.68 um a net, M8 every
2.16 um a net and the macro M5 straps every 1.92 um a net. Ten threads, eight minutes from floorplan to GDS.
The sign-off command's grid, power and IR checks were run on it alone (``--only grid,power,ir``).

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - static IR drop, worst net (sign-off command)
     - 15.1% (106 mV, VSS)
     - 1.43% (10.0 mV)
   * - power at TT, workload window
     - 156.9 mW
     - 156.9 mW
   * - M9 supply pins a net
     - 13 to 14
     - 26
   * - setup WNS at SS after routing (flow)
     - +14.5 ps
     - +30.1 ps
   * - hold WNS SS / FF after routing (flow)
     - +17.7 / +4.5 ps
     - +20.0 / +4.1 ps
   * - skew with macro latency, SS / FF
     - 51.0 / 47.6 ps
     - 52.9 / 46.5 ps
   * - insertion, SS / FF
     - 273.8 / 194.6 ps
     - 276.3 / 195.8 ps
   * - router violations
     - 0
     - 0
   * - standard cells, cell area
     - 55,379, 8,608 um2
     - 55,358, 8,598 um2

The denser M8 and M9 take no signal track, since signals stop at M7. The macro M5 straps take about one track in
eight of M5 over the macros, and global routing still had no overflow. The target checks and the clock report
(``doc/clock_report.rst``) come from this build.
