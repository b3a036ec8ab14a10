B5: the start-up run at 8 queues, and the derivative's coverage and mutants
============================================================================

Runs of the sign-off command's RTL checks (``--only lock,design,bench,coverage,mutants``) and of its gate-level
simulations (``--only gatesim``) on both configurations, and of the simulator on copies of the sources with a
patch, while the testbench was mended. Commits ``b751b5e`` (the start-up window) and ``2eb3319`` (every queue's
departure count); the RTL is unchanged since ``4611dc5``.

Failing case
------------

In runs Q1, Q3 and SO8 the start-up run failed on the derivative, on the RTL and on both netlists, at the same
cycle::

   BENCH FAIL 3293000 ns cycle 2961 test startup: scenario: the flowlet left link 3 during start-up

Cause
-----

``run_startup`` judged the flowlet against an assumed window, ``mac_startup_at[3] + 64 * 40``: it took link 3's
start-up to begin when the run sets its schedule, 300 cycles after initialisation. The bench's set-up finds the
queue count from the QUANTUM words that hold their reset value, one read at 8 queues per link against four at 4,
and lets start-up returns begin 20 cycles after it. At 8 queues the set-up ends sooner, link 3's first start-up
return leaves at cycle 118, before the run restarts the schedule, and start-up ends at cycle 2925, 80 cycles
before the assumed window closes. The move at cycle 2961 is one the reference model makes too, once link 3's
returns pop the credit order again, and the design matched the model throughout.

Fix (commit ``b751b5e``)
------------------------

The bench records, for each link, the cycle in which the reference model counts its 64th start-up return (the
model pops a return two edges after its pulse, as the block does), and the number of start-up returns it drives.
The window is link 3's start-up as counted, whatever the set-up took:

- every flowlet decision accepted up to that cycle must be on link 3 in the model's decision (a check of the
  scenario), and its descriptor must leave ``deq_data`` on link 3 (a check of the design);
- at least one decision must fall inside start-up, and the flowlet must move at least once after it;
- each link must get exactly 64 start-up returns.

No assertion or expected value was loosened, and the reference model is unchanged. With the mended bench the run
passes at both queue counts (sign-off bench check, Verilator):

.. code-block:: text

   4 queues: note: link 3's start-up ended at cycle 3135; 13 flowlet decisions inside it, 1 moves after
   8 queues: note: link 3's start-up ended at cycle 2926; 12 flowlet decisions inside it, 1 moves after

Bad inputs
----------

``make bench_runs_bad`` (in ``make ci``) runs the start-up run on copies of the sources with a patch, with up to
200 failures a run, and needs each check's own message. The start-up fault of the design
(``tests/faults/startup_pop.patch``, start-up returns pop the credit order) lets the flowlet leave link 3 during
start-up; a bench that restarts each link's allowance when the run sets its schedule
(``tests/cases/startup_allowance_restart.patch``, a wrong mend of this fault) gives every link 65 start-up returns
at 8 queues. Output of the run on commit ``2eb3319``:

.. code-block:: text

   design.json, tests/faults/startup_pop.patch: BENCH FAIL 5930000 ns cycle 5332 test startup: the flowlet left
     link 3 during start-up: handle 2, accepted at cycle 732, left on link 0
   designs/thirlmere_lag_q64.json, tests/faults/startup_pop.patch: BENCH FAIL 5740000 ns cycle 5161 test startup:
     the flowlet left link 3 during start-up: handle 2, accepted at cycle 561, left on link 0
   designs/thirlmere_lag_q64.json, tests/cases/startup_allowance_restart.patch: BENCH FAIL 6419000 ns cycle 5773
     test startup: link 0 got 65 start-up returns, not 64

The scenario checks, which judge the bench's own plan against the model, were seen to fail on bench patches in the
same target, added after run SO9 with no bench or design file changed, at 4 queues: returns that start at once and
come every cycle (``tests/cases/startup_window_empty.patch``), a departure sweep that leaves the cap alone
(``tests/cases/departure_no_cap.patch``) and one that leaves the MAC running in its drain rounds
(``tests/cases/departure_mac_running.patch``):

.. code-block:: text

   startup_window_empty.patch: BENCH FAIL 5930000 ns cycle 5332 test startup: scenario: no flowlet decision fell
     inside link 3's start-up
   departure_no_cap.patch: BENCH FAIL 95644000 ns cycle 86010 test flowlet: scenario: module 0's flowlet on link 0
     decided KIND_ENQUEUE link 0 moved 0, planned a move
   departure_mac_running.patch: BENCH FAIL 97299000 ns cycle 87499 test flowlet: scenario: a tested packet was
     sent on link 0, not drained

With the start-up fault, the design's decisions differ from the model's from the first descriptor after the
mask opens (``sent on link 0, model expected kind KIND_ENQUEUE link 3``), and at the default limit of ten
failures those messages end the run before the window closes; the limit of 200 lets the window's own check
speak. In the derivative's sign-off configuration the start-up fault names ``bench:run/test=startup`` again, as
in the block's.

Coverage and mutants at 8 queues
--------------------------------

The first measurement, with the mended start-up run and the bench of ``b751b5e`` (``--only
lock,design,bench,coverage,mutants``, eight jobs, 7 minutes):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 79 s      lines 99.697 % (657 of 659), branches 99.588 % (242 of 243)
   PASS  mutants      2 of 2 items passed, 417 s     all 28 of 30, control 18 of 20
     survivor 6 (all): rtl/queue_seq.sv:188: u_queue_seq.g_queue[54].deferred_counted stuck at 1 in
       'deferred + 12'(drain_deferred) - 12'(deferred_counted)'
     survivor 9 (all): rtl/enq_engine.sv:88: bit 3 of '9'd2 << last_bank' stuck at 0
     survivor 97 (control): rtl/free_list.sv:137: the value after 'if (core_reset) begin' stuck at 1
     survivor 103 (control): rtl/queue_seq.sv:167: u_queue_seq.g_queue[57].none_sent inverted

Both bars were met, but two survivors were new. Each makes one queue's departure count ``D`` lag, so that the
flowlet reads a departed packet as outstanding and stays:

- Mutant 6 takes one from queue 54's deferred drains at every clock of its counts. Its first send wraps the count
  to 4,095, and after the send's return ``D`` counts on for 4,094 cycles and ends two behind.
- Mutant 103 inverts queue 57's ``none_sent``. A drain while nothing of the queue is sent is deferred, and is
  counted only once a later send is waiting.

At 8 queues per link each of the 64 queues belongs to one link and one module (54 is link 6, module 6; 57 is link
7, module 1), and no run made a flowlet on those queues decide after a departure with a better link open.

Better test (commit ``2eb3319``). The sign-off design check allows at most 12 runs, so the test is the last part
of the flowlet run, exact against the model: on each link, one flowlet of each module sends a packet that
departs by its credit return, and, in two rounds, one that is drained while a flowlet of another module holds the
link's whole credit window in its stopped MAC, so that nothing of the tested queue is sent. Each flowlet's next
packet, past the gap, is decided with the link's cap at 0 and must move; a block that still counts the packet
outstanding discards it at the cap. The design is unchanged. The two mutants, written as patches for one queue
each (``tests/cases/deferred_count_mutant.patch``, ``tests/cases/none_sent_mutant.patch``), fail the flowlet run
in ``make bench_runs_bad``, first in its new part (the part before it ends near cycle 84,300):

.. code-block:: text

   tests/cases/deferred_count_mutant.patch: BENCH FAIL 132003000 ns cycle 118708 test flowlet: handle 2269:
     discarded on link 6, expected enqueue on link 0 (down 00000000)
   tests/cases/none_sent_mutant.patch: BENCH FAIL 137448000 ns cycle 123605 test flowlet: handle 2424:
     discarded on link 7, expected enqueue on link 0 (down 00000000)

At 8 queues the flowlet run grows from 84,271 to 130,008 cycles (130,341 at 4). Then, on the tree of ``2eb3319``:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
     - survivors
     - gatesim
   * - derivative, 8 queues
     - 12 of 12 runs
     - 99.697 %, 99.588 %
     - 29 of 30, 19 of 20
     - 9, 97
     - 24 of 24 (both netlists of run Q2's layout)
   * - block, 4 queues
     - 12 of 12 runs
     - 99.697 %, 99.588 %
     - 29 of 30, 19 of 20
     - 9, 97
     - 24 of 24 (both netlists of the 1.0 layout)

The bars are 90% for lines and branches and 26 of 30 and 14 of 20 for mutants. The uncovered lines are the same
at both queue counts (``rtl/link_arbiter.sv`` lines 109 and 110). Survivors 9 and 97 are the block's: mutant 9 is
caught by the bound assertions of ``make bench_checks`` (now also run at 8 queues, ``make bench_checks
DESIGN=thirlmere_lag_q64``), and mutant 97 is proved equivalent by ``make proof_release_buffer`` on
``free_list``, which has no parameter and is the same module in both configurations (runs B2, B3). The bench
figures of the block (``bench_cycles`` 20,467, throughput, steady window and idle latency) are unchanged, since
they come from the workload and latency runs.

Not run here: the recovery configuration's RTL checks and gate-level simulations, which run in ``make signoff``
(run SO9).

CI
--

``ci_derivative`` (beside ``make ci`` in ``.ci/run``) now runs the derivative's coverage and mutant checks after
its bench, and its bench runs with the bound checks. ``.ci/run`` on a clean clone of ``2eb3319`` with HOME unset
passed in 1,008 s (16 minutes 48 seconds), under the 20-minute aim; nothing else ran on the machine but a
half-minute bench run near its end. The block's part ended after about 11 minutes; the derivative's part, whose
sign-off RTL checks took 140 s for the bench, 147 s for coverage and 613 s for mutants on four jobs, set the
total. Commit ``977546a`` adds the bound checks' bad inputs at 8 queues to the derivative's part (27 s with the
bound-check runs, measured alone), and ``6759cd5`` three more bad-input cases. ``.ci/run`` on a clean clone of
``6759cd5`` with HOME unset, with nothing else running, passed in 1,087 s (18 minutes 7 seconds), under the aim
with less than two minutes to spare.
