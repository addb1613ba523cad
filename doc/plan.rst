HARQ buffer manager design
==========================

The HARQ buffer manager keeps the transport blocks of up to eight cells while
the MAC scheduler waits for the HARQ outcome of each transmission. Every cell
has its own slice, which holds 512 HARQ processes as linked lists of 128-bit
segment descriptors in SRAM. A nack rebuilds a list for the retransmission and
streams it to the downlink L1 DMA. An ack or a timeout frees the list and
returns each payload reference to the L2 buffer manager. Payload never enters
the block.

We build it in ASAP7 at 850 MHz and close timing at the SS corner (0.63 V,
100 C). What is seen at the ports and registers, the descriptor formats, the
commands and the outcome of every collision are given in the interface
specification (*HARQ buffer manager interface*). This note gives the structure,
the floorplan, the clocking and the budgets behind them.

Figures marked *estimate* are derived from the planned cell counts or from the
kit's typical-only SRAM view. They are replaced by measured ones as synthesis,
layout and the workload simulation give them.

Levels and units
----------------

The design has two levels. The slice is hardened once and placed eight times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - Cells at first synthesis
     - Macros
   * - Slice
     - ``harq_slice``
     - ``u_slice0`` to ``u_slice7``
     - 24,000 each
     - 31,231 each
     - 4 ``fakeram_256x128``, 2 ``fakeram_256x64``
   * - Top
     - ``harq_top``
     - 1
     - 14,000
     - 21,923
     - 8 ``harq_slice``, 1 ``core_pll``

The planned counts are the requirements' estimate as placed, with hold
buffers and the clock tree. Section Cell count under Floorplan corrects them
from the placed design. All 48 SRAMs sit in the slices. ``NUM_BANKS`` is a parameter of ``harq_slice``
with a default of 4 (1,024 descriptor slots). The top never overrides it,
because only 4 banks give 48 SRAMs.

The slice contains these units:

* ``slice_interlock`` takes commands into an 8-entry FIFO, checks each against
  the operations in flight and the held ones, and issues it to the queue of
  its engine. Nacks and appends are in flight in a 16-entry scoreboard. Acks
  and timeouts are in flight in the release queue, which holds 16 of them so
  that releases waiting for the shared free-return port do not stop the
  nacks behind them. The interlock also holds the 512-bit process valid
  vector.
* ``slice_process_table`` keeps head, tail, count, size and redundancy version
  of each process in two ``sram_256x64``, selected by process[0].
* ``slice_banks`` holds the descriptor banks, ``NUM_BANKS`` ``sram_256x128``.
* ``slice_allocator`` keeps the free-slot bitmap in flip-flops.
* ``slice_rebuild`` walks a list for a nack, rewrites offsets and splits.
* ``slice_release`` walks a list for an ack or a timeout and returns references.
* ``slice_append`` links ingress descriptors at the tail of a list.
* ``slice_output`` holds the egress and free-return skid buffers.
* ``slice_registers`` holds the counters behind the register bus.

The top contains ``event_dispatch`` and ``ingress_distribution`` (north ports,
credits, one command per slice per cycle), ``egress_arbiter`` and
``free_arbiter`` at the spine centre, ``axi_registers`` (the AXI4-Lite slave,
the register file and the register bus) and ``clock_reset`` (PLL controller,
clock muxes, divider and reset synchronizers). SRAMs, clock gates, clock muxes
and synchronizers are used only through their wrappers.

Data flow
---------

A command enters at the north pins near the die centre and is registered in
the north strip. Dispatch sends at most one command per slice per cycle, event
or ingress, in the order of acceptance. Commands accepted in the same cycle
leave ack first, then timeout, then nack, then ingress. Each slice has its own
event bus, and one 137-bit ingress bus is broadcast to all slices with a valid
per slice. Both run down the middle channel of the upper row and along the
spine, with one spine register beside each slice, so every slice sees the same
number of stages.

Inside the slice the command is registered at the pin, checked by the
interlock and handed to its engine. Rebuilt descriptors leave through the
egress skid buffer and freed references through the free-return skid buffer.
Both run back along the spine to the arbiters at its centre, and from there
down the middle channel of the lower row to the output registers in the south
strip. The egress arbiter holds its grant from the first beat of a list to its
``last``, so lists never interleave. When a ``last`` beat leaves the egress
port, the top pulses ``egress_done`` back to its slice, which keeps the nack in
flight until then. An ack of the same process therefore never returns a
reference while a descriptor that names it is still on its way to the DMA.

Flow control between top and slice uses credits. The top holds eight credits
per slice, one for each FIFO entry, and the slice returns one with each pulse
of ``credit``. The loop is about six cycles long, so eight entries keep a slice
busy at one command per cycle.

The slice raises ``ingress_full`` while its free slots, less the appends it
holds and less nine, are zero or fewer. The free count takes an allocation one
cycle late, so when the slice last finds room it has at least nine slots beyond
the appends it holds. At most eight appends are then not yet counted by it.
Five are between the port and the count (two in the port queue or being taken,
one each in the dispatch, spine and slice input registers), and the port takes
at most three more before it stops, up to two of them after the top has seen
``ingress_full``. Eight slots cover them and one is kept for remainders.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``ref_clk``
     - port ``ref_clk``
     - 10 ns
     - PLL controller, and the PLL reference pin through ``u_ref_clock_mux``
   * - ``clk_core``
     - pin ``u_pll/clk_out``
     - 1.17647 ns
     - slices, dispatch, arbiters, register file
   * - ``clk_axi``
     - divide by 2 of ``clk_core``, defined after ``u_axi_clock_mux``
     - 2.35294 ns
     - AXI4-Lite slave
   * - ``axi_clk``
     - output port ``axi_clk``, forwarded ``clk_axi``
     - 2.35294 ns
     - the AXI master outside
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns
     - every register in ``shift``

There are two modes, ``func`` and ``shift``. In ``func`` the constraints hold
``scan_mode`` and ``scan_en`` at 0. In ``shift`` ``scan_mode`` is 1, the three
clock muxes select ``scan_clk`` and the divider is bypassed, so one clock at
100 MHz drives every chain. ``scan_en`` is a timed input in ``shift``.

``clk_axi`` is synchronous to ``clk_core``, and paths between the two are timed
without exceptions. A write from the AXI slave reaches the register file as a
one-cycle strobe of ``clk_core`` qualified by the divider phase, so it acts
once. ``ref_clk`` and ``clk_core`` are unrelated. Signals between them cross
through ``sync_2ff`` or a request and acknowledge handshake with held data,
and each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. We use no clock groups.

Every clock has 35 ps of setup uncertainty (15 ps of it PLL jitter) and 8 ps of
hold uncertainty, with 5% derates on cells and nets. The SRAMs have only a
typical view, so they are derated by 10% and their timing is an estimate.

Resets
------

What each reset clears and what survives it is given in the interface
specification, section Resets. The structure behind it is as follows.

* Each domain has its own ``reset_sync``: ``u_core_reset_sync``,
  ``u_axi_reset_sync``, ``u_ref_reset_sync`` and ``u_config_reset_sync``.
  The last one resets the register file from ``rst_n`` alone, so the
  configuration survives ``axi_rst_n``, the soft reset and a relock.
* The synchronizers assert asynchronously and release after two edges. Every
  other register resets synchronously, because ASAP7 has no scan flop with an
  asynchronous reset.
* The PLL gives no clock edges before lock. The ready and valid outputs at the
  top ports are therefore also forced low by the asynchronously asserted
  reset of their domain.
* The core and AXI domains stay in reset while the synchronized lock is low
  and for 16 ``clk_core`` cycles after it rises. With ``scan_mode`` at 1 every
  domain reset follows ``rst_n`` alone, so that a capture after a shift sees
  the functional logic.
* The soft reset holds dispatch, slices and arbiters for 16 cycles. The
  register file and the register bus stay out of it, and the bus reads zero
  for a slice in reset.

The slice's ``rst_n`` comes from a reset register of its own at the top,
loaded from the reset of dispatch, so a slice leaves reset one edge after
dispatch. The slice has no register on ``rst_n``, and its units take it
directly. Dispatch raises its ready one edge after its own reset ends, and the
first command accepted then passes the dispatch and spine registers before the
slice input register loads it. The slice is therefore out of reset three edges
before the first command reaches it. Each stage added to the slice reset path
takes one of these edges, so a fourth stage must be matched by one on the
command path.

PLL integration
---------------

``core_pll`` is a 40 x 40 um black box. We write its LEF, its Liberty for SS,
TT and FF, and a behavioural model from the clocking team's figures. Its
pins are ``ref_clk``, ``reset``, ``fb_div[5:0]``, ``out_div[1:0]``, ``lock``,
``clk_out``, ``VDD`` and ``VSS``. The reset value of ``PLL_CONFIG`` sets
``fb_div`` to 17 and ``out_div`` to 1 (divide by 2), which gives 850 MHz from
the 100 MHz reference.

* The Liberty gives ``reset``, ``fb_div`` and ``out_div`` setup and hold to the
  PLL's ``ref_clk`` pin, and ``lock`` a clock-to-output arc from it. That pin is
  driven by ``u_ref_clock_mux``, so these pins are ``ref_clk`` paths in
  ``func`` and ``scan_clk`` paths in ``shift``.
* ``clk_out`` may drive at most 20 fF at 30 ps transition. It drives only
  ``u_core_clock_mux`` in the lane, about 10 um away, which is about 3 fF of
  wire and pin (estimate).
* The LEF obstructs M1 to M7 over the whole cell and puts ``VDD`` and ``VSS``
  on M8. The floorplan adds an 8 um placement and routing blockage ring on M1
  to M7, so PLL and ring take 56 x 56 um. Only the PLL's own pin nets cross
  the ring, straight to their pins. Supply straps cross only on M9, and
  those over the PLL feed its bars alone (section Power).
* A relock is written over AXI and applied by the controller in the ref domain,
  as the interface specification describes (section Relock). The controller
  holds ``reset`` for 16 reference cycles. The model raises ``lock`` 20
  reference cycles after ``reset`` falls, so a relock takes about 0.4 us with
  the model, including the synchronizers and the 16 core cycles.

A script of our own checks the keep-out (no cell and no signal wire of
another net in the PLL or its ring) and the load and transition at
``clk_out``.

Floorplan
---------

Slice area
~~~~~~~~~~

Utilization counts cells, taps and macros over the core and is 53%. The macro
areas come from the kit's LEFs. The plan took the cell area from the planned
count, and the first synthesis of the slice now gives the real one, with each
flop counted at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan (um2)
     - First synthesis (um2)
   * - 4 ``fakeram_256x128``, 16.72 x 84.00 um
     - 5,617.9
     - 5,617.9
   * - 2 ``fakeram_256x64``, 16.72 x 42.00 um
     - 1,404.5
     - 1,404.5
   * - Cells
     - 3,600 (24,000 at 0.15 um2, estimate)
     - 5,144 (31,231 cells, 7,737 flops)
   * - Taps, 0.6%
     - 64
     - 73
   * - Total
     - 10,686
     - 12,239
   * - Core at 53%
     - 20,163
     - 23,094

The plan's average of 0.15 um2 per cell assumed that a fifth of the cells are
scan flops (``SDFHx1``, 0.36 um2). The synthesized slice has a quarter of its
cells as flops and averages 0.165 um2, and it has 30% more cells than
planned. The floorplan script takes the cell area from the netlist, so the
outline follows synthesis.

Cell count
~~~~~~~~~~

The requirements estimated about 206,000 cells as placed, 24,000 in each
slice and 14,000 at the top, with 48 SRAMs and one PLL (*estimate*). The
placed design of release 1.2 has 373,014 cells, counting the top once and the
slice eight times, without fillers and taps (run C6, ``make check_slvt``).
That is 81% over the estimate. ``NUM_BANKS`` stays at 4 with 1,024 slots, the
only value that gives 48 SRAMs, so we correct the estimate and keep the
design. The corrected plan below is derived from the synthesized and routed
netlists, with nothing added for margin and no function taken out. The first
synthesis in the table above came before the 16-entry release queue and the
rebuild walker's write-back, which took the slice to its present count (runs
F1 and B2).

.. list-table::
   :header-rows: 1

   * - Count
     - Estimate
     - Corrected plan
     - Derivation (run C4)
   * - Slice, synthesized
     - not estimated
     - 34,000
     - 8,496 registers, 8,177 cells for the flop library and 17,348 other
       cells, 34,021 in all
   * - Slice, placed
     - 24,000
     - 41,300
     - 34,021 synthesized and 7,303 added by layout, 41,324 in all
   * - Top, synthesized
     - not estimated
     - 21,900
     - 6,403 registers, 9,959 cells for the flop library and 5,542 other
       cells, 21,904 in all
   * - Top, placed
     - 14,000
     - 42,400
     - 21,904 synthesized, 20,451 added by layout and 67 by the ECO that
       forwards the core clock, 42,422 in all
   * - Total placed, top and 8 slices
     - 206,000
     - 373,000
     - 42,422 + 8 x 41,324 = 373,014

The parts come from ``make cell_breakdown`` on the netlists of run T12's
last build, which run C4 rebuilt from the same commit. The top's column is
the routed top before the ECO, and the ECO's count is run C6's.

.. list-table::
   :header-rows: 1

   * - Part
     - Slice
     - Top
   * - Registers
     - 8,496
     - 6,403
   * - Inverters that read a flop's inverted output
     - 4,843
     - 5,760
   * - AO32 gates that drive a flop's data pin
     - 3,334
     - 4,199
   * - Other cells
     - 17,348
     - 5,542
   * - Synthesized
     - 34,021
     - 21,904
   * - Buffers added by layout
     - +2,821
     - +17,298
   * - Delay cells added by layout (HB1, HB2, HB3, HB4)
     - +2,983 (+2,625, +270, +80, +8)
     - +3,122 (+2,608, +300, +50, +164)
   * - Inverters added by layout
     - +1,336
     - 0
   * - Other changes by layout
     - +163 (ties, clock inverters and logic rebuilt by repair)
     - +31 (20 lock-up latches, ties)
   * - Placed
     - 41,324
     - 42,355

The excess over the estimate has three parts.

* Registers. The function needs 8,496 flops in each slice and 6,403 at the
  top, 12 of which are reset synchronizer flops. The estimate took a fifth of
  24,000 cells, about 4,800, as the flops of a slice.
* The flop library. The kit's flop in use (``DFFHQNx1``, swapped to
  ``SDFHx1`` for scan) has only an inverted output and no enable. Synthesis
  therefore puts an inverter behind many flops (4,843 in a slice and 5,760 at
  the top read a flop's inverted output) and builds each enable as an AO32
  hold multiplexer at the data pin. In a slice 3,334 AO32 gates drive a
  flop's data pin, and 1,922 of them read that flop's own output, as an enable
  does. At the top the figures are 4,199 and 4,192. This part is 8,177 cells
  per slice and 9,959 at the top.
* Layout repair. Layout adds 7,303 cells to a slice and 20,451 to the top,
  17,298 of them buffers. In run C2, 9,046 of the top's buffers came from
  the repair after global routing, on nets into or over the slices. In a
  slice most delay cells sit on scan connections from one flop to the next,
  where hold repair lengthens the short paths of the shift (2,226 of 2,983),
  and 439 lead to its SRAM inputs. At the top 1,570 of 3,122 lead to flop
  data pins and 1,066 to scan inputs (``make cell_breakdown``).

The sign-off command counts 294,042 logic cells over both levels (run C4).
It counts the synthesized netlists with buffers and ties left out, so it
leaves out what layout adds.

Area and power recovery is left for later work on the released design, and no
run has tried it. The design review (*HARQ buffer manager design review*, row
R11) points to three parts. Their figures are taken from the cell counts of
run C2 and are *estimates* of what could be removed:

* Gating more of the enabled registers would remove most of the AO32 gates
  that hold a flop's own value, 1,694 per slice and 4,038 at the top (2,220 of
  them in the egress arbiter), about 17,600 in all (*estimate*). The design
  now gates 74 register groups in each slice and 27 at the top (clock gate
  cells in the synthesized netlists of run C2).
* The flop output inverters number 4,894 per slice and 5,620 at the top,
  about 44,800 in all. Logic that takes a flop's inverted output directly
  would remove part of them (*estimate*).
* The top's 9,046 buffers from the repair after global routing sit mostly on
  nets into or over the slices, and fewer such nets would need fewer of them
  (*estimate*).

A removed gate no longer switches, so these changes lower power as well as
area. Run C2 measured 46.9 mW for a slice and 385.0 mW for the die.

Slice outline
~~~~~~~~~~~~~

The core height h and width w follow from the core area and the top's aspect
ratio (see Top outline). A 1.08 um margin is added on every side, and the die
is rounded up to 2.16 um in height (rows and M4 tracks) and 0.432 um in width
(sites and M5 tracks). With the planned figures the slice was 173.7 x 121.0 um.
With the first synthesis it is 185.3 x 129.6 um, at 52.4% after rounding.
The 16-entry release queue later took the slice to 33,426 cells, and the
outline to 187.5 x 131.8 um and the top's to 853.8 x 343.4 um (2.49:1, run
F1). The rebuild walker's write-back took the slice to 34,021 cells, and the
outline to 188.8 x 131.8 um and the top's to 859.0 x 343.4 um (2.50:1, run
T12).

* The six macros stand upright in one row along the edge away from the spine,
  flush with the core. They form three mirrored pairs whose pin edges (M4, the
  left edge in R0) face a shared channel of 12 um. The banks take the two
  outer pairs and the process table SRAMs the middle one.
* The macros take 6 x 16.72 = 100.3 um of the width and the channels 36 um.
  The rest goes to the two gaps between pairs, 23.4 um each.
* The banks are 84 um high, which leaves a band of 43.4 um between them and
  the pin edge. The process table pair is 42 um high, and the walkers and the
  allocator sit below it, central to the four banks. The band, the channels
  and the gaps hold the rest of the logic.
* Rows in a 12 um channel are too short for the tap inserter, so the flow
  places a tap in each of them by hand.
* The macros obstruct M1 to M4 only, so wires from a pin channel can also run
  on M5 and M6 over the macros. A channel leads out 2 x 267 SRAM pins against
  about 580 vertical tracks on M3 and M5 of its own, and the macros beside it
  add M5 tracks. Hold repair puts 297 delay cells at the SRAM inputs of a
  slice (run C2), far fewer than the five per input first assumed, so they
  take little of a channel.
* The slice pins sit on the spine edge on M5, with ``clk`` in the middle. About
  420 signal pins on a 185 um edge use an eighth of the M5 tracks there.
* The slice is routed on M1 to M6, and its supply pins are on M6.

Top outline
~~~~~~~~~~~

The eight slices stand in two rows of four around the spine. The lower row is
mirrored about the x axis, so both rows face the spine with their pin edges.
With a slice die of width W and height H, the top is 4W + 104 um wide (west
column 68 um, three channels of 12 um) and 2H + 80 um high (spine 56 um, north
and south strips of 12 um). Setting the ratio to 2.5 and WH to the slice area
gives the slice outline above.

.. list-table::
   :header-rows: 1

   * -
     - Plan
     - First synthesis
   * - Width
     - 68 + 4 x 173.7 + 36 = 798.7 um
     - 68 + 4 x 185.3 + 36 = 845.2 um
   * - Height
     - 2 x 121.0 + 80 = 321.9 um
     - 2 x 129.6 + 80 = 339.1 um
   * - Aspect ratio
     - 2.48:1
     - 2.49:1
   * - Die area
     - 0.257 mm2
     - 0.287 mm2

The top outline joins the limits at RTL freeze.

Spine, channels and lane
~~~~~~~~~~~~~~~~~~~~~~~~

The spine is 56 um high, set by the PLL and its ring at its west end. We check
that it also carries the wires. Each slice has 277 wires of its own along the
spine (event bus 30, ingress valid 1, credit and ``ingress_full`` 2, egress
141 with ``egress_done``, free-return 63, register bus 35, scan 4, reset 1).
The ingress bus and ``scan_en`` add 138 shared wires on each side. Beside the
centre the wires of four slices pass, which is 4 x 277 + 138 = 1,246 wires.
The spine has 1,167 M4 tracks (0.048 um pitch) and 875 M6 tracks (0.064 um),
2,042 in all, so the busiest point uses 61% of them. M2 is left to the spine
registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Carries
     - Tracks
     - Use
   * - Spine beside the centre
     - 56 um high
     - 1,246 wires
     - 2,042 (M4, M6)
     - 61%
   * - Middle channel, upper row
     - 12 um wide
     - 8 event buses, ingress bus, credits: 401 wires
     - 770 (M3, M5, M7)
     - 52%
   * - Middle channel, lower row
     - 12 um wide
     - egress and free-return outputs: 209 wires
     - 770 (M3, M5, M7)
     - 27%
   * - West lane
     - 12 um wide
     - about 150 wires (estimate)
     - 770 (M3, M5, M7)
     - 20%

Over a slice the top can use only M7, which runs vertically. Horizontal top
wiring therefore stays in the spine and the strips, while vertical wires may
also use M7 over the slices. The channels between slice columns are 12 um wide
and carry the top's power and the scan chains between slices.

The west column is 68 um wide: the 56 um PLL ring and a 12 um lane east of it.
The ring fills the column at the spine's height, so every north-south wire of
the column runs in the lane: the AXI slave's strobe and data to the register
file, PLL control and lock, reset synchronizer outputs and the scan chains
that pass. The lane also holds the clock muxes, the divider and the clock root
buffer. The AXI slave and the reset logic fill the column above and below the
PLL.

The event ports leave 1176 - 765 - 35 = 376 ps from pin to register. Every
north and south port therefore has its register in the strip next to its pin,
every ready output comes straight from a register, and the north pins sit
near the centre above the middle channel.

Slice port budgets
~~~~~~~~~~~~~~~~~~

No combinational path crosses the slice boundary. Each slice output comes
from a register, and each input but ``rst_n``, ``reg_addr``, ``egress_ready``
and ``free_ready`` is registered at the pin. On the top side every slice port
meets a register of the spine pipeline.

* The slice's part of a boundary path is one flop and a pin buffer, about
  120 ps from clock to output pin and 80 ps from input pin to setup (estimate
  at SS).
* The top's part carries the wire. A repeated wire on M4 to M6 costs about 20
  to 30 ps per 100 um at SS (estimate from the kit's wire RC). The longest
  boundary wire, about 750 um from the register file to a slice in the east
  column, therefore needs about 350 ps with the flop at its end.
* Both parts together need under 500 ps of the 1141 ps that the period leaves
  after 35 ps of uncertainty.

We split the period in half. Every slice input and output gets a delay of
588 ps in the slice's constraints, so the slice has 1176 - 588 - 35 = 553 ps
inside, and the top 588 ps outside. Both sides have more than the margin that
the estimates above need, so neither level closes at the other's expense.
Minimum delays are 0, and hold across the boundary is checked in flat timing.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Register on the top side
     - Longest top wire (estimate)
   * - ``event_*``, ``ingress_valid``, ``ingress_data``
     - spine register beside the slice
     - 50 um
   * - ``egress_*``, ``free_*`` outputs
     - spine register at the arbiter
     - 300 um
   * - ``egress_ready``, ``free_ready``
     - arbiter skid register
     - 300 um
   * - ``egress_done``
     - egress output register in the south strip
     - 460 um
   * - ``credit``, ``ingress_full``
     - credit counter in dispatch
     - 460 um
   * - ``reg_addr``, ``reg_rdata``
     - register file
     - 750 um
   * - ``rst_n``
     - reset register of the slice
     - 750 um

Delays count from the mean clock arrival at the slice's port registers. Flat
timing across both levels with extracted parasitics checks the sum.

Nack latency
------------

We count the edges after the one that accepts the nack at the north port, up
to and including the edge that loads the egress output register with the first
rebuilt descriptor, after which ``egress_valid`` is high. The bound is 12
cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - dispatch register
     - north strip, centre
   * - 2
     - spine register beside the slice
     - spine
   * - 3
     - slice event input register
     - slice pins
   * - 4
     - interlock issue, process table address
     - slice
   * - 5
     - process table read data
     - slice
   * - 6
     - head descriptor read data
     - slice
   * - 7
     - rebuilt descriptor
     - slice
   * - 8
     - slice egress register
     - slice pins
   * - 9
     - spine register at the arbiter
     - spine centre
   * - 10
     - egress output register
     - south strip

This leaves two edges of margin. The command FIFO and the engine queues are
bypassed when empty, so an uncontended nack follows the table. A register added
on this path must be paid for by one taken out.

Accesses in a busy slice
------------------------

A busy slice walks one descriptor per cycle in each walker, across lists, and
takes one append per cycle for back-to-back segments of one process. The
rebuild walker hands a split list to a write-back and takes the next nack at
once. The write-back allocates the remainder and writes both parts and the
table entry. We check that the banks and the process table carry this.

.. list-table::
   :header-rows: 1

   * - Engine
     - Bank accesses
     - Process table accesses
   * - Rebuild walker
     - 1 read per descriptor
     - 1 read at issue, 1 write at the end of a list not split
   * - Rebuild write-back
     - 2 writes for a split, a request for each part, in one cycle where
       their banks differ
     - 1 write for a split list, after the walker's
   * - Release walker
     - 1 read per descriptor
     - 1 read at issue, none at the end (it clears the valid bit)
   * - Append, chained
     - 1 write per segment (the held descriptor)
     - none at issue (forwarded), 1 write per segment, merged in the
       write buffer
   * - Append behind an old tail
     - 1 read and 1 write of the old tail, once
     - 1 read at issue, 1 write

Banks
  The three streams need one access per cycle each. The write-back needs two
  for a split list, in one cycle, and takes at most one list every two
  cycles, so the four banks see at most four accesses per cycle on average
  and five in the cycle of a write-back. A list is allocated in rotation (each slot in the bank
  after the tail's), so every stream steps to the next bank each cycle. Two
  requests that meet on one bank are served by fixed priority (the rebuild
  walker's read, the write-back's first part, then its remainder, release,
  append). The loser retries in the
  next cycle, one bank behind, and the two stay apart while both advance. A
  collision therefore costs one cycle, not a share of the rate. A list whose
  slots fell back to another bank (a full bank) breaks the rotation and can
  collide again, which slows the walk but loses nothing.

Gaps between lists
  The release walker takes the next list in the cycle of the last descriptor
  of the list before, so a slice gives w words in d cycles for lists of d
  descriptors of which w are not remainders. The rebuild walker takes the next
  nack in the cycle of a whole list's tail. After a list that a new size cuts,
  at a boundary or inside a descriptor, one idle cycle may pass at egress,
  since the walker hands a split list to the write-back in the cycle after
  its split descriptor and takes the next nack then. The write-back allocates
  the remainder in that cycle and writes both parts and the table entry in the
  next, so it is free again when the next list reaches its split. One more
  cycle passes when a part's bank is taken by the walker's read or by the
  other part, when the remainder's bank was allocated in the cycle before, or
  when the write-back's table write waits for the walker's.

Process table
  The interlock issues at most one command per cycle, so the table sees at
  most one read per cycle. Reads take the port first. Writes wait in a
  four-entry write buffer, which takes one write per cycle, merges writes to
  one process and drains an entry in any cycle in which its SRAM has no read.
  While an append chain runs, it takes the slice's only command slot and its
  appends are forwarded from the scoreboard, so no read competes and the
  chain's entry drains every cycle. The chain holds one entry however long it
  runs, which leaves three for the rebuild's write-backs. A read sees the
  buffered entries through the bypass, so a write that waits costs buffer
  space, not correctness.

The worst case for the table is a stream of single-descriptor nacks or
appends whose processes all fall on one SRAM. Each command then needs a read
and a write of that SRAM, and the slice takes one command every two cycles,
with writes held while the buffer is full. Egress and free-return still
reach one word per cycle from two busy slices in that case, which is the
condition under which the interface specification states those rates.

Power and static IR drop
------------------------

Static IR drop is limited to 3% of 0.7 V per rail. Because the drops of the
levels add, the limit is shared out between them. IR analysis uses 5 mW per
``fakeram_256x128``, 3 mW per ``fakeram_256x64`` and 4 mW for ``core_pll``.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
   * - One ``fakeram_256x128``
     - 5 mW
     - 7.1 mA
   * - One ``fakeram_256x64``
     - 3 mW
     - 4.3 mA
   * - Macros of one slice
     - 26 mW
     - 37.1 mA
   * - One slice with its logic (estimate)
     - 30 mW
     - 42.9 mA
   * - ``core_pll``
     - 4 mW
     - 5.7 mA
   * - Die (estimate)
     - 247 mW
     - 353 mA

The slice logic is taken as 4 mW and the top's own logic as 3 mW (both
estimates), mostly the clock of the flops that are not gated. The workload
simulation replaces both figures.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share
     - Drop
     - Current
   * - Slice grid, M1 to M6, to its M6 pins
     - 0.5%
     - 3.5 mV
     - 43 mA per slice
   * - Top mesh, M7 to M9, from the feed points
     - 2.5%
     - 17.5 mV
     - 353 mA
   * - Sum at a slice cell
     - 3.0%
     - 21 mV
     -
   * - Top mesh at the PLL tap
     - 1.5%
     - 10.5 mV
     -
   * - PLL straps, tap to pin
     - 0.5%
     - 3.5 mV
     - 5.7 mA
   * - Sum at the PLL pins
     - 2.0%
     - 14 mV
     -

The top takes the larger share because it carries the current of all eight
slices, while a slice carries only its own. The top is fed from points spread
as the package bumps would be, not from every strap, and we put feed points
over the west column so that the mesh at the PLL tap stays within 1.5%.

The PLL's straps may drop 3.5 mV at 5.7 mA, which is 0.61 ohm per rail. The
PLL has dedicated M9 straps. Inside the PLL and its ring the mesh has no M8
stripes and no vias but those onto the PLL's bars, and every M9 strap over
the PLL is cut at the PLL's middle. The southern half of each strap taps the
mesh at the ring's south edge and feeds the bars it crosses, the northern
half does the same from the north edge, and no mesh current passes over the
PLL. A bar lies 14 to 22 um from its tap. A 1.6 um strap at 0.4 ohm per
square costs 0.25 ohm per micrometre, so 3.5 to 5.5 ohm per strap. Eight VDD
and seven VSS straps cross the bars, and each bar carries half the PLL's
current, which gives at most 2.0 mV or 0.3% (estimate). A script of our own
checks that the straps serve the PLL alone and reads the drop at its supply
pins.

Scan
----

Scan is full, with flops swapped to ``SDFHx1`` after the floorplan. Every slice
has two chains, stitched by location after the first global placement. The
top has sixteen. Top chain k runs from ``scan_in[k]`` straight into chain
k mod 2 of slice k / 2, as the RTL connects them, and from the slice's
``scan_out`` through its share of the top registers to ``scan_out[k]``. The
slice's input pins thus keep their RTL drivers, which equivalence compares.

* At the first synthesis a slice has 7,737 flops, so about 3,870 per chain.
  The top has 6,386 flops in its chains, 381 to 418 per chain. A top chain is
  thus about 4,290 flops long, and one load takes about 43 us at 100 MHz.
* A lock-up latch (``DLLx1``) sits wherever a chain passes between the ref
  tree and the core tree and where it leaves a slice for the top, because
  these branches are not balanced against each other in ``shift``. The last
  top flop drives ``scan_out[k]`` without a latch, since a latch there would
  launch on the falling edge and leave half a period for the way to the west
  lane in ``func``.
* ``SDFHx1`` has only an inverted output, so chains invert between some flops.
  The scan shift simulation flushes every chain with this in mind.
* Clock gates take ``scan_en`` on their test enable.

These stay out of the chains:

* The reset synchronizer flops (``DFFASRHQNx1``), which have asynchronous set
  and reset and no scan twin, and are bypassed by ``scan_mode``.
* The clock divider, whose output is ``clk_axi``. It is bypassed in ``shift``,
  and shifting it would change a clock during capture.
* The SRAM contents. The block has no memory test, and the SRAM pins are
  observed only through the logic around them.

No chain ends on the first stage of a synchronizer.

Clock tree
----------

The core clock starts at ``u_core_clock_mux`` in the lane, with the root buffer
at the ring's edge next to ``clk_out``. A trunk runs east along the spine to the
die centre, and a balanced tree fans out from there to the four slice columns,
up and down to the eight slice clock pins in the middle of their spine edges,
and to the top registers in the strips, the spine and the west column.

* The slice builds its own tree from its ``clk`` pin. Its SRAM clock pins hang
  on the register tree, not on a separate macro tree, so the SRAMs and the
  flops around them arrive together.
* The top balances its tree against the slice insertion delay given by the
  slice's timing views, so that slice registers and top registers arrive
  together. Port registers must sit near the mean arrival at the top.
* ``clk_axi`` starts at ``u_axi_clock_mux`` after the divider register and feeds
  a small tree in the west column. ``axi_clk`` is forwarded from it to the west
  edge, and the AXI port budgets count from ``axi_clk`` at its pin.
* The ref tree starts at ``u_ref_clock_mux`` and clocks the PLL controller, the
  ref reset synchronizer and the PLL's ``ref_clk`` pin, all in the west column.
* The trunk runs on M5 with a repeater about every 90 um. The clock
  transition at the registers must stay within 60 ps at the typical corner.
* In ``shift`` the scan clock enters every domain at its clock mux. The core
  tree, which reaches all eight slices, is about 500 ps longer than the ref and
  AXI trees, so capture from one domain into another would miss hold by that
  much. The scan clock input of ``u_ref_clock_mux`` and ``u_axi_clock_mux``
  therefore passes a chain of delay buffers, sized after the tree is built so
  that the three trees end together in ``shift``. The functional clocks do not
  pass these buffers.
* The flow repairs timing with the functional constraints, with ``scan_en``
  left free. A last ECO stage of the top repairs hold once more with the
  ``shift`` constraints, for the capture paths between the domains and the
  ports against the scan clock. It keeps a margin of 5 ps only, since a
  buffer on an event input that both modes share costs functional setup.

Release 1.1: forwarded core clock
---------------------------------

Release 1.0 forwards only ``axi_clk``, yet every event, ingress, egress and
free-return port counts from ``clk_core`` at the block's mean register
arrival. Release 1.1 forwards ``clk_core`` on the output ``core_clk`` and
changes nothing else in the function. It is the functional ECO ``eco1`` of
release 1.0.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``core_clk``
     - output port ``core_clk``, generated from ``u_forward_gate``'s output,
       divide by 1
     - 1.17647 ns in ``func``, 10 ns in ``shift``
     - the chip's logic on the data ports

Gate and its control
~~~~~~~~~~~~~~~~~~~~

* ``core_clk`` is taken at the root of the core tree, after
  ``u_core_clock_mux``, through the clock gate ``u_forward_gate`` and two
  clock buffers of its own, so the chip gets the earliest edge and the block's
  tree does not carry the chip's load.
* The gate opens with the core domain's release. On a relock the core domain
  first closes every ready and valid of the data ports for a cycle, then the
  gate, and only then sends the request to the PLL controller, which resets
  the PLL once it has seen it through ``u_request_sync``. Loss of lock, taken
  straight from the PLL through ``u_forward_lock_sync`` in the core domain,
  closes ports and gate in the same way, also when the reference has stopped.
  ``rst_n`` closes the gate at once, and the PLL reset follows one reference
  cycle later, so the last pulse at the pin is whole.
* The ports open through one register in each port strip (``north_open``,
  ``south_open``), reset with the strip, which gates the handshakes at the
  pins.
* ``scan_mode`` holds the gate open, so the pin carries ``scan_clk`` in
  ``shift``. The clock mux ahead of the gate is not glitch-free, so
  ``scan_mode`` changes only with the clocks stopped.
* The new registers join the scan chains next to a released register, except
  the first stage of ``u_forward_lock_sync``, which stays off the chains as
  the release's synchronizer first stages do.

Chip clock window
~~~~~~~~~~~~~~~~~

The chip's tree from the pin must add the insertion from the pin to the
reference, the sign-off's mean arrival of ``clk_core``, which is about 330 ps
at TT. The kit's buffers and the block's tree scale by different amounts
between SS and FF, so a chip tree sized at one corner does not track the
block's at the others. We therefore time every data port in the ECO's
constraints with the chip's edge anywhere from 15 ps early to 15 ps late
against the reference: ``-max`` of the budget plus 15 ps and ``-min`` of
-15 ps, inputs and outputs, at every corner. This is tighter than the locked
limits, which stay as they are. The chip sizes its tree at TT. The top that
the ECO starts from is laid out and signed off with the same window in its own
constraints, so that the ECO's port gates start from paths that meet it.

A stand-in for the chip checks that these figures serve. On the hand-off views
alone, a chip register for each interface direction is clocked from the pin
through a chain of ``BUFx4_ASAP7_75t_SL``, sized to the reference at TT, with
the budgets as outside delay, and timed at SS, TT and FF (``make
check_chip_clock``). That buffer's delay scales from TT to SS and FF as the
block's tree does, within a few percent.

Pin
~~~

``core_clk`` stands on M4 on the west edge, at y 141.900 um, two pin places
above ``axi_clk``, so that the two tracks on either side are left empty
(``make check_pin_tracks``). Crosstalk is outside the sign-off. At the pin,
with the 10 fF of the port limits, the slew is held to 60 ps at TT, as at the
block's own clock pins (``make clock_report``).

ECO
~~~

Release 1.0's RTL, testbenches, constraints and scripts stay as they are, so
make rebuilds its netlists, DEF and GDS. The RTL and testbench change is the
patch ``eco/eco1.patch``, which make applies to a copy under
``build/eco1/src``. The slices are not touched. The ECO stage
(``flow/eco1.tcl``) runs on the rebuilt routed top: it adds the port and its
pin, the gate, the registers, the port gates and the buffers, places only the
new cells, repairs the new wires, and routes again only the nets whose pins
changed. The open registers move to the middle of their output gates. One
that lands more than 40 um from its leaf buffer takes a clock buffer of its
own on that leaf, half way along the wire, so that its clock pin stays within
60 ps of transition at TT. The buffer is of the fastest flavour, since its
delay counts against the port registers' skew from the mean arrival. The hold of ``shift`` is then repaired as in the release's flow.
``signoff/harq_top_eco1.toml`` signs the result off with the same limits and
a ``[frozen]`` table against the release's routed top that keeps placement,
outline, pins, pin order and clock tree. Its own goals bound what was moved,
resized, removed, added and routed again to the estimate of the ECO's run
record. The final netlist is proved equal to the patched RTL, synthesized.

Model checking
--------------

The per-process protocol and the slice pipeline are checked in two Murphi
models (``make model``), described in *Model checking of the slice protocol*.
They run at two processes, two banks of two rows and at most six commands
from reset, and leave out the top, resets and throughput. They settled these
points of the design:

* A split takes a slot for its remainder only while the free slots, less the
  appends the slice holds and less eight, are above zero. Otherwise the first
  part is emitted with ``last`` and ``split_dropped`` counts it. An accepted
  append therefore always finds a slot.
* An append whose process has only appends in flight issues at once. It
  chains, taking head, tail, count and size from the append unit, only when
  the append issued last was for the same process. Otherwise it follows the
  earlier appends through the append queue and links behind them there.
* An append retires only when its descriptor is in its bank. The append unit
  writes its held descriptor unless the next operation in its queue is a
  chained append of the same list, because holding it longer deadlocks a nack
  of that process behind it. The append queue has two entries.
* An issue read takes the youngest write-buffer entry of its process. The
  table accepts one write-back per cycle, rebuild before append, and a
  release writes none.
* Held operations replay from the head of the hold buffer, ahead of the FIFO
  head, and the FIFO head waits while a held operation has its process.
* The release walker holds each free-return word until it has read the next
  descriptor that is not a remainder, so ``last`` lands on the last word sent
  even when a remainder is the tail.

Each counterexample is a directed run of ``harq_slice_tb`` (``+test=full``,
``+test=collide`` and ``+test=split``).
