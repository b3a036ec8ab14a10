Thirlmere-LAG interface
=======================

Thirlmere-LAG takes descriptors from the packet pipeline on its west edge and gives descriptors to the buffer read
unit on its east edge, where the eight stack MACs also return their credits. Software reaches the configuration
and the counters through a request and acknowledge register port on the north edge, which also takes ``reg_clk``
and ``reg_rst_n``. ``clk``, ``rst_n`` and the scan ports enter on the south edge. The rules behind the port behaviour are in the specification.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. An input delay is the time after the edge by
which the input arrives, and an output delay is the time the outside needs before the next edge. Inputs are
driven by a ``BUFx4_ASAP7_75t_R``, and outputs drive 4 fF. Data ports are driven by a flop or drive only a
flop, except ``in_ready``, which is a flop gated by the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 9 40 20

   * - name
     - dir
     - width
     - clock
     - description
     - timing budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1,111 ps), 100 MHz in ``shift``
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
     - reaches its synchronizer within one ``clk`` period
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 100 MHz, asynchronous to ``clk``
     -
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low, asserted asynchronously
     - reaches its synchronizer within one ``clk`` period
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - descriptor offered
     - input delay 450 ps
   * - ``in_data``
     - in
     - 162
     - ``clk``
     - descriptor, layout below
     - input delay 450 ps
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the block accepts a descriptor at the next edge
     - output delay 450 ps
   * - ``deq_valid``
     - out
     - 1
     - ``clk``
     - one descriptor on ``deq_data`` in this cycle
     - output delay 500 ps
   * - ``deq_data``
     - out
     - 37
     - ``clk``
     - descriptor with its link, layout below
     - output delay 500 ps
   * - ``crd_return``
     - in
     - 8
     - ``clk``
     - bit ``l`` high for one cycle returns one descriptor credit of link ``l``
     - input delay 580 ps
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level of the four-phase handshake
     - input delay 4 ns
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
     - input delay 4 ns
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - word address
     - input delay 4 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
     - input delay 4 ns
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level of the four-phase handshake
     - output delay 4 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1, 0 for writes
     - output delay 4 ns
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in ``shift``, 0 in ``func``, also the test enable of the clock gates
     - constant in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``reg_clk`` (bit 0), ``clk``
     - chain inputs, chain 0 for the ``reg_clk`` flops
     - 40% of the chain's clock in ``shift``
   * - ``scan_out``
     - out
     - 8
     - ``reg_clk`` (bit 0), ``clk``
     - chain outputs, 0 in the RTL until the chains are stitched
     - 40% of the chain's clock in ``shift``

Outside its reset, either clock may stop in ``func``, without glitches. The logic on a stopped clock waits, and a
register request is acknowledged once ``clk`` runs again.

Descriptor input
----------------

A descriptor is accepted at a rising ``clk`` edge where ``in_valid`` and ``in_ready`` are both 1. ``in_ready`` does not
depend on ``in_valid``, and the block places no rule on ``in_valid`` or ``in_data`` in a cycle without a transfer.

``in_ready`` is 0:

- from the moment ``rst_n`` falls, without waiting for an edge;
- after ``rst_n`` rises, until ``STATUS.init_done`` is set (the table clear of 128 cycles and the free-list build of
  64 cycles, in parallel, after the synchronizer's two cycles);
- while no free slot that the queue manager holds ready is left for another descriptor. Each of the eight banks
  keeps up to 4 free slots ready (32 in all), and every accepted descriptor holds one from its accepting edge until
  it is stored, or until its decision makes it a discard (cycle C3 in the specification). ``in_ready`` is set a
  cycle ahead, so it leaves a slot for the descriptor that the present ``in_ready`` may still take. The store and
  the accepted descriptors on their way to it therefore never hold more than 2,048, and nothing is accepted while
  the store is full, discards included. ``in_ready`` can also fall for a few cycles while freed slots are on their
  way to the banks' ready slots, or while a discard still holds its slot;
- from the cycle after the queue manager's input buffer of 8 enqueues holds 3 or more, which happens only when no
  descriptor bank can take a write for several cycles, that is with a nearly full store.

In every other cycle it is 1, and nothing behind the port register stalls.

.. list-table:: ``in_data``
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - bits
     - meaning
   * - key
     - [127:0]
     - flow key, folded into the flowlet index
   * - handle
     - [143:128]
     - buffer handle
   * - length
     - [157:144]
     - frame length in bytes (0 means discard at once)
   * - module
     - [160:158]
     - destination module
   * - copy
     - [161]
     - copy flag, carried through

A descriptor with length 0 is accepted and discarded at once. It leaves as a discard, is counted in
``ZERO_LENGTH_COUNT``, does not enter a queue and does not touch the flowlet table.

Dequeue output
--------------

There is no ready on the output. ``deq_valid`` high for one cycle carries one descriptor on ``deq_data``, at most one
per cycle. ``deq_data`` is undefined while ``deq_valid`` is 0.

.. list-table:: ``deq_data``
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - bits
     - meaning
   * - handle
     - [15:0]
     - buffer handle of the accepted descriptor
   * - length
     - [29:16]
     - frame length (0 marks a discard)
   * - module
     - [32:30]
     - destination module
   * - copy
     - [33]
     - copy flag
   * - link
     - [36:34]
     - member link

Bits [33:0] are the stored descriptor, the 34 bits kept in the descriptor banks. A descriptor with length 0 on
``deq_data`` is a discard. The buffer read unit frees its handle and sends nothing, and no credit is used. Handle,
module and copy are always those of the accepted descriptor.

A link counts as at its cap for a module when its occupancy has reached ``CAP[l]``, or when its queue for the
module holds 1,792 or more drains that wait behind sends still in the MAC. Such a queue takes no enqueue until the
MAC has returned those credits and the drains have been counted, which keeps the order of the queue's flowlets
exact.

.. list-table:: Output kinds
   :header-rows: 1
   :widths: 25 12 18 45

   * - kind
     - length
     - link field
     - counted in
   * - send
     - > 0
     - chosen link
     - ``DEQ_COUNT[link]``, after ``ENQ_COUNT[link]`` at its decision
   * - zero-length discard
     - 0
     - 0
     - ``ZERO_LENGTH_COUNT``
   * - unreachable discard: descriptors of a new flowlet or a forced move for which no link that reaches the
       module is below its cap
     - 0
     - 0
     - ``UNREACH_COUNT``
   * - cap discard
     - 0
     - target link
     - ``DISCARD_COUNT[link]``
   * - drain of a link marked down
     - 0
     - that link
     - ``DISCARD_COUNT[link]``, after ``ENQ_COUNT[link]`` at its decision

Each accepted handle leaves ``deq_data`` once, unless ``rst_n`` discards the block's contents. Descriptors of one
queue, that is one link and module (``m mod QPL``, with QPL = 4 in the block and 8 in the derivative), leave in
acceptance order.

A pick that leaves descriptors behind it is followed by the chase, so such a queue can be picked again from
``t + 6``. After a pick of its last descriptor, a new descriptor is loaded directly and can be picked from ``t + 2``.
A backlogged queue therefore gives at most one descriptor every six cycles, and a load that feeds one queue faster
than that for long lowers the output rate below one descriptor per cycle.

Credit returns
--------------

Credits count descriptors, with an allowance of 64 per link. ``crd_return[l]`` high in one cycle returns one credit
of link ``l``, and high in ``n`` consecutive cycles returns ``n`` credits. The eight bits are independent.

- The credit of each link is 0 after ``rst_n``. The MAC then returns its whole allowance of 64, and these first 64
  returns only add credit.
- Returns are counted from the fourth rising ``clk`` edge after ``rst_n`` rises. Earlier pulses can be lost in the
  reset synchronizer, so the MAC must not start its allowance sooner.
- Each later return is taken as the departure of the oldest descriptor sent on that link and not yet returned.
- A return is registered at the port and added in the next cycle. A send takes one credit at its pick, and a pick
  needs a credit of at least one. The credit becomes ``min(credit + returned, 64) - sent``, so a return at 64
  together with a send gives 63.
- With no credit left, a return sampled at edge ``e`` allows a send that appears on ``deq_data`` at edge ``e + 3``
  at the earliest.
- A return after the allowance that finds no sent descriptor outstanding is counted in ``CREDIT_ERROR_COUNT``, and
  the credit stays at 64.
- A link marked down sends nothing and takes no credit. Its returns for descriptors sent before still count.

Register port
-------------

The register port is a four-phase level handshake on ``reg_clk``. Each access is acknowledged, whatever its
address.

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds all four until it
   sees ``reg_ack`` at 1.
#. The block performs the access in ``clk`` once per request and then raises ``reg_ack``. ``reg_rdata`` holds the
   read data (0 for a write) and is stable while ``reg_ack`` is 1.
#. The master lowers ``reg_req``. It may change the other inputs from then on.
#. The block lowers ``reg_ack`` one cycle after it samples ``reg_req`` at 0, that is at the second rising edge of
   ``reg_clk`` after ``reg_req`` falls.
#. The master may raise ``reg_req`` again once it sees ``reg_ack`` at 0.

``reg_rdata`` keeps its value after ``reg_ack`` falls, until the next acknowledge. It is 0 after ``reg_rst_n``.
The core-side read-data register takes no reset and is unknown until the first access. Every access loads it
before ``reg_rdata`` takes its value, so the unknown value never reaches the port.

``reg_ack`` is 0 whenever no request is open. The number of ``reg_clk`` cycles from request to acknowledge depends on
the phase of the two clocks and is not fixed, so the master must wait for the levels.

The port samples ``reg_req`` at every rising edge of ``reg_clk``, and a request is taken at the first edge that
samples it at 1 while the port is ready. After each acknowledge the port is ready at the latest from the first edge
after the one at which ``reg_ack`` falls, so a master that raises ``reg_req`` once it sees ``reg_ack`` at 0 always
finds it ready. A request raised after ``reg_rst_n`` rises is taken from the fourth rising edge after the release
(the fifth when the release falls close to an edge), and in those first cycles it must be held as in the normal
handshake.

Once taken, a request is performed once and acknowledged, whatever ``reg_req`` does afterwards. Resets during an
access are covered under Where requests meet. The master may lower ``reg_req`` before ``reg_ack`` rises. The write
then still takes effect, or the read still happens, and ``reg_ack`` is 1 for exactly one ``reg_clk`` cycle with
``reg_rdata`` loaded as in the normal handshake. The access uses ``reg_write``, ``reg_addr`` and ``reg_wdata``,
which the core can take at any ``reg_clk`` edge up to the acknowledge (later than usual while ``rst_n`` holds the
core in reset). The master must therefore hold these three until it sees ``reg_ack`` at 1, even when it has lowered
``reg_req``, and keep ``reg_req`` at 0 until that acknowledge has come.

.. list-table:: Register requests
   :header-rows: 1
   :widths: 40 60

   * - request
     - outcome
   * - held until ``reg_ack`` rises
     - One access. ``reg_ack`` stays 1 while ``reg_req`` is 1 and falls one cycle after ``reg_req`` is sampled at 0.
   * - at 1 for one or more edges while the port is ready, lowered before ``reg_ack`` rises
     - One access. ``reg_ack`` is 1 for one ``reg_clk`` cycle with ``reg_rdata`` loaded. The next request may be
       raised in the first cycle ``reg_ack`` is seen at 0 again.
   * - at 1 only at edges where the port is not ready
     - Not taken. No access and no acknowledge.
   * - raised again before the acknowledge of a request lowered early (not allowed)
     - No second access. ``reg_ack`` and ``reg_rdata`` are those of the first request, and ``reg_ack`` stays 1 while
       ``reg_req`` is 1.
   * - fields changed before ``reg_ack`` rises (not allowed)
     - The access can use any mix of old and new field values.

Registers
---------

Registers are 32 bits at word addresses on ``reg_addr``. Unused bits read 0. Unmapped addresses read 0, and writes to
them or to read-only registers are ignored. The index ``l`` is a link (0 to 7), ``m`` a module (0 to 7) and ``j`` a
queue within a link (0 to QPL - 1). ``QUANTUM[j]`` exists only for ``j`` below QPL, so with QPL = 4 the addresses
0x014 to 0x017 are unmapped and read 0. The counters are 32 bits and wrap at 2^32.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 12 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544C4147
     - [31:0] block identifier
   * - 0x001
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``init_done`` (RO): table cleared and free lists built. [1] ``unreachable`` (W1C): a descriptor of a new
       flowlet or a forced move came for which no link that reaches the module is below its cap. [15:8]
       ``credit_error[l]`` (W1C): a credit return on link ``l`` found no sent descriptor outstanding. See Status
       flags.
   * - 0x002
     - ``TICK_DIV``
     - RW
     - 900
     - [15:0] ``clk`` cycles per tick (0 and 1 give a tick every cycle)
   * - 0x003
     - ``GAP_THRESHOLD``
     - RW
     - 100
     - [15:0] ticks. A flowlet may move when its age is greater (50 to 500 us in use).
   * - 0x004
     - ``LINK_DOWN``
     - RW
     - 0
     - [7:0] one bit per link. A down link's queues drain as discards.
   * - 0x008 + m
     - ``MODULE_MASK[m]``
     - RW
     - 0xFF
     - [7:0] links that reach module ``m``
   * - 0x010 + j
     - ``QUANTUM[j]``
     - RW
     - 2048
     - [13:0] bytes earned per turn by queue ``j`` of every link, 1 to 16,383; 0 is not allowed
   * - 0x018 + l
     - ``HIGH_MARK[l]``
     - RW
     - 256
     - [11:0] slots. The link sheds flowlets at their next gap while its occupancy is greater.
   * - 0x020 + l
     - ``CAP[l]``
     - RW
     - 512
     - [11:0] slots. Decisions to the link are discarded while its occupancy is this or more.
   * - 0x040 + l
     - ``ENQ_COUNT[l]``
     - RW
     - 0
     - [31:0] descriptors enqueued to link ``l``
   * - 0x048 + l
     - ``DEQ_COUNT[l]``
     - RW
     - 0
     - [31:0] descriptors sent on link ``l``, drains excluded, counted at the pick
   * - 0x050 + l
     - ``DISCARD_COUNT[l]``
     - RW
     - 0
     - [31:0] cap discards with target ``l``, counted at the decision, and drains of ``l``, counted at the pick
   * - 0x058 + l
     - ``MOVE_COUNT[l]``
     - RW
     - 0
     - [31:0] flowlets moved onto ``l`` at a gap or by shedding, counted only when the moved descriptor enqueues
       (not when it is discarded at the cap)
   * - 0x060
     - ``UNREACH_COUNT``
     - RW
     - 0
     - [31:0] descriptors of a new flowlet or a forced move for which no link that reaches the module is below
       its cap
   * - 0x061
     - ``FORCED_MOVE_COUNT``
     - RW
     - 0
     - [31:0] flowlets moved because their link stopped reaching the module, counted when the descriptor enqueues
   * - 0x062
     - ``CREDIT_ERROR_COUNT``
     - RW
     - 0
     - [31:0] credit returns with no sent descriptor outstanding
   * - 0x063
     - ``ZERO_LENGTH_COUNT``
     - RW
     - 0
     - [31:0] descriptors accepted with length 0
   * - 0x068 + l
     - ``OCCUPANCY[l]``
     - RO
     - 0
     - [11:0] descriptors decided for link ``l`` and not yet picked
   * - 0x070 + l
     - ``CREDIT[l]``
     - RO
     - 0
     - [6:0] credits of link ``l``, 0 to 64

The reset value of ``TICK_DIV`` gives 1 us ticks at 900 MHz. In the 1 GHz speed grade it gives 0.9 us ticks, and
``GAP_THRESHOLD``'s reset value then means 90 us until ``TICK_DIV`` is written. Software writes 1,000 to ``TICK_DIV``
there for 1 us ticks.

A write to a counter loads the written value. Configuration takes effect from the ``clk`` cycle after the write, and
decisions already made stay as they are. ``GAP_THRESHOLD`` acts one cycle later again, because the start of the gap
window is registered beside the time. Picks see ``LINK_DOWN`` one cycle later than decisions do.

Counters count at the edge that ends the cycle of their event:

- ``ENQ_COUNT``, ``MOVE_COUNT``, ``FORCED_MOVE_COUNT``, ``UNREACH_COUNT``, ``ZERO_LENGTH_COUNT`` and the cap discards
  of ``DISCARD_COUNT`` count at the decision (C3). A discard leaves ``deq_data`` at least one cycle after it is
  counted, later when the output is busy.
- ``DEQ_COUNT`` and the drains of ``DISCARD_COUNT`` count the pick event, which is registered at the same edge as
  ``deq_valid``. They include a descriptor from the cycle after the one in which it is on ``deq_data``.
- ``CREDIT_ERROR_COUNT`` counts in the cycle after the return, when the registered pulse is taken.

Status flags
~~~~~~~~~~~~

The flags in ``STATUS`` let software find an unreachable module or a misbehaving stack MAC with one read. Each flag
is set at the edge at which its counter counts the event (``UNREACH_COUNT`` for ``unreachable``, the return of link
``l`` in ``CREDIT_ERROR_COUNT`` for ``credit_error[l]``), and stays set until software clears it. A write to
``STATUS`` with 1 in a flag's bit clears the flag, and 0 leaves it. Writes to the other bits of ``STATUS`` are
ignored.

Every layout from release 1.3 on has the flags. In the layouts of releases 1.0, 1.1 and 1.2, bits 1 and 15:8 read
0 and writes to ``STATUS`` are ignored.

Resets
------

``rst_n`` alone:

- ``in_ready`` falls at once, and ``deq_valid`` is 0 from the first ``clk`` edge after ``rst_n`` falls;
- registers return to their reset values, counters, credits and the ``STATUS`` flags to 0, queues are emptied and
  the table is cleared; descriptors held in the block are lost with their handles;
- ``reg_ack`` and the ``reg_clk`` side are not disturbed;
- the block is ready for descriptors when ``in_ready`` rises, and for credit returns from the fourth edge after
  ``rst_n`` rises.

``reg_rst_n`` alone:

- ``reg_ack`` and ``reg_rdata`` go to 0;
- traffic, configuration, counters and the ``STATUS`` flags are not disturbed;
- an access the core has started finishes, so a write in progress either has taken effect or will, once;
- a request raised after ``reg_rst_n`` rises is served once the core side is idle.
- a request still high when ``reg_rst_n`` rises is served again in the same way, whether or not it was served
  before the reset.

Both clocks must run while their resets are asserted, because all flops other than the reset synchronizers take a
synchronous reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - enqueue and dequeue of one queue in one cycle
     - Both take effect, and the queue keeps acceptance order. When the pick takes the queue's last descriptor, the
       enqueued one is forwarded into the head and is the next to leave.
   * - two decisions on one flowlet index
     - The later one sees the entry written by the earlier one, at any spacing from one cycle up, as if the
       decisions were taken one after the other in acceptance order. A discard writes no entry and is not seen.
       Indices in the same RAM word but in different halves do not interfere.
   * - register write and counter event on one counter in one cycle
     - The write wins. The counter holds the written value and the event is not counted.
   * - register read of a counter in the cycle it counts
     - The read returns the value before that cycle's event.
   * - flag event and a ``STATUS`` write with 1 in that flag's bit in one cycle
     - The flag stays set, so that no error is lost, and the next read returns 1.
   * - counter write in the cycle of a flag's event
     - The counter takes the written value and the event is not counted, but the flag is set.
   * - ``STATUS`` read in the cycle of a flag's event
     - The read returns the flag as it was before the event. The next read returns 1.
   * - ``STATUS`` flags and the resets
     - ``rst_n`` clears every flag, and no event sets one while the core is in reset. ``reg_rst_n`` leaves the
       flags as they are, and events during it set them as usual.
   * - credit return and send on one link in one cycle
     - Both take effect. The return is added in the cycle after its pulse, and a send picked in that cycle takes its
       credit from the sum, capped at 64 first. The credit is then unchanged, except that a return at 64 together
       with a send gives 63. The pick is judged on a ready flag registered before the return was added. A return is
       matched against the descriptors that have appeared on ``deq_data`` up to and including its own cycle.
   * - discard and dequeue for the output in one cycle
     - The pick goes first and the discard waits in its FIFO. While the FIFO holds 12 or more the discard goes first
       and the pick waits, unless the pick is of a link that has just gone from idle to non-empty with a credit and
       the FIFO holds 15 or fewer. A drain counts as a pick.
   * - credit return and drain of one queue in one cycle
     - Both count, one a cycle. A drain of a queue with a send still in a MAC is deferred, and the deferred drains
       count one a cycle once every such send has returned its credit. A flowlet whose last packet is still in a MAC
       therefore does not move.
   * - register access during ``rst_n``
     - A request raised during the reset waits and is served after the core leaves reset, on the reset values. An
       access that the core performed before the reset and has not yet seen acknowledged is acknowledged with the
       word that it read before the reset (0 for a write), and is not performed again. The core's register side
       sees ``rst_n`` two ``clk`` edges late, so an access in those two cycles is still performed and can read
       reset values, in a word that does not change. An access that the core had taken but not yet performed when
       its register side saw the reset is performed after the reset, on the reset values.
       ``reg_rdata`` never changes while ``reg_ack`` is 1.
   * - register access during ``reg_rst_n``
     - The request is not acknowledged during the reset. A request still high when the reset ends is taken as a new
       one once the core side is idle, and performed and acknowledged even if it had been performed before the
       reset. A write then lands twice, which leaves every register as if it had been written once, at the later
       time (a counter loses the events counted between the two, and a ``STATUS`` flag set between them is
       cleared again). A request raised in the first ``reg_clk`` cycle after the reset or later is served
       normally.
   * - access in the first cycle after a reset
     - After ``rst_n``: ``in_ready`` is still 0, a credit pulse in the first three edges can be lost, a register
       request is served. After ``reg_rst_n``: a register request raised then is served.
   * - configuration write during traffic
     - It acts from the next ``clk`` cycle, ``GAP_THRESHOLD`` one cycle later, and decisions already made stay.
       Picks see ``LINK_DOWN`` one cycle after the decisions, so in the first cycle after the write a pick of that
       link can still send (or drain, when the bit was cleared). The least-loaded link per module is
       registered, so a new or moving flowlet decided in the first cycle after a ``MODULE_MASK`` or ``LINK_DOWN``
       write can still go to the link just removed. A lower ``CAP`` evicts nothing. A new ``QUANTUM`` is used at the
       queue's next turn. After a ``TICK_DIV`` write the length of the tick in progress is not defined, and later
       ticks use the new value.
   * - ``LINK_DOWN`` set with descriptors queued
     - The link's queued descriptors leave as drains without credit, and its flowlets take a forced move at their
       next packet. Credit returns for descriptors sent before still count. Cleared again, the link sends under credit.
