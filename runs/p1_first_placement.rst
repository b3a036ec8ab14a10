P1: first placement of the full design
======================================

The first run of the flow on the full RTL at 4 queues per link, through synthesis, floorplan, power grid, scan
flop swap and timing-driven placement, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 48,146
   * - core
     - 200.23 x 133.38 um (3:2), 53.0% at the floorplan
   * - placed instances
     - 52,215 standard cells, 2,468 taps, 24 macros
   * - utilization after placement
     - 58.0%
   * - setup WNS / TNS at SS
     - +22.0 ps / 0
   * - hold WNS at FF
     - +1.0 ps
   * - SLVT share of standard cells
     - 10.2%

The worst setup path runs from a queue's occupancy through the deficit round-robin turn logic into the
queue's deficit counter (1,024 ps of 1,046 ps required). Four of the five worst core paths end on deficit
counters of link 7's queues, and the fifth ends on the time base's gap window (+24.4 ps), so the scheduler is
where the tree and routing will cut into the margin first.

Not run: clock tree, routing, hold repair and every sign-off check other than the floorplan check, which
passed (utilization 0.530, aspect 1.50, no supply shape on a reserved M7 track).
