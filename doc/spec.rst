Thirlmere-LAG specification
===========================

Thirlmere-LAG is the stack-trunk egress load balancer and queue manager of the switch chip. It accepts one
packet descriptor per cycle from the packet pipeline, pins each flowlet to one of eight stack member links,
queues the descriptor by link and destination module, and hands one descriptor per cycle to the buffer read
unit under per-link credit from the stack MACs. It is built in ASAP7 at 900 MHz, with about 50,000 cells and
24 SRAM macros. The ports and registers are specified in the interface description.

Levels and names
----------------

We implement the block flat, as one level. At this size a flat run places and routes in minutes, and a
partition would only add boundary budgets, a second IR share and abstract hold margins. The hierarchy stays in
the RTL, one module per file, and in the floorplan, which places each unit in a region of its own.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - name
   * - level and top module
     - ``thirlmere_lag``
   * - core clock, 900 MHz (1,111 ps)
     - port and clock ``clk``
   * - register-port clock, 100 MHz, asynchronous to ``clk``
     - port and clock ``reg_clk``
   * - resets, active low, asserted asynchronously
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - modes
     - ``func``, ``shift`` (both clocks at 100 MHz, ``scan_en`` high)
   * - port prefixes
     - ``in_`` descriptor input, ``deq_`` dequeue output, ``crd_`` credits, ``reg_`` register port,
       ``scan_`` test
   * - sizing parameter
     - ``QUEUES_PER_LINK`` (QPL), 4, from an accepted range of 4 to 8
   * - macro wrappers
     - ``flowlet_ram``, ``desc_bank``, ``link_ram``
   * - other wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``

``QUEUES_PER_LINK`` is 4, set after the first synthesis as the value nearest to the planned 50,000 cells (see
Cells below), and the derivative with 64 queues builds 8. It moves the cell count more than any other choice and
does not change the throughput. The rules below are written for any QPL from 4 to 8. The queue of module ``m`` on
link ``l`` is ``q = l * QPL + (m mod QPL)``, so at QPL = 4 modules ``m`` and ``m + 4`` share a queue on each link,
and there are 32 queues.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - job
   * - ``in_stage``
     - port register for the descriptor input, ``in_ready`` from a flop gated by the synchronized core reset
   * - ``flow_hash``
     - the 11-bit flowlet index
   * - ``flowlet_table``
     - eight ``fakeregfile_128x64``, two entries a word with masked writes, the clear sweep after reset
   * - ``flowlet_decide``
     - the one-cycle decision with its two-deep bypass, and the entry write-back
   * - ``link_load``
     - occupancy per link, the cap and high-mark flags, the least-loaded reachable link per module
   * - ``queue_seq``
     - the enqueue and departure counts per queue, the drain marks, the credit-order FIFO per link
   * - ``enq_engine``
     - bank choice, slot allocation, descriptor write, linking onto the queue
   * - ``free_list``
     - the free list per bank through the next-pointer RAMs, built after reset, free-slot prefetch, release
       buffers
   * - ``queue_state``
     - per queue the occupancy, head and tail, whole head descriptor, deficit and head-loaded flag, in flops behind
       clock gates
   * - ``deq_engine``
     - next-pointer chase, refresh read of the new head descriptor, discard FIFO, output register
   * - ``drr_sched`` (eight), ``link_arbiter``, ``credit_counter``
     - deficit round robin per link, arbitration between links, descriptor credits
   * - ``reg_port``, ``reg_bridge``, ``reg_file``
     - the ``reg_clk`` handshake, the crossing into ``clk``, the registers and counters
   * - ``time_base``
     - prescaler and the 16-bit time in ticks

The units from ``enq_engine`` to ``credit_counter`` form the unit group ``queue_manager``.

Clocks and resets
-----------------

``clk`` runs the whole data path and the registers. ``reg_clk`` runs only the request side of the register port
(``reg_port`` and the ``reg_clk`` half of ``reg_bridge``). The two are asynchronous. The request level crosses into
``clk`` and the done level back into ``reg_clk`` through two-flop ``sync_cell`` instances. Address and write data are
sampled only when the synchronized request level starts an access. The read data is loaded only in the access cycle,
at the edge that raises the done level, and holds until the core has seen the request level fall, also through a
core reset. All three therefore cross as qualified data without synchronizers.

Each reset is asserted asynchronously and released through the ``reset_sync`` of its domain, two flops with asynchronous
reset that give ``core_reset`` (``clk``) and ``reg_reset`` (``reg_clk``). All other flops have a synchronous reset
from these, with exceptions in ``reg_bridge`` and ``reg_file``. The register handshake takes ``core_reset`` through
a two-flop ``sync_cell``, so that its done level, started flag and the read-data gate see the reset at one clean edge,
two edges late. ``reg_rst_n`` has a third ``reset_sync``, in ``clk``, which clears the handshake and the request
synchronizer only while the core reset is seen as well, as at power-up. Under ``rst_n`` alone the request
synchronizer keeps following the request level, and the started flag and the done level keep a performed access
while the synchronized request level is high. The sampled request fields and the read data take no reset. A reset of any width, even a pulse between two edges, holds its domain in reset until the second edge
of its clock after the reset input rises, or the third when the release falls close to an edge. Both clocks must run
during their resets. Clock gates are forced on while ``core_reset`` is asserted, so gated flops take their
synchronous reset. The gates of the sampled request fields and of the read data are the exception, and open only
for a capture and an access.

``rst_n`` alone resets the core domain:

- registers return to their reset values, counters to 0, queues are emptied, credits go to 0, the credit-order
  FIFOs are emptied and the start-up allowance count restarts, the time base returns to 0;
- ``in_ready`` falls at once, because it is gated by ``core_reset``, and stays low after the release until the
  flowlet table has been cleared (128 cycles) and the free lists have been built (64 cycles, in parallel);
- descriptors held in the block are lost with their buffer handles, which the buffer manager must reclaim, and the
  stack MACs' credit state must be reset with the core domain;
- a register request raised during the reset waits and is served after the release. A read or write that the core
  performed before the handshake sees the reset, whose done level is up, keeps that level and its read data through
  the reset. The port acknowledges it with that word, and it is not performed again. An access performed in the two
  cycles before the handshake sees the reset can read registers that are already taking their reset values, so its
  word can hold reset values, but it does not change. An access that the core has captured but not yet performed
  when the handshake sees the reset is dropped and performed after the release;
- the ``reg_clk`` side keeps its state.

``reg_rst_n`` alone resets ``reg_port`` and the ``reg_clk`` half of ``reg_bridge``:

- ``reg_ack`` goes low and the ``reg_clk`` request level drops;
- the core finishes an access it has already started (a started write completes), then returns to idle when it
  sees the request level low;
- configuration, counters and traffic are not disturbed;
- a request raised after the release waits until the core's done level has fallen and is then served normally;
- a request that is still high when the release comes is served again, because the ``reg_clk`` side keeps no
  record across its reset of whether it was served. A write then lands twice, with the result of a single write at
  the later time (the master is expected to be reset with the port and to drop its request).

Pipeline
--------

Edge e0 accepts a descriptor (``in_valid`` and ``in_ready`` high). The cycles after it are numbered C0, C1 and so
on, and edge ``e(n+1)`` ends cycle Cn. Nothing behind the port register stalls.

.. list-table:: Enqueue pipeline
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - C0
     - port register
   * - C1
     - hash, flowlet RAM read address, sampled by the RAM at e2
   * - C2
     - RAM data arrives about 240 ps into the cycle (estimate), bypass, decision, loaded at e3
   * - C3
     - decision registers, enqueue or discard handed to the queue manager, entry write-back sampled by the RAM
       at e4, enqueue written into the queue manager's lane or input buffer at e4
   * - C4
     - at the earliest, bank choice, descriptor written to its bank (not from the lane), queue state updated at
       e5 (an empty queue loads head, tail and head descriptor directly)
   * - C5
     - the queue is visible to its link's scheduler, which gives it the turn and its quantum

.. list-table:: Dequeue pipeline
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - D0
     - eligibility registered per link (current queue not empty, head descriptor loaded, deficit covering its
       length, a credit or the link marked down)
   * - D1
     - pick, the head descriptor goes from flops into the output register and the credit is taken, the pick
       event is registered with the output
   * - D2
     - next-pointer read of the picked slot, sampled at the end of D2, and the slot enters its bank's release
       buffer. The pick event reaches the credit-order FIFO, the occupancy and the counters.
   * - D3
     - new head pointer, bank of the refresh read registered
   * - D4
     - refresh read of the new head descriptor from its bank
   * - D5
     - head descriptor loaded into the queue's flops
   * - D6
     - eligibility registered again. A pick that leaves descriptors behind it is followed by the chase, so such a
       queue can be picked again from ``t + 6``. After a pick of its last descriptor, a new descriptor is loaded
       directly and can be picked from ``t + 2``.

Hash and flowlet table
----------------------

The index carries the destination module in its top three bits, so flows that share an entry also share their
queue on any link. A collision then costs balance, never order. The key is folded to the lower eight bits:

.. code-block:: text

   fold8(key) = XOR over b = 0..15 of rotl8(key[8b+7:8b], b mod 8)
   index[10:0] = {module[2:0], fold8(key)}

``rotl8`` rotates left within the byte. Flowlet RAM ``index[10:8]`` holds the entry, in word ``index[7:1]`` and half
``index[0]`` (half 0 is bits [31:0], half 1 is bits [63:32]). A write updates one half through the mask.

.. list-table:: Flowlet entry
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``link``
     - [2:0]
     - member link of the flowlet
   * - ``valid``
     - [3]
     - entry in use
   * - ``last_seen``
     - [19:4]
     - time of the last enqueued packet, in ticks
   * - ``seq``
     - [31:20]
     - enqueue count of queue (``link``, module) given to the last packet

After ``rst_n`` a sweep of 128 cycles writes 0 to all 128 words of the eight RAMs in parallel.

Time base
---------

A prescaler counts ``clk`` cycles, and the 16-bit time ``now`` advances by one every ``TICK_DIV`` cycles (900 by
default, one tick per microsecond). ``TICK_DIV`` of 0 or 1 gives a tick every cycle. Both reset to 0 with ``rst_n``.
The age of an entry is ``(now - last_seen) mod 65536``.

The RTL makes the age test by comparing ``last_seen`` with the start of the gap window, ``now - GAP_THRESHOLD``,
which is registered beside ``now`` so that the decision starts from flops. A new threshold therefore acts one cycle
later than the other configuration registers.

The flowlet rule
----------------

A flow is cut into flowlets at every gap longer than a threshold, and each flowlet is placed independently. This
is the flow-slice scheme of *Flow-Slice: A Novel Load-Balancing Scheme for Multi-Path Switching Systems* (section 2,
the definition of a flow-slice with its slicing threshold, and section 3, where the threshold must cover the delay
bound of the paths). That scheme makes reordering improbable through the choice of threshold. We make it
impossible on a reachable link by also requiring that the flowlet's last packet has left its link, which is known
here from the credit returns.

Per queue ``q`` the block keeps:

- ``E[q]``, a 12-bit count of descriptors enqueued to ``q``, advanced by each enqueue decision;
- ``D[q]``, a 12-bit count of descriptors of ``q`` that have departed;
- a drain mark of ``mark_seq[q]`` (12 bits), ``mark_tick[q]`` (16 bits) and ``reached_tick[q]`` (16 bits);
- ``sent[q]``, a 7-bit count of the picks of ``q`` in its link's credit-order FIFO, and ``deferred[q]``, a 12-bit
  count of drained descriptors of ``q`` not yet counted in ``D[q]``;
- ``mark_quarters[q]`` and ``reached_quarters[q]``, 2-bit counts, saturating at 2, of the crossings of a multiple of
  16,384 ticks by ``now`` since the current mark was taken and since the reached mark was taken.

All reset to 0. A packet departs when its MAC returns its credit, because a dequeued frame can still wait in the MAC
behind a full credit window. Departures are counted through the credit-order FIFOs (see below).

The drain marks of all queues are updated in each cycle, from registered values:

.. code-block:: text

   if D[q] == mark_seq[q]:
       reached_tick[q]     <= mark_tick[q]
       reached_quarters[q] <= min(mark_quarters[q] + crossing, 2)
       mark_seq[q]         <= E[q]
       mark_tick[q]        <= now
       mark_quarters[q]    <= 0
   else:
       mark_quarters[q]    <= min(mark_quarters[q] + crossing, 2)
       reached_quarters[q] <= min(reached_quarters[q] + crossing, 2)

``crossing`` is 1 in the cycle in which ``now[15:14]`` differs from its value one cycle earlier, held in a
register, so a crossing is counted at the end of the cycle that first shows it.

The mark is reached only when ``D`` equals it. This is safe because ``D`` moves by at most one in a cycle (see
Credits and departures), so it cannot step over the mark. ``mark_seq`` always lies between the ``D`` of the cycle in
which it was taken and ``E``.

The tests used by the decision are:

.. code-block:: text

   outstanding(S, q)  = ((S - D[q]) mod 4096) < ((E[q] - D[q]) mod 4096)
   fresh(q)           = reached_quarters[q] <= 1
   before_mark(ls, q) = fresh(q) && ((reached_tick[q] - ls) mod 65536) in [1, 32767]
   departed(e, q)     = !outstanding(e.seq, q) || before_mark(e.last_seen, q)

The window test alone would let an old entry alias into the window once its queue has moved on by 4,096 or more.
The drain mark settles that case. Every descriptor enqueued before ``mark_tick`` had a sequence below ``mark_seq``,
and all of them have departed once ``D`` reaches the mark, so an entry last seen strictly before the reached mark's
tick reads as departed.

A queue that never empties reaches its marks one reach interval apart, and the reached mark was taken one such
interval before it was reached, so ``reached_tick`` can lag ``now`` by almost two intervals. Once it lags by more
than 32,767 ticks, an entry written now would read as written before the mark. ``fresh`` uses a mark only while at
most one crossing has been counted since it was taken, that is while it lags by at most 32,768 ticks, and the test
then cannot take an entry written after the mark for one written before it. A stale mark leaves the decision to the
window test, which can only err toward staying.

Per link ``l`` the block keeps the occupancy ``occ[l]``, 12 bits, which rises by one per enqueue decision to ``l``
and falls by one per pick of one of its descriptors, sent or drained. With ``CAP[l]``, ``HIGH_MARK[l]``,
``LINK_DOWN[l]`` and ``MODULE_MASK[m]`` from the registers:

.. code-block:: text

   reach[m][l] = MODULE_MASK[m][l] & !LINK_DOWN[l]
   at_cap[l]   = occ[l] >= CAP[l]
   high[l]     = occ[l] > HIGH_MARK[l]

``at_cap`` and ``high`` count all decisions up to the previous cycle. A queue is closed while it holds 1,792 or more
deferred drains:

.. code-block:: text

   closed[q]       = deferred[q] >= 1792
   full[m][l]      = at_cap[l] || closed[queue(l, m)]

A closed queue takes no enqueue, which keeps ``E[q] - D[q]`` below 4,096 (see Window test). ``best[m]`` is the
reachable link that is not full for ``m`` with the smallest occupancy, the lowest link number winning a tie, and
``best_valid[m]`` is 0 when no such link exists. ``best`` is registered every cycle, so it can lag the occupancy
and the closed flags by one cycle.

The decision for a descriptor of module ``m`` with entry ``e``, read through the bypass, is taken in this order:

#. Length 0: discard as a zero-length descriptor, with link field 0. Nothing else changes.
#. ``e.valid`` is 0: a new flowlet, the target is ``best[m]``.
#. ``reach[m][e.link]`` is 0: a forced move to ``best[m]``. Order across a forced move is not guaranteed.
   ``FORCED_MOVE_COUNT`` counts it when it enqueues.
#. Else, with ``q0 = queue(e.link, m)``, the flowlet may leave its link when ``departed(e, q0)`` holds and either
   ``age > GAP_THRESHOLD`` or ``high[e.link]``. It then targets ``best[m]`` if ``best_valid[m]`` is 1 and ``e.link``
   if not. A target other than ``e.link`` is a move, counted in ``MOVE_COUNT`` of the target when it enqueues. A
   flowlet that may not leave targets ``e.link``.
#. Rules 2 and 3 with ``best_valid[m]`` = 0 leave no target. The descriptor is discarded as unreachable, with link
   field 0.
#. ``full[m][target]``: discard at the cap, with the target as link field.
#. Otherwise enqueue to ``q = queue(target, m)`` with sequence ``S = E[q]``. ``E[q]`` and ``occ[target]`` rise by one
   and the entry becomes ``{link = target, valid = 1, last_seen = now, seq = S}``.

A discard writes nothing to the table and leaves ``E`` alone. The age test is strict, because a gap just over a
tick boundary can give an age one tick longer than the gap. Shedding from a link above its high mark happens only at
a flowlet's next gap, when its last packet has departed. A flowlet whose link still reaches its module never moves
while its last packet is outstanding.

Two-deep bypass
---------------

The RAM returns old data when it is read and written at the same edge. The entry write of the decision made in C2
of cycle ``t`` is sampled at the edge that ends C3, which is also the read edge of the descriptor two places behind.
A descriptor in C2 therefore compares its index with the decisions now in C3 and in C4 and takes the newest one that
enqueued. A discard does not count. The descriptor three places behind reads the written entry from the RAM. Two
decisions on one index therefore behave as if taken one after the other in acceptance order. Indices in the same
word but in different halves do not interfere, because the mask confines each write to its half.

Queue manager
-------------

There are QPL x 8 queues, 32 at QPL = 4. Descriptors are held in eight ``fakeram7_256x34`` single-port banks, 2,048
slots in all. A slot address is ``{bank[2:0], index[7:0]}``. The stored descriptor is 34 bits
(``{copy, module, length, handle}``).

Next pointers are held in eight ``fakeregfile_64x64``. RAM ``b`` holds the 256 next pointers of bank ``b`` as 16-bit
fields, four a word: ``next[b][idx]`` is in word ``idx[7:2]``, field ``idx[1:0]``, written through the mask. A field
holds an 11-bit slot in bits [10:0]. Bits [15:11] are written 0 and never read. The free slots of each bank form a
linked list through the same RAM.

Per queue, the occupancy, head and tail pointers, the whole 34-bit head descriptor, a head-loaded flag and the
deficit are held in flops behind clock gates. A pick therefore reads no bank. Each dequeue costs one bank read, the
refresh read of its queue's new head, and each enqueue from the input buffer one bank write.

Enqueue:

- A descriptor holds a prefetched free slot from its accepting edge until its enqueue takes a slot, or until its
  decision makes it a discard, which gives the slot back in C3. Each bank prefetches up to 4 free slots (see Free
  lists), and a prefetched slot leaves only by an enqueue. ``in_stage`` counts the prefetched slots less those
  held, 0 after ``rst_n``, adding the slots that entered a prefetch in the cycle before. ``in_ready`` rises for the
  next cycle only when the count leaves a slot beyond the descriptor that the present ``in_ready`` may still take.
  So a descriptor is accepted only with a prefetched slot set aside for it, and its enqueue never waits for a pick
  of another link to free a slot or for a RAM list to pop one. The store and the descriptors on their way to it
  hold at most 2,048. ``in_ready`` can fall while free slots are still on their way into the prefetches, or while
  a discard still holds its slot, and while the store is full the input takes nothing, discards included, because
  ``in_ready`` is set before the descriptor is seen.
- An enqueue whose queue is empty, with no earlier descriptor of the queue waiting in the queue manager, goes into
  a lane of one entry, and every other enqueue into an input buffer of 8 entries. The lane is taken in the cycle
  after the decision registers, ahead of the buffer, which waits while the lane holds an entry. A later descriptor
  of the same queue goes into the buffer, behind it. A lane enqueue loads head, tail and head descriptor directly,
  so its bank copy would never be read. It takes a prefetched slot, which its claim guarantees, but writes no bank
  and no next pointer, so it waits neither for the refresh read nor for a full release buffer. It takes a bank that
  the refresh read uses only when no other bank has a prefetched slot. An idle link's descriptor therefore never
  waits behind enqueues that wait for a bank. Discards enter neither.
- Every enqueue of the input buffer needs a bank write. ``enq_stall`` is a flop, set when the buffer holds 3 or more
  after the edge, that is when it cannot take six more, and ``in_ready`` falls in the next cycle. A margin of six is
  exactly enough for the descriptors still on their way, and margins of 5 and 4 overflowed the buffer in the queue
  manager's unit runs.
- The enqueue chooses its bank by one rule. A bank is eligible when it holds a prefetched free slot and the refresh
  read of that cycle does not use it, so an enqueue never writes the bank being read. For a lane enqueue with no
  eligible bank, every bank with a prefetched free slot is eligible. The refresh banks are
  registered a cycle ahead (D3), so the choice starts from flops. When any eligible bank has released slots waiting
  in its release buffer, only those banks are candidates, so that slots recycle without a trip through the RAM list.
  Otherwise every eligible bank is a candidate. The enqueue takes the first candidate after the bank that the
  previous enqueue used, counting upward and wrapping from 7 to 0, and that bank itself only when it is the sole
  candidate. After ``rst_n`` the previous bank counts as 7, so the first enqueue takes the lowest candidate. An
  enqueue waits while no bank is eligible. A fixed lowest-bank priority piled heads, refresh reads and releases
  onto one bank and cost up to 1.8% of enqueues in the unit runs.
- The old tail's next pointer is written with the new slot one cycle later, and the tail moves to it.
- An enqueue to an empty queue loads head, tail and head descriptor directly and writes no next pointer.
- The input buffer fills only while no bank can take a write for several cycles, which needs a nearly full store.

Free lists:

- Each bank keeps 4 prefetched free slots and a release buffer of 8.
- A picked slot is released in the cycle after its pick (D2) and enters its bank's release buffer. The chase has
  sampled the slot's next pointer at the end of D2, so no push or link write can reach the field before it is read.
- One entry a cycle leaves the release buffer. It goes into the prefetch when there is room there or the bank is
  allocated in that cycle, and otherwise it is pushed onto the RAM list when no link write or pop is using the RAM.
- A pop from the RAM list takes at most one slot every two cycles, and only while the release buffer is empty, the
  prefetch has room and no chase read uses the RAM's read port.
- On the RAM ports the chase read goes before a pop and a link write before a push.
- A registered busy flag pauses enqueues from the input buffer while any release buffer holds 6 or more, so a
  buffer never holds more than 7. Lane enqueues write no next pointer and so never hold back a push. The flag never fired in the unit runs, where the release buffers peaked at 2, but we have no proof that the
  buffers stay bounded without it.
- After ``rst_n`` the lists are built in 64 cycles. Word ``w`` of next-pointer RAM ``b`` gets the slots ``{b, 4w+1}``
  to ``{b, 4w+4}``, so each bank starts as one list from index 0 with 256 slots. ``qm_ready`` is 1 from the 65th
  cycle.
- Each slot returns to the free lists, and none is lost or duplicated.

Dequeue:

- A pick starts a chase only when its queue held two or more descriptors. A pick of the last descriptor marks the
  queue empty at once and starts none, so a later enqueue loads the queue directly. An enqueue to the same queue in
  the cycle of that pick loads head, tail and head descriptor directly and writes no next pointer.
- The chase takes four cycles from the pick to the loaded head (D2 to D5), as in the dequeue pipeline.

Credits and departures
----------------------

Credits count descriptors. Each link has a counter from 0 to 64 (the allowance), at 0 after ``rst_n``. A
``crd_return`` pulse is registered at the port and added in the next cycle, and a pick that sends takes one credit
at its own edge:

.. code-block:: text

   credit <= min(credit + returned, 64) - send

A return at 64 together with a send therefore gives 63. Because the credit is taken at the pick, no picks are ever in
flight, and a pick needs only a credit of at least one. After ``rst_n`` each MAC returns its whole allowance of 64
credits, so its credit state must be reset with the core domain.

Each link keeps a credit-order FIFO of 64 queue numbers (the queue index within the link) in pick order. A pick that
sends pushes it. A credit return pops it and advances ``D`` of the popped queue. The first 64 returns of each link
after ``rst_n`` are the MAC's start-up allowance. They add credit and pop nothing. A later return that finds the
FIFO empty is counted in ``CREDIT_ERROR_COUNT``, and the credit saturates at 64.

A MAC may start returning credits for sent frames before its allowance is complete. The block cannot tell the two
apart, but its pops can then only lag the real departures, which errs toward keeping a flowlet where it is.

A pick from a link marked down is a drain. It needs no credit and leaves as a discard. Its descriptor must not count
as departed ahead of an earlier send of its queue that still waits in the MAC, because ``D`` is a count and would
pass that send. Per queue the block keeps ``sent[q]`` (7 bits, the sends of ``q`` now in its link's credit-order
FIFO) and ``deferred[q]`` (12 bits, the drains of ``q`` not yet counted). In each cycle, from registered values:

- a return that pops ``q`` adds 1 to ``D[q]`` and takes 1 from ``sent[q]``, and a send of ``q`` adds 1 to ``sent[q]``;
- a drain of ``q`` adds 1 to ``D[q]`` at once when ``sent[q]`` and ``deferred[q]`` are both 0, and otherwise adds 1
  to ``deferred[q]``, which closes the queue to enqueues once it reaches 1,792 (see The flowlet rule);
- while ``sent[q]`` is 0 and ``deferred[q]`` is not, one deferred drain is counted (``D[q]`` up 1, ``deferred[q]``
  down 1), and a drain in that same cycle leaves ``deferred[q]`` unchanged.

A return needs a send waiting and the other two counts need none, and of those two one needs a deferred drain and
the other none. At most one of the three therefore counts in a cycle, and ``D`` moves by at most one per cycle. ``D``
never counts a descriptor as departed before every earlier descriptor of its queue has left, a sent one at its
credit return and a drained one at its drain. While deferred drains wait, a later send's return can be counted
ahead of them. ``D`` then errs low, toward staying.

Scheduling
----------

Each link has a deficit round-robin scheduler over its QPL queues, counted in bytes. The link serves one queue at a
time, the queue that holds its turn.

- The current queue keeps its turn while it is not empty and either waits for its head descriptor or has a deficit
  covering its head's length.
- It passes the turn when it is empty, or when its loaded head is longer than its deficit. The turn goes to the next
  non-empty queue in index order, with the queue itself last, and that queue earns ``QUANTUM[j]``. A link changes
  its turn at most once a cycle.
- When exactly one queue of the link is not empty and the turn moves to it, its deficit becomes
  ``max(deficit + QUANTUM[j], head length)``. A long descriptor on an otherwise idle link is then sent at its first
  turn, so the latency does not depend on the length.
- A pick, send or drain, subtracts the head's length. A pick that empties the queue sets its deficit to 0. An
  enqueue in the same cycle counts as not empty.

Each link registers a ready flag every cycle: the current queue is not empty, its head is loaded, its deficit
covers the head's length, and the link has a credit or is marked down. The flag is cleared at the edge after the
link's pick. A pick uses ``LINK_DOWN`` as it was one cycle earlier. A pick that leaves descriptors behind it is
followed by the chase, so such a queue can be picked again from ``t + 6``. After a pick of its last descriptor, a new
descriptor is loaded directly and can be picked from ``t + 2``. A link whose queues stay backlogged is held to the
six-cycle spacing, because it serves one queue at a time.

``link_arbiter`` picks one ready link per cycle. A link is newly active from the cycle in which it goes from no
queued descriptor to one while it has a credit or is marked down, until it is picked or empties again. A link that
goes non-empty without a credit is not newly active, and the round robin serves it once its credit returns.
Newly active links are served first, the oldest first, and links that become active in the same cycle go by link
number. Otherwise the pick goes round robin from the link after the last pick. This bounds the latency of a
descriptor on an idle link whatever the other links carry. While the discard FIFO holds 12 or more, only a newly
active link can be picked, and only while the FIFO has a free entry.

Discards and the output
-----------------------

Discards from the decision (zero length, unreachable, cap) wait in a discard FIFO of 16 entries. The output
register carries at most one descriptor per cycle. A pick goes first, and a waiting discard leaves in any cycle
without a pick. Once the FIFO holds 12 or more after an edge, no pick is made in the next cycle, so the discard goes
first, except for a pick of a newly active link, which is still made while the FIFO holds 15 or fewer after the
edge. The FIFO then holds at most 16. A descriptor for an idle link took an input cycle without a discard, so the
FIFO can give up one output cycle for it without growing. A discard leaves with length 0, so the buffer read unit
frees its handle and sends nothing, and no credit is used. Drains leave the same way, as picks.

.. list-table:: Output words
   :header-rows: 1
   :widths: 30 70

   * - kind
     - ``deq_data``
   * - send
     - ``{link, copy, module, length, handle}``
   * - drain
     - ``{link, copy, module, 0, handle}``
   * - discard from the decision
     - ``{link field, copy, module, 0, handle}``, with the target link for a cap discard and 0 for zero-length and
       unreachable discards

The pick events (valid, drain, link and queue) are registered at the same edge as ``deq_valid``. The credit-order
FIFOs, the departure counts, the occupancy and the counters take them from there.

Model checking
--------------

The flowlet rule and the pipeline that reads and writes its state were model-checked in Murphi before the RTL was
written, with two small models that ``make model`` runs outside CI. The closed queue was added to both models and
the fresh drain mark to the pipeline model, with the same checks, at the smallest sizes at which the window wraps
and a reached mark goes stale.

- The message model has two links, one module (so one queue per link, and ``sent`` is the length of the link's
  credit-order FIFO), two flows of two packets, two flowlet entries (shared or separate, chosen by the start state),
  ticks 0 and 1 with a threshold of 0, a high mark of 1 and at most two configuration changes. Each message is an
  atomic rule: arrival and decision, pick (a send with credit, or a drain on a down link that is counted at once or
  deferred), a frame leaving its MAC, a credit return, the count of one deferred drain, a tick, a link-down or mask
  change. A message that a state does not expect is an error (a credit return with an empty FIFO, credit beyond the
  window, a FIFO or MAC overflow). A closed queue takes no enqueue and is left out of the best link, and an arrival
  waits while the store is full. It runs in two configurations. The first has a window and allowance of 2, sequence
  counts modulo 8, a store that holds all four descriptors and queues that close at 2 deferred drains. The second
  (window wrap) has a window and allowance of 1, sequence counts modulo 4, a store of two descriptors and queues that
  close at one deferred drain.
- The pipeline model takes one rule per clock edge, with two links, two modules, four queues and a window and
  allowance of 1. It holds the flowlet RAM (old data on a same-edge read and write), C1 to C4 with the bypass, ``E``,
  ``D``, ``sent``, ``deferred``, the closed test, the drain marks with ``mark_quarters``, ``reached_quarters`` and
  the register of ``now``'s quarter, occupancy, the registered ``best``, credits, the allowance, the credit-order
  FIFO, drains, the chase and the forward of a last-descriptor pick. It runs in four configurations:

  - In the first, two flows send three descriptors, flow ``m`` is in module ``m``, each queue is fed by one entry and
    ``LINK_DOWN[1]`` toggles.
  - In the second (shared queue), both flows are in module 0 with separate entries, so two entries feed one queue,
    and ``LINK_DOWN[0]`` toggles. That is the only way, with three descriptors, for a drain of one entry's packet to
    meet an earlier send of the other entry on the same queue.
  - In the third (running time), one flow sends three descriptors and no link toggles. The time base runs on and
    wraps modulo 8, a quarter is 2 ticks, and ``before_mark`` takes differences of 1 to 3.
  - In the fourth (window wrap), one flow sends four descriptors into a store of two, queues close at one deferred
    drain, and ``LINK_DOWN[0]`` toggles.

  In the first three configurations queues close at 3 deferred drains, which three descriptors cannot reach,
  because a drain is deferred only behind a send. A queue with a deferred drain there still takes enqueues, as in
  the design below its threshold.

One start state holding the first two pipeline configurations took more than five minutes, so they are two runs.
The cuts of the other two were chosen in the same way. With two flows the running-time configuration passed five
minutes even without link toggles (2.0 million states with ticks modulo 4, more than 8 million modulo 8), and so
did one flow with link toggles. The window-wrap configuration with two flows explored 5.5 million states and did not
finish its liveness pass in five minutes.

The models check order per flow at link exit (waived after a forced move until the entry's flows have nothing
queued or in a MAC), that each handle is held once, that ``E - D`` equals the descriptors queued, awaiting credit
or deferred, that those descriptors number fewer than the sequence modulus, so that the window test is exact for
each of them, that credit, FIFO and unused allowance add up to the window, that the entry used in C2 equals an
unpipelined table, that a move happens only after the last packet has departed, that ``D`` never passes a
descriptor that has not departed, that ``sent`` agrees with the FIFO, that queue state matches its contents, that an
idle queue keeps its drain mark equal to ``D``, and that every descriptor can still leave with ``D = E`` on every
queue in the end.

In writing them we fixed these points, which hold for the design:

- a descriptor has departed when its credit has returned or when it was drained or discarded;
- a MAC keeps returning credits for the frames it holds after ``LINK_DOWN`` is set, and every credit returns in the
  end;
- the start-up allowance arrives as ordinary returns, in any order with other events;
- the chase takes four cycles from pick to loaded head, with the next-pointer read sampled at the end of D2;
- a pick frees its slot of the store at once, a drain included, while the drain can stay uncounted in ``D``;
- ``best`` is registered from the occupancy and closed flags of the cycle, so a decision sees them one cycle late,
  while its own closed test reads ``deferred`` as registered at the start of the cycle;
- a crossing is counted at the end of the cycle whose ``now`` first differs in quarter from the registered quarter
  of the cycle before.

The models scale the design's sizes as follows:

- The store is a bound on arrivals. An arrival waits while the store is full, and in the pipeline model a
  descriptor in C1 or C2 already holds a slot. This is the design's slot rule at ``in_ready``, so while a queue
  is open its ``E - D`` is at most the window, the threshold less one and the store. That is 1 + 0 + 2 = 3, below
  4, in the window-wrap configurations and 2 + 1 + 4 = 7, below 8, in the first message-model configuration. The
  design's bound is derived in Window test.
- The quarter is a quarter of the tick modulus, 2 ticks of 8, and ``fresh`` is ``reached_quarters <= 1``, so a mark
  in use was taken at most 4 ticks, half the modulus, before ``now``.
- In the running-time configuration ``now`` is kept within one quarter. When it enters the next quarter, it and
  every stored tick (``last_seen`` in the RAM, the table and C2 to C4, ``mark_tick`` and ``reached_tick``) move back
  by one quarter, and so does the registered quarter. The rule tests only differences and crossings, so this folds
  states a whole number of quarters apart without losing any.

Two counterexamples changed the departure rule before the RTL was written:

- A drain counted at once can pass an earlier send of its queue. Flowlets A and B share the queue of link 0. A's
  packet is sent and waits in the MAC, and B's packets queue behind it. Link 0 is marked down, B's packets drain and
  advance ``D`` past A's sequence, and once link 0 is up again A's next packet reads its last one as departed, moves
  to link 1 after the gap and leaves first. The fix is the deferred drain with ``sent`` and ``deferred`` per queue.
- Counting a deferred drain in the cycle of the return that clears the queue's last send moves ``D`` by two and
  steps over the equality test of the drain mark, which then stops. Once the old mark is more than 32,767 ticks
  behind, the queue's entries read as departed for half of each time-base period. The fix is that deferred drains
  are counted one a cycle from the registered ``sent``, so ``D`` moves by at most one a cycle and the equality test
  stays.

Two more show the faults that the closed queue and the fresh mark remove:

- Without the closing threshold the window wraps after one down and up of a link whose MAC holds a frame. In the
  message model, flow 0's first packet is sent on link 0 and held in the MAC, and its second is queued. Link 0 is
  marked down, the second packet drains and is deferred behind the first, and link 0 comes up. Two packets of flow 1
  are then enqueued on link 0, and ``E - D`` reaches 4, the modulus, so ``E`` equals ``D`` with four descriptors
  waiting. The pipeline model gives the same case with one flow. With the two direct invariants taken out and one
  more descriptor (a fifth in the pipeline model, a third packet per flow in the message model), the models go on
  to the consequence. A flowlet reads its last packet as departed after a tick and moves while that packet is
  queued (pipeline, 462,774 states in 15 s), and a packet leaves link 1 ahead of an earlier packet of its flow
  still held in link 0's MAC (message model, 565,383 states in 41 s). With the closing threshold, which discards the
  enqueues after the first deferred drain, the same sizes with every invariant pass (pipeline, 1,632,428 states in
  294 s, message model, 2,685,982 states in 237 s). They are too slow for ``make model`` and were run once.
- Without the freshness test a mark reached late makes a queued packet read as departed. Descriptor A of the flow is
  enqueued on queue (0, 0) at tick 1 and sent, and the MAC holds its credit. The mark taken at tick 2 waits for A,
  so the reached mark stays the one taken at tick 1. At tick 6 the flowlet's next packet P stays on link 0, because
  A is outstanding, and A's credit returns. At tick 7 the packet after it, N, reads the mark of tick 1, six ticks
  old. P's tick is 3 before it modulo 8, inside the half range, so P reads as departed while it is queued. By then
  ``reached_quarters`` is 2, so the design leaves the decision to the window test, which keeps the flowlet where it
  is.

Each broken rule is kept in the models as a constant that ``make model`` flips, one run at a time, and the run
fails unless the variant ends on its expected message. A run can flip a configuration constant together with a
variant. ``make model`` also fails when the checker or the compiler is missing, when a run passes 300 s, or when a
model that must pass reports an error.

.. list-table:: Model runs (4 threads, model binary alone)
   :header-rows: 1
   :widths: 40 12 28 10 10

   * - run
     - expected
     - result
     - states
     - time
   * - message model
     - no error
     - no error
     - 974,529
     - 46 to 54 s
   * - message model, window wrap
     - no error
     - no error
     - 286,998
     - 11 to 13 s
   * - pipeline model
     - no error
     - no error
     - 693,464
     - 121 to 133 s
   * - pipeline model, shared queue
     - no error
     - no error
     - 1,288,312
     - 209 to 235 s
   * - pipeline model, running time
     - no error
     - no error
     - 1,212,092
     - 160 to 168 s
   * - pipeline model, window wrap
     - no error
     - no error
     - 485,552
     - 83 s
   * - message model, start-up returns pop the credit-order FIFO
     - error
     - credit return with no pick waiting
     - 4
     - < 1 s
   * - message model, a drain counted at once
     - error
     - flow order broken at link exit
     - 453,744
     - 16 s
   * - pipeline model, a drain counted at once
     - error
     - departure count stays behind every waiting descriptor
     - 185,276
     - 5 s
   * - pipeline model, a deferred drain counted with the return
     - error
     - idle queue keeps its drain mark current
     - 182,214
     - 5 to 6 s
   * - pipeline model, bypass from C3 only
     - error
     - decision read a stale flowlet entry
     - 2,240
     - < 1 s
   * - pipeline model, index without the module
     - error
     - flowlet moved while its last packet is outstanding
     - 602
     - < 1 s
   * - pipeline model, no forward for an enqueue in a last-descriptor pick's cycle
     - error
     - queue state matches its contents
     - 1,924
     - < 1 s
   * - message model, window wrap, no closing threshold
     - error
     - waiting descriptors fit the sequence window
     - 12,417
     - 1 s
   * - pipeline model, window wrap, no closing threshold
     - error
     - waiting descriptors fit the sequence window
     - 53,904
     - 1 s
   * - pipeline model, running time, a reached mark used at any age
     - error
     - flowlet moved while its last packet is outstanding
     - 40,830
     - 1 s

The failing runs end on an invariant or assertion, whose name the result column gives. Their state counts change
from run to run, because four threads race to the first error. The times were taken on a machine shared with other
jobs, at a load of 9 to 14 on 15 cores. The whole of ``make model``, with sixteen generations and compilations, took
13 to 14 minutes, and the longest single run, the shared-queue one, up to 235 s, most of it in the liveness pass.
With the shared queue and a drain counted at once, and with the two direct invariants taken out, the pipeline model
also reaches the consequence of the first counterexample, a flowlet that moves while its last packet is
outstanding.

The message model leaves out the drain marks and so the freshness test, cap and zero-length discards, the discard
FIFO and output priority, deficit round robin and the link arbiter (picks interleave freely, which covers them), the
one-cycle lag of ``best``, pipeline timing and more than one queue per link. It lets a deferred drain be counted at
any time after its queue's sends have returned, a superset of one a cycle. In the window-wrap configuration the
window is 1, so a credit-order FIFO of two picks is checked only in the first configuration, and a queue closes at
its first deferred drain, so an enqueue behind a deferred drain is checked only in the first.

The pipeline model leaves out the ``crd_return`` input flop and the registered pick events. Both lags are equal, so
they are left out together, but in the design the ``D`` used by a decision is one cycle older than modelled. That
errs low, toward staying, and is not checked. It also leaves out banks, the refresh-read bank exclusion, the
lane of empty queues, ``enq_stall``, the free lists and release buffers, deficit round robin, the discard FIFO and
output register, cap, zero length, ``MODULE_MASK``, the C0 port register, per-flow order at link exit (its cause, a
move while outstanding, is checked directly), more than two deferred drains and a toggle of the other link in each
configuration. The input buffer and the lane are folded into the store bound, as in the design, where every
descriptor on its way to the store holds a free slot. The chase is this
model's reading of D2 to D5, which the RTL follows. Sequence counts are modulo 4. In the first two configurations
ticks are modulo 8 and ``now`` stops at 2, so no entry or mark is older than half the range. In the running-time
configuration entries can stay idle for more than half the range and for a whole period (the first known limit
below), and the run shows that neither moves a flowlet whose last packet is outstanding. That configuration has one
flow and no link toggles, so drains, deferred drains and two entries on one queue are checked with the time stopped
only. The window-wrap configuration has one flow, so a closed queue is checked against one entry, and its effect on
the choice of other flowlets is not checked. The slot number is the handle.

Neither model has a credit-order FIFO holding picks of several queues of one link, a MAC that stops returning
credits, or a later send's return counted ahead of a deferred drain, which only the message model could reach and
which we did not probe. The one-a-cycle count of deferred drains is checked only in the pipeline model, with at most
two deferred drains behind one send. The models check no per-cycle bound on the movement of ``D`` themselves. The
RTL asserts that a return pops only a queue with a send waiting, which with the counting rule above gives it.
Liveness is that a good state stays reachable, without fairness. Progress under a fair scheduler is argued from the
invariant that a queued descriptor on an up link has a credit, a frame in its MAC or a return on the wire.

Each broken variant has a testbench run that covers its case, listed in the design review. The directed cases written from the two drain counterexamples are in run ``flowlet``: a frame held in a MAC while later
descriptors of its queue drain, and a credit return swept across the drain picks of its own queue. Drains that meet
credit returns of their own queue also occur in run ``stall`` and in the random runs. In run B4 a probe of the RTL's
counters found the reference model's ``D`` equal to the RTL's in every cycle of every run, but the testbench itself
does not compare them. The cases of the closed queue and the fresh mark are faults O1 and O2 of the design review:
a MAC that holds its frames while its link goes down and up is in run ``order``, and a mark reached late on a queue
that does not empty is in run ``flowlet``.

Test
----

Both domains have full scan, in eight chains. Chain 0 holds the ``reg_clk`` flops, and chains 1 to 7 are balanced
over the core flops. The chains are stitched by placement. Functional flops use synchronous resets, so each has
a scan twin. Only the six ``reset_sync`` flops are left out. In ``shift`` both resets are held inactive, ``scan_en``
is high and both clocks run at 100 MHz. ``scan_en`` is also the test enable of all clock gates. No chain ends on
the first stage of a synchronizer.

Floorplan
---------

Data flows from west to east. The descriptor input enters on the west edge, the dequeue output and the credits are
on the east edge, the register port with ``reg_clk`` and ``reg_rst_n`` is on the north edge, and ``clk``, ``rst_n``
and scan are on the south edge.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 40 35

   * - region
     - units
     - place
   * - west strip
     - ``in_stage``, ``flow_hash``
     - against the west pins
   * - flowlet group
     - eight flowlet RAMs, ``flowlet_decide``, ``link_load``, the counts and drain marks of ``queue_seq``
     - RAMs in a north and a south row, logic in the band between
   * - queue group
     - eight banks, eight next-pointer RAMs, ``enq_engine``, ``free_list``, ``queue_state``, ``deq_engine``
     - each bank beside its next-pointer RAM, four pairs in the north row and four in the south row, logic in the band
   * - east strip
     - ``drr_sched``, ``link_arbiter``, ``credit_counter``, the credit-order FIFOs, output register
     - against the east pins
   * - register port
     - ``reg_port``, ``reg_bridge``, ``reg_file``
     - in a gap of the north row between the two groups, pins above it

The macros sit flush with the north and south core edges, so that no short strip of rows is left between a macro and
the edge (rows under 14 um beside a macro get no taps). The
kit's macros have all their pins on one vertical edge, with the read data toward the bottom and the clock pins toward
the top in R0. Any orientation that keeps that edge vertical is allowed. The north row takes R0 or MY and the south
row MX or R180, so the read-data pins face the band and the clock pins face the core edge. The choice within each
pair turns the pin edge toward the logic the macro serves.

.. list-table:: Macros (sizes from the kit's abstract views)
   :header-rows: 1
   :widths: 28 10 20 42

   * - macro
     - count
     - size (um)
     - use
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - flowlet table
   * - ``fakeram7_256x34``
     - 8
     - 8.93 x 42.0
     - descriptor banks
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - next pointers and free lists

Pockets between macros that no power strap of each net crosses are blocked for placement. Signals use M1 to M7,
and the north and south pins sit on M5. M7 runs vertically, and the chip reserves every third M7 track for the
packet-buffer read buses that cross the block. The floorplan puts routing blockages on those tracks across the whole
block, and no block wire, pin or power via uses them. The vertical buses between the macro rows and the band
therefore have two thirds of M7.

Clock tree
----------

The tree is balanced to each sink's internal clock latency, not to its pin. Macro clock pins are tapped ahead of
the flop leaves, so that pin arrival plus internal latency lands inside the skew window at SS and at FF.

.. list-table:: Clock sinks
   :header-rows: 1
   :widths: 40 30 30

   * - sink
     - assumed internal latency
     - early tap at SS
   * - flops
     - 0
     - 0
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - 60 ps (estimate)
     - 60 ps
   * - ``fakeram7_256x34``
     - 90 ps (estimate)
     - 90 ps

The internal latencies are assumptions, because the kit's views are abstract and typical-only (218 ps clock to
output, 50 ps setup and hold, derated by 10% at sign-off) and carry no such figure. Figures that rest on
them are estimates.

- Skew is at most 80 ps across flops and macro clock pins, internal latency counted, at SS and at FF.
- Insertion delay is at most 350 ps from ``clk``.
- A tap of buffers shrinks at FF to about half, so the taps are sized at both corners. Register-file write pins
  fed straight from flops get a minimum-delay budget, because the shorter tap at FF moves their hold check later.
- The north row's clock pins are the farthest sinks and get LVT drivers.
- Clock gates are the kit's ICG behind ``clock_gate``, with ``scan_en`` on the test enable.
- ``reg_clk`` has a separate small tree in the north, by the register port.

As built, the macros hang on a branch of their own from the clock port, because their clock pins lie at the far
end of channels closed to placement and no tap hung on the register tree reached them early enough. A root
buffer sits in the middle of the channel mouths and one tap drives each macro clock pin (40 pins) from the mouth
of its channel, on a wire of its own to keep the slew low. The root's wire takes as long at FF as at SS while the
register tree's cells speed up, so a buffer for each quarter of the macro field, at the centre of its mouths,
carries the register files' taps; the descriptor banks' taps, with 30 ps more internal latency, stay on the root, a
buffer ahead. Three buffers in front of the register tree's root delay every flop by about the macros' latency.
Each tap's drive is chosen, in three rounds on the run's global-route parasitics, so that its pin's counted arrival
lands nearest the flop mean at SS and FF together. The clock-tree stage's estimate of the skew, the clean reference
of the sign-off command's fault check of the macro taps, must stay under 80 ps as well as the routed skew; without
the quarter buffers it reached 85 to 88 ps at FF.

The clock report (generated) lists every macro's assumed internal latency and its arrival, the hold-buffer share
of the cell area and the use of M7 tracks. Each configuration's current layout has its own:
``doc/clock_report.rst`` (block), ``doc/clock_report_q64.rst`` (derivative) and ``doc/clock_report_1ghz.rst``
(grade); ``doc/clock_report_status.rst`` is that of release 1.3's status layout.

Power grid
----------

- M1 and M2 carry the followpin rails.
- A macro grid on M5 reaches each macro's M4 supply pins.
- An M8 and M9 mesh feeds both, with M9 straps at most 15 um apart for each net. M8 runs parallel to the rails, so
  only M9 straps reach rail pieces cut off between macros.
- Via stacks are placed off the reserved M7 tracks.
- The block's supply pins are the M9 straps.

As built, the M9 straps are 0.064 um wide and repeat every 7.68 um for each net, centred between two reserved M7
tracks so that the stacks from the rails pass M7 beside them. The pitch is below a macro's width, so both nets
cross every macro. The M8 straps are 0.14 um wide, lie between two rails and repeat every 2.16 um for each net.
The M5 macro straps are 0.12 um wide and repeat every 1.92 um for each net. With the first, sparser grid (M9 every
15 um, M8 every 10.8 um, M5 every 3.84 um) the macros dropped up to 106 mV through narrow M8 to far M9 straps
(run SO2).

The static IR limit is 3% of the supply on each rail. We implement one level, so the whole 3% belongs to this grid,
from the M9 straps to the cell rails. The analysis takes 1.5 mW for each bank and 2 mW for each register file at full
rate, 44 mW for the 24 macros. That is pessimistic for the flowlet table, where only one RAM is read in a cycle. The
cells' power comes from the activity of the sustained-rate workload. IR results that rest on the macro power
figures are estimates. Note that the sign-off analysis adds these figures to the power that the macros' Liberty
views already give (1.345 pJ a clock edge), so it runs the macros at 144 mW rather than 44 mW, which makes its
drop pessimistic.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - value
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
   * - hold
     - SS and FF, 10 ps uncertainty
   * - port budgets
     - descriptor input 450 ps, ``in_ready`` 450 ps, dequeue output 500 ps, credits 580 ps, register port 4 ns
   * - utilization
     - 53% at start, outline 3:2
   * - SLVT share
     - at most 32% of cells
   * - hold buffers
     - under 10% of cell area
   * - clock
     - skew at most 80 ps, insertion at most 350 ps
   * - static IR drop
     - at most 3% per rail

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is a 3:2 rectangle sized so that the standard cells of the synthesized netlist and the macros fill 53%
of the core::

   A = (cell area + macro area) / 0.53
   width = sqrt(1.5 * A), height = width / 1.5

The width is rounded to whole sites and the height to whole rows. The macros take 7,120.3 um2 (8 x 8.36 x 33.6,
8 x 8.93 x 42.0 and 8 x 8.36 x 28.0). The netlist of the first synthesis at QPL = 4 has 7,048.7 um2 of standard
cells, so ``A`` is 26,734 um2 and the core 200.23 x 133.38 um, which the floorplan check reads as utilization 0.530
and aspect 1.50. The macro rows leave a band of about 49 um between the banks and about 66 um between the flowlet
RAMs. These figures are estimates, because the macro areas come from the kit's abstract views.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - flop to flop
     - 1,111 ps less 35 ps uncertainty and 5% OCV leaves about 1,020 ps. A scan flop's clock to output and setup
       take about 140 ps, so logic and wire get about 880 ps.
   * - flop to bank
     - 1,020 ps less 140 ps, the bank's 55 ps setup and its 90 ps early tap leaves about 735 ps (estimate)
   * - flop to register file
     - 1,020 ps less 140 ps, 55 ps setup and the 60 ps early tap leaves about 765 ps (estimate)
   * - register file to flop
     - the early tap lets the data arrive 60 ps sooner, 180 ps after the flops' edge (estimate)

The macro budgets keep the launching flop's whole 140 ps although the capture is the macro's setup, so they hold
the flop's setup share in hand.

.. list-table:: Decision path in C2 (estimate)
   :header-rows: 1
   :widths: 60 40

   * - step
     - ps
   * - RAM output, 240 less the 60 ps early tap
     - 180
   * - entry select (half and RAM)
     - 70
   * - bypass compare and select
     - 40
   * - gap and drained tests
     - 150
   * - link choice and entry update
     - 120
   * - wire
     - 100
   * - total, of 880
     - 660

The decision path keeps about 220 ps. The next-pointer chase from D2 to D3 takes the RAM output (180 ps after the
tap) and about 110 ps of field and RAM select into a register, so it is well inside the budget.

FIFO depths
~~~~~~~~~~~

- Credit-order FIFO, 64 entries per link. Each entry is a sent descriptor whose credit the MAC still holds, and the
  MAC holds at most its allowance of 64, so the FIFO cannot overflow.
- Queue manager input buffer, 8 entries, ``enq_stall`` from 3. Six more can arrive after the stall is set.
- Lane, 1 entry. Its entry holds a claim on a prefetched slot and leaves in the cycle after its push.
- Release buffer, 8 entries per bank, enqueues paused from 6, so at most 7 are held. Prefetch, 4 free slots per
  bank.
- Discard FIFO, 16 entries, discard first from 12. At most one discard arrives per cycle, since there is one
  decision per cycle. From the cycle in which the FIFO holds 12, one discard leaves in every cycle without a pick of
  a newly active link, and such a pick is made only while the FIFO holds 15 or fewer, so the level never passes 16.
  Each such pick belongs to a descriptor that took an input cycle without a discard, so the level stays near 12
  through a burst.

Cooldown and sustained rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queue picked with descriptors left behind cannot be picked in the five cycles after its pick, while its next
pointer is chased and its new head descriptor is read, loaded and registered as eligible. A pick that leaves
descriptors behind it is followed by the chase, so such a queue can be picked again from ``t + 6``. After a pick of
its last descriptor, a new descriptor is loaded directly and can be picked from ``t + 2``. A backlogged queue
therefore gives at most one descriptor every six cycles, 150 M/s. A link serves one queue at a time, and a queue
waiting for its head keeps the turn, so a link whose queues stay backlogged is held to the same rate. Six backlogged
queues with credit on different links come close to one dequeue per cycle, since a queue that renews its own turn
loses a cycle. A 50 Gb/s link needs at most one descriptor in twelve cycles (74 M/s at minimum frames).

Credit allowance
~~~~~~~~~~~~~~~~

The allowance is 64 descriptors per link, with the counter and the credit-order FIFO sized to it. A minimum frame
takes 13.4 ns on a 50 Gb/s link, so 64 credits cover about 860 ns of MAC window and credit round trip at line rate.

Window test
~~~~~~~~~~~

``outstanding`` is exact while the tested packet is outstanding, as long as ``E - D`` of its queue stays below 4,096.
``E - D`` counts the descriptors of the queue that are decided and not yet stored, or in the store (at most
2,048 together, since each holds its slot), held by the MAC (at most 64) and drained but deferred. A drained slot returns to the free lists at once,
so without a bound the store could fill again behind the deferred drains, and a MAC that holds its frames while its
link goes down and up could wrap the window. A queue therefore closes at 1,792 deferred drains, a threshold that
takes four bits of the count. While it is open, ``E - D`` is at most 2,048 + 64 + 1,791 = 3,903. Once it is closed, no enqueue
adds to ``E``, and drains only move descriptors from the store into the deferred count, so ``E - D`` does not grow.
It opens again when its sends have returned and the deferred drains have been counted below 1,792. A stale ``D``,
behind the real departures, errs toward staying.

Latency
~~~~~~~

Latency is counted from the accepting edge to the first edge that presents the descriptor on ``deq_valid`` and
``deq_data``. On an idle link with credit it is at most 10 cycles, whatever the other links carry. A link is idle for a descriptor when no descriptor of that link accepted
before it is still in the block, that is has not yet appeared on ``deq_data``. A second descriptor accepted for the
same link one cycle after the first waits behind it and is not covered. Our target is 8. It does not depend on the descriptor's length, because the only backlogged queue of a link
is topped up to its head's length when it gets the turn.

The descriptor's link becomes newly active, since it goes non-empty with a credit, and newly active links go ahead
of the round robin, the oldest first. Links that went non-empty without a credit are served by the round robin, so
they do not queue ahead of it when their credits return. During a burst of discards the FIFO gives the newly active
link its output cycle while it has a free entry. The descriptor itself took an input cycle without a discard, so the
level does not grow over the burst.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 60 40

   * - stage
     - cycles
   * - port register, hash, decision (C0 to C2)
     - 3
   * - decision registers, written into the queue manager's lane (C3)
     - 1
   * - bank write, the empty queue loaded directly (C4)
     - 1
   * - the queue takes its link's turn and its quantum (C5)
     - 1
   * - eligibility registered (C6, D0)
     - 1
   * - pick into the output register (C7, D1)
     - 1
   * - total, target
     - 8
   * - margin to the limit
     - 2

Run ``latency`` measures the latency on every link alone, on link 7 while links 0 to 6 carry a backlog, on link 7
while links 0 to 6 wait for credit as they went non-empty and their credits return together, and on link 7 in the
middle of bursts of 20 to 80 discards while links 0 to 6 fill the output. It also measures link 7 with the store
full in four ways: with links 0 to 6 holding their credits, with the input faster than links 0 to 6 drain, with
every free slot in the bank that back-to-back head refreshes read, and with the free slots in one bank's RAM list
while first descriptors of three empty queues go ahead of it into the lane. It prints the worst case as the figure
``idle_latency_cycles``.

Throughput
~~~~~~~~~~

The block takes one enqueue and gives one dequeue per cycle, 900 M/s each way. Eight 50 Gb/s links at minimum
frames (64 bytes plus 20 of preamble and gap) need about 8 x 74 = 600 M/s. The sustained rate is held with 16 or
more backlogged queues over the eight links with credit. The testbench measures 1,000 enqueues and 1,000 dequeues
per 1,000 cycles with 16 backlogged queues, each fed at most one descriptor in eight cycles (run ``workload``).

Note that one queue cannot take more than one descriptor every six cycles. A placement of flowlets that feeds one
queue faster than that for long grows its backlog and caps the block below one dequeue per cycle, although the
input still takes one descriptor per cycle until the link's high mark and cap act. Real traffic stays well under the
limit, since each link needs at most one descriptor in twelve cycles at minimum frames, but a test load must spread
its flowlets accordingly.

Cells
~~~~~

.. list-table:: Cell estimate before synthesis, at QPL = 8
   :header-rows: 1
   :widths: 70 30

   * - part
     - cells
   * - hash and input
     - 1,500
   * - flowlet path
     - 6,000
   * - counters, marks and credit-order FIFOs
     - 8,000
   * - queue state with head descriptors
     - 15,000
   * - engines and free lists
     - 6,000
   * - schedulers and credits
     - 7,000
   * - registers and counters
     - 7,000
   * - clock gates and scan
     - 2,500
   * - total
     - about 53,000

Synthesis of the full RTL at the slow corner gave the counts below. The per-queue drain counters came after the
first runs and were synthesized at QPL = 4 only.

.. list-table:: Cells at synthesis
   :header-rows: 1
   :widths: 30 35 35

   * - QPL
     - before the drain counters
     - with ``sent`` and ``deferred`` per queue
   * - 4
     - 44,910
     - 48,146
   * - 5
     - 52,318
     - not synthesized
   * - 6
     - 58,228
     - not synthesized
   * - 8
     - 66,889
     - not synthesized

At QPL = 8 the block came out about 14,000 cells above the estimate. We set ``QUEUES_PER_LINK`` to 4, the value
nearest to 50,000 cells. Modules ``m`` and ``m + 4`` then share a queue on each link, and throughput does not change.
The 48,146 cells take 7,048.7 um2, from which the outline above is sized.

The RTL is frozen at commit ``e1ded12``: no RTL file has changed since, and later work changed only scripts,
constraints and tests. The frozen netlist holds 48,122 standard cells (48,146 with the 24 macros), 7,048.7 um2
of standard cells and 7,120.3 um2 of macros by their footprints. At 53% and 3:2 that gives a core of
200.23 x 133.38 um and a die of 202.39 x 135.54 um (27,432 um2).

Known limits
------------

- An entry idle for more than 32,767 ticks can miss its drain mark, and one idle for a multiple of 65,536 ticks
  reads as fresh. Both keep the flowlet on its link.
- A reached mark taken more than 16,384 to 32,768 ticks ago is not used. On a queue whose marks are reached more
  slowly than that, an entry whose sequence has aliased into the window keeps its flowlet on its link until the
  next mark.
- The caps at their reset values add up to 4,096 descriptors, twice the store. A full store holds ``in_ready`` low
  for every link until a pick frees a slot, so a descriptor for an idle link, and a discard, then wait at the
  source. Caps that add up to less than 2,048 keep the store from filling.
- ``best`` lags the occupancy by one cycle, so two new flowlets in consecutive cycles can both choose the same link.
  It lags a change of ``MODULE_MASK`` or ``LINK_DOWN`` in the same way, so a new or moving flowlet decided in the
  first cycle after such a write can still go to the link that was just removed.
- A forced move, when a flowlet's link no longer reaches its module or is marked down, does not keep order, and it
  is counted.
- A MAC that keeps frames of a queue while its link is marked down lets the deferred drains of the queue grow. At
  1,792 the queue closes, and its descriptors are discarded at the cap until the MAC returns those credits and the
  deferred drains are counted.

Derivative with 64 queues
-------------------------

The derivative ``thirlmere_lag_q64`` is the block built with 8 queues per link, so that every link and module has a
queue of its own. It is a second configuration of the same RTL, and the top module is ``thirlmere_lag``. The top's
``QUEUES_PER_LINK`` default is taken from the project define ``THIRLMERE_QUEUES_PER_LINK``, and is 4 when the define
is absent. The derivative's design description, ``designs/thirlmere_lag_q64.json``, sets the define to 8 for
synthesis, the testbench and sign-off. The 4-queue block, its recovery ECO and their sign-off stay as released.

Clocks, modes, ports, port budgets, the IR limit, the layers and the macro power are those of the block. The
derivative's limits stand in its own locked limits file, ``signoff/thirlmere_lag_q64.limits.toml``, with a limit of
146,000 cells, twice the estimate.

Queues
~~~~~~

With QPL = 8 the queue of module ``m`` on link ``l`` is ``q = l * 8 + m``, and no queue is shared. At QPL = 4
module ``m`` shares queue ``m mod 4`` of its link. The rules above hold with QPL = 8. What grows with the queue
count:

- the queue state and head registers are kept for 64 queues instead of 32;
- each credit-order FIFO entry is one bit wider, for a 3-bit queue index;
- each link's DRR scheduler picks among 8 queues, through the rotation of ``nonempty`` by the turn, an 8-input
  priority pick and 8:1 deficit and quantum selects.

The wider pick adds about three logic levels to the pick and deficit update path (see Timing closure below).

Sizes
~~~~~

The derivative's first synthesis (run Q1) gave the counts below, against an estimate of 73,000 cells. The block's
cells and areas are those of its frozen netlist (see Cells above), and its flop and clock-gate counts those of the
released layout (run SO5).

.. list-table:: Sizes of the block and the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - block
     - derivative (run Q1)
   * - cells
     - 48,146
     - 73,039 (73,015 standard cells and 24 macros)
   * - flops
     - 11,302
     - 17,391 (+6,089)
   * - clock gates
     - 205
     - 337 (+132)
   * - standard-cell area by LEF footprint
     - 7,048.7 um2
     - 10,741.3 um2
   * - macro area
     - 7,120.3 um2
     - 7,120.3 um2

The derivative's netlist takes 10,580.9 um2 of standard cells by Liberty area. The outline is sized from the
footprint area, as for the block, at 53% and 3:2::

   A      = (10,741.3 + 7,120.3) / 0.53 = 33,701 um2
   width  = sqrt(1.5 * A) = 224.84 um, rounded up to 4,164 sites = 224.86 um
   height = width / 1.5 = 149.90 um, rounded to 555 rows = 149.85 um
   die    = (224.86 + 2 x 1.08) x (149.85 + 2 x 1.08) = 227.02 x 152.01 um = 34,508.7 um2

The die margin is 1.08 um on each side, as in the block. The derivative's locked limits hold the die to
``die_area_um2`` of at most 34,510 um2, the goal that its sign-off configuration first held. These figures are
estimates, because the macro areas come from the kit's abstract views.

Floorplan
~~~~~~~~~

The derivative keeps the block's pin edges, macro order and orientations, and the reserved-track period of every
third M7 track. Both macro rows stay flush with the north and south core edges. The core is 24.6 um wider than the
block's, and the extra width goes to three places:

- the east strip, which holds the schedulers, is 24 um wide instead of 18 um;
- the register-port gap between the flowlet and queue groups is 19 um instead of 13.1 um, wide enough for tapped
  rows (a tapped row piece needs 14 um, plus a 2 um halo on each side), where the block's gap was closed to
  placement;
- the rest is spread evenly between the macro pairs, 3.31 um between the back edges of facing pairs, with one gap
  in each row of the flowlet group and three in each row of the queue group.

The band between the bank rows is 149.85 - 2 x 42.0 = 65.85 um tall, against 49.38 um in the block (+16.5 um). It
holds the queue state, the head registers and their clock gates, about 6,000 flops and 132 clock gates more than in
the block. The derivative is placed by the block's floorplan script. One setting of its own, the register-port
gap, makes the script spread the macro pairs, and the east strip is set to 24 um.

Hold repair
~~~~~~~~~~~

Before routing, the derivative's flow pads only the hold ends that miss the 5 ps margin, by a setting of its clock
plan, and after routing, if an end misses hold, only the ends under the 2 ps margin. The block's repair also pads
ends that already meet the margin, and the recovery record (run E1) found that most of those hold buffers were not
needed on the routed wires. The grade takes the derivative's setting; the block's flow is unchanged.

Clock tree
~~~~~~~~~~

The tree is built as the block's, to skew of at most 80 ps and insertion of at most 350 ps at SS. The die is about
12% longer on each side than the block's, so the tree reaches farther. The block's insertion of 276 ps at SS (run
R4) is 74 ps under the limit.

The routed tree (run Q2, ``make check_targets``) has 63.6 ps of skew and 301.8 ps of insertion at SS, and
49.3 ps and 209.2 ps at FF, with the macros' assumed internal latency counted. Over the flops alone the skew is
26.3 ps at SS. The insertion is 25.5 ps longer than the block's at release 1.1 and 48 ps under the limit. The
derivative's clock report, ``doc/clock_report_q64.rst``, gives every macro pin's arrival. These figures are
estimates.

Power
~~~~~

Standard-cell power is estimated at about 20 mW, of which the flops take about 8.4 mW, scaled from the block's with
the cell and flop counts. The macro power is unchanged at the specified 44.0 mW, and the grid keeps the block's
strap pitch.

The sign-off power analysis (run Q4) gives 160.68 mW in all. Standard cells draw 16.69 mW of it: flops
7.11 mW, the clock tree 5.73 mW, clock gates 0.66 mW, hold buffers 0.16 mW and the other logic 3.04 mW
(``make power_classes``). That is below the plan's 20 mW. The plan scaled the block's flop power by the flop
count alone, while each flop draws 0.41 uW here against 0.49 uW in the block (run PW1), so the flops take 7.11 mW
rather than 8.4 mW. The macros take their Liberty power of
99.99 mW and the specified 44.0 mW on top, as in the block. Static IR drop is 1.66% (11.6 mV) against the 3% limit.
These figures are estimates.

Timing closure
~~~~~~~~~~~~~~

The DRR pick and deficit update path was budgeted at about -90 ps before repair, because of the three added logic
levels and the doubled load on the deficit value. At the derivative's trial (run Q1) the path had -43.1 ps after
global placement of the scan netlist, before any repair, and +46.4 ps after the placement stage's repair. Both
figures are at SS on estimated wires with ideal clocks, scan flops, clock gates, 5% OCV and 35 ps setup
uncertainty. Before repair the worst path started at a quantum register, whose fanout to the eight schedulers'
quantum selects was driven by two minimum-size inverters, and the placement stage's repair sized and buffered that
fanout. The design's worst path after placement was the flowlet RAM read to the ``link_load`` occupancy, at
+18.5 ps (estimate).

The path therefore needed no threshold-voltage or sizing attempt on the DRR cones. It closes because synthesis
times the whole path and had already mapped the selects and the deficit adder with mixed threshold voltages.

On the routed layout the sign-off timer (run Q4) gives +24.5 ps of setup slack at SS and +1.7 ps of hold at
FF (+11.1 ps at SS), in ``func`` and ``shift`` alike for hold. The worst setup path runs from the flowlet
decision's ``c3_link`` register into bit 31 of a statistics counter's increment. The worst hold end is a scan hop
between the tail-slot flops of two queues, where the flow's pre-route repairs left the end just over its margin.
These figures are estimates.

CI
~~

The derivative's lock, design, bench, queue-build and early checks run in CI beside the block's. The queue-build
check (``make check_queue_build``) fails unless every testbench run reports 8 queues per link and the synthesized
netlist has more than 70,000 cells. The block's CI runs the same check on the block's own build and requires it to
fail.

1 GHz speed grade
-----------------

The speed grade ``thirlmere_lag_1ghz`` is the block at 1 GHz (1,000 ps) for the chip's faster bin, with the
function of release 1.3 at 4 queues per link. It is built from the frozen RTL, reference model and testbench with
the patch set in ``eco/`` applied to copies, the same copies that the status configuration uses, so it has the
``STATUS`` flags (*Thirlmere-LAG interface*, section Status flags). The top module stays ``thirlmere_lag``. Unlike
release 1.3, the grade is implemented in full, from synthesis at 1,000 ps to GDS, with an outline of its own. The
released configurations stay as they are, and their DEFs rebuild byte for byte.

Every other target of this specification holds unchanged, and the grade's limits stand in its own locked limits
file, ``signoff/thirlmere_lag_1ghz.limits.toml``. The floorplan, pins, power grid, clock structure and scan chains
come from the block's scripts, and the grade's flow files set only what differs. Its clock plan is the block's,
with the derivative's hold repair before routing (section Hold repair of the derivative).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - ``clk``
     - 1,000 ps (1 GHz) in ``func``, 10 ns in ``shift``
   * - ``reg_clk``
     - 10 ns (100 MHz) in both modes, asynchronous to ``clk``
   * - clock uncertainty
     - 35 ps setup, 10 ps hold
   * - OCV
     - 5%, and 10% on the SRAM views

Only the core period differs from the block's.

Port budgets
~~~~~~~~~~~~

The wires to the die edge and the neighbours' logic do not shrink with the clock, so the grade keeps the block's
external delays. The block's own part of each ``in_``, ``deq_`` and ``crd_`` path is therefore 111 ps shorter. The
inside part in the table is the period less the external delay.

.. list-table:: Port budgets in ``func``, in ps
   :header-rows: 1
   :widths: 36 22 16 14 12

   * - group
     - external delay
     - inside at 900 MHz (1,111 ps)
     - inside at 1 GHz
     - change
   * - ``in_``, each way
     - 450
     - 661
     - 550
     - -111
   * - ``deq_``
     - 500
     - 611
     - 500
     - -111
   * - ``crd_``
     - 580
     - 531
     - 420
     - -111
   * - ``reg_``, ``scan_in[0]``, ``scan_out[0]`` (``reg_clk``)
     - 4,000
     - 6,000
     - 6,000
     - 0
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - 40% of the period (444.4, then 400)
     - 666.7
     - 600
     - -66.7

The ``reg_`` ports and chain 0 stay on the 10 ns ``reg_clk`` and lose nothing. The core scan ports keep 40% of the
core period outside, as in the block, so both sides of their paths shrink. In ``shift`` every port keeps 40% of the
10 ns period, as in the block.

Crossing and reset bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The register-port crossings are bounded by one core period, 1,000 ps, in ``func`` and in ``shift``, and so is the
path from each reset to its synchronizer in ``func``. The grade's constraints and its common sign-off settings set
the core period once and take the bounds from it. The block's ``shift`` constraints and common settings keep their
1,111 ps bound, because the released configurations stay as they are.

Macro power
~~~~~~~~~~~

The macro power in Power grid above, 1.5 mW a bank and 2 mW a register file, is for full rate at 900 MHz, that is
900 million accesses a second. At 1 GHz full rate is 1,000 million accesses a second, so the grade's IR analysis
takes 1.667 mW for each bank and 2.222 mW for each register file, 48.9 mW for the 24 macros against 44 mW in the
block. IR results that rest on these figures are estimates.

Outline
~~~~~~~

The outline is derived as the block's (see Outline above), from the grade's own netlist synthesized at 1,000 ps.
That netlist holds 48,692 cells (48,668 standard cells and the 24 macros) and 7,094.8 um2 of standard cells by
LEF footprint. The macros take 7,120.3 um2 as in the block. At 53% and 3:2::

   A      = (7,094.8 + 7,120.3) / 0.53 = 26,820.9 um2
   width  = sqrt(1.5 * A) = 200.58 um, rounded to 3,714 sites = 200.556 um
   height = width / 1.5 = 133.70 um, rounded to 495 rows = 133.65 um
   die    = (200.556 + 2 x 1.08) x (133.65 + 2 x 1.08) = 202.716 x 135.810 um = 27,530.9 um2

The floorplan reads this as utilization 0.530 and aspect 1.50. The core is six sites wider and one row higher than
the block's. The synthesis at 1,000 ps has 771 cells more than the synthesis of the same patched RTL at 1,111 ps
(47,921 cells). These figures are estimates, because the macro areas come from the kit's abstract views. The die
area, with its netlist frozen, is the grade's die-area goal in its locked limits, at most 27,540 um2.

Time base
~~~~~~~~~

``TICK_DIV`` resets to 900, as in the frozen RTL, which gives a tick every 0.9 us at 1 GHz. ``GAP_THRESHOLD``'s
reset value of 100 ticks then means a gap of 90 us. Software writes 1,000 to ``TICK_DIV`` for 1 us ticks, and the
thresholds and limits given above in ticks and microseconds then hold as in the block.
