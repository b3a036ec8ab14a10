B3: bound checks in a target of their own
=========================================

Run B2 left ``bank_choice_check`` and ``release_buffer_check`` (``tb/queue_manager_checks.sv``) in no committed
target, because the sign-off design check refuses a bench that binds into the design. They now run in
``make bench_checks``. ``scripts/check_bench.tcl`` reads the RTL files, bench files, include folders and runs from
``design.json``, adds the check file and the macro and cell models, and starts every run in the simulator with
``+period_ns=1.111``, four side by side, each under the bench's limit of 40 s. A run passes only on a clean exit
with ``BENCH PASS`` and no message of either check. A run that does not build, crashes or times out fails. The
simulator built the bench with both binds on the first try, so no open simulator stands in for it here. The
sign-off bench is unchanged and still leaves the file out.

Bad inputs
----------

Two patches in ``tests/cases`` give each check a failing input. ``bank_choice_mutant.patch`` holds bit 3 of the
mark after the last bank at 0, which is mutant 9 of the sign-off mutant check written as readable RTL.
``release_count_reset.patch`` resets bank 3's release-buffer count to 1. ``make bench_checks_bad`` applies each to
its own copy of ``rtl`` in the build folder, runs ``test=flowlet`` and passes only when the run fails with that
case's message and without the other case's message::

    run +test=flowlet: FAIL, exit 1, bank choice: 331 times, 1.9 s, log .../bank_choice_mutant/runs/test=flowlet.log
      bank choice: enqueue took banks 00000001, the rule gives 00001000 (available 11111111, recycled 00000000, read 00000000, last bank 2)
    run +test=flowlet: FAIL, exit 1, no BENCH PASS, release buffer of bank 8 times, 1.1 s, log .../release_count_reset/runs/test=flowlet.log
      release buffer of bank 3: entry 0 leaves before any write since reset

The count reset is also seen at the ports in that run (``BENCH FAIL 756000 ns cycle 680 test flowlet: handle 155
(flow 12 #0): sent on link 2, model expected kind KIND_ENQUEUE link 5``), which the target does not require.

Release-buffer proof
--------------------

The k-induction proof from run B2 is now in ``tests/formal``. ``release_buffer.sv`` is bound into ``free_list``
with every input free after a first core reset, and asserts the property (``written_on_leave``) and the invariant
that makes it inductive (``held_written``) for each bank. ``make proof_release_buffer`` runs SymbiYosys, since the
team's tools have no property prover, and passes only on PASS with all eight ``written_on_leave`` assertions
proved. ``make proof_release_buffer_bad`` copies ``rtl`` and ``tests/formal`` to the build folder, applies the
count-reset patch and requires FAIL on bank 3's property. The good run ends with ``DONE (PASS, rc=0)``, and the bad
one reports::

    summary:   failed assertion free_list.\u_release_buffer_proof.g_bank[3].written_on_leave at release_buffer.sv:56.11-56.72 step 2

By hand, the proof also passed on a copy with mutant 97 applied, which supports recording that mutant as
equivalent.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
     - time
   * - ``bench_checks``
     - RTL
     - 11 of 11 runs pass
     - 6.2 s
   * - ``bench_checks_bad``
     - both patches
     - each fails with its own message
     - 3.2 s
   * - ``proof_release_buffer``
     - RTL
     - PASS, induction at depth 3
     - 1.8 s
   * - ``proof_release_buffer_bad``
     - count-reset patch
     - FAIL on bank 3, step 2
     - 1.6 s

All four are in ``make ci``. The times were measured with an empty output folder, the cell models included.

Request held through reg_rst_n
------------------------------

The specification and the interface now say that a request still high when ``reg_rst_n`` ends is taken as a new
one and acknowledged, even if it had been performed before. Run ``resets`` gained a directed case at the ports,
with traffic running. The master raises a write of ``GAP_THRESHOLD`` and holds ``reg_req`` through a
``reg_rst_n`` pulse of three ``reg_clk`` cycles, once asserted after ``reg_ack`` has risen and once three edges
after the request, before any acknowledge. After the release it waits for ``reg_ack`` with ``reg_req`` high,
lowers the request and watches 60 more edges. Each variant must see exactly one acknowledge (with ``reg_rdata`` at
0), the written value on a read and then a normal write and read served. Both variants pass in the sign-off bench
and in ``bench_checks``. On a scratch copy of ``reg_port`` that ignores a held request until it has seen
``reg_req`` low, both failed with ``write held through reg_rst_n after its acknowledge: 0 acknowledges after the
release, expected 1`` (and ``in flight``). That copy is not kept as a test input.

Run B3
------

Run B3 is ``signoff run signoff/thirlmere_lag.toml --only lock,design,bench,coverage,mutants`` with the bench
above, output in ``build/signoff/b3``. The RTL is unchanged. All five checks passed::

    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 338 s

.. list-table::
   :header-rows: 1

   * - figure
     - B2
     - B3
   * - bench runs passed
     - 11 of 11
     - 11 of 11
   * - bench run time, eleven runs (``rtl_simulation_s``)
     - 11.7 s
     - 11.8 s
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

The ``resets`` run ends at the same cycle as before (46,897), because the traffic it waits for outlasts the new
register case.

Open
----

- Mutants 9 and 97 remain survivors of the sign-off check, within its bars. Its bench cannot carry the binds, and
  its mutant runs simulate a flattened netlist with no module to bind to. Mutant 9 is caught by ``bench_checks``
  only through the hand-written patch.
- The double landing of a held write is not seen at the ports, since a configuration register holds the same value
  after it. A counter losing its events between the two writes is not tested.
- The simulator warns that ``timeunit`` in ``thirlmere_lag_tb`` does not stand first (it follows the package
  import). It was left as it is for this run.
- ``+test=random`` seeds 20, 22 and 27 still stop on the model's own check, as recorded for run B2.
