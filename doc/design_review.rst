Thirlmere-LAG design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each looking for
one kind of failure with a worked case. A second review of the specification followed (S1 to S4), and the model
checking of the flowlet rule added M1 and M2. The fixes below are part of the specification. The runs named
``+test=...`` are runs of the top-level testbench, and all of them pass in the simulator on the current RTL at 4
and at 8 queues per link (run B5, after the start-up run's window was taken from the start-up it observes). The
message and pipeline models are the two Murphi models, whose broken variants ``make model`` runs and expects to
fail. The other runs are flow runs, P1 being the first placement with ideal clocks, followed by the first routed
run. The plan of the derivative with 64 queues was reviewed in the same way, with the released block's records,
and gave D1 to D4. Run Q1 is the derivative's first synthesis and placement trial, run Q2 its first routed run,
and run Q4 its whole sign-off run with the power figures. The status ECO of release 1.3 was reviewed in the same way,
with the released register file, register bridge, interface and recovery records. Its findings are in a table of
their own below, since their names S1 to S4 repeat those of the specification review.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 22 18 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - result
   * - R1
     - Two flows of different modules share a flowlet entry. The second overwrites the sequence with one from its own
       queue, and the first then tests that number against the wrong queue's departures and moves while its last
       packet is still queued.
     - serious
     - The module forms the top three bits of the index, so flows that share an entry share a queue.
     - ``+test=flowlet``, ``+test=random``, per-flow order in every run, pipeline model (index without the module
       must fail)
     - passes (testbench runs ``flowlet`` and ``random``), pipeline model variant fails as required
   * - R2
     - A half-range "has passed" test on 12-bit sequences aliases. A queue at line rate sends half the range (2,048
       descriptors) in 27.5 us, so a flowlet idle for 52 us reads as not departed, and a full store as departed.
     - serious
     - Outstanding when ``(S - D) mod 4096 < (E - D) mod 4096``, with ``E`` counting decisions, and a drain mark per
       queue for old entries.
     - ``+test=order``, ``+test=flowlet``
     - passes (testbench runs ``order`` and ``flowlet``)
   * - R3
     - Time is kept in whole ticks, so a gap of 49.002 us across two tick boundaries gives an age of 50 and moves a
       flowlet whose threshold is 50.
     - serious
     - Move only when the age is greater than the threshold.
     - ``+test=flowlet``
     - passes (testbench run ``flowlet``)
   * - R4
     - A dequeued frame can wait in a MAC behind a full credit window for microseconds. Its flowlet's next packet
       sheds to an idle link and arrives first.
     - serious
     - A packet departs when its credit returns. Per-link FIFOs of picked queue numbers, popped by the returns,
       advance the departure counts.
     - ``+test=order``
     - passes (testbench run ``order``)
   * - R5
     - With only the head length in flops, each dequeue needs two bank reads and one refresh slot a cycle loses about
       one pick in eight to bank clashes (0.889 per cycle).
     - serious
     - The whole head descriptor is held in flops, so a dequeue needs one bank read.
     - ``+test=workload``
     - passes (testbench run ``workload``, 1,000 dequeues per 1,000 cycles)
   * - R6
     - A queue holds one descriptor, which is picked. An enqueue one or two cycles later still sees the old tail, the
       chase reads a stale next pointer, and the new descriptor is lost.
     - serious
     - Occupancy per queue. A pick of the last descriptor empties the queue at once and cancels the chase, and an
       enqueue in the pick's cycle is forwarded.
     - ``+test=lastpick``, pipeline model (no forward must fail)
     - passes (testbench run ``lastpick``), pipeline model variant fails as required
   * - R7
     - The kit's bank model ORs each write into an unknown array, so written data reads back wrong.
     - serious
     - We write the simulation models of the three macros ourselves.
     - ``+test=workload``, ``+test=lastpick``, the same runs on the netlist
     - passes on the RTL (testbench runs ``workload`` and ``lastpick``) and in the sign-off command's gate-level
       simulation of the synthesized and routed netlists (run SO2)
   * - R8
     - One link stops returning credits. Its queues fill the store in about 28 us, ``in_ready`` stays low and the
       other seven links idle. Masking the link frees nothing.
     - serious
     - A programmable cap of slots per link with discards beyond it, and a link-down bit whose queues drain as
       discards.
     - ``+test=stall``, ``+test=startup``
     - passes (testbench runs ``stall`` and ``startup``)
   * - R9
     - Descriptors for an unreachable module are dropped with a single last-handle register, which loses most of the
       buffer handles within a millisecond.
     - serious
     - A discard leaves on ``deq_data`` with length 0 in an output cycle, so the buffer read unit frees its handle.
     - ``+test=stall``, ``+test=flowlet``, handle scoreboard in every run
     - passes (testbench runs ``stall`` and ``flowlet``, scoreboard in all eleven runs)
   * - R10
     - A core reset alone leaves the MACs' credits lost, ``in_ready`` high until the next edge, a descriptor decided
       before the table is cleared, and gated flops without their synchronous reset.
     - serious
     - The MACs return their allowance after ``rst_n``. ``in_ready`` is gated by the synchronized reset and held low
       through the clear and the free-list build. Clock gates are forced on during reset.
     - ``+test=resets``
     - passes (testbench run ``resets``, also in the four-state simulator)
   * - R11
     - M8 runs along the rails, so a rail cut off between two macros is fed only by an M9 strap of each net. At a 20 um
       pitch a 16 um pocket misses one net in about four placements in ten.
     - serious
     - M9 straps at most 15 um apart per net, and pockets that a strap of each net does not cross are blocked.
     - ``check_power_grid`` on both nets, the static IR run
     - passes after a denser grid: static IR 1.43% (10.0 mV) on the layout of run R4, against 11.5% on VDD and
       15.1% on VSS with the first grid (run SO2); ``check_power_grid`` passes on both nets
   * - R12
     - An early macro tap of buffers is about half as long at FF. Register-file write pins fed from flops then miss
       hold, and the macros' counted arrival falls outside the skew window.
     - medium
     - Taps sized at both corners, a minimum-delay budget on those pins, skew reported at SS and FF.
     - FF hold to macro pins after the tree, clock report at SS and FF
     - passes: skew with macro latency 52.9 ps at SS and 46.5 ps at FF, FF hold +4.1 ps after routing (run R4,
       clock report), after a macro branch of its own replaced the taps of the first routed run (144 and 110 ps)
   * - R13
     - The 1,020 ps budget left out the scan flop's clock to output and setup and the macro setup and taps. A
       same-cycle 64-to-1 head select left the enqueue's bank choice 90 ps.
     - medium
     - Budgets restated (880 ps flop to flop, about 735 ps flop to bank), and the read banks registered a cycle
       ahead.
     - SS setup with path groups per macro type
     - passes: setup +20.8 ps at the sign-off command's worst mode and corner (run SO2)
   * - R14
     - With only R0 and MY, the south row's read-data pins sit at the core edge, adding 24 to 42 um to the one-cycle
       decision loop. The north row's clock pins are the farthest sinks.
     - medium
     - Any orientation that keeps the pin edge vertical, read data toward the band. LVT drivers for the north row.
     - SS setup (decision loop slack), clock report at SS and FF (north-row arrival)
     - passes: setup +20.8 ps (run SO2), insertion 276 ps at SS with macro latency counted (run R4)
   * - R15
     - The stated outline gives 51% utilization, not 53%.
     - minor
     - The outline is computed by formula from the synthesized area.
     - floorplan check
     - passes (floorplan check of run P1, utilization 0.530, aspect 1.50, no supply shape on a reserved M7 track)
   * - R16
     - The plan gave a five-cycle cooldown after a pick. The chase, the refresh read and the eligibility register
       make it six, so one dequeue per cycle needs more backlogged queues than the plan counted.
     - minor
     - The cooldown is stated as built: a pick that leaves descriptors behind it is followed by the chase, so such a
       queue can be picked again from ``t + 6``. Six backlogged queues with credit on different links come close to
       one dequeue per cycle. The workload uses 16 queues over eight links.
     - ``+test=workload``
     - passes (testbench run ``workload``)
   * - R17
     - A toggle handshake on the register port replays the last access after ``reg_rst_n``.
     - minor
     - A four-phase level handshake.
     - ``+test=resets``, ``+test=registers``
     - passes (testbench runs ``resets`` and ``registers``). The specification now states that a request held
       through ``reg_rst_n`` is served again after the release, and run ``resets`` checks it (run B3).
   * - S1
     - The MAC's 64 start-up returns would pop the credit-order FIFO and advance departures up to 64 ahead of the
       real ones, so a flowlet could move while its last frame waits in the MAC.
     - serious
     - The first 64 returns per link after ``rst_n`` add credit and pop nothing.
     - ``+test=startup``, message model (start-up returns that pop must fail)
     - passes (testbench run ``startup``), message model variant fails as required
   * - S2
     - Drains of a down link get no credit back, so their departures are not counted. ``E - D`` grows with
       every drained descriptor until the window test wraps, and flowlets on the link read as outstanding for good.
     - serious
     - Drains advance the departure count of their queue (changed by M1 below).
     - ``+test=stall``, message model
     - passes (testbench run ``stall``), both models pass
   * - S3
     - Discards leave only in output cycles without a pick. With enough backlogged queues every cycle has a pick, the
       discards do not leave and their handles are lost.
     - serious
     - A discard FIFO of 16 that goes first from 12 entries.
     - ``+test=stall``
     - passes (testbench run ``stall``)
   * - S4
     - A descriptor for an idle link waits behind round robin over up to seven busy links, beyond the 10-cycle
       latency limit.
     - medium
     - A link that has just become active is served first, the oldest first.
     - ``+test=latency``
     - passes (testbench run ``latency``, 8 cycles at worst)
   * - M1
     - Model finding. Flowlets A and B share the queue of link 0. A's packet is sent and waits in the MAC, B's
       packets are queued behind it. Link 0 is marked down, B's packets drain and advance the departure count past
       A's sequence. Link 0 comes back up, A's next packet reads its last one as departed, moves after the gap and
       leaves first.
     - serious
     - A drain counts as departed at once only when no send of its queue waits in the MAC and no drain of it is
       deferred. Otherwise it is deferred (counts of sends in the FIFO and of deferred drains per queue), and
       deferred drains count one a cycle once those sends have returned their credits.
     - ``make model`` (message model with the drain counted at once must fail on order at link exit, the pipeline
       model's on the departure invariant, and the shared-queue pipeline model must pass), per-flow order in every
       run, drains in ``+test=stall``, the counterexample as a directed testbench case
     - models as required; the directed case passes (testbench run ``flowlet``), as do ``stall`` and ``random``
   * - M2
     - Model finding. A deferred drain counted in the cycle of the credit return that clears its queue's last send
       moves the departure count by two and steps over the drain mark, which then stops. Once the old mark is more
       than 32,767 ticks behind, entries of that queue read as departed for half of each time-base period, and a
       flowlet whose last packet is in the MAC moves.
     - serious
     - Deferred drains count one a cycle from the registered count of sends, so the departure count moves by at most
       one a cycle and the drain mark keeps its equality test.
     - ``make model`` (pipeline model with the drain counted with the return must fail on the idle drain-mark
       invariant), ``+test=stall`` (drains meeting credit returns of their queue), the counterexample as a
       directed testbench case
     - model as required; the directed case passes (testbench run ``flowlet``), as does ``stall``
   * - D1
     - The top fixed ``QUEUES_PER_LINK`` at 4 and read no define, and the locked testbench instantiates it without
       parameters. A derivative built with a define alone still elaborates 4 queues. The testbench reads quanta 4 to
       7 as 0 and reports 4 queues per link, synthesis gives about 48,100 cells, and every check passes on what is
       still the released block. A parameter given to synthesis alone fails the equivalence check and leaves queues
       4 to 7 unsimulated on the RTL.
     - serious
     - The top's default comes from the project define ``THIRLMERE_QUEUES_PER_LINK``, 4 when it is absent, and the
       derivative's design description sets it to 8. A check fails unless the testbench reports 8 queues per link
       and synthesis gives more than 70,000 cells.
     - ``make check_queue_build``, and ``make check_queue_build_bad`` on the block's build, which must fail. The
       block's final and recovery DEFs rebuilt byte for byte (sha256 ``ad5f77ba...`` and ``db4fca54...``), and
       synthesis of the block byte-identical to release 1.1's.
     - passes (run Q1)
   * - D2
     - With 8 queues the rotation of ``nonempty`` by the turn, the 8-input pick and the 8:1 deficit and quantum
       selects add about three logic levels to the DRR pick and deficit update, not one, and double the load on the
       deficit value. The path then lands at about -45 to -90 ps, not near zero.
     - medium
     - The path is budgeted at -90 ps and read at the first synthesis and placement, with threshold voltage and
       sizing on the DRR cones as the first attempt.
     - placed timing at SS of the derivative's trial (run Q1)
     - -43.1 ps before repair and +46.4 ps after placement repair, no attempt needed
   * - D3
     - Each queue has 171 flops (84 in the queue state and 87 in the sequence logic), and each credit-order FIFO entry
       gains a bit. The derivative adds about 6,000 flops (about 17,300 in all) and 132 clock gates, not 3,450
       flops, and its standard-cell power is about 20 mW, not 18 mW.
     - minor
     - Counts restated, and the clock tree and power sized from them.
     - run Q1 counts 17,391 flops and 337 clock gates, power by class (``make power_classes``) on run Q4 and the
       clock report on the layout of run Q2
     - counts confirmed (run Q1). Standard cells draw 16.69 mW and the flops 7.11 mW (run Q4, estimates), below
       the restated 20 mW and 8.4 mW, as each flop draws less than the block's. Insertion 301.8 ps and skew
       63.6 ps at SS (run Q2, estimates).
   * - D4
     - The block's CI takes about 11 minutes, so a second full CI for the derivative would take about 22, past the
       20-minute aim.
     - minor
     - The derivative runs its lock, design, bench, coverage, mutant, bound-check, queue-build and early checks in
       CI, not its layout, in parallel with the block's, and the time is measured.
     - ``.ci/run`` on clean clones with HOME unset: of commit ``fff429d`` without the derivative's coverage and
       mutants (run Q1's record), and of commit ``2eb3319`` with them (run B5)
     - 12 minutes 24 seconds without them, with a whole sign-off run on eight cores beside it on the same 15-core
       machine; 16 minutes 48 seconds (1,008 s) with them, with nothing beside it but a half-minute bench run,
       and 18 minutes 7 seconds (1,087 s) on commit ``6759cd5``, which adds bad-input runs

Status ECO
----------

Run E2 is the ECO on the 1.1 database (``make status_eco``) and run SO10 the release run of 1.3. The patched
testbench runs on the copy of the sources that make patches from ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 22 18 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - result
   * - S1
     - Every register of ``reg_file`` sits behind a clock gate that opens for its own address and events only. Behind
       the gate of counter 34 a credit error sets ``credit_error[3]``, but a ``STATUS`` write opens nothing, so the
       flag never clears. Behind the read gate, which opens only in an access cycle, a credit error in any other
       cycle never sets it. Either way equivalence against the patched RTL fails after routing, and the frozen
       check flags the new clock cell and the removed read-mux cells.
     - serious
     - The nine flops get a clock gate of their own, enabled by a ``STATUS`` write, ``event_unreach``, any
       ``credit_error`` bit and ``core_reset``, with ``scan_en`` as test enable. It hangs on the ungated net that
       feeds ``reg_file``'s gates, and the frozen check's exceptions name the gate and the flops. The read path
       keeps the old read mux and adds an OR in front of each flag's read-data flop, so no cell is removed.
     - the patched testbench's flag checks (each flag set by its event outside any access and cleared by a write)
       in runs ``registers`` and ``resets`` on the patched copy, and the sign-off equivalence and frozen checks on
       the ECO layout (runs E2 and SO10)
     - The patched testbench passes 16 of 16 items, and ``make status_bench_bad`` sees each flag check fail on its
       fault. Equivalence against the patched synthesis passes in sign-off and in ``make status_equiv``. Frozen
       passes 6 of 6 with 10 clock-tree exceptions (E2, SO10). An ECO fault with the gate on the read-data gate's
       output fails equivalence on the nine flags.
   * - S2
     - CI took 1,087 s of its 1,200. A third set of lock, design, bench, coverage and mutant checks adds about 900 s
       and passes 20 minutes wherever it is appended.
     - medium
     - The ECO's lock, design and bench checks run in the block's part of CI, which is idle for about 7 minutes.
       Its coverage and mutants join them only if the measured whole fits, and otherwise run in ``make signoff``,
       which the README says.
     - ``.ci/run`` on a clean clone with HOME unset, timed
     - 879 s on a clean clone of ``2e0e2dd`` with lock, design and bench of the status configuration in the
       block's part (11 minutes, against the derivative's 14.6). Its coverage and mutants took 6 minutes alone, so
       they run in ``make signoff``.
   * - S3
     - The recovery judged its 4 ps hold margin in its own session, which reads hold up to 2 ps better than the
       sign-off timer (1.1's worst path: 5.5 ps in the session, 3.9 ps at sign-off).
     - minor
     - 4 ps is a sign-off figure, and the ECO session judges the new paths at 6 ps.
     - hold at FF and SS on the new paths in the ECO's sign-off (run SO10)
     - ``make status_new_paths`` with the sign-off parasitics: worst 15.57 ps at FF and 52.1 ps at SS over the 29
       new ends in both modes; one hold buffer went in at 5.6 ps in the session (E2)
   * - S4
     - The nearest chain to the flags could be the ``reg_clk`` chain. A hop from ``reg_clk`` to ``clk`` in shift would
       miss hold by about 200 ps at SS.
     - minor
     - The flags join a ``clk`` chain.
     - the scan-shift simulation on the ECO's netlist and hold in mode ``shift`` at sign-off (run SO10)
     - The flags joined chain 4, a ``clk`` chain (1,612 flops); every chain shifts on the ECO's netlist. Hold in
       mode ``shift`` at sign-off is +3.92 ps at FF, as 1.1, and 15.57 ps at the new ends (E2, SO10)

1 GHz speed grade
-----------------

The plan's section on the 1 GHz speed grade was reviewed in the same way, with the released records, and gave G1 to
G4. Record T1 is the grade's trial (the 1.3 routing timed at 1,000 ps, synthesis, outline and placement), T2 the
closure, and SO11 and SO12 the grade's first sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 22 18 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - result
   * - G1
     - The ``shift`` constraints hold the crossing bound as the literal 1,111 ps, and the common sign-off settings
       ``max_delay_ns = 1.111``. A grade that reuses them fails its constraint check against the locked 1.0 ns clock,
       or keeps a 1,111 ps bound in ``shift``.
     - medium
     - The grade has its own constraints in both modes and its own common settings. Each constraint file sets the
       core period once, 1,000 ps, and the ``shift`` crossing bound is taken from it; the settings give
       ``max_delay_ns = 1.0``. The block's files are unchanged, and the released DEFs rebuilt byte for byte.
     - the grade's early check in CI (``make ci_grade``) and its whole sign-off run (SO11, SO12)
     - The early check passes ``sdc``, ``constrained`` and ``exceptions`` with ``max_delays_ns=1``. Sign-off
       passes every timing check in both modes with the 1,000 ps bound. The released DEFs rebuilt byte for byte
       from clean checkouts, and ``make signoff`` passed all five configurations (runs SO13 and SO14).
   * - G2
     - Not every port path loses 111 ps: ``reg_`` paths are on the unchanged 10 ns ``reg_clk``, and the core scan
       ports in ``func`` keep 40% of the core period outside, so their inside part loses 66.7 ps.
     - minor
     - The specification gives the budgets by group, with the scan-input class, and the grade's constraints keep
       the block's external delays and 40% of the period for the core scan ports.
     - the grade's margins by class (T1), and sign-off's port budgets (SO12)
     - Input to flop scan input in ``func`` keeps +277.5 ps placed and +313.2 ps routed; input to flop +228.5 and
       +159.3 ps. Sign-off's ``constrained`` and ``slack`` checks pass.
   * - G3
     - The plan's slack table mixed the layout tool's extraction with sign-off, so the DRR class starts at about
       -73.5 ps on the sign-off basis, not -81.
     - minor
     - Every attempt is judged by sign-off, and the trial gives both figures.
     - the grade's trial record (T1)
     - The 1.3 routing at 1,000 ps reads -74.1 ps on sign-off's parasitics and -80.7 ps on the layout tool's
       extraction. On the grade's routing, sign-off reads +24.0 ps, the layout tool +16.8 ps on its own
       extraction and +23.9 ps on sign-off's parasitics, so the gap lies in the extraction.
   * - G4
     - More cones than two fail at 1 GHz: every path with less than about 111 ps at 900 MHz fails, including the
       time base's gap window, the event counter increments and the clock-gate enables, which have no class in
       the margin report.
     - serious
     - The released 1.3 routing is timed against the 1,000 ps constraints first, every failing endpoint listed by
       cone with WNS and TNS, clock-gate enables included, and every attempt is aimed at that list.
     - ``make grade_trial`` (T1) and the grade's first sign-off run (SO11, SO12)
     - 748 endpoints in 21 cones fail on the 1.3 routing, among them 39 clock-gate enables, the counter increments
       (-73.6 ps) and the gap window (-43.0 ps), and cones that the plan did not name: the link load occupancies
       (-65.9 ps) and the enqueue clock-gate enables (-54.0 ps). Synthesis at 1,000 ps with the block's flow
       closed the whole list in one attempt (T2): none fails placed or routed, and sign-off passes with +24.0 ps.
       The grade's split macro clock branch (T3) left the list empty, and the release layout passes with +51.1 ps
       (SO14).

Order and latency mend
----------------------

Five faults of the released function were found after release 1.4, each with a worked case (O1 to O5). The mend
changes the flowlet rule and the arbitration, so its rules were reviewed in the same way before the layouts were
built again, with the requirements, the specification, the faults and the proposed rules, and gave V1 to V6. The
cases of O1 to O5 are in the testbench runs named below, and ``make mend_before`` runs them on the sources without
the RTL mend, where each must fail. Records F2 (the mend and its tests) and SO15 (the sign-off of the three
layouts) hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 22 18 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - result
   * - O1
     - A MAC holds 64 frames of queue (2, 0) while link 2 goes down and up. The 2,056 drains behind them are
       deferred while their slots return to the free lists, the store fills again, and ``E - D`` reaches 4,121,
       which wraps the 12-bit window. A later packet of a flowlet reads its predecessor as departed and moves to
       link 6 ahead of it.
     - serious
     - A queue closes at 1,792 deferred drains and counts as at its cap until they are counted, which keeps
       ``E - D`` at most 3,912.
     - ``+test=flowlet`` (window case), ``make mend_before``, message model (no closing must fail)
     - fails without the mend (window wrap, N on link 6 before P), passes with it at 4 and 8 queues (F2, SO15); model variant fails as required
   * - O2
     - On a queue that never empties, ``reached_tick`` lags ``now`` by up to two reach intervals. Once the lag
       passes 32,767 ticks, a packet enqueued now reads as written before the mark, so as departed, and the
       flowlet's next packet moves ahead of it. At ``TICK_DIV`` 1 a slow link in plain traffic reaches it.
     - serious
     - A reached mark is used only while at most one crossing of a multiple of 16,384 ticks has been counted since it
       was taken.
     - ``+test=flowlet`` (stale mark case), ``make mend_before``, pipeline model (no freshness must fail)
     - fails without the mend (stale drain mark), passes with it at 4 and 8 queues (F2, SO15); model variant fails as required
   * - O3
     - Links 0 to 6 go non-empty without credit and count as newly active. When their credits return together
       they all go ahead of link 7, which went idle-to-busy later with credit, and its descriptor leaves after 15
       cycles.
     - serious
     - A link becomes newly active only when it goes non-empty with a credit or marked down. The others wait in the
       round robin.
     - ``+test=latency`` (waiting links), ``make mend_before``
     - 11 to 15 cycles without the mend, 8 with it (F2)
   * - O4
     - The specification excused the 10-cycle limit while the discard FIFO held 12 or more. In bursts of 20 to 80
       discards with links 0 to 6 filling the output, link 7's descriptor left after 16 to 46 cycles.
     - serious
     - The requirement's wording is restored. A newly active link is still picked while the FIFO has a free entry,
       since its descriptor took an input cycle without a discard.
     - ``+test=latency`` (discard bursts), ``make mend_before``, the sign-off goal on ``idle_latency_cycles``
     - 16, 26, 36 and 46 cycles without the mend, 8 with it; the figure ``idle_latency_cycles`` is 8 (F2, SO15)
   * - O5
     - ``rst_n`` falls while the done level of a read is in the ``reg_clk`` synchronizer. The reset holds the
       read-data gate open, the read data reloads on every ``clk`` edge, first with the read word and then with the
       reset value, and the port samples it as it changes.
     - serious
     - The read-data gate opens only in an access cycle and the sample gate only on a capture. The handshake keeps
       a performed access through ``rst_n`` alone, so the access is acknowledged with its own word and is not
       performed again.
     - ``+test=resets`` (reset swept across a read), ``make mend_before``, the crossing check of the sign-off command
     - fails without the mend (reset value returned for a read performed before the reset), passes with it (F2, SO15); crossings pass (SO15)
   * - V1
     - Under the first form of the O5 fix, the request synchronizer had no reset and the handshake kept its state
       under ``rst_n``. At power-up with ``rst_n`` released before ``reg_rst_n`` has reached ``reg_port``, the
       started flag and done level stay unknown in a four-state simulation and no read is ever acknowledged.
     - serious
     - A ``reset_sync`` of ``reg_rst_n`` in ``clk`` clears the handshake and the request synchronizer while both
       resets are seen, as at power-up. Under ``rst_n`` alone the handshake keeps its state as before.
     - four-state simulation after reset, ``+test=resets``
     - the four-state check passes on the RTL and the final netlists (SO15). The case of V1 itself, ``rst_n`` released before ``reg_rst_n`` acts, is not simulated
   * - V2
     - ``core_reset`` asserts between edges. Under the first form of the O5 fix it reached the done level and the
       read-data gate's enable by different paths, so at the assertion edge the done level could rise while the
       read data kept the word of the previous read, and the port then took the wrong word.
     - serious
     - The handshake takes the core reset through a two-flop ``sync_cell``, so the done level, the started flag and
       the read-data gate decide from registered inputs at one edge. A read in the two cycles before can return
       reset values in a word that does not change, and the interface says so.
     - ``+test=resets``, the crossing check of the sign-off command
     - passes (F2, SO15). The two-cycle window is not separated from a read performed before the reset at the ports, so the sweep checks it only in part
   * - V3
     - The reset caps add up to 4,096 descriptors, twice the store. With links 0 to 6 holding 2,048 descriptors
       behind stopped credits, a descriptor for idle link 7 waits in the input buffer for a free slot, with no
       bound.
     - moderate
     - Mended after 1.5 by the slot claim and the lane of empty queues (A1, A2 below).
     - ``+test=latency`` (store-full cases), ``make admission_before``
     - 2,040 cycles without the change, 8 with it (F3)
   * - V4
     - A second descriptor for link 7 accepted one cycle after the first found no descriptor queued on the link,
       so it counted as on an idle link under the old wording, and left after 15 cycles behind the round robin.
     - moderate
     - The latency target is defined on a link with no earlier descriptor still in the block, which is the
       requirement's idle link. The second descriptor waits behind the first.
     - the Latency section of the specification
     - wording changed, no test
   * - V5
     - A first threshold of 1,024 deferred drains closed a queue whose ``E - D`` was 1,164, and discarded packets
       for about 13,900 cycles far from any wrap.
     - minor
     - The threshold is 1,792, decoded from four bits of the count, and still keeps ``E - D`` at most 3,912.
     - ``+test=flowlet`` (window case)
     - passes (F2)
   * - V6
     - The interface's rows for a register access during ``rst_n`` and for a discard and a pick in one cycle, the
       two known limits of stale marks and deferred drains, and the description of ``STATUS.unreachable``
       contradicted the mended rules.
     - minor
     - Restated in the specification and the interface.
     - reading of the documents
     - restated

Slot claim and lane
-------------------

After 1.5 the idle-link latency was shown to miss its limit when the other links fill the store (A1, A2, the case of
V3). The change adds a slot claim at the descriptor input and a lane of one entry for enqueues to empty queues. It
touches the queue manager's flow control, so it was reviewed in the same way, three times, each time with the
requirements, the plan, the specification and the RTL change as it then stood. The first form counted free slots
of the store and gave W1 to W3. The second added a lane of two entries and gave L1 to L3. The final form counts
prefetched slots and has a lane of one entry, and its review gave P1 and P2. The cases are in the testbench runs
named below, and ``make admission_before`` runs them on the sources without the RTL change, where each must fail.
Record F3 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 22 18 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - result
   * - A1
     - Every link's module mask names it alone and the caps are at reset. The MACs of links 0 to 6 keep 64 frames
       each, and 2,049 more descriptors for them fill the store with one waiting in the input buffer. Link 7, idle
       with 64 credits, then takes a descriptor, which waits behind that one for about 2,000 cycles until the MACs
       return credits.
     - serious
     - Every accepted descriptor holds a free slot from its accepting edge, and ``in_ready`` rises only with one set
       aside for it, so no enqueue waits for a pick of another link. While the store is full the input takes
       nothing.
     - ``+test=latency`` (store full, credits held), ``make admission_before``
     - 2,040 cycles without the change, 8 with it (F3)
   * - A2
     - The MACs of links 0 to 6 return a credit about every 12 cycles while the input offers one descriptor of
       modules 0 to 6 a cycle, so the store fills. Link 7's descriptors, offered when it holds nothing, leave 14 to
       19 cycles after acceptance.
     - serious
     - As A1.
     - ``+test=latency`` (input faster than the links), ``make admission_before``
     - 15 cycles without the change, 8 with it (F3)
   * - W1
     - Under the first form, the store is filled with no pick so that the queues of links 0 to 5 lie in bank 0 and
       every free slot is in bank 0. Back-to-back picks free bank-0 slots and refresh-read bank 0, so no enqueue
       may write a bank, and link 7's descriptor waits 246 cycles in the input buffer (latency 254).
     - serious
     - An enqueue to an empty queue goes into a lane ahead of the buffer. It loads the head flops directly, so it
       writes no bank, and it may take a slot of the bank being read.
     - ``+test=latency`` (free slots in the refresh bank)
     - 82 cycles without the change, 8 with it (F3)
   * - W2
     - The interface still listed the old reasons for ``in_ready`` to be 0, so a bench written from it would flag
       ``in_ready`` low with an empty input buffer and a full store.
     - minor
     - The interface gives the claim rule.
     - reading of the documents
     - restated
   * - W3
     - With the store full, 40 zero-length descriptors are offered. None is accepted in 300 cycles, although a
       discard needs no slot, where 1.5 took all 40.
     - minor
     - None. ``in_ready`` is a flop set before the descriptor is seen, so it cannot tell a discard. The
       specification and the interface say that nothing is accepted while the store is full.
     - reading of the documents
     - stated
   * - L1
     - Under the second form, a full lane sent an idle link's first descriptor into the input buffer. With every
       free slot in one bank's RAM list, which pops one slot every second cycle, three first descriptors filled the
       lane, and link 7's descriptor then waited behind buffer entries that could write no bank: latency 222.
     - serious
     - The claim counts prefetched slots, which leave only by an enqueue, so a lane entry always finds one and
       leaves in the cycle after its push. One entry is enough and no push finds it full.
     - ``+test=latency`` (first descriptors ahead in the lane), an assertion in ``enq_engine``
     - 8 with the change; the reviewers' cases of L1 gave 8 on the final form (F3)
   * - L2
     - Under the second form, a lane that never diverts still waits at the pop rate when every free slot is in one
       bank's RAM list: 11 cycles with three first descriptors ahead.
     - serious
     - As L1.
     - ``+test=latency`` (first descriptors ahead in the lane)
     - 13 cycles without the change, 8 with it (F3)
   * - L3
     - The specification's pipeline table put every enqueue into the input buffer, and Known limits repeated a line.
     - minor
     - Restated.
     - reading of the documents
     - restated
   * - P1
     - When every free slot lies in two banks, each refills its prefetch one slot every second cycle, which is just
       enough for one acceptance a cycle. A second register on the refill count, the first remedy for P2, took 267
       of 300 offered descriptors in 300 cycles, against 300 with the one register in ``in_stage``.
     - risk
     - The refill count takes that one register and no more.
     - review case with two banks (not in the bench)
     - 300 of 300 on the final form
   * - P2
     - The bank choice now feeds the prefetch refill, which reaches the claim count in the west strip, about 110 um
       away: an estimated 900 ps against the 880 ps budget.
     - risk
     - Read in the routed timing of the three layouts.
     - the sign-off command's setup check
     - setup passes in all three layouts of ``ef5f4b9`` (SO17); the grade's worst path at 1,000 ps, +27.9 ps, runs
       inside the free list from one bank's prefetch count to another bank's list count, and no worst path of the
       block or the derivative is in the cone
