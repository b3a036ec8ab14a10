B1: first mutant run and the testbench it called for
====================================================

``make test`` at commit ``d738f10`` (the sign-off command's lock, design, bench, coverage and mutant checks on
the RTL, six minutes) passed the bench and coverage but left the mutant check open::

    OPEN  mutants      1 of 2 items passed, 200 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Control logic passed (16 of 20). The survivors showed what the runs never exercised: module 6's flowlet RAM read
(the directed flowlet cases used few modules), link 0's newly-active flag (the busy-link latency case idled only
link 7), a deficit bit of the single-queue top-up, drains of link 7, ENQ_COUNT's discard filter and a counter's
upper carry. The runs ``flowlet``, ``latency``, ``stall`` and ``registers`` were extended to every module, link
and queue (commit ``5eeeac3``), with no check loosened.

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - after (SO3)
   * - mutants caught, all
     - 25 of 30
     - 28 of 30
   * - mutants caught, control
     - 16 of 20
     - 19 of 20
   * - bench run time, eleven runs
     - about 20 s
     - about 14 s (under load)
