R2: routing and macro clock skew closed
=======================================

The second routed run, at commit ``a71a43d`` (rebuilt from the committed files at ``a0cdbeb``), eight threads,
four minutes from synthesis to GDS.

Cause and fix of the router violations
--------------------------------------

The 1,895 violations of R1 sat on M4 along the pin edge of the east-facing flowlet RAMs. The 128x64 register
file's pins are 24 nm squares on M4, 144 nm apart, and its own 96 nm M4 supply straps stop 48 nm short of that
edge. Every macro's west edge lies on the 0.192 um period of the reserved M7 tracks, so for an 8.36 um wide
macro an M5 track runs exactly through the centre of each pin on the east edge. The router dropped a VIA45 onto
each such pin, and its M4 pad came 13 nm from the strap end (report boxes at x 27.528 to 27.541 um for
``g_ram[0]``). The banks' pins lie 6 nm inside their edge, clear of the track, and the 64x64 files' straps start
96 nm in.

The floorplan now puts an M5 keep-out over each macro pin column that an M5 track crosses, found by query. Those
pins are reached on M4 from the channel, as on a west edge. Moving the macros half a track would also have removed
the cause, but it breaks the rule that macros sit on the reserved-track period.

Cause and fix of the clock skew
-------------------------------

The macros' clock pins lie at the far end of channels closed to placement, 35 to 45 um from the nearest tree
buffer, and a 25 fF pin on such a wire is slow at both corners. Taps hung on the register tree could not reach the
pins early enough. The macros now have their own branch: a BUFx24 on the clock port net at the middle of the
channel mouths, and one tap per macro clock pin (40 pins) where its channel meets the first row, each sized from
x6f to x16f so that its counted arrival lands nearest the flop mean at SS and FF together. Three BUFx12f in front
of the register tree's root delay the flops by the same amount.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - router violations
     - 1,895
     - 0
   * - skew with macro latency, SS / FF (ps)
     - 144.4 / 110.4
     - 52.9 / 46.6
   * - flop skew, SS / FF (ps)
     - 23.7 / 20.1
     - 23.2 / 20.3
   * - insertion from ``clk``, SS / FF (ps)
     - 339.8 / 222.4
     - 277.2 / 194.7
   * - setup WNS at SS after routing (ps)
     - +31.0
     - +35.9
   * - hold WNS SS / FF after routing (ps)
     - +13.7 / +0.6
     - +22.4 / +4.4 (after the repair stage)
   * - hold buffers, share of cell area
     - 2.31%
     - 2.26%
   * - standard cells / SLVT share
     - n/a / 8.6%
     - 55,015 / 8.4%

After detailed routing FF hold read -0.1 ps on three endpoints, so the new repair stage ran: 105 hold buffers with
a 2 ps margin, incremental placement and routing, still no router violation.

The register files' counted arrivals land 31 to 42 ps before the flop mean at SS and 5 to 17 ps after it at FF,
the banks 20 to 27 ps before and 29 to 37 ps after. The spread between corners is the tap delay that shrinks at
FF against latencies that stay fixed. All clock figures are the flow's own, with the macros' latencies assumed,
so they are estimates.
