B4: credit returns in the model, and drains counted from the output
===================================================================

With the bench of run B3, ``+test=random`` seeds 20, 22 and 27 stopped in the sign-off bench on the model's own
check, and in the simulator seeds 17 and 25 printed the same message (the simulator carries on after ``$error``,
so those runs printed ``BENCH PASS`` and exited 1)::

    %Error: thirlmere_model_pkg.sv:368: ... model: D of queue 2 moved by 2 in one cycle      (seed 20)
    ERROR: .../model/thirlmere_model_pkg.sv:368: model: D of queue 6 moved by 2 in one cycle   (seed 17)

The other seeds of 1 to 40 passed. The two simulators failed on different seeds because the bench drew several
random numbers in one argument list, which Verilator evaluates right to left and the simulator left to right.

Cause and model fix
-------------------

The model popped a credit return in the cycle the bench drove the pulse, two edges before the RTL, which registers
the pulse at the port and pops in the next cycle. A return could therefore pop a send of the same cycle. In seed 20
the send of queue 2 at cycle 28,095 met a return driven in that cycle, while the model held 21 deferred drains of
queue 2, so the model counted a deferred drain and the pop together and ``D`` moved by two. The RTL's ``D`` never
moved by more than one. We measured this with a copy of the bench, not committed, that reads the RTL's per-queue
``departures``, ``sent`` and ``deferred`` through hierarchical names (the sign-off bench may not reach inside the
design): over seeds 1 to 40 in both simulators, 80 runs, the largest step was 1.

Commit ``34f6be1`` holds each return two cycles in the model and pops it at the end of the cycle's mark update, as
the block does. Seeds 1 to 40 then passed in both simulators.

Bench fixes
-----------

The 21 deferred drains of queue 2 were the bench's own error, since the RTL had drained nothing from that queue.
The bench took every word of length 0 on the link the model expected as a drain, cap and unreachable discards on a
link that was up included, and it counted sends in the model only for descriptors the model expected to enqueue.
In runs where the model's decisions are not exact, its ``sent``, ``deferred`` and ``D`` then drifted from the
RTL's. The bench now counts as the specification does:

- Every send on ``deq_data`` is a pick of the queue given by its link and module, whatever the model decided.
- A word of length 0 for a descriptor of nonzero length is a drain only if its link may be down at the pick, the
  word came at least 8 cycles after acceptance (the least for a pick, 6 for a discard of the decision), and the
  descriptor was not decided while the link was down. It is a drain for certain if the output was idle after the
  descriptor could have left as a discard, because a discard leaves in any cycle without a pick. Only the cases
  left open after that fall back on the model's decision, and the bench prints a note with their count.
- The model's occupancy falls when a descriptor that the model enqueued leaves, on whatever link, so it follows
  the model's own decisions (``leave`` in the model).

The bench now also checks at each quiet point that ``ENQ_COUNT[l]`` equals the sends and drains it counted on
link ``l``. Before, that check was skipped wherever drains were possible. On a copy of the bench with the drain
test forced to 0, not kept, the check failed in ``stall``, ``flowlet`` and seed 11 (``ENQ_COUNT[3] 2320, bench saw
1808 sends and 0 drains``).

Every random draw is now a statement of its own, before the call that uses it. Besides ``run_random``, that
changed the copy flags of ``workload``, the twin keys of ``flowlet`` and one line of ``stall``, where a new flow and
its length were drawn in one argument list.

We compared the model's ``D`` with the RTL's in every cycle and queue, and the model's sends and drains with the
RTL's registered pick events, on the directed runs and seeds 1 to 20. Before is the B3 bench with the model fix,
after is this bench. Both were run in Verilator, and the after figures are the same in the simulator.

.. list-table:: Cycles in which the model's D differs from the RTL's on some queue
   :header-rows: 1

   * - runs
     - before
     - after
   * - ``workload``, ``flowlet``, ``registers``, ``resets``
     - 0
     - 0
   * - ``latency``
     - 69,049 of 82,325 (behind by up to 1,741)
     - 0 of 82,325
   * - ``order``
     - 66,749 of 78,467
     - 0 of 78,467
   * - ``stall``
     - 64,175 of 78,476 (off by the full 12-bit range)
     - 0 of 82,603
   * - ``lastpick``
     - 5,813 of 27,576
     - 0 of 27,576
   * - ``startup``
     - 5,800 of 30,931
     - 0 of 30,931
   * - seeds 1 to 20
     - 502,966 of 886,344, every seed (ahead by up to 129, behind by up to 430)
     - 0 of 884,727

.. list-table:: Model bookkeeping against the RTL's pick events
   :header-rows: 1

   * - runs
     - sends not counted
     - drains counted that the RTL did not make
     - RTL drains not counted
   * - directed, before
     - 55,521
     - 673
     - 533
   * - seeds 1 to 20, before
     - 16,213
     - 544
     - 193
   * - all, after
     - 0
     - 0
     - 0

The bookkeeping change alone, on the old random draws, already gave 0 in every row. Before we added the latency
bound, ``stall`` still had 4 false drains: cap discards of link 3 that left 6 cycles after acceptance while the
``LINK_DOWN`` write was in flight. Seeds 1 to 40 also gave 0 in both simulators, with 917 RTL drains among them,
and no word was settled by the model's decision. After the change, all 40 seeds end at the same cycle in both
simulators, where before 31 of 40 did not.

Bench runs
----------

We added ``+test=random +seed=11`` to the runs in ``design.json``. Of seeds 1 to 20 it has the most drains (178).
A second seed does not fit, because the sign-off design check allows twelve runs::

    FAIL  design       13 of 14 items passed, 30 s
            fail bench/runs: 13 runs (at most 12)

A first B4 with the twelve runs passed but showed two losses against B3. Mutant 19 (bit 32 of the write mask of
flowlet RAM 3 stuck at 1) survived, and ``link_arbiter.sv:68`` (no pick while the discard FIFO holds 12) was no
longer covered. In B3 seed 2 caught the mutant and ``stall`` reached the FIFO level, both by chance of the random
draws. Two directed cases now cover them:

- ``flowlet``: in every flowlet RAM and for both halves, flowlet A keeps a packet in its stopped MAC, flowlet B is
  written to the other half of the same word from a link that differs in all three bits, and A's next packet must
  stay on A's link.
- ``stall``: every link drains one queue, so a pick is ready in every cycle, while 60 zero-length descriptors
  arrive one a cycle. At most 11 discards may wait past their first possible cycle on ``deq_data``, which is a FIFO
  of 12, and fewer fails as a scenario error.

On copies of the RTL, not kept as test inputs, the flowlet case failed with mutant 19 (``handle 447 left on link 0,
expected link 1``), and the stall case failed with ``PRIORITY_LEVEL`` at 13 (``12 discards waited behind the picks,
so the FIFO passed 12 before they went first``) and with picks never held back (60 waiting and a lost handle).

``make bench_checks`` passed all 12 runs in the simulator with the bound checks (8.2 s), and ``make
bench_checks_bad`` still fails each patch with its own message.

Run B4
------

Run B4 is ``signoff run signoff/thirlmere_lag.toml --only lock,design,bench,coverage,mutants`` with this bench,
output in ``build/signoff/b4``. The RTL is unchanged. All five checks passed::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 371 s

.. list-table::
   :header-rows: 1

   * - figure
     - B3
     - B4
   * - bench runs passed
     - 11 of 11
     - 12 of 12
   * - bench run time (``rtl_simulation_s``)
     - 11.8 s
     - 12.9 s
   * - lines, branches
     - 99.70%, 99.59%
     - 99.70%, 99.59%
   * - mutants caught, all
     - 29 of 30
     - 29 of 30 (96.7%, 1 proved equivalent)
   * - mutants caught, control
     - 19 of 20
     - 19 of 20 (95%)
   * - survivors
     - 9, 97
     - 9, 97

The uncovered line and branch are still ``link_arbiter.sv:109`` and 110 (two links rising in one cycle). Mutant 19
is now caught by ``flowlet``.

Open
----

- Only one seed was added, against the two planned, because of the limit of twelve runs.
- A word of length 0 that the link history, the latency bounds and the idle output leave open is still settled by
  the model's decision. That did not happen in any of the 49 runs measured (seeds 1 to 40 and the directed runs)
  in either simulator, but a seed with a ``LINK_DOWN`` write during a busy output could reach it.
- The agreement of the model's ``D`` with the RTL's rests on the uncommitted copy of the bench. The sign-off bench
  sees ``D`` only through the model's decisions and the model's own check on its step.
- In random runs the model's decisions, and so its ``E`` and occupancy, stay inexact. Only the departure counts
  follow the RTL.
- The failing inputs for the three new checks (the bench with drains off, mutant 19, the FIFO level) are not in
  ``tests/cases`` and no target repeats them.
- ``random_source.key`` draws two numbers in one concatenation. Both simulators take the operands left to right
  there, so it was left as it is.
