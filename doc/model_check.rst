Model checking of the slice protocol
====================================

A slice serializes ack, nack, timeout and append commands per process in its
interlock, reads the process table at issue, hands the operation to the append
unit or to one of the two walkers, and writes the table back before the
process is released. We check this protocol in two Murphi models before the
interlock RTL is written. Both run under ``make model`` (rumur, C compiled
with ``-O2 -mcx16``, two threads) and are not part of CI.

* ``model/harq_process.m`` models the slice as units that exchange messages.
  Each rule takes one message or takes one step of one unit, so every
  interleaving of the command FIFO, hold buffer, engine queues, retire
  messages, allocator and walkers is explored.
* ``model/harq_interlock.m`` models the slice pipeline cycle by cycle. One
  rule firing is one clock edge, and the rule's parameters are the inputs of
  that cycle (a command or none, ``egress_ready``, ``free_ready``).

Sizes
-----

Both models run at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``harq_process``
     - ``harq_interlock``
     - Slice
   * - Processes
     - 2
     - 2, on one process table SRAM
     - 512
   * - Banks x rows
     - 2 x 2
     - 2 x 2
     - 4 x 256
   * - Segment lengths (bytes)
     - 1, 2
     - 1, 2
     - up to 2\ :sup:`18` - 1
   * - Nack sizes
     - 0, 1, 2
     - 0, 1
     - 18 bits
   * - Command FIFO, hold buffer
     - 2, 1
     - 2 (with 2 credits), 1
     - 8, to be sized in the RTL
   * - Engine queues (append, rebuild, release)
     - 1, 1, 1
     - 2, 1, 1
     - release 16, others to be sized in the RTL
   * - Process table write buffer
     - not modelled (write-back is atomic)
     - 2
     - to be sized in the RTL
   * - Commands in the slice at once
     - 3
     - 3
     - 8 credits plus the hold buffer and queues
   * - Commands per run from reset
     - 6
     - 6
     - unbounded

Lengths and sizes are in abstract bytes. Payload references are a scalarset
and the two processes are symmetric, so rumur reduces by symmetry. Idle
fields (free slots, invalid table entries, empty queue entries, walker
registers between lists, the cycle wires) are undefined so that they do not
multiply the state count.

Properties
----------

Every property below is checked in every reachable state or at every step
that could break it.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - A slot is free or belongs to exactly one list
     - A ghost owner per slot is set at allocation and cleared at release.
       Taking a used slot, freeing a free slot or another list's slot, and
       walking into a free slot or another list's slot are errors.
   * - No slot is lost
     - For every process with nothing in flight, the slots it owns are
       exactly those reached from its head through ``count`` links, ending
       at its tail.
   * - Every reference is returned exactly once
     - Each free-return word must be the next reference of the list in
       ingress order, carry ``last`` exactly on the last one and the
       ``timeout`` bit of its command, and name a reference that is still
       live. A reference that is live must sit in a list or in a queued
       append. In the cycle model an ack queues its words at issue, and
       since one walker returns every list, the words must leave in issue
       order across processes.
   * - Data
     - The reference model keeps each transport block as its payload
       references in ingress order. Each egress beat must be the next bytes
       of that block (reference, start within the payload, length), with
       ``offset`` equal to the bytes before it and ``last`` exactly where
       the nack size or the list total is reached. The stored list must
       concatenate to the same bytes, with ``remainder`` set exactly on the
       pieces that do not start a payload, and its entry size must match.
   * - Order
     - The reference model is applied in issue order, so the data checks
       show that operations on one process take effect in issue order. Two
       lists never interleave on egress. Each bank takes one access per
       cycle, asked in the order rebuild walker, rebuild write-back,
       release, append. The process table takes one write-back per cycle.
       A slot freed in a cycle is allocated at the earliest in the next one.
   * - Deadlock
     - From every reachable state a state with every FIFO, queue, walker,
       write-back and output register empty can be reached once the top
       stops sending (rumur liveness property). This also covers states with no enabled
       rule.
   * - Unexpected messages
     - A retire for a process that its engine does not hold, a chained
       append that finds no list of its process in the append unit, a held
       descriptor that is not the tail of the list it is chained to, and an
       append that finds no free slot are errors.

Results
-------

``make -f model/model.mk model`` on this machine, two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``harq_process``
     - 1,780,461
     - 4,824,061
     - 49 s
     - no error
   * - ``harq_interlock``
     - 1,393,374
     - 6,151,749
     - 129 s
     - no error

Each run is limited to five minutes, so ``harq_interlock`` has 171 s in
hand. Most of its time goes to the liveness property. The cycle model has
fewer states than with the earlier walkers, which spent a cycle at the end of
every list and three more on a split.

Each model has a switch for each rule that a counterexample showed to be
needed. With the switch turned off the model fails as follows (two threads,
with the sizes above unless stated).

.. list-table::
   :header-rows: 1

   * - Switch set to false
     - Model
     - Failure
     - States to the failure
   * - ``GUARDED_SPLIT``
     - ``harq_process``
     - append finds no free slot
     - 1,558,551
   * - ``CHAIN_LAST_ONLY``
     - ``harq_interlock``
     - chained append for another process
     - 6,100
   * - ``TABLE_BYPASS``
     - ``harq_interlock``
     - the nack reads an entry that was never written
     - 51,202

``CHAIN_LAST_ONLY`` set to false does not fail in ``harq_process`` (1,776,205
states), because its single retire message per engine keeps a second list
from being started before the first append retires. With two commands in the
slice instead of three, ``harq_interlock`` does not show the bypass fault
(873,941 states, no error), and the chaining fault needs three appends in the
slice, so three is its smallest useful size.

The states to a failure vary from run to run with two threads.

Two faults of the walkers' hand-over were run in ``harq_interlock`` by
changing the model. A rebuild walker that hands a split list over while the
write-back still holds the last one fails the liveness property (1,395,864
states), because the earlier nack never retires. A release walker that lets
the next list's first word take the held register before the last word of
the previous list has left fails with ``last`` on the wrong word (255,678
states).

``harq_interlock`` was also run with the held descriptor written only when
another append is queued. The liveness property then fails (128,568 states),
because the last segment of a block never retires and every later command on
its process waits for it. This run and the one with two commands in the
slice were made with the earlier walkers and were not repeated.

What the models decide
----------------------

The plan and the interface leave the following points open. The models
follow the choice given here, and the specification must state each one.

* **Remainder slots.** A split takes a slot for its remainder only while the
  free slots, less the appends the slice holds and less eight, are above
  zero. Otherwise the first part is emitted with ``last``, the list is left
  unchanged and ``split_dropped`` counts it. The one slot that
  ``ingress_full`` keeps for remainders covers a single split, but several
  nacks can split while accepted segments wait for their slots, so without
  this rule an append that reached the slice can find no slot.
* **No free slot for an append.** With the rule above an accepted append
  always finds a slot. The slice has no path for an append without one, and
  the RTL should assert it.
* **Chaining appends.** An append issues at once behind an in-flight append
  of its process only when the append issued last was for the same process
  (back-to-back segments of one transport block). Otherwise it is held like
  any other operation. The scoreboard does not know the new tail of an
  append that has not yet reached the allocator, so the chained append takes
  head, tail, count and size from the append unit, which keeps the list it
  built last. That list stays in the append unit after its append retires,
  because the chained append may issue in the same cycle.
* **Held tail.** An append retires, and writes its table entry, only when
  its descriptor is in its bank. The append unit writes the held descriptor
  as soon as the next operation in its queue is not a chained append of the
  same list, an empty queue included.
* **Linking an old tail.** If the old tail is still in the append unit's
  write register, the link is written there. Otherwise the old tail is read
  and written back, and the read waits until the write register is free,
  because the bank output is valid only in the cycle after the read.
* **Process table write-back.** A retire and its table write happen on the
  same edge, and the write goes to the SRAM at once when no issue read takes
  the port, else into the write buffer. An issue read takes the youngest
  write-buffer entry of its process. One write-back per cycle is accepted,
  rebuild walker before rebuild write-back before append. Release writes no
  entry. It clears the valid bit and retires in the cycle of the last
  descriptor, before the last word has left.
* **Hold buffer.** Held operations replay strictly from the head of the
  hold buffer. A replay takes the issue slot ahead of the FIFO head. The
  FIFO head is held when any held operation has its process.
* **Allocation.** One slot is allocated per cycle, remainder before append.
* **Walkers.** A walker keeps the read data in a register when the output
  register or the next bank stalls it, because the bank output is undefined
  after one cycle. Each walker takes its next operation in the cycle that
  ends the last one and reads the new head in that cycle. For the release
  walker that is the cycle of the last descriptor. For the rebuild walker it
  is the cycle of the table write, which for a whole list is the cycle of its
  tail beat and for a list cut at a descriptor boundary the next one.
* **Split lists.** In the cycle after its split beat the rebuild walker hands
  the list to a write-back, once the write-back is free, and takes the next
  nack. The write-back allocates the remainder in that cycle, then writes the
  first part, the remainder and the table entry. Its bank writes yield to the
  walker's reads, and its entry may be written before the parts, because
  nothing reads the list before the nack retires. The nack retires when all
  three are done.
* **Free-return last.** The release walker holds each word until it has read
  the next descriptor that is not a remainder, or the end of the list,
  because a remainder can be the tail and ``last`` belongs on the last word
  that is sent. At the end of a list a registered flag sends the held word
  with ``last`` in a later cycle. The next list's first word waits for that
  word to leave before it takes the held register.
* **Engine queues.** The append queue needs two entries for one append per
  cycle, since the next segment issues while the previous one allocates. A
  full queue stops the FIFO head.

Tests from the models
---------------------

The first three cases are the counterexamples above, and the last two cover
decisions that the benches would otherwise miss. Each is a directed case for
``harq_slice_tb``. The models leave out the slice pin registers, so a bench
sweeps the gaps named below over 0 to 3 cycles.

**Splits that use up the slots of accepted segments** (``+test=full``).
The model's trace: the slice has two one-descriptor lists of 2 bytes, for
processes P and Q, and two free slots. Nacks of size 1 for P and for Q
arrive, then a segment for P while the slice is not full for appends. Both
nacks split and take the two slots, and the segment finds none. At full
size:

1. Fill the slice until 10 slots are free, with at least three processes
   (B, C, D) whose first descriptor is 2,000 bytes long.
2. Hold ``egress_ready`` low and send a nack of a long list of process E,
   then nacks of size 1,000 for B, C and D.
3. Send segments of a new process A back to back until ``ingress_full``
   rises or the credits run out.
4. Raise ``egress_ready``.

Expected: every accepted segment is stored (``appends`` rises by the number
accepted, and a nack of A with size 0 returns them all), each of the three
nacks either stores a remainder or counts in ``split_dropped``, and
``free_slots`` never goes below zero. An ack of B, C and D then returns each
reference once. Without the remainder rule a split can take the slot of an
accepted segment, which then finds none.

**A chained append behind another list** (``+test=collide``). The model's
trace: a segment for P, one idle cycle, then a segment for Q and a segment
for P on consecutive cycles. P's first append is still in flight when the
second segment for P issues, but the append unit now holds Q's list, so the
second segment was chained to the wrong list. Expected: P's list holds its
two segments in order and Q's list its one segment, which nacks with size 0
of P and of Q show on egress, and acks return three references, each once.

**Table read while the write-back waits** (``+test=collide``). The model's
trace: a segment for P, one idle cycle, a segment for Q, two idle cycles,
then an ack of P and a nack of Q on consecutive cycles. Q's append writes
back in the cycle in which the ack's table read takes the port, so Q's entry
waits in the write buffer, and the nack of Q issues the next cycle. Without
the bypass it reads an entry that was never written. Expected: the nack of
Q emits Q's segment with ``last``, and the ack of P returns P's reference.

**Free-return last on a remainder tail** (``+test=split``). Append one
segment of 2,000 bytes for P, nack P with size 1,000, then ack P. Expected:
egress gives one descriptor of 1,000 bytes with ``last``, and free-return
gives exactly one word, with ``last`` set, although the list then holds two
descriptors.

**Held tail and a nack behind it** (``+test=collide``). Send two segments of
P back to back, then a nack of P with size 0, then a third segment of P, and
nothing after it. Expected: the nack emits the two segments with ``last`` on
the second, and a second nack with size 0 emits all three.

What is left out
----------------

* The top: event dispatch, credits in flight on the spine, the egress and
  free arbiters and the register bus. The slice's ``ingress_full`` is taken
  from the current counts, so the eight appends that the formula covers for
  the credit loop are not checked. The remainder rule above is scaled to
  this (less zero instead of less eight).
* Resets. Neither model resets in mid-traffic.
* The ``egress_done`` pulse. The cycle model retires a nack at its table
  write or, for a split list, when its write-back is done, and the message
  model when its walker ends. Keeping the nack in flight until its last beat
  has left the top only delays later operations on its process.
* The redundancy version and the ``user`` and ``sequence`` fields, which
  travel with the entry and the descriptor unchanged.
* Timeouts in the cycle model, which sends acks only. A timeout takes the
  same path and differs in its free-return bit, which the message model
  checks.
* The second process table SRAM, whose processes behave as the modelled
  ones. Process table accesses of two processes on different SRAMs do not
  collide.
* Runs longer than six commands from reset, and more than three commands in
  the slice at once. Without the bound on commands per run neither model
  finished. ``harq_process`` was stopped after ten minutes on one thread at
  15 million states, and ``harq_interlock`` (with two commands in the slice) after two
  and a half minutes at 7 million, both with a growing queue. With seven
  commands per run ``harq_interlock`` needed more than five minutes for the
  liveness property alone.
* Walker ends in the message model. Its walkers retire an operation in the
  step that ends the list, with the last free-return word, so the release of
  a process before its last word has left is checked only in the cycle
  model.
* The walkers' egress and free-return credits. The cycle model stalls a
  walker on its output register instead, and its write-back allocates in
  the cycle of the hand-over, where the allocator can take longer.
* Throughput. The models check that nothing is lost or reordered, not that
  back-to-back appends reach one per cycle.
* Arrival order against issue order. Issue order per process follows from
  the hold rule (a FIFO head is held while any held operation has its
  process, and the hold buffer replays from its head), and no sequence
  number checks it separately.
