R1: first routed run
====================

The first run through scan stitching, clock tree, global and detailed routing, fill and the GDS merge, at
commit ``eefb965``, eight threads, about three minutes from floorplan to routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS
     - hold SS / FF (ps)
     - overflow
     - router DRC
     - cell area (um2)
   * - place (ideal clocks)
     - +20.8
     - 0
     - n/a / +3.0
     - n/a
     - n/a
     - 8,233
   * - stitch (ideal clocks)
     - +14.9
     - 0
     - +18.3 / +3.0
     - n/a
     - n/a
     - 8,225
   * - cts (after repair)
     - +23.9
     - 0
     - +19.4 / +5.2
     - n/a
     - n/a
     - 8,481
   * - grt (after repair)
     - +20.9
     - 0
     - +20.9 / +5.8
     - 0
     - n/a
     - 8,575
   * - route (extracted)
     - +31.0
     - 0
     - +13.7 / +0.6
     - n/a
     - 1,895
     - 8,575

Clock figures after routing, SS / FF: flop skew 23.7 / 20.1 ps; skew with each macro's assumed internal latency
counted (60 ps register files, 90 ps banks) 144.4 / 110.4 ps against the 80 ps limit; insertion at most
339.8 / 222.4 ps. Hold buffers are 2.31% of cell area. The SLVT share is 8.6% of cells. Chain 0 holds the 82
``reg_clk`` flops and chains 1 to 7 hold 1,602 or 1,603 flops each.

Two targets failed, and each has a cause to work on:

- The router stopped after eight rounds with 1,895 violations, about 1,890 of them on M4 along the pin edge of
  the four mirrored flowlet RAMs (``g_ram[0]``, ``[2]``, ``[4]``, ``[6]``), between the macro's supply pins
  and the signal wires that reach its pins. The mirrored banks route clean.
- The macros sit 35 to 45 um from the nearest tree buffers across channels closed to placement, and only low
  tree levels reach them, so their clock pins arrive late: each macro's counted arrival lands 25 to 131 ps after
  the flop mean at SS. Three tap arrangements were tried in this run; the one kept is the least bad.

Before this run the first detailed route stopped at once with 2,660 macro pins without router access, because
the macros sat flush with a core edge off the M4 track grid. Each macro now steps inward by less than 0.048 um
until its pins lie on tracks.

Not run: the sign-off command, KLayout DRC and LVS, IR drop, and any repair after detailed routing.
