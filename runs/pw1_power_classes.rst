PW1: power and hold-buffer area by class
========================================

We read the per-instance power table that the sign-off command's power check wrote in run SO5 on commit
``ba18969`` (``build/signoff/thirlmere_lag/power/instances.tsv``), with the check's script, log and the totals of its
report, and the routed DEF of the same layout (sha256 ``ad5f77ba...``, as SO5's report lists it). Per its script, the
check reads the TT Liberty of the three threshold flavours, the macros' typical-only abstract Liberty views and the
TT parasitics, and annotates every pin (100% of 235,984) with the activity of the testbench's ``test=workload`` run in
mode ``func``, a simulation without cell delays, so glitch power is left out. The table holds Liberty power alone.
The command then adds the specified macro power of the sign-off limits (1.5 mW a ``fakeram7_256x34`` bank, 2 mW a
register file) for each macro, which gives SO5's 156.934 mW.

The tables below come from ``make power_classes`` on that build, after ``make margin_report``, which runs
``scripts/power_classes.tcl`` on the table, the DEF, the limits, the margin report's hold-buffer tables and the cell
LEFs, prints what it writes to ``build/thirlmere_lag/margins/power_classes.txt`` and took 16 s.

Macros are classed by master, clock gates (``ICG*``) and flops by master, fill, decap and taps by their LEF class,
and hold buffers by the repair's ``hold*`` names. We found the clock-tree buffers in the DEF. They are the cells
with an output pin, per the cell LEFs, on one of the 1,059 nets marked ``USE CLOCK``, less the clock gates, flops
and macros. That gives 852 buffers (649 BUFx6f, 96 BUFx12f, 58 BUFx4, 48 BUFx8, 1 BUFx24). Of these, 808 are
named ``clkbuf*``, and the other 44 are the macro branch's root and 40 taps and the register tree's three delay
buffers, which a match on names would have missed. Fill, decap and taps have a row of their own. The script fails
unless the table's instances and masters are exactly the DEF's components, every row parses and its parts add up
to its total, and the classes add up to the table's total.

Power by class
--------------

Every figure is an estimate, since the macros' power is only what their abstract views and the limits state, and
the activity is that of one workload run at TT (run SO5).

.. list-table:: Power by class in mW, TT, ``test=workload`` (run SO5, estimates)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - Liberty
     - specified macro power
     - total
   * - ``fakeram7_256x34``
     - 8
     - 19.389
     - 0.009
     - 1.031
     - 20.430
     - 12.000 (8 x 1.5)
     - 32.430
   * - ``fakeregfile_128x64``
     - 8
     - 38.741
     - 0.013
     - 1.031
     - 39.784
     - 16.000 (8 x 2)
     - 55.784
   * - ``fakeregfile_64x64``
     - 8
     - 38.742
     - 0.003
     - 1.031
     - 39.777
     - 16.000 (8 x 2)
     - 55.777
   * - flops
     - 11,302
     - 5.303
     - 0.175
     - 0.007
     - 5.485
     -
     - 5.485
   * - clock-tree buffers
     - 852
     - 1.469
     - 2.645
     - 0.003
     - 4.117
     -
     - 4.117
   * - clock gates
     - 205
     - 0.252
     - 0.133
     - 0.008
     - 0.393
     -
     - 0.393
   * - hold buffers
     - 2,611
     - 0.156
     - 0.040
     - 0.000
     - 0.196
     -
     - 0.196
   * - other logic
     - 40,388
     - 0.707
     - 1.977
     - 0.068
     - 2.752
     -
     - 2.752
   * - fill, decap and taps
     - 55,598
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - all
     - 110,980
     - 104.760
     - 4.995
     - 3.179
     - 112.934
     - 44.000
     - 156.934

The totals equal SO5's report. So do the report's splits: clock power 4.510 mW is the clock-tree buffers and clock
gates, sequential 5.485 mW the flops, combinational 2.948 mW the hold buffers and other logic, and macro power
143.991 mW the three macro rows.

The statement that the macros take roughly 100 mW of Liberty power at their clock pins, the limits add 44 mW and the
standard cells take about 13 mW needs one correction. The macros' Liberty power is 99.991 mW, and 96.760 mW of it is
at the 40 clock pins. That is the views' 1.345 pJ an edge at 1.799e9 edges a second, the ungated ``clk`` in the
check's activity. Their leakage adds 3.094 mW, and their other pins and output nets 0.137 mW. The 44.000 mW of
specified macro power and the 12.943 mW of all standard cells together stand (estimates, run SO5). The standard
cells are 8.2% of the 156.934 mW figure and the hold buffers 0.12%, so a standard-cell recovery moves the figure
very little.

Hold-buffer area by class
-------------------------

Each hold buffer's class is the class of its worst FF hold path in the margin report of SO5's build, and its area is
its master's LEF size. The share is of the 8,598.351 um2 of standard cells without fill, decap and taps, SO5's cell
area. The areas are layout facts, but the classes come from timing on the abstract SRAM views, so the split is an
estimate.

.. list-table:: Hold buffers by class (run SO5's layout)
   :header-rows: 1

   * - class
     - buffers
     - cell area (um2)
     - share of standard-cell area
   * - flop to ``fakeregfile_64x64``
     - 14
     - 1.021
     - 0.01%
   * - flop to flop
     - 33
     - 2.435
     - 0.03%
   * - flop to flop scan input
     - 1,932
     - 152.040
     - 1.77%
   * - input to flop
     - 621
     - 55.943
     - 0.65%
   * - input to flop scan input
     - 11
     - 1.035
     - 0.01%
   * - all
     - 2,611
     - 212.474
     - 2.47%

The 2.47% equals SO5's hold-buffer area target figure. The script also checks each buffer's master against the DEF
and the counts against the margin report's class table.

Bad input
---------

``tests/cases/bad_power_instances.tsv`` is the table's header and five of its rows, the last a macro whose
switching and total read ``-nan``. The same command with that file as the table exits with 1 and prints::

    power classes failed: line 6 of tests/cases/bad_power_instances.tsv: '-nan' is not a number: 'u_flowlet_table.g_ram[0].u_ram.u_memory	fakeregfile_128x64	0.004842589609324932	-nan	0.00012889999197795987	-nan'
