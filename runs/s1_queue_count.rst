S1: choosing the number of queues per link
==========================================

The specification plans about 50,000 cells and lets ``QUEUES_PER_LINK`` move between 4 and 8. We synthesized
the full RTL at the slow corner with the project's synthesis script and registers kept by name, once for each
value, and counted cells.

.. list-table::
   :header-rows: 1

   * - QUEUES_PER_LINK
     - cells
     - cell area (um2, with macros)
   * - 4
     - 44,910
     - 13,560
   * - 5
     - 52,318
     - 14,644
   * - 6
     - 58,228
     - 15,406
   * - 8
     - 66,889
     - 16,781

The drain rule settled by model checking (deferred drains per queue) then added two counters per queue. At 4
queues per link the block came to 48,146 cells (14,009 um2 with macros, 6,888 um2 of standard cells), and at 5 it would come to about 56,000, so we set
``QUEUES_PER_LINK`` to 4. Modules ``m`` and ``m + 4`` then share a queue on each link. Throughput does not depend
on it, since seven backlogged queues with credit are enough for one dequeue per cycle.

The first runs for 5 and 6 warned that arrays of those sizes are read past their end in two places. The
reads at 4 are in range, and the one in the register file was rewritten to decode only existing quanta.
