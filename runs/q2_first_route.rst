Q2: first routed run of the 64-queue derivative
===============================================

The derivative's first run through scan stitching, clock tree, global and detailed routing, the post-route
hold check, fill and the GDS merge, at commit ``d218290``, eight threads, about 6 minutes from synthesis to the
merged GDS. It is the layout that run Q3 signs off: the final DEF has sha256 ``b06e852a...``.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS
     - hold SS / FF (ps)
     - overflow
     - router DRC
     - cells
     - cell area (um2)
   * - place (ideal clocks)
     - +18.5
     - 0
     - n/a / -0.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - stitch (ideal clocks)
     - +10.9
     - 0
     - +7.1 / -0.5
     - n/a
     - n/a
     - 78,323
     - 12,511.8
   * - cts (after repair)
     - +22.1
     - 0
     - +12.8 / +4.6
     - n/a
     - n/a
     - 80,951
     - 12,851.5
   * - grt (after repair)
     - +13.9
     - 0
     - +11.3 / +5.1
     - 0
     - n/a
     - 81,090
     - 12,871.8
   * - route (extracted)
     - +15.2
     - 0
     - +11.4 / +1.7
     - n/a
     - 0
     - 81,090
     - 12,871.8

Slack here is the flow's own, on its own extraction. The post-route hold repair found no end under 0 ps and
added nothing, so the repaired and final databases carry the routed figures.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
     - limit
   * - ``clk`` skew, flops and macro pins with their internal latency
     - 63.6
     - 49.3
     - 80
   * - ``clk`` insertion
     - 301.8
     - 209.2
     - 350
   * - ``clk`` skew over flops alone
     - 26.3
     - 19.1
     - n/a
   * - ``reg_clk`` skew / insertion
     - 1.2 / 54.3
     - 1.0 / 31.3
     - 80 / 350

The block's tree at release 1.1 had 52.9 ps of skew and 276.3 ps of insertion at SS (run SO7). The derivative's
die is about 12% longer on each side, and its insertion is 25.5 ps longer, within the 350 ps limit.

Hold buffers
------------

The tree stage padded 880 ends that missed the 5 ps margin on placement estimates, with 1,283 hold buffers. The
global-route stage pads only missed ends in the derivative, and added 223 buffers for 220 ends, where the block's
same stage at release 1.0 added 1,129 buffers for 3 ends under the margin (run E1). The routed layout holds 1,517
hold buffers, 120.5 um2 or 0.94% of the cell area (release 1.0: 2,611, 2.47%; release 1.1 after its recovery ECO:
928, 1.01%). The price is a thinner hold margin after routing: +1.7 ps at FF by the flow's timer.

Targets
-------

``make layout_checks DESIGN=thirlmere_lag_q64`` passed on this layout: every chain shifts (8 chains, 17,387 scan
flops, 0 mismatches), no control output is unknown from reset on, and the abstract passes the LEF check. The
targets:

.. code-block:: text

   TARGET clk_skew_ss_ps 63.6 <=80 PASS
   TARGET clk_insertion_ss_ps 301.8 <=350 PASS
   TARGET clk_skew_ff_ps 49.3 <=80 PASS
   TARGET clk_insertion_ff_ps 209.2 <=350 PASS
   TARGET hold_buffer_area_pct 0.94 <10.0 PASS
   TARGET slvt_cell_pct 6.72 <=32.0 PASS
   TARGET cells 81090 62050..83950 PASS
   TARGET reserved_track_shapes 0 0 PASS
   TARGET start_utilization_pct 53.01 53+-2 PASS

The cell band is the specification's estimate of 73,000 cells, plus or minus 15%. SLVT cells are 5,452 of 81,090
(6.72%), under the block's 9.92%, because timing closed with less repair.

Every clock figure counts the macros' assumed internal latency on the abstract SRAM views and is an estimate.
