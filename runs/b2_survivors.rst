B2: tests for the three surviving mutants
=========================================

The last ``make test`` before this work (the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL) met both mutant bars but left three survivors. From its report::

    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    survivor 9 (all): rtl/enq_engine.sv:88: bit 3 of '9'd2 << last_bank' stuck at 0, in the logic of
      u_queue_manager.u_enq_engine.beyond_last (Yosys's $shl, pin Y, bit 3 of 8)
    survivor 13 (all): rtl/reg_port.sv:48: u_reg_port.reg_ack stuck at 1 in 'reg_ack & ~request_sample', in the
      logic of u_reg_port.reg_ack
    survivor 97 (control): rtl/free_list.sv:137: the value after 'if (core_reset) begin' stuck at 1, in the logic
      of u_queue_manager.u_free_list.g_bank[3].defer

Run B2 is the same set of checks on the testbench below (``--only lock,design,bench,coverage,mutants``, output in
``build/signoff/survivors``). The RTL is unchanged. All five checks passed::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        15 of 15 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 346 s

Mutant 13, register acknowledge
-------------------------------

The interface left the outcome undefined when the master lowers ``reg_req`` before ``reg_ack`` rises. In
``reg_port`` a request is taken once ``reg_req`` has been sampled at 1 while the port is ready. The core then
performs the access whatever ``reg_req`` does, and ``reg_ack`` is set at the finish and cleared one cycle after
``reg_req`` is seen low. An early release therefore gives one access and a one-cycle acknowledge pulse. The mutant
clears ``reg_ack`` at every edge with the request low, so that pulse never appears. The register port section of the
interface now specifies these cases, and the ``registers`` run gained directed cases for them: a write and reads
lowered after one to three edges, one-edge requests raised in the first cycle ``reg_ack`` is low again, a request
held past its acknowledge, a request raised again before the pending acknowledge, and one-edge writes at the third
and fourth edge after ``reg_rst_n``. Run B2 catches the mutant in ``test=registers``::

    BENCH FAIL 69079000 ns cycle 62122 test registers: register write of 0x003 lowered after 1 edges: no reg_ack
    pulse in 401 reg_clk cycles

Mutant 9, bank choice
---------------------

The mutant makes the enqueue take the lowest candidate bank after bank 2 instead of bank 3 or above. Bank choice
changes no order, count or timing that the ports show while some bank can take the write. Besides the eleven runs,
random seeds 3 to 16 passed at the ports against a copy of the RTL with the mutant. The rule is now stated in the
queue manager section of the specification, and ``tb/queue_manager_checks.sv`` holds a reference of it
(``bank_choice_check``), bound into ``enq_engine`` and computed from ``available``, ``recycled``, ``read_bank`` and
the bank of the previous enqueue. With the mutant applied to a copy of the RTL it fires in all eleven runs, in
``flowlet`` as::

    %Error: queue_manager_checks.sv:49: Assertion failed in
    thirlmere_lag_tb.dut.u_queue_manager.u_enq_engine.u_bank_choice_check: bank choice: enqueue took banks
    00000001, the rule gives 00001000 (available 11111111, recycled 00000000, read 00000000, last bank 2)

The sign-off design check does not accept a bind from the bench into the design. A first pass of run B2 with the
file in the bench failed ``bench/inside: 2 places where the bench reaches inside the design:
tb/queue_manager_checks.sv:96 bind enq_engine, tb/queue_manager_checks.sv:106 bind free_list``, and the mutant runs
simulate a flattened netlist that has no module to bind to. The file is therefore not in the bench of
``design.json``. It was run by hand in the simulator with the bench files, and the mutant stays a survivor of the
sign-off check.

Mutant 97, release-buffer reset value
-------------------------------------

The mutant changes the reset value of bank 3's release-buffer entries. An entry leaves the buffer (a move or a
spill) only while the buffer's count is nonzero, and the count is the number of releases written since reset less
the entries that have left, so the entry at the read pointer has always been written since reset. Once the count has
reached 8, every entry has been written. The reset value reaches only the write address and mask of the next-pointer
RAM while its write enable is low. We record mutant 97 as equivalent for that reason.

``release_buffer_check`` in the same file tracks a written flag per entry from the core reset on and asserts, at
every move or spill, that the entry at the read pointer was written. It stayed quiet in all eleven runs, also on a
copy of the RTL with the mutant, and it fires on a copy whose bank 3 count resets to 1::

    %Error: queue_manager_checks.sv:83: Assertion failed in
    thirlmere_lag_tb.dut.u_queue_manager.u_free_list.u_release_buffer_check.unnamedblk2: release buffer of bank 3:
    entry 0 leaves before any write since reset

A k-induction proof of the same property on ``free_list`` alone, with SymbiYosys and every input free after a reset,
passed in three steps and failed on that copy. Its set-up is not in the repository. Like the bank check, the
assertion is not carried by the sign-off bench, so the sign-off check still lists the mutant as a survivor.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - B2
   * - mutant 9
     - survived
     - survived (caught by ``bank_choice_check`` outside the sign-off bench)
   * - mutant 13
     - survived
     - caught, ``test=registers``
   * - mutant 97
     - survived
     - survived (equivalent, see above)
   * - mutants caught, all
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - lines, branches
     - 99.70%, 99.59%
     - 99.70%, 99.59%
   * - bench run time, eleven runs (``rtl_simulation_s``)
     - 14.1 s
     - 11.7 s

Other findings
--------------

- A request held high through ``reg_rst_n`` is performed again after the release. The specification (clocks and
  resets) and the interface (where requests meet) say that it is ignored until ``reg_req`` has been seen low. This
  was seen in a scratch case outside the testbench and is not fixed, because the RTL is frozen.
- ``+test=random +seed=3`` failed on sends of a link whose ``LINK_DOWN`` bit was being cleared, because the
  testbench marked the link up only at the acknowledge while the write acts before it. The testbench now treats a
  link being cleared as up from the request on. Seeds 3 to 60 were run after that change, and all but the three
  below pass.
- Seeds 20, 22 and 27 of the ``random`` run stop on the reference model's own check ``model: D of queue N moved by
  2 in one cycle``, also with the testbench before this work. This was not investigated.

Open
----

- Neither assertion runs in CI. They need a target of their own outside the sign-off bench, and the two RTL copies
  that make them fire need to be kept as test inputs.
- Mutants 9 and 97 remain survivors in the sign-off check, within its bars.
- The ``reg_rst_n`` replay above, and the ``random`` seeds that stop on the model's check.
