F1: the design's own faults
===========================

Three ``[[fault]]`` entries were added to ``signoff/thirlmere_lag.toml``, each a patch in ``tests/faults/`` that the
sign-off ``faults`` check plants in a copy of the project. The check ran alone (``--only faults``, ``-j 4``) on the
build of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - fault
     - patch
     - caught by
   * - ``flowlet_bypass``
     - ``rtl/flowlet_decide.sv``: the entry select no longer takes the entry just written by the previous
       descriptor of the same flowlet
     - run ``test=flowlet``: ``MOVE_COUNT[0] against the model: read 00000008, expected 00000007``
   * - ``startup_pop``
     - ``rtl/queue_seq.sv``: the pop no longer leaves out the start-up allowance
     - run ``test=startup``: ``handle 2 (flow 0 #1): sent on link 0, model expected kind KIND_ENQUEUE link 3``
   * - ``macro_tap_latency``
     - ``flow/lib/cts.tcl``: the macro branch hangs behind the register tree's delay and the taps are sized to
       the pins alone
     - ``make check_clock_tree`` on the rebuilt tree: ``clock tree target failed: clk_skew_ff_ps``

The first form of the third fault failed to fail. With only the tap sizing blind to the latency, the tree still
met the skew limit, FF skew 74.4 ps against 70.0 ps without the fault and the limit of 80 ps, because the branch
still started ahead of the register tree's delay. Both changes together, as the fault now stands, gave 101.9 ps.
The tree is rebuilt from the stitched database, so the fault costs about a minute and a half of building, and the
whole check took 172 s after the clock tree database was added to the fault's ``needs`` (the clean copy then
rebuilds nothing), against 221 s before.

``--release`` can't be combined with ``--only``, so a fault marked ``release = true`` would be tried only in whole
release runs. None is marked, since the slowest costs minutes. The check passed 3 of 3 in runs SO4 and SO5.
