T3: the grade's clk skew at FF
==============================

The grade closed timing in T2 with clk skew at FF of 69.9 ps against the 80 ps limit, where 1.3 has 46.5 ps. Every
skew figure rests on the assumed macro latencies, so this record covers one attempt to bring it back to the block's
order. The attempt stays in the grade's clock file, ``flow/thirlmere_lag_1ghz/clock.tcl``, and in a branch of
``flow/lib/cts.tcl`` that only a plan naming a group buffer takes. Configuration ``thirlmere_lag_1ghz`` at commit
``d5e36d7``, eight threads, from the stitched database of T2 (the grade's netlist and floorplan are frozen).

Cause
-----

The T2 layout's clock report puts the far end of the FF skew at the descriptor banks. Their counted arrival (pin
plus the assumed 90 ps) was 35 to 58 ps after the flop mean at FF, and only 19 ps before to 4 ps after it at SS.
Arrivals along the macro branch on the routed database show where the time goes (bank 3, ps, SS / FF):

.. code-block:: text

   macro_clock_root/Y          78.5 / 42.2
   macro_clock_tap_25/A       123.7 / 91.6     root wire to the tap, 45.2 / 49.4
   macro_clock_tap_25/Y       165.6 / 112.9
   desc_bank[3] clk           178.6 / 125.2    counted 268.6 / 215.2, flop mean 264.3 / 156.7

The root drives all 40 taps over one wire that spans the macro field. That wire costs 25 to 49 ps, as much at FF
as at SS, while the register tree's cells speed up by 40%. A pin whose branch is mostly wire therefore comes late at
FF whenever it is right at SS, and the banks, with the longest assumed latency, have the least cell delay to trade.
The two tap-sizing rounds cannot mend this. They kept ``BUFx12f`` on every bank's tap, because no other listed drive
lowered the bank's worst offset.

Fix
---

- A group buffer (``BUFx16f``) for each quarter of the macro field around the root, at the centre of the quarter's
  channel mouths, drives that quarter's register-file taps, so each group's wire spans one quarter of the field.
- The descriptor banks' taps stay on the root, one buffer ahead of the register files', since their assumed latency
  is 30 ps longer.
- A third tap-sizing round, since the worst tap offset was still falling after the second in T2.

The block's and the derivative's plans name no group buffer, and the block's tree stage rebuilt with the new
``cts.tcl`` gave the same DEF (``e13fd811...``).

The quarter buffers alone were tried first, to the global-route stage. They cut the FF skew to 57.4 ps but left the
banks 36 to 43 ps late at FF, and keeping the banks on the root took it to 48.6 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - T2 layout
     - quarter buffers only
     - kept: banks on the root
   * - worst tap offset, last sizing round
     - 59.8 ps
     - 43.4 ps
     - 32.7 ps
   * - clk skew SS / FF, tree stage
     - 49.2 / 87.8 ps
     - 42.9 / 69.6 ps
     - 34.0 / 60.2 ps
   * - clk skew SS / FF, global route
     - 53.8 / 72.4 ps
     - 49.8 / 57.4 ps
     - 45.1 / 48.6 ps
   * - setup at SS / hold at FF, global route
     - +11.9 / +6.8 ps
     - +62.1 / +6.5 ps
     - +28.3 / +6.9 ps
   * - clk skew SS / FF, routed (``make check_targets``)
     - 50.6 / 69.9 ps
     - not routed
     - 42.1 / 39.7 ps
   * - clk insertion SS / FF, routed
     - 277.4 / 215.2 ps
     - not routed
     - 276.0 / 184.7 ps
   * - setup at SS / hold at FF, repair stage
     - +16.8 / +6.2 ps
     - not routed
     - +44.4 / +5.5 ps
   * - hold buffers, share of cell area
     - 2.35%
     - 2.31% (global route)
     - 2.33%
   * - SLVT share of cells
     - 7.85%
     - not routed
     - 10.88%
   * - cells after routing
     - 55,306
     - not routed
     - 55,469

The tree-stage figures are the stage's own, on placement parasitics, and the T2 column's tree and global-route
figures come from rerunning those two stages at the commit before the change (``d970853``), whose tap-sizing
rounds gave T2's figures again (70.5, 62.6 and 59.8 ps). The routed figures are ``make check_targets`` and the repair stage's summary.

The routed target report of the kept layout:

.. code-block:: text

   TARGET clk_skew_ss_ps 42.1 <=80 PASS
   TARGET clk_insertion_ss_ps 276.0 <=350 PASS
   TARGET clk_skew_ff_ps 39.7 <=80 PASS
   TARGET clk_insertion_ff_ps 184.7 <=350 PASS
   TARGET hold_buffer_area_pct 2.33 <10.0 PASS
   TARGET slvt_cell_pct 10.88 <=32.0 PASS
   TARGET cells 55469 42500..57500 PASS

At FF the flops now run from 145.0 to 165.5 ps and the macro pins count 171.5 to 184.7 ps, the banks latest (23 to
28 ps after the flop mean). At SS every macro pin counts 18 to 30 ps before the mean, the banks earliest (234.0 ps
against the last flop at 276.0 ps). The banks thus set both ends, about evenly. Their offset still moves by 53 ps
between the corners, because the assumed latency is the same at both while the tree's cells are not, so about
half of that plus the flops' own spread is what this structure leaves. The clock report of this layout
(``doc/clock_report_1ghz.rst``) gives every pin and the latency tolerance at each corner.

SLVT share
----------

The SLVT share rose from 7.85% to 10.88%, still a third of the 32% limit. Both trees leave the tree stage at about
11% (6,010 and 5,908 SLVT cells). In T2 the global-route repair started from one failing endpoint (-0.2 ps) and,
in the course of its full pass, changed the threshold voltage of 8,553 cells and ended with 4,344 SLVT cells. Here it
started with +14.2 ps, changed 396 and kept 6,033. The shares were counted from the stages' DEFs.

Sign-off
--------

The change moves the clock, so the grade was signed off whole again on this layout, as run T3's sign-off:
``signoff run signoff/thirlmere_lag_1ghz.toml --record -j 8`` at ``5413a12`` (the same flow files as ``d5e36d7``;
final DEF ``091c91fe...``), 15.7 minutes. It wrote the grade's row of ``runs/signoff.csv`` again (committed in
``eee7f64``), since setup moved by more than the record check's 2% of the period.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thirlmere_lag_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - SO12, T2 layout
     - T3
   * - setup at SS, ``func``
     - +24.0 ps
     - +51.1 ps, ``time_base.prescale[0]`` to ``window_wrapped``
   * - hold at FF, both modes
     - +6.4 ps, ``reg_wdata[27]`` to the register port
     - +5.8 ps, ``reg_addr[9]`` to ``reg_port.request_address[9]``
   * - clock skew (sign-off's measure) and latency at SS
     - 30.0 ps, 263.0 ps
     - 28.8 ps, 262.9 ps
   * - power at the workload (TT)
     - 173.73 mW
     - 173.76 mW
   * - static IR drop, VSS and VDD
     - 2.07% and 1.58%
     - 1.61% and 1.58%
   * - cell area
     - 8,583.8 um2
     - 8,591.8 um2
   * - die area, goal at most 27,540 um2
     - 27,531 um2 (no goal yet)
     - 27,531 um2, passed

Setup gained 27 ps. T2's worst path (``flowlet_decide.c3_link[1]`` into an event counter) runs flop to flop, so the
macro branch does not time it. The likely reason is the threshold mix above: T2's global-route repair moved
cells to slower thresholds and this one kept more SLVT cells. That reading rests on the cell counts, and the path
itself was not traced again. Hold at FF lost 0.6 ps on an input path into the register port, which the clock change
does not reach directly. Every stage from the tree on ran again, so its hold buffers and wires differ. The VSS drop fell from 2.07%
at a free-list flop to 1.61% at a next-pointer RAM, and the cause was not looked into.

The project's layout checks passed on the same build (``make layout_checks
DESIGN=thirlmere_lag_1ghz``): every chain shifts (8 chains, 11,307 scan flops), no control output is unknown, all
13 targets pass, and the LEF check passed on the abstract, now written as ``thirlmere_lag.lef``.

The change is kept. The T2 layout (DEF ``521cead7...``) is replaced as the grade's layout by this one.

Not done
--------

- The banks set both ends of the skew now. A tap size between the listed ones, or a latency that differs by corner
  in the clock plan, was not tried.
- The group buffers are sized once, from the plan, and not by the tap-sizing rounds.
