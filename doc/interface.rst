HARQ buffer manager interface
=============================

The HARQ buffer manager keeps the transport blocks of eight cells between a
transmission and its HARQ outcome. The L2 buffer manager writes each transport
block as a list of segment descriptors through the ingress port. The MAC
scheduler then sends one event per process: a nack rebuilds the list and
streams it to the downlink L1 DMA on the egress port, and an ack or a timeout
frees the list and hands every payload reference back on the free-return port.
Payload bytes never pass through the block.

This note gives what is seen at the ports and registers of ``harq_top`` and
``harq_slice``. It is written so that a testbench can be built from it alone.

Conventions
-----------

* Every data port of ``harq_top`` is a valid/ready channel on ``clk_core``. A
  transfer happens on a rising edge at which valid and ready are both high.
  Valid, once high, stays high with stable data until the transfer. Ready may
  rise and fall freely.
* An id is {cell[2:0], process[8:0]}. Cell *c* is served by slice ``u_slice``\ *c*.
* A slot is {bank[2:0], row[7:0]}. With ``NUM_BANKS`` = 4 a slice has 1,024
  slots, banks 0 to 3.
* Sizes, lengths and offsets are in bytes.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     - 
     - 100 MHz PLL reference
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of every domain and the PLL, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - reset of the AXI4-Lite slave alone, active low
   * - ``axi_clk``
     - out
     - 1
     - 
     - 425 MHz AXI clock, forwarded to the AXI master
   * - ``core_clk``
     - out
     - 1
     - 
     - 850 MHz core clock, forwarded to the chip's logic on the data ports
       (release 1.1)
   * - ``event_ack_valid``, ``event_ack_ready``
     - in, out
     - 1
     - ``clk_core``
     - ack channel
   * - ``event_ack_id``
     - in
     - 12
     - ``clk_core``
     - process acknowledged
   * - ``event_nack_valid``, ``event_nack_ready``
     - in, out
     - 1
     - ``clk_core``
     - nack channel
   * - ``event_nack_id``
     - in
     - 12
     - ``clk_core``
     - process to retransmit
   * - ``event_nack_size``
     - in
     - 18
     - ``clk_core``
     - size of the retransmission, 0 for the whole list
   * - ``event_timeout_valid``, ``event_timeout_ready``
     - in, out
     - 1
     - ``clk_core``
     - timeout channel
   * - ``event_timeout_id``
     - in
     - 12
     - ``clk_core``
     - process timed out
   * - ``ingress_valid``, ``ingress_ready``
     - in, out
     - 1
     - ``clk_core``
     - segment ingress channel
   * - ``ingress_data``
     - in
     - 140
     - ``clk_core``
     - {id, descriptor}
   * - ``egress_valid``, ``egress_ready``
     - out, in
     - 1
     - ``clk_core``
     - egress channel to the L1 DMA
   * - ``egress_data``
     - out
     - 140
     - ``clk_core``
     - {id, rebuilt descriptor}
   * - ``egress_last``
     - out
     - 1
     - ``clk_core``
     - last descriptor of the retransmission
   * - ``free_valid``, ``free_ready``
     - out, in
     - 1
     - ``clk_core``
     - free-return channel to the L2 buffer manager
   * - ``free_data``
     - out
     - 64
     - ``clk_core``
     - returned reference
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - AXI4-Lite addresses
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``,
       ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``, ``s_axi_rready``
     - 
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - ``axi_clk``
     - AXI4-Lite data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - always OKAY (0)
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - scan chains

``scan_mode`` and ``scan_en`` are 0 in functional operation. The AXI4-Lite slave
has no ``s_axi_awprot`` or ``s_axi_arprot``, since the register file has one
privilege level.

Data formats
------------

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Ingress
     - Stored
     - Egress
   * - 127:96
     - ``address``
     - payload address
     - as written, advanced by the cut for a remainder
     - as stored
   * - 95:80
     - ``sequence``
     - RLC sequence number
     - as written
     - as stored
   * - 79:62
     - ``offset``
     - segment offset given by L2
     - as written, advanced by the cut for a remainder
     - byte offset within the rebuilt transport block
   * - 61:44
     - ``length``
     - segment length
     - as written, cut for a split
     - emitted length
   * - 43:14
     - ``user``
     - free for L2
     - as written
     - as stored
   * - 13:12
     - ``rv``
     - ignored
     - 0
     - redundancy version of this retransmission
   * - 11
     - ``remainder``
     - ignored
     - 1 for a split remainder
     - as stored
   * - 10:0
     - ``link``
     - ignored
     - next slot of the list
     - slot the descriptor was read from

``ingress_data`` and ``egress_data`` are {id[11:0], descriptor[127:0]}.

Free-return word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``last``
     - last reference of the list
   * - 62
     - ``timeout``
     - 1 if a timeout freed the list, 0 for an ack
   * - 61:60
     - ``rv``
     - redundancy version of the list when it was freed
   * - 59:48
     - ``id``
     - cell and process
   * - 47:32
     - ``sequence``
     - sequence number of the descriptor
   * - 31:0
     - ``address``
     - payload address of the descriptor

Process state
-------------

Each slice keeps, per process, a valid bit and an entry of head slot, tail
slot, descriptor count, size (the sum of the stored lengths) and redundancy
version. A process is empty while its valid bit is clear. Every reset that
reaches the slice clears all valid bits, so every process is empty after it.
The SRAMs are never cleared.

Commands
--------

Append
~~~~~~

An ingress beat for process P stores its descriptor in a free slot of P's slice
and links it at the tail of P's list.

* P empty: a new list starts in the bank with the most free slots (lowest bank
  number on a tie). The entry becomes {head = tail = slot, count 1, size =
  length, rv 0} and P becomes valid.
* P valid: the slot comes from the bank after the tail's bank (bank + 1 modulo
  ``NUM_BANKS``), or, if that bank is full, from the next bank in the same
  order that has a free slot. Within a bank the lowest free row is taken.
  The old tail's ``link`` is set to the new slot, and tail, count and size
  are updated.

Nack
~~~~

A nack of P with size N rebuilds P's list on the egress port. Let S\ :sub:`i`
be the sum of the stored lengths before descriptor *i* (its start) and
L\ :sub:`i` its stored length.

* The rv of P is incremented (modulo 4) and carried by every descriptor emitted.
* Descriptor *i* is emitted with ``offset`` S\ :sub:`i` modulo 2\ :sup:`18`.
* N = 0, or N at or above P's size: every descriptor is emitted, and ``last``
  is on the tail.
* Otherwise descriptor *i* is emitted if S\ :sub:`i` < N. ``last`` is on the
  first descriptor with S\ :sub:`i` + L\ :sub:`i` >= N, and no later
  descriptor is emitted.
* If that descriptor ends after N (S\ :sub:`i` + L\ :sub:`i` > N) it is split.
  It is emitted with length N - S\ :sub:`i` and ``last``. In memory it keeps the
  first part, and a remainder with length S\ :sub:`i` + L\ :sub:`i` - N,
  ``address`` and ``offset`` advanced by N - S\ :sub:`i` and ``remainder`` set is
  linked after it in a free slot (the next bank after it, as for an append).
  Count grows by one, size is unchanged, and if the split descriptor was the
  tail the remainder becomes the tail.
* A remainder takes a slot only while the free slots, less the appends that
  the slice holds and less eight, are above zero, so that it never takes a
  slot that an append already on its way will need. Otherwise the first part
  is still emitted with ``last``, the list is left unchanged, and the
  ``split_dropped`` counter counts it. The rebuild never waits for a slot.
* A nack of an empty process emits nothing and counts in ``empty_events``.

A later nack walks the list as it is then, remainders included.

Ack and timeout
~~~~~~~~~~~~~~~

An ack or a timeout of P walks P's list from the head, frees every slot, and
returns one free-return word for each descriptor whose ``remainder`` bit is
clear, in list order. ``last`` is set on the word for the last such
descriptor. P becomes empty. An ack or timeout of an empty process returns
nothing and counts in ``empty_events``. Every payload reference written on
ingress is therefore returned exactly once.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Commands for one slice accepted in different cycles
     - They reach the slice in acceptance order.
   * - Commands for one slice accepted in the same cycle
     - Ack first, then timeout, then nack, then ingress.
   * - Commands on one process
     - They take effect in the order in which they reach the slice. An
       operation waits while an earlier one on the same process is in
       flight or held. It issues in the cycle after the last of these
       retires, or later while older held operations issue first or it
       finds no room (see Flow control between top and slice). A nack
       retires in the cycle after its ``egress_done`` pulse, once its
       process table write is done, and a nack of an empty process when
       the rebuild walker takes it. An append retires when it writes its
       process table entry, and an ack or timeout when the release walker
       has finished its list. The one exception is an append whose process
       has only appends in flight and nothing held: it issues at once and
       links behind them.
   * - A nack and a later ack or timeout of the same process
     - Every egress beat of the nack is accepted at the top egress port
       before the first free-return word of the ack or timeout is
       offered, so no reference is returned while a descriptor that
       names it is still on its way to the DMA.
   * - Commands on different processes of one slice
     - The order is free. Outputs of one list never interleave with
       another list's on the same port.
   * - Ingress for a slice with no free credit
     - The beat waits at the head of the port queue until a credit returns.
       The port takes at most one more beat, which waits behind it, and
       then holds ``ingress_ready`` low until the head leaves, so later
       beats for every cell wait at the port. Events for other slices go
       ahead. Commands for that slice keep acceptance order.
   * - Ingress for a slice that is full for appends
     - The port sees a beat's cell only after taking it, so while the
       slice's ``ingress_full`` is high it can still take up to two beats
       for that slice, the first one and one in the next cycle. Each goes
       to the slice in acceptance order on a slot that ``ingress_full``
       keeps for appends on their way, so an event sent after a process's
       last segment has been accepted at the port takes effect after that
       segment. From the cycle after a beat for a full slice is in the port
       queue, ``ingress_ready`` is low until that slice is no longer full,
       and later beats for every cell wait at the port. Events for the full
       slice and for other slices are still accepted and reach their slices
       in acceptance order, so an ack or a timeout can free the full slice.
   * - Two rebuilt lists on egress
     - A list leaves contiguously, from its first descriptor to the one
       with ``last``. Once the last beat of a list has passed the egress
       arbiter, the next list is chosen in the first cycle in which a list
       waits at the arbiter and the arbiter holds fewer than two beats for
       the port, so up to two beats ahead of the port. It is the first
       waiting list in round-robin order of slices from the one just
       served.
   * - Two freed lists on free-return
     - Words of one list keep list order. One slice returns its lists
       whole. Words of lists of different slices may interleave in any
       order.
   * - A slot freed in the cycle another command asks for a slot
     - The freed slot is available from the next cycle.
   * - Two walkers, the rebuild's write-back and an append on one bank in
       one cycle
     - One access per bank per cycle, by fixed priority: the rebuild
       walker's read, the rebuild's write-back of a split list (the first
       part, then the remainder), release, append. The others retry the next cycle. The rebuild walker goes
       first because a list must leave egress without a gap, while
       free-return words of different lists may interleave.
   * - AXI read and write in the same cycle
     - Both complete. A read of a register that is written in the same cycle
       returns the old value.
   * - AXI write of a self-clearing bit while it is still set
     - The write has no further effect.

Flow control between top and slice
----------------------------------

A slice takes at most one command per cycle from the top: an event or an
ingress beat. The top holds eight credits per slice, one for each command FIFO
entry, and spends one per command. The slice pulses ``credit`` when an entry
leaves its FIFO. The slice raises ``ingress_full`` while its free slots, less
the appends it holds and less nine, are zero or fewer. Eight of the nine
cover appends that may already be on the way, and one is kept for split
remainders. The eight include the up to two beats that the ingress port can
still take for a slice whose ``ingress_full`` is high (see Ordering and
collisions). Since a remainder also leaves eight slots to the appends on their
way, every append that reaches a slice finds a slot, and a slice never
withholds a credit because it is full, so events keep flowing to a full slice.

Nacks and appends in flight take the entries of a 16-entry scoreboard in the
slice. A nack, or an append that does not chain onto an append in flight,
goes ahead while an entry is free and fewer than three operations wait for
its engine (the rebuild walker or the append engine), and waits otherwise.
Appends that chain onto an append in flight share its entry and wait only for
the append engine. While the command at the head of the FIFO waits for room,
the commands behind it wait with it.

A slice holds up to 16 acks and timeouts that wait for the release walker,
so that a burst of releases waiting for the shared free-return port does not
stop the nacks queued behind it. Beyond that, later commands to that slice
wait for credits.

The top pulses ``egress_done`` to a slice when the ``last`` beat of one of
that slice's lists has been accepted at the top egress port. Lists of one
slice leave in order, so the slice retires its nacks in the order of these
pulses, and a nack stays in flight for the interlock until then.

Throughput and latency
----------------------

* The north port takes up to three events per cycle, one on each channel,
  while they go to different slices with credits.
* Egress sustains one descriptor per cycle while two or more slices have
  work.
* A slice walks one descriptor per cycle for free-return, across lists, and
  gives a word for each descriptor that is not a remainder. A list of d
  descriptors of which w are not remainders so gives w words in d cycles.
  Free-return sustains one word per cycle while two or more slices have
  work, unless the remainders in their lists outnumber the other
  descriptors. One-descriptor lists that two nacks have cut give 0.67 words
  per cycle from two slices.
* A nack reaches the egress port with its first rebuilt descriptor at most 12
  cycles after the edge that accepted it, when no other command is queued for
  that slice and egress is free. The count is the number of rising edges
  after the accepting edge up to and including the edge after which
  ``egress_valid`` is high with that descriptor. The descriptor can be taken
  at the next edge.
* One slice appends one segment per cycle for back-to-back segments of one
  process.
* One slice sends the lists of its queued nacks back to back while egress is
  free: the first descriptor of a list leaves in the cycle after the last
  descriptor of the list before it. After a list that a new size cuts, at a
  descriptor boundary or inside a descriptor, one idle cycle may pass before
  the next list. One more passes when a part of the split descriptor finds
  its bank taken by the walker's read or by the other part, when the
  remainder's bank was allocated in the cycle before, or when the split
  list's table write waits for the walker's. Single-descriptor
  lists whose processes share a process-table SRAM (equal ``process[0]``)
  leave at about one every two cycles.

Registers
---------

The AXI4-Lite slave takes 32-bit accesses at word-aligned addresses. Every
access completes with OKAY. Writes to read-only or unused addresses are
ignored, and reads of unused addresses return zero. ``s_axi_wstrb`` is
honoured per byte on writable fields.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4851_0001
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW, self-clearing
     - 0
     - bit 0 ``soft_reset``, bit 1 ``relock``. ``soft_reset`` reads as
       ``STATUS.soft_reset_active``, ``relock`` as ``STATUS.relock_pending``.
   * - 0x008
     - ``PLL_CONFIG``
     - RW
     - 0x0000_0111
     - bits 5:0 ``fb_div``, bits 9:8 ``out_div``
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - bit 0 ``pll_lock``, bit 1 ``soft_reset_active``, bit 2
       ``relock_pending``, bits 15:8 ``ingress_full`` of slices 0 to 7
   * - 0x100 + 0x20 *c* + 4 *k*
     - slice *c* counter *k*
     - RO
     - 0
     - see below

Slice counters wrap at 2\ :sup:`32` and are cleared by any reset of the slice.
A slice that is held in reset reads zero.

.. list-table::
   :header-rows: 1

   * - *k*
     - Counter
   * - 0
     - ``acks``: acks taken
   * - 1
     - ``nacks``: nacks taken
   * - 2
     - ``timeouts``: timeouts taken
   * - 3
     - ``appends``: ingress beats stored
   * - 4
     - ``splits``: remainders stored
   * - 5
     - ``free_slots``: free slots now
   * - 6
     - ``empty_events``: events on an empty process
   * - 7
     - ``split_dropped``: splits with no free slot

Clocks and modes
----------------

``clk_core`` (850 MHz) comes from the PLL. ``clk_axi`` is ``clk_core``
divided by two and feeds the AXI4-Lite slave, and ``axi_clk`` forwards it to
the master. ``ref_clk`` clocks the PLL controller. In scan shift
(``scan_mode`` = 1) every register runs on ``scan_clk``.

A write that reaches the register file acts exactly once: the AXI slave hands
it over as a strobe of one ``clk_core`` cycle, in the cycle after the
``clk_axi`` edge that took it, or, while the response of an earlier write is
still held, in the cycle after the edge that takes that response.

Forwarded core clock
~~~~~~~~~~~~~~~~~~~~

From release 1.1 ``core_clk`` forwards ``clk_core`` through a clock gate of
its own, so that the chip can clock its side of the event, ingress, egress and
free-return ports. Every pulse at the pin is whole, and a transfer can only
happen on a rising edge of ``core_clk``.

* The gate opens with the core domain's release, 16 ``clk_core`` cycles after
  lock, in the cycle in which the data ports' readys may first rise. The
  first rising edge at the pin ends that cycle or comes at most two cycles
  before it.
* On a relock, once the relock starts, every ready and valid of the data
  ports is held low for one cycle and the gate then closes. The last rising
  edge at the pin is the first edge after the ports close, and carries no
  transfer. The PLL controller puts the PLL into reset only after it has seen
  that stop, through a synchronizer.
* On a loss of lock, seen two ``clk_core`` cycles after the PLL drops
  ``lock``, the ports close and the gate stops the pin in the same way, while
  ``clk_core`` may still run.
* ``rst_n`` closes the gate at once, with the ports. The PLL reset follows
  one ``ref_clk`` cycle later, so that a pulse in progress ends whole.
* A valid that the chip holds across a stop is taken once, after the restart.
* With ``scan_mode`` at 1 the gate is held open and ``core_clk`` carries
  ``scan_clk``. ``scan_mode`` changes only with the clocks stopped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What survives
   * - ``rst_n``
     - everything, and holds the PLL in reset
     - nothing
   * - ``axi_rst_n``
     - the AXI4-Lite slave; an access in progress is dropped without a
       response
     - registers, datapath, PLL
   * - ``soft_reset`` bit
     - dispatch, slices and arbiters for 16 ``clk_core`` cycles
     - registers, AXI slave, PLL
   * - loss of PLL lock (relock)
     - dispatch, slices, arbiters and the AXI slave, until 16 ``clk_core``
       cycles after lock returns
     - registers (``PLL_CONFIG`` included)

Everything that a reset clears is lost: the lists of every process,
commands in flight, pending outputs and the slice counters. The lost payload
references are not returned. While the logic behind a port is in reset, its
ready and valid outputs are low. Ready and valid outputs of the top ports are
also forced low while ``rst_n`` is low, before any clock edge.

A soft reset is started by writing 1 to ``CONTROL.soft_reset``.
``STATUS.soft_reset_active`` rises two ``clk_core`` cycles after the cycle in
which the write acts and is 1 for 16 ``clk_core`` cycles. The data ports take
and offer nothing for 16 cycles starting two cycles after it rises. The
registers stay accessible throughout, and slice counters read zero. A write
of 1 to ``soft_reset`` that acts while ``STATUS.soft_reset_active`` is 0
starts a new soft reset.

While ``scan_mode`` is 1, every domain reset follows ``rst_n`` alone: PLL
lock, the hold counter after lock and the soft reset are bypassed, so that a
capture cycle after a shift sees the functional logic.

Relock
~~~~~~

A new PLL setting is written to ``PLL_CONFIG`` and applied by writing 1 to
``CONTROL.relock``. After the ``clk_axi`` edge from which that write acts
(see Clocks and modes), the AXI slave accepts no new address. A read taken at
or before that edge is answered before the relock starts. The relock starts
once the responses of that write and of every access taken up to that edge
have been taken, or at once if ``axi_rst_n`` is asserted while it waits. From
release 1.1 the data ports then close for a cycle and ``core_clk`` stops (see
Forwarded core clock), and the PLL controller, once it has seen the stop,
drives the PLL ``reset`` for 16 ``ref_clk`` cycles, then waits for ``lock``.
The core and AXI domains are in reset from the start of the relock until 16
``clk_core`` cycles after lock returns. ``STATUS.relock_pending`` is 1 from
the write until the relock starts.

Slice ports
-----------

``harq_slice`` sees only its own cell, so ids become process numbers. Every
output comes from a register. The event, ingress and ``egress_done`` inputs
are registered at the pin. ``rst_n`` goes to the slice's units directly,
``reg_addr`` selects the counter that ``reg_rdata`` loads at the next edge,
and ``egress_ready`` and ``free_ready`` reach only the output register and
queue pointers of their channel.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``clk_core``, or ``scan_clk`` in shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``event_valid``
     - in
     - 1
     - an event this cycle
   * - ``event_kind``
     - in
     - 2
     - 0 ack, 1 nack, 2 timeout
   * - ``event_process``
     - in
     - 9
     - process
   * - ``event_size``
     - in
     - 18
     - nack size
   * - ``ingress_valid``
     - in
     - 1
     - an ingress beat this cycle, never with ``event_valid``
   * - ``ingress_data``
     - in
     - 137
     - {process[8:0], descriptor[127:0]}
   * - ``credit``
     - out
     - 1
     - one command FIFO entry freed
   * - ``ingress_full``
     - out
     - 1
     - full for appends
   * - ``egress_valid``, ``egress_ready``
     - out, in
     - 1
     - egress channel
   * - ``egress_data``
     - out
     - 137
     - {process, rebuilt descriptor}
   * - ``egress_last``
     - out
     - 1
     - last descriptor of the list
   * - ``egress_done``
     - in
     - 1
     - the ``last`` beat of this slice's oldest list still on its way has
       been accepted at the top egress port, pulsed in any cycle after that
       beat has left the slice, with no upper bound
   * - ``free_valid``, ``free_ready``
     - out, in
     - 1
     - free-return channel
   * - ``free_data``
     - out
     - 61
     - {last, timeout, rv, process, sequence, address}
   * - ``reg_addr``
     - in
     - 3
     - counter *k*
   * - ``reg_rdata``
     - out
     - 32
     - counter *k* of the ``reg_addr`` of the cycle before
   * - ``scan_en``
     - in
     - 1
     - shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains

An ack and a timeout behave alike at the slice but for the ``timeout`` bit of
their free-return words and their counters.
