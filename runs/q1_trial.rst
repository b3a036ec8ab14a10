Q1: trial netlist and placement of the 64-queue derivative
==========================================================

The first synthesis and placement of ``thirlmere_lag_q64``, the block's RTL built with 8 queues per link, at
commit ``d218290``, eight threads. The flow is the block's, with the derivative's setup: its outline from its
own netlist at 53% and 3:2, an east strip of 24 um, a register port gap of 19 um and 3.31 um between macro
pairs.

Build
-----

Every bench run reports 8 queues per link, and the netlist holds 73,039 cells (``make check_queue_build``).
The same check on the block's bench runs and netlist fails on both counts (``make check_queue_build_bad``:
"4 queues per link, not 8" for every run, and "48146 cells, 24 of them macros, not more than 70000"). The
block's synthesis with the define absent gave a netlist byte-identical to release 1.1's, and its final and
recovery DEFs rebuilt byte for byte (sha256 ``ad5f77ba...`` and ``db4fca54...``) after every flow change of
this job.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - Q1
     - block (S1, SO7)
   * - cells at synthesis
     - 73,000
     - 73,039 (73,015 standard cells, 24 macros)
     - 48,146
   * - flops
     - about 17,300
     - 17,391
     - 11,302
   * - clock gates
     - about 340
     - 337
     - 205
   * - standard-cell area (LEF footprint)
     - about 10,500 um2
     - 10,741.3 um2
     - 7,048.7 um2
   * - SLVT share at synthesis
     - n/a
     - 9.6%
     - n/a
   * - core (3:2, 53%)
     - about 224 x 149 um
     - 224.86 x 149.85 um
     - 200.23 x 133.38 um
   * - die
     - n/a
     - 227.02 x 152.01 um, 34,508.7 um2
     - 202.39 x 135.54 um, 27,432 um2
   * - scan chains (core clock)
     - about 2,200 flops each
     - 2,472 or 2,473 flops each, 82 on the ``reg_clk`` chain
     - 1,397 to 1,398

Placement
---------

The placement stage reached 58.8% utilization with setup at +18.5 ps (TNS 0) at SS and hold at -0.5 ps at FF,
with ideal clocks, scan flops, clock gates, 5% OCV and 35 ps setup uncertainty, on estimated wires. The worst
path runs from a flowlet RAM read through the decision logic into ``u_link_load.occupancy``, as in the block.

The scheduler's pick and deficit update path was budgeted at about -90 ps before repair. ``make drr_path
DESIGN=thirlmere_lag_q64 THREADS=4`` (``scripts/drr_path.tcl``) reports the worst path into the 960 deficit count
flops and the 64 queue clock-gate enables:

.. list-table::
   :header-rows: 1

   * - database
     - deficit counts (ps)
     - queue clock-gate enables (ps)
   * - global placement of the scan netlist, no repair
     - -43.1
     - +233.3
   * - placement stage, after its repair
     - +46.4
     - +244.4

Before repair the worst path starts at ``u_reg_file.g_quantum[2].quantum_value[0]``, whose fanout to the eight
schedulers' quantum selects is driven by two minimum-size inverters (250 ps of the path, on long wires from the
register file), and then runs the 8:1 quantum select and the deficit adder into
``g_queue[16].deficit_count[10]``. The placement stage's repair sizes and buffers that fanout, and the path then
has +46.4 ps. Synthesis had already mapped the selects and the adder with mixed threshold voltages. No attempt
by threshold voltage, sizing on the scheduler's cones or placement was needed, and the RTL stays as it is.

CI
--

``.ci/run`` on a clean clone of commit ``fff429d``, with HOME unset, runs ``make ci`` (eight threads) beside ``make
ci_derivative`` (four threads). It passed in 12 minutes 24 seconds in all, 745 s for the two parts, while a whole
sign-off run on eight cores (run Q4) shared the 15-core machine. The derivative's part alone, on a clean clone of
``84008d8`` beside run Q3, took 7 minutes 42 seconds. The 20-minute aim holds with room to spare.

Not run here: clock tree, routing and every sign-off check but lock, design and bench. The start-up run of the
bench fails at 8 queues (listed in ``tb/pending``): the locked bench finds the queue count with one QUANTUM read
at 8 queues against four at 4, so link 3's first start-up return comes at cycle 118, before ``run_startup``
restarts ``mac_startup_at``. Start-up then ends at cycle 2925 while the bench's window runs to 3005, and the
flowlet's move at cycle 2961, which the reference model makes too and the design matches, is flagged. At 4
queues the same move comes at cycle 3332 and passes only because handle 14 is accepted two cycles before the
last start-up return. This is a fault of the locked bench's timing, not of the design.
