F3: slot claim and lane
=======================

Release 1.5 met the 10-cycle idle-link latency only while the store had a free slot. When the other links filled
the store, an accepted descriptor for an idle link waited in the queue manager's input buffer behind descriptors
that needed a slot, which only a pick of another link could free (review rows V3, A1 and A2). The change is the
patch set ``eco/admission_*.patch``, applied after the mend to the copies under ``build/src``. This record gives what
was changed, how the cases were shown to fail without it, and what the checks of the function gave. The layouts and
their sign-off are in records SO16 and SO17.

Causes and changes
------------------

- Slot claim. ``in_stage`` counts the prefetched free slots (4 per bank, 32 in all) that no accepted descriptor
  holds. An acceptance takes one, a discard gives its own back in C3, and every slot that enters a prefetch adds
  one a cycle later. ``in_ready`` rises only while a slot is left for the descriptor that the present ``in_ready``
  may still take and for one more. A prefetched slot leaves only by an enqueue, so the enqueue of an accepted
  descriptor never waits for a slot to be freed by a pick or popped from a RAM list. While the store is full,
  ``in_ready`` stays low for every link, discards included.
- Lane. An enqueue whose queue is empty, with no earlier descriptor of the queue waiting, goes into a lane of one
  entry that is taken in the next cycle ahead of the input buffer. Its queue loads the head flops directly, so it
  writes no bank and no next pointer, and it may take a slot of the bank that a head refresh reads. An idle link's
  descriptor therefore never waits behind enqueues that wait for a bank.

The first form counted every free slot of the store and added no lane. Its review (W1) found that with every free
slot in the bank that back-to-back refreshes read, no enqueue could write a bank, and link 7's descriptor waited
246 cycles. The second form added a lane of two entries, and its review found that a full lane sent the
descriptor back into the buffer (L1, 222 cycles) and that the lane waited at the RAM list's pop rate (L2, 11 cycles).
Counting prefetched slots instead of free ones removes both, since a lane entry always finds a slot and leaves at
once. The review of the final form found no fault and two risks (P1, P2).

The reference model keeps a count of the descriptors stored or on their way, and the bench checks at every
acceptance that a descriptor needing a slot is not accepted with 2,048 already counted (``eco/admission_model.patch``
and ``eco/admission_tb.patch``).

Tests
-----

The bench may hold twelve runs, so the cases were folded into run ``latency`` (``eco/admission_tb.patch``). Each
prints its latency and feeds the figure ``idle_latency_cycles``, and each has a scenario check that fails when the
case misses its state:

- store full, links 0 to 6 holding their credits: every module's mask names its own link, caps at reset, 64 frames
  kept in each MAC of links 0 to 6, then 2,049 descriptors for them and one for link 7. It also checks that no
  descriptor is accepted while the MACs hold their frames.
- input faster than the links: links 0 to 6 return a credit every 12 cycles, the input offers one descriptor a cycle,
  and a link-7 descriptor comes about every 150 cycles. At least 20 of the probes must be taken with the store full.
- free slots in the refresh bank: the store filled with no pick, so that the first eight descriptors of each of links
  0 to 5 lie in one bank, then links 0 to 5 get credit together and link 7 takes a descriptor.
- first descriptors ahead in the lane: the free slots only in one bank (4 prefetched, the rest in its RAM list),
  then 8 descriptors of a busy queue, the first descriptors of three empty queues and link 7's.

The bench also checks at every acceptance, from the reference model's count of the descriptors stored or on their
way, that no descriptor that needs a slot is accepted with 2,048 counted. With wide masks and inexact decisions the
count is kept low on purpose, so the check is sharp only with narrow masks or exact decisions. The bound checks add
the slot claims (the prefetched slots against the accepted descriptors not yet enqueued or discarded), the refresh
source (a head refresh reads only a slot that an input-buffer enqueue wrote) and the lane in the bank rule. The
checks file is read with ``default_nettype none``, so a misspelled name in it fails the build. The bind of the lane
flag keeps implicit nets, since the sources without the change lack it, and a check that fails when that flag or
the bank writes are undriven stands in.

``make admission_before`` builds the sources without ``eco/admission_rtl.patch`` and requires each case to fail with
its own message. At commit ``37eabec``::

   run latency without the admission: ... store full, links 0 to 6 holding their credits: link 7 latency 2040 cycles, above 10
   run latency without the admission: ... input faster than the links: link 7 latency 15 cycles, above 10
   run latency without the admission: ... free slots in the refresh bank: link 7 latency 82 cycles, above 10
   run latency without the admission: ... first descriptors ahead in the lane: link 7 latency 13 cycles, above 10
   run latency without the admission: ... store full: handle 62400 accepted at cycle 90117 with 2048 descriptors stored or on their way
   run latency without the admission: ... slot claims: 5 claims against 4 prefetched slots (C0 to C3 1111, 1 waiting to enqueue)

With ``ADMISSION_LEFT_OUT`` empty the target failed with "the admission runs passed without the admission", as it
must. With the change, all four cases give 8 cycles at 4 and at 8 queues per link. Each new bound check was seen
to fire once on a copy of the RTL with a fault: a claim rule that lets ``in_ready`` rise with no slot left (slot
claims), a lane that also takes non-empty queues (refresh source, and the RTL's assertion), a lane that takes the
refresh bank whenever it can (bank choice), and a misspelled lane flag in the bind (bank choice, undriven flag).
Those copies are not kept.

The lane case fails without the change by 3 cycles only. The bench cannot see banks, so the bank cases rest on the
specification's bank rule for where a descriptor lands, and their scenario checks see only its signs. No case
raises the release buffers' busy flag while the lane is in use. The three reviews' own cases, run on the final form
outside the bench, gave 8 in 32 sweep runs at 4 queues per link. With the store full, 40 zero-length descriptors
wait at the port (W3), as the specification now says.

Checks of the function
----------------------

The sign-off command's function checks ran at commit ``9bf28d4`` in the work build (``make test`` for the block, the
same checks of the derivative's configuration beside it). The bench runs of our simulator with the bound checks ran
on the same sources at 4 and 8 queues per link.

.. list-table::
   :header-rows: 1

   * - check
     - block (4 queues)
     - derivative (8 queues)
   * - bench, 12 runs (sign-off command)
     - pass, ``idle_latency_cycles`` 8
     - pass, 8; the runs took 50 s against the aim of 40 s
   * - coverage, lines / branches
     - 99.73% / 99.28%
     - 99.73% / 98.91%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 17 of 20
   * - bench runs with the bound checks
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``make admission_before``
     - six messages found without the change
     - not run
   * - ``make mend_before``
     - five cases fail as required
     - not run

The survivors are 12, 19, 21, 91 and 98 in the block and 12, 19, 21, 92, 98 and 102 in the derivative, the same as
in record F2 but for 9, which the block's run now catches. The uncovered lines and branches are in
``link_arbiter`` and ``queue_seq`` as before, none in the changed units. ``make model`` was not run again: the
Murphi models already take the store as a bound on arrivals, which the slot claim now makes true of the design, and
the lane is outside what they model.
