HARQ buffer manager design review
=================================

The plan was reviewed against the requirements before design work started.
Each row below is a fault that was shown with a concrete case, together with
the fix now in the design and the bench run or check that covers it. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ack(P) waits in dispatch behind other events for its slice, and the
       first segment of P's next transport block, accepted a cycle later,
       reaches the slice first. The ack then frees the new segment.
     - serious
     - One command per slice per cycle in acceptance order, same-cycle ties
       ack, timeout, nack, ingress. One credit pool per slice and equal stages
       on the event and ingress buses.
     - ``harq_top_tb +test=order``
   * - R2
     - An append retires with a table write while another append to the same
       SRAM issues with a read, and one access is lost. Appends to one process
       wait for each write-back and run at 0.25 to 0.5 per cycle.
     - serious
     - Appends forwarded from the scoreboard, held tail in the append unit,
       reads before writes with a write buffer and bypass, SRAM chosen by
       process[0]. The access budget is derived in the plan.
     - ``harq_slice_tb +test=append_burst``, and for the walkers in the
       same budget ``harq_slice_tb +test=split_gap``,
       ``harq_slice_tb +test=split_single``, ``harq_top_tb +test=split_gap``,
       ``harq_top_tb +test=split_single`` and ``harq_top_tb +test=free_rate``
   * - R3
     - A list of three 1,000-byte descriptors is split by a nack of size
       1,500, then acked. The release returns the split descriptor's
       reference twice.
     - serious
     - A remainder flag in the descriptor. Release frees its slot and returns
       no reference for it.
     - ``harq_slice_tb +test=split``
   * - R4
     - After a reset the bitmap reads all free, but an ack in the first cycle
       reads P's old entry and frees slots that may be in use.
     - serious
     - A 512-bit process valid vector in flip-flops, cleared by every reset.
       An entry is read only while its bit is set.
     - ``harq_slice_tb +test=reset``, ``harq_top_tb +test=resets``
   * - R5
     - Allocation waits on a full bank while others have space. With the slice
       full, a splitting nack waits for a slot and blocks the ack that would
       free one.
     - serious
     - Fall back to any bank with a free slot, start lists in the emptiest
       bank, keep one slot for remainders, and queue issued operations per
       engine.
     - ``harq_slice_tb +test=full``, ``harq_top_tb +test=full``
   * - R6
     - Two nacks in the same cycle interleave on egress under a per-beat round
       robin, and the DMA sees ``egress_last`` inside the other list.
     - serious
     - The egress arbiter holds its grant from a list's first beat to its
       ``last`` and picks the next slice during the ``last`` beat.
     - ``harq_top_tb +test=workload`` (contiguity check)
   * - R7
     - A second write is pending after the relock write, with BREADY low, and
       the lock-loss reset drops BVALID. Or ``axi_rst_n`` comes before the
       relock response is taken, and the controller waits forever.
     - serious
     - From the relock write the slave accepts no new transaction. The relock
       starts once the response is taken, or at once on ``axi_rst_n``.
     - ``harq_top_tb +test=relock``
   * - R8
     - The PLL gives no edges before lock, so registers behind ready and
       valid outputs keep their power-up values during reset.
     - serious
     - Top port ready and valid forced low by the asynchronously asserted
       domain reset. The domain stays in reset 16 cycles after lock.
     - four-state simulation, ``harq_top_tb +test=resets``,
       ``harq_top_tb +test=relock``
   * - R9
     - A 56 um ring in a 56 um column cuts the west column in two. Wires
       between its halves detour about 570 um, and scan from the ref tree into
       the core tree needs about 0.8 ns of hold delay.
     - serious
     - A 68 um column with a 12 um lane east of the ring for the clock muxes,
       divider, root buffer and north-south wires. Lock-up latches between
       tree branches.
     - Floorplan and scan target check. Run F2: the scan clock passes delay
       buffers into the ref and AXI trees, and a last ECO stage repairs hold
       in ``shift``. Flat timing in ``shift`` then holds by +17.0 ps at FF and
       +40.7 ps at SS, against -336 and -508 ps before. Run F5, with the
       sign-off's extraction: +16.5 ps at FF and +37.3 ps at SS. The scan
       shift simulation passes through all 16 chains.
   * - R10
     - The PLL draws 5.7 mA per rail. A mesh at 1.5% at the tap and five
       squares of M9 strap give 3.1% at the PLL pins.
     - serious
     - Drop shared as 0.5% in a slice and 2.5% at the top. Mesh held to 1.5%
       at the PLL tap and straps to 0.5% (0.6 ohm). Feed points spread as
       bumps.
     - IR check of each level. Run F2: the PLL supply drop script reads
       0.27% (VDD) and 0.42% (VSS) at the PLL pins, 0.80% at worst over the
       top's grid, against 2%. Run F5, with the grid's new via stacks: the
       same at the PLL pins, 0.80% (VDD) and 0.62% (VSS) over the grid; the
       sign-off's IR check reads 2.14% (VDD) and 2.21% (VSS) at worst,
       inside the slices, against 2.5%.
   * - R11
     - Only 4 banks give 48 SRAMs, and hold buffers at the SRAM inputs add
       about 3,500 cells per slice as placed.
     - moderate
     - Keep 4 banks unless synthesis is far off, and count cells again on the
       placed design.
     - Size check of each level. Run F2 counts 359,396 cells as placed (8 x
       39,629 in the slices, 42,364 at the top), 74% over the requirement's
       estimate of about 206,000; run F5 counts 358,201 (41,169 at the top).
       Listed as a miss in the README. Where the cells go (``make
       cell_breakdown`` on F5): in each slice, 8,206 flops, 4,894 inverters on
       their inverted outputs and 3,023 AO32 gates at their data pins (1,694 of
       which read the flop's own output, as an enable does) make 16,123 of the
       33,420 synthesized cells, and layout adds 2,821 buffers, 2,109 hold
       buffers and 1,189 inverters. At the top, 6,395 flops, 5,620 output
       inverters and 4,176 AO32 gates at data pins (4,038 of them holding the
       flop's value) make 16,191 of 21,829, and layout adds 17,265 buffers,
       9,046 of them in the repair on global routes, which finds 7,929 nets
       into or over the slices whose edges it sharpens, and 2,046 hold buffers.
       Of the delay cells, 1,428 in a slice and 962 at the top lead to scan
       inputs, where hold repair lengthens the shift paths between
       neighbouring flops, and only 297 of a slice's lead to its SRAM inputs
       (run C2). The sign-off's count of logic cells over both levels reads
       289,127. The register count and the flop library, whose flops in use have only an
       inverted output and no enable, drive the size. The design note (*HARQ buffer
       manager design*, section Cell count) now gives the corrected plan,
       about 358,000 cells as placed. The design gates 74 register groups in
       each slice and 27 at the top, and gating more of the
       enabled registers would take out the gates that hold a flop's value
       (2,220 of the top's in the egress arbiter), which no run has tried yet.
   * - R12
     - With one input register and a credit loop of four to six cycles a slice
       takes one event every four to six cycles.
     - moderate
     - An 8-entry command FIFO per slice.
     - ``harq_top_tb +test=burst`` (``events_per_cycle``),
       ``harq_top_tb +test=free_rate`` (an ack or a timeout per cycle to
       each of two slices)
   * - R13
     - Flops on ``scan_clk`` drive PLL pins whose arcs refer to the raw
       reference, so these pins are untimed in ``shift``.
     - moderate
     - The PLL reference pin takes the ref-domain clock mux, so the pins are
       ``scan_clk`` paths in ``shift``.
     - ``signoff run --early``, timing in ``shift``
   * - R14
     - A strobe held for one ``clk_axi`` cycle spans two ``clk_core`` edges,
       so a self-clearing command acts twice.
     - moderate
     - Strobes qualified by the divider phase.
     - ``harq_top_tb +test=relock`` (command writes on both phases). With
       this register map a second strobe has no effect at the ports, so a
       planted fault that drops the phase qualification passed every run.
       The qualification is held by reading the RTL only.
   * - R15
     - A soft reset that also holds the register file and the register bus
       leaves the bus without an answer while it lasts.
     - moderate
     - A self-clearing bit, with the register file and the bus outside the
       soft reset, and reads of zero for a slice in reset.
     - ``harq_top_tb +test=resets`` (reads during the soft reset)
   * - R16
     - A size at or above the list total, on a descriptor boundary, or zero
       gives no ``last`` or a zero-length piece.
     - moderate
     - Split only strictly inside a descriptor, ``last`` on the descriptor
       that reaches the size or on the tail, size zero emits the whole list.
     - ``harq_slice_tb +test=split``

A second review of the plan, again from the requirements and the plan alone,
found six more cases. The model checking of the interlock found three. They
are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A slice with one free slot stops its ingress credits. A segment for it
       waits in dispatch, and an ack for another process of the slice,
       accepted later, waits behind the segment in acceptance order. Neither
       moves, and ingress stops for every cell.
     - serious
     - Slots are counted apart from credits. ``ingress_full`` leaves room for
       every append that may be on its way, the beats that the port takes
       for a full slice included. Those beats go to the slice in acceptance
       order, the port then takes no beat for any cell until the slice is no
       longer full, and events keep reaching the slice.
     - ``harq_top_tb +test=full`` (an ack frees the slice while later beats
       wait at the port), ``harq_top_tb +test=full_order`` (beats taken for
       a full slice are not overtaken by later events),
       ``harq_slice_tb +test=full``
   * - S2
     - A nack's only descriptor waits in the egress path while the arbiter
       serves a long list elsewhere. A timeout of the same process then
       returns the reference on the idle free-return port, and L2 reuses the
       buffer before the DMA reads it.
     - serious
     - The top pulses ``egress_done`` when a list's last beat leaves the
       egress port, and the slice keeps the nack in flight until then.
     - ``harq_slice_tb +test=collide`` (``egress_done`` held back, release
       behind it), ``harq_top_tb +test=workload``
   * - S3
     - An ack is held behind an append in flight. A second append, the first
       segment of the next transport block, chains behind the first one,
       joins the old list and is freed with it.
     - serious
     - An append goes ahead of a held operation never. It chains only when
       its process has appends alone in flight and nothing held.
     - ``harq_slice_tb +test=collide``, ``harq_top_tb +test=order``
   * - S4
     - A scan shift through the PLL controller drops lock, so the core and
       AXI domains sit in reset during capture and every register loads its
       reset value.
     - serious
     - With ``scan_mode`` set, every domain reset follows the reset pins
       alone.
     - Scan shift simulation with a capture cycle (``make
       check_scan_shift``). Run F2: two complementary loads capture to
       different values in 84.9% of the top's flops, and it rejects a slice
       netlist whose capture loads reset values.
   * - S5
     - A process holds all slots but one. A nack splits and takes the last
       slot, and a second nack that also splits waits for a slot that only
       an ack of the same process could free, while egress stays locked to
       the slice.
     - serious
     - The rebuild never waits for a slot. Without one, the first part is
       emitted with ``last`` and the list stays unchanged.
     - ``harq_slice_tb +test=full``
   * - S6
     - The master holds ``s_axi_rready`` low on an accepted read and writes
       the relock command. The relock stops the AXI clock before the read
       response is taken, and the master waits forever.
     - moderate
     - The relock starts once the responses of every accepted read and write
       have been taken, or at once on ``axi_rst_n``.
     - ``harq_top_tb +test=relock`` (a read held with ``s_axi_rready`` low
       across the relock write)
   * - M1
     - Two nacks split while segments already accepted still wait for slots,
       and the segments find none.
     - serious
     - A remainder takes a slot only while eight stay free for appends on
       their way.
     - Murphi model of the messages, ``harq_slice_tb +test=full``
   * - M2
     - Segments of P, then Q, then P again: forwarding from the scoreboard
       links the second P segment into Q's list.
     - serious
     - An append chains only behind the last append issued for its process.
     - Murphi model of the interlock, ``harq_slice_tb +test=collide``
   * - M3
     - An append's table write waits while a nack of the same process reads
       the entry.
     - moderate
     - The write buffer's bypass serves the read.
     - Murphi model of the interlock, ``harq_slice_tb +test=collide``

Forwarded core clock
--------------------

From release 1.1 the block forwards ``clk_core`` on the output ``core_clk``,
built as the ECO ``eco1`` on the routed top. Its plan was reviewed in the same
way before the ECO was written, and the rows below keep the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The chip's tree must add about 500 ps from the pin to its registers.
       Buffers scale by about 0.55 from SS to FF and the block's tree by
       about 0.60, so a chain sized at SS is about 25 ps early at FF against
       0 ps of minimum delay, and one sized at FF about 45 ps late at SS
       against +23.6 ps of event setup.
     - serious
     - The ECO times every data port with the chip's clock anywhere from
       15 ps early to 15 ps late against the reference (``-max`` of the
       budget plus 15 ps, ``-min`` of -15 ps, inputs and outputs, every
       corner). The chip sizes its tree at TT.
     - The ECO's whole sign-off (``harq_top_eco1``, both modes, every
       corner), flat timing on the release (``make check_flat_timing``), and
       the stand-in chip check (``make check_chip_clock``) at SS, TT and FF
       with the chain's arrival inside the window. Runs E1, E2, C4, C6 and C9.
   * - E2
     - The budgets count from the mean arrival over all of ``clk_core``'s
       registers, and a port register may sit up to 30 ps from it. A chip
       tree matched to the event registers, 25 ps after the mean, launches
       25 ps later than was timed, and ``event_timeout_id[3]`` goes from
       +23.6 ps to about -1 ps.
     - serious
     - The reference is the sign-off's mean arrival, the hand-off
       constraints' reference pin. The integration notes give the pin's
       offset from it at each corner.
     - The stand-in chip check, timed against that reference pin from the
       hand-off views alone. Runs E1, E2, C4, C6 and C9.
   * - E3
     - A clock forwarded without a gate carries the block's mode changes
       into chip logic that is not in reset. The PLL reset cuts
       ``clk_out`` at any phase at a relock, so a runt reaches the chip, and
       on loss of lock the chip keeps an off-frequency clock. With the
       chip's clock stopped by a gate alone, a valid that it holds would be
       taken again on every block edge until the block's reset.
     - serious
     - ``core_clk`` runs through a clock gate of its own, opened with the
       core domain's release. On a relock command the data ports' ready and
       valid go low for a cycle, then the gate closes, and the controller
       waits for that stop, synchronized, before it resets the PLL. A
       synchronized loss of lock closes the gate in the same way.
       ``scan_mode`` holds it open, and only ``rst_n`` stops it at once.
     - ``harq_top_tb +test=forward``: relock and loss of lock with traffic
       at every port, ``rst_n`` at two phases of the reference, and
       ``scan_mode``. It checks that the pin gives no partial pulse, stops
       with the ports closed on its last edge, restarts with the ports, and
       that no transfer is taken twice. The scan shift and four-state
       simulations run on the ECO's netlist.
   * - E4
     - A frozen table that keeps only placement and outline lets an ECO move
       pins or rebuild the clock tree unseen.
     - moderate
     - The ``[frozen]`` table keeps placement, outline, pins, pin order and
       the clock tree of the routed top, with exceptions only for the new pin,
       the gate and the new registers, each with its reason.
     - The sign-off's frozen check on ``harq_top_eco1``, with goals on its
       figures. Runs E1, E2, C4, C6 and C9.
   * - E5
     - Nothing in the sign-off relates ``core_clk`` to the data ports, and
       the top's Liberty has no arc for it.
     - moderate
     - The stand-in chip check runs in ``make signoff`` among the own
       checks. The integration notes give a clock definition for the chip
       with its latency at each corner.
     - ``make check_chip_clock`` and its bad case, ``make
       check_chip_clock_case`` (a chain two buffers longer, outside the
       window). Runs E1, E2, C4, C6 and C9.
   * - E6
     - The pin sits beside the asynchronous reset and reference pins, and
       crosstalk is outside the sign-off. The clock mux ahead of the gate is
       not glitch-free.
     - moderate
     - The pin stands on M4 on the west edge beside ``axi_clk`` with the
       tracks next to it left empty. ``scan_mode`` changes only with the
       clocks stopped, as the integration notes say.
     - ``make check_pin_tracks``, which finds no other pin or wire on the
       two tracks either side of the pin along its wire (and rejects
       ``axi_clk``, whose neighbour is two tracks away), the frozen check
       (pins and pin order), and the clock report's slew at the pin (at most
       60 ps at TT, ``make clock_report``). Runs E1, E2, C4, C6 and C9.
