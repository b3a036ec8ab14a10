F2: order and latency mend
==========================

Five faults of the released function, in every layout from 1.0 to 1.4, are mended as the patch set
``eco/mend_*.patch``, applied after the status patches to the copies under ``build/src``. The faults, their cases and
the review of the mend are rows O1 to O5 and V1 to V6 of the design review. This record gives what was changed, how
the cases were shown to fail before the mend, and what the checks of the function gave afterwards. The layouts and
their sign-off are in record SO15.

Causes and changes
------------------

- O1, window wrap. A drained slot returns to the free lists at once while its drain can stay deferred behind a send
  in the MAC, so the store filled again behind 2,056 deferred drains and ``E - D`` of the queue reached 4,121. A queue
  now closes at 1,792 deferred drains (``deferred[11] | deferred[10] & deferred[9] & deferred[8]`` in
  ``queue_seq``). A closed queue counts as at its cap for its module in the decision and in ``best``, which keeps
  ``E - D`` at most 3,912. A first threshold of 1,024 was raised after review V5.
- O2, stale mark. ``reached_tick`` lagged ``now`` by up to two reach intervals. Each queue now counts crossings of a
  multiple of 16,384 ticks since its mark and its reached mark were taken, and ``before_mark`` uses the reached mark
  only while at most one crossing has been counted. The counts first sat behind a clock gate of their own, which
  opened in every cycle of an idle queue. The 64 extra gated clocks slowed the 8-queue bench by about a fifth in the
  sign-off command's simulator (run ``registers`` 8.2 s against 6.6 s), so the counts now hold by enable on the
  free-running clock.
- O3, waiting links. ``link_arbiter`` sets a link newly active only when it goes non-empty with a credit or marked
  down.
- O4, discard bursts. ``deq_engine`` registers a second flag, a free entry in the discard FIFO, under which a newly
  active link is still picked while the FIFO holds 12 or more. An assertion checks that no push meets a full FIFO
  without a take.
- O5, read across ``rst_n``. The read-data gate opens on ``access_valid`` alone and the sample gate on the capture
  alone. After review V2 the handshake takes ``core_reset`` through a two-flop ``sync_cell``, and after V1 a
  ``reset_sync`` of ``reg_rst_n`` in ``clk`` clears it only when both resets are seen. Under ``rst_n`` alone the
  done level and the started flag keep a performed access while the request level is high.

The reference model follows the closed queue and the fresh mark (``eco/mend_model.patch``). Rules 3 to 5 change
timing, not decisions, so the model needed nothing for them.

Tests
-----

The bench may hold twelve runs, so the cases were folded into existing runs (``eco/mend_tb.patch``). Run ``order``
holds the window wrap on link 2 with its MAC holding 64 frames through a down and up, and checks that the closed
queue leaves ``best`` for module 0 only and reopens. Run ``flowlet`` holds the stale mark (a mark more than 34,000
ticks old at ``TICK_DIV`` 1), and beside it one held flowlet on each other link whose queue's mark goes stale while
the module-3 queue of the same link stays idle. Run ``latency`` holds links 0 to 6 waiting for credit as newly
busy, and bursts of 20, 40, 60 and 80 discards, each printing its latency, and feeds the figure
``idle_latency_cycles``. Run ``resets`` sweeps the fall of ``rst_n`` across a read every 1 ns and across a write
every 3 ns, and every run checks that ``reg_rdata`` never changes while ``reg_ack`` is 1.

``make mend_before`` builds the sources without ``eco/mend_rtl.patch`` and requires each case to fail with its own
message. At commit ``ad4a602``::

   run order without the mend: ... window wrap: flowlet F's packet N left on link 6 at cycle 97400, before its packet P
   run flowlet without the mend: ... stale drain mark: flowlet F's packet N left on link 6 before its packet P
   run latency without the mend: ... link 7 idle behind 7 links that went active without credit: latency 11 cycles, above 10
   run latency without the mend: ... link 7 idle in a burst of 20 discards: latency 16 cycles, above 10
   run resets without the mend: ... read of GAP_THRESHOLD acknowledged 9.8 ns into rst_n returned 00000064, expected the word before the reset, 00001234

With ``MEND_LEFT_OUT`` empty, so with the mend, the same target failed with "the mend's runs passed without the
mend", as it must. Without the mend the latency cases gave 11 to 15 cycles for the waiting links and 16, 26, 36 and
46 cycles for the four bursts. With it, all four and the waiting links give 8.

The resets sweep is weaker than it looks. The handshake sees ``rst_n`` two edges late, so an acknowledge that comes
in a short window after the fall may carry the reset value legitimately, and the bench accepts it there. Without the
mend 9 of the 20 sweep points fail, not all 20.

Checks of the function
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - before the extra case of ``ad4a602``
     - at ``ad4a602``
   * - bench, 12 runs at 4 queues (sign-off command)
     - pass
     - pass (record SO15)
   * - coverage at 4 queues
     - pass
     - pass (record SO15)
   * - mutants at 4 queues, all / control
     - 25 of 30 (fail, 26 needed) / pass
     - see record SO15
   * - ``make mend_before``
     - five cases fail as required
     - five cases fail as required
   * - ``make model`` (16 runs)
     - all as expected, 13 min 55 s on a loaded machine
     - unchanged

The first mutant run left 2, 9, 12, 19, 21, 91 and 98. Mutant 2 (the select of the fresh flag by link inverted for
queue index 3) is caught by the held flowlets beside idle queues in run ``flowlet``. Mutants 9 and 98 are the known
bank-choice and release-buffer survivors (``make bench_checks``, ``make proof_release_buffer``). The others are
open:

- 12, bit 4 of the discard count stuck at 0 in the priority test. It acts only at a full FIFO. Two tries at a burst
  with several newly active links never saw more than 12 discards waiting, so no case reaches 16. It is not shown
  to be equivalent.
- 19 and 21, the power-up clear of the request synchronizer and of the handshake. With ``reg_rst_n`` asserted the
  request level is 0, so the synchronizer and, through the ``rst_n`` rule, the handshake clear within two edges
  anyway, inside a reset of many more. By that reasoning they are not observable at the ports in a two-state
  simulation. They were not simulated, and the four-state check releases ``reg_rst_n`` first, so it does not show
  them either.
- 91, the mark age of queue 13 counting two crossings for one. It needs an entry that reads as departed only through
  a mark one crossing old, after 4,096 enqueues on that queue, and no such case was written.

Run times of the bench in Verilator (one thread, a loaded machine): at 8 queues the twelve runs took 30.8 s before
the mend and about 45 s with the first form of the mend and its cases, above the bench's 40 s aim. The age counts
on the free-running clock brought run ``registers`` from 8.2 to 6.6 s; the total at 8 queues was not measured again.
