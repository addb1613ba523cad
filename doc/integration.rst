HARQ buffer manager integration notes
=====================================

``harq_top`` is handed to the chip as one hard macro of 859.032 x 343.440 um
in ASAP7. It contains the eight hardened ``harq_slice`` partitions
(``u_slice0`` to ``u_slice7``) with their 48 SRAMs, and the ``core_pll``. It
runs on its own PLL at 850 MHz from a 100 MHz reference, and forwards its core
clock on ``core_clk`` for the chip's side of the data ports. The views to
integrate are those of release 1.3. Both levels are laid out from the RTL,
and the top handed off is the routed top with the ECO ``eco1`` applied to it,
which adds ``core_clk`` and changes nothing else in the function. The M9
straps over the PLL are its own (see Supply and IR drop). The README names the
release commit and its sign-off run. Figures below are from run C9, ``make
signoff`` with the record on a clean checkout of commit ``3c35297``, unless a
row or sentence names another run. What the ports and registers do
is specified in the interface specification (*HARQ buffer manager
interface*).
These notes give what the chip must provide and respect around the macro.

Pins
----

Signal pins stand on the north, south and west edges, and none on the east
edge. Each is a 24 x 84 nm shape at the die edge. Positions are in um from the
die's south-west corner, x along the north and south edges and y along the
west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Dir
     - Layer
     - Pins
     - Position (um)
   * - North
     - ``event_ack_valid``, ``event_ack_ready``
     - in, out
     - M5
     - 2
     - x 458.6 to 459.9
   * - North
     - ``event_ack_id[11:0]``
     - in
     - M5
     - 12
     - x 460.6 to 465.4
   * - North
     - ``event_nack_valid``, ``event_nack_ready``
     - in, out
     - M5
     - 2
     - x 457.9 to 458.1
   * - North
     - ``event_nack_id[11:0]``
     - in
     - M5
     - 12
     - x 460.3 to 463.9
   * - North
     - ``event_nack_size[17:0]``
     - in
     - M5
     - 18
     - x 464.0 to 466.8
   * - North
     - ``event_timeout_valid``, ``event_timeout_ready``
     - in, out
     - M5
     - 2
     - x 457.7 to 457.8
   * - North
     - ``event_timeout_id[11:0]``
     - in
     - M5
     - 12
     - x 455.1 to 457.0
   * - North
     - ``ingress_valid``, ``ingress_ready``
     - in, out
     - M5
     - 2
     - x 451.3 to 451.5
   * - North
     - ``ingress_data[139:0]``
     - in
     - M5
     - 140
     - x 421.8 to 463.6
   * - South
     - ``egress_valid``, ``egress_last``, ``egress_ready``
     - out, out, in
     - M5
     - 3
     - x 445.1 to 445.5
   * - South
     - ``egress_data[139:0]``
     - out
     - M5
     - 140
     - x 421.8 to 455.7
   * - South
     - ``free_valid``, ``free_ready``
     - out, in
     - M5
     - 2
     - x 445.4 to 452.2
   * - South
     - ``free_data[63:0]``
     - out
     - M5
     - 64
     - x 452.7 to 501.4
   * - West
     - ``scan_out[15:0]``
     - out
     - M4
     - 16
     - y 138.1 to 139.5
   * - West
     - ``scan_in[15:0]``
     - in
     - M4
     - 16
     - y 139.7 to 141.1
   * - West
     - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - M4
     - 3
     - y 139.6 to 141.3
   * - West
     - ``rst_n``, ``ref_clk``, ``axi_rst_n``
     - in
     - M4
     - 3
     - y 141.4 to 141.6
   * - West
     - ``axi_clk``
     - out
     - M4
     - 1
     - y 141.7
   * - West
     - ``core_clk`` (from release 1.1)
     - out
     - M4
     - 1
     - y 141.9, with the two tracks on either side empty
   * - West
     - ``s_axi_araddr[11:0]``
     - in
     - M4
     - 12
     - y 201.8 to 202.9
   * - West
     - ``s_axi_rdata[31:0]``
     - out
     - M4
     - 32
     - y 203.0 to 206.5
   * - West
     - ``s_axi_awaddr[11:0]``
     - in
     - M4
     - 12
     - y 207.0 to 208.2
   * - West
     - ``s_axi_wdata[31:0]``
     - in
     - M4
     - 32
     - y 206.8 to 208.6, and 338.8 to 341.4 for the unread bits
   * - West
     - ``s_axi_wstrb[3:0]``
     - in
     - M4
     - 4
     - y 208.8 to 208.9, and 338.6 to 338.7 for bits 3 and 2
   * - West
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - in and out
     - M4
     - 10
     - y 203.9 to 209.0
   * - West
     - ``s_axi_bresp[1:0]``, ``s_axi_rresp[1:0]``
     - out
     - M4
     - 4
     - y 210.0 to 210.3
   * - Top face
     - ``VDD``, ``VSS``
     - supply
     - M9
     - 159 straps each
     - whole die, see Supply

That makes 202 pins on the north edge, 209 on the south edge and 146 on the
west edge.

* The north pins (x 421.8 to 466.8) and the south pins (x 421.8 to 501.4)
  stand around the middle channel of each slice row (x 457.1 to 468.7), near
  the die centre (x 429.5). The event ports leave only 376 ps from pin to register (see
  Port budgets), so the chip must bring the event channels to the north edge
  without a register of its own on them.
* On the west edge the clocks, resets and test ports stand below the PLL and
  its keep-out ring (y 143.7 to 199.7), and the AXI port above it.
* The write data bits that no register uses (``s_axi_wdata[6]``, ``[7]`` and
  ``[31:10]``) and ``s_axi_wstrb[3:2]`` were placed at the north-west corner.
  They are unread inside the block.
* The abstract obstructs M1 to M9 over the whole macro, so the chip routes no
  wire across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty, setup and hold
     - Clocks
   * - ``ref_clk``
     - port ``ref_clk``, from the chip
     - 10 ns (100 MHz)
     - 35 ps, 8 ps
     - PLL controller, and the PLL reference pin
   * - ``clk_core``
     - PLL output ``u_pll/clk_out``
     - 1,176.47 ps (850 MHz)
     - 35 ps (15 ps of it PLL jitter), 8 ps
     - slices, dispatch, arbiters, register file
   * - ``clk_axi``
     - ``clk_core`` divided by 2 inside the block
     - 2,352.94 ps (425 MHz)
     - 35 ps, 8 ps
     - AXI4-Lite slave
   * - ``axi_clk``
     - output port ``axi_clk``, forwarding ``clk_axi``
     - 2,352.94 ps
     - 35 ps, 8 ps
     - the AXI master in the chip
   * - ``core_clk``
     - output port ``core_clk``, forwarding ``clk_core`` through a clock gate
       of its own
     - 1,176.47 ps in ``func``, 10 ns in ``shift``
     - 35 ps, 8 ps
     - the chip's logic on the data ports, through a tree that it sizes
       (see Forwarded core clock)
   * - ``scan_clk``
     - port ``scan_clk``, from the tester
     - 10 ns (100 MHz)
     - 35 ps, 8 ps
     - every register in ``shift``

The constraints also apply a derate of 5% on cells and nets (0.95 early, 1.05
late), and 10% on the SRAMs, whose view is typical-only.

* ``ref_clk`` must run whenever ``rst_n`` is released, because the PLL
  controller runs on it and brings the PLL up. The reference's jitter and duty
  cycle are not stated.
* Every data port (event, ingress, egress, free-return) is timed against
  ``clk_core`` at the block's reference, the mean arrival at its registers.
  ``core_clk`` forwards ``clk_core`` from the root of the core tree, so the
  chip's logic on these ports runs on ``core_clk`` through a tree that adds
  the insertion from the pin to the reference (see Forwarded core clock).
* ``axi_clk`` is ``clk_axi`` forwarded to the west edge. The AXI master must
  run on it, and its budgets count from ``axi_clk`` at the pin. It stops while
  the PLL is held in reset or unlocked, that is while ``rst_n`` is low and
  during a relock, so the AXI master stops with it.
* ``scan_clk`` is needed only in test. ``scan_mode`` and ``scan_en`` must be
  held at 0 in operation, and the functional constraints assume exactly that.
* ``ref_clk`` and ``clk_core`` are unrelated. Every crossing between them is
  inside the block, through a two-flop synchronizer or a handshake with held
  data.

Forwarded core clock
--------------------

``core_clk`` is taken at the root of the core tree, after the clock mux,
through the clock gate ``u_clock_reset.u_forward_gate`` and two buffers of
its own (``BUFx8_ASAP7_75t_L`` beside the gate, ``BUFx4_ASAP7_75t_L`` beside
the pin), and runs round the south side of the PLL's keep-out ring to the
west edge. The chip gets the earliest edge of the core clock, and its load
stays off the block's tree.

The data ports count from the reference, the mean arrival of ``clk_core``
over the block's registers, which the hand-off constraints name as a register
clock pin (``u_egress_arbiter.g_spine[3].second[100]$_DFFE_PP_/CLK``). The chip's
tree from ``core_clk`` to its registers on these ports must add the
difference between the two arrivals. From the PLL output ``u_pll/clk_out``,
timed on the hand-off views alone with the sign-off's extraction and 10 fF at
the pin (``make check_chip_clock``, mean of early and late):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` pin
     - Reference
     - Insertion the chip adds
   * - SS
     - 154.6 ps
     - 570.6 ps
     - 416.0 ps
   * - TT
     - 109.0 ps
     - 435.1 ps
     - 326.1 ps
   * - FF
     - 83.1 ps
     - 359.6 ps
     - 276.5 ps

At the pin, with 10 fF, the slew and the high and low times are as follows
(``make clock_report``, on the layout tool's extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew
     - High
     - Low
   * - SS
     - 40.0 ps
     - 563.8 ps
     - 551.3 ps
   * - TT
     - 27.2 ps
     - 570.7 ps
     - 564.8 ps
   * - FF
     - 20.3 ps
     - 574.7 ps
     - 571.5 ps

A chip tree does not track the block's tree exactly across corners, so the
block leaves the chip a window. From release 1.1 the constraints time every
data port with the chip's edge anywhere from 15 ps early to 15 ps late against
the reference: each input and output has ``-max`` of its budget plus 15 ps and
``-min`` of -15 ps, at every corner. The chip should size its tree at TT,
with buffers whose delay scales across corners as the block's tree does. From
TT, ``BUFx4_ASAP7_75t_SL`` scales by 1.33 to SS and 0.81 to FF, and the
block's tree from the pin to the reference by 1.28 and 0.85. Our stand-in for
the chip, 20 of those buffers in a chain from the pin to a launch and a
capture register for each interface, lands 3.0 ps late at SS, 4.5 ps early at
TT and 9.4 ps early at FF, and meets setup by 1.1 ps (SS, at
``event_ack_ready``) and hold by 11.3 ps (FF) with the budgets as outside
delay (run C9).

Clock definitions that the chip can use, with ``U`` the block's instance and
the TT figures (the table above gives SS and FF):

.. code-block:: tcl

   create_clock -name core_clk -period 1176.47 [get_pins U/core_clk]
   set_clock_latency -source 109.0 [get_clocks core_clk]
   set_propagated_clock [get_clocks core_clk]

   # the block's side of the data ports, at the reference
   create_clock -name core_clk_block -period 1176.47
   set_clock_latency -source 435.1 [get_clocks core_clk_block]

The chip's registers on the data ports, clocked by ``core_clk`` through its
tree, must arrive within 15 ps of ``core_clk_block``. The block's data inputs
then take ``set_output_delay -clock core_clk_block`` with ``-max`` of the
period less their budget and ``-min`` of 15 ps, because the block takes data
that reaches its pins from 15 ps before the reference edge. Its data outputs
take ``set_input_delay -clock core_clk_block`` with ``-max`` of the period less
their budget and ``-min`` of 15 ps, because the block holds them until 15 ps
after the reference edge.

What the pin does:

.. list-table::
   :header-rows: 1

   * - Event
     - ``core_clk``
   * - ``rst_n`` low
     - stops at once, low, with every ready and valid. The PLL reset follows
       one ``ref_clk`` cycle later, so the last pulse ends whole
   * - core domain released, 16 ``clk_core`` cycles after lock
     - starts, its first rising edge ending the first cycle in which the
       readys may rise or coming at most two cycles before it
   * - relock
     - once the relock starts, every ready and valid of the data ports is low
       for one cycle, and the first edge after that is the last. The PLL is
       reset only once the block has seen the stop. It restarts with the core
       domain's release
   * - loss of lock
     - as at a relock, two ``clk_core`` cycles after the PLL drops ``lock``,
       also when the reference has stopped
   * - ``scan_mode`` at 1
     - carries ``scan_clk``, the gate held open

Every pulse at the pin is whole, and a valid that the chip holds across a
stop is taken once, after the restart (``harq_top_tb +test=forward``). The
clock mux ahead of the gate is not glitch-free, so ``scan_mode`` must change
only while ``ref_clk``, ``scan_clk`` and the PLL are stopped or held.

Port budgets
------------

A budget is the part of the cycle that the chip's logic may use outside the
pin, as input or output delay. Every data port counts from ``clk_core`` at the
mean arrival at the block's port registers, and the AXI ports count from
``axi_clk`` at its pin. For the ports that count from the registers, the
stand-alone constraints name a register clock pin near that mean arrival (see
Hand-off views). From release 1.1 the data ports carry the chip clock window on
top of the budgets below (``-max`` of the budget plus 15 ps, ``-min`` of
-15 ps, see Forwarded core clock), and the other ports keep minimum delays of
0 in ``func``. The block
was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each
output, ``axi_clk`` included, and heavier loads are outside its sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from (``func``)
     - ``func``, in and out
     - Left inside at setup
     - ``shift``, in
     - ``shift``, out
   * - ``event_*``
     - ``clk_core`` at the port registers
     - 765 ps
     - 376 ps
     - 2,000 to 5,000 ps
     - 5,000 ps
   * - ``ingress_*``, ``egress_*``
     - ``clk_core`` at the port registers
     - 530 ps
     - 611 ps
     - 2,000 to 5,000 ps
     - 5,000 ps
   * - ``free_*``
     - ``clk_core`` at the port registers
     - 590 ps
     - 551 ps
     - 2,000 to 5,000 ps
     - 5,000 ps
   * - ``s_axi_*``
     - ``axi_clk`` at its pin
     - 940 ps
     - 1,378 ps
     - 2,000 to 5,000 ps
     - 5,000 ps
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` at the port registers
     - 200 ps (nominal)
     - 941 ps
     - 2,000 to 5,000 ps
     - 5,000 ps
   * - ``scan_en``
     - 
     - held at 0
     -
     - 2,000 to 5,000 ps
     -
   * - ``rst_n``, ``axi_rst_n``
     - asynchronous in ``func``
     - at most 2,000 ps from pin to synchronizer inside
     -
     - 2,000 ps
     -

"Left inside" is the period less the budget and the 35 ps of setup
uncertainty. In ``shift`` the inputs count from ``scan_clk`` at the
registers, change no earlier than the first figure and settle by the second,
and ``ref_clk`` is an input like the others there, since the scan clock
replaces it. The scan ports keep a nominal 200 ps in ``func``, because the
chains carry no data then and the chains that end in the east slices need the
rest of the period to reach the west pins.

The event ports are the block's critical paths. In the flat timing of run
C9 the worst setup path (+5.5 ps at SS) runs from the north reset
synchronizer through the ready gate to the output ``event_ack_ready``, and the
worst input path (+9.8 ps) from ``event_timeout_valid`` to the dispatch
register ``older[51]``, so the chip must keep within the 765 ps. The
AXI budgets include the chip's own clock delay from the ``axi_clk`` pin to the
master's registers.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice budgets matter to the chip only through flat timing, but they are
handed off with the slice views. No combinational path crosses the slice
boundary. Every slice input is registered at its pin and every output comes
from a register, and on the top side every slice port meets a register of the
spine pipeline. We split the period between the levels as follows (the plan,
*HARQ buffer manager design*, section "Slice port budgets"):

* The slice's part of a boundary path is one flop and a pin buffer, about
  120 ps from clock to pin and 80 ps from pin to setup (estimate at SS).
* The top's part carries the wire. A repeated wire costs 20 to 30 ps per
  100 um at SS (estimate), so the longest boundary wire, about 750 um, needs
  about 350 ps with the flop at its end.
* Both parts together need under 500 ps of the 1,141 ps that the period
  leaves after the uncertainty. We gave each side half, 588 ps, which leaves
  1,176 - 588 - 35 = 553 ps inside the slice and 588 ps to the top.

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

Every slice input and output has 588 ps (maximum) and 0 (minimum) in
``func``, from ``clk_core`` at the mean arrival at the slice's port
registers, and 5,000 ps against ``scan_clk`` in ``shift``. The flat timing
measures what the split left (run C9):

.. list-table::
   :header-rows: 1

   * - Boundary paths (``func``)
     - Setup at SS
     - Hold at FF
   * - Top into slices
     - +164.4 ps
     - +43.6 ps
   * - Slices out to the top
     - +109.9 ps
     - +45.4 ps

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each goes only
to reset synchronizers inside, and each asserts at once. No minimum pulse
width is stated for either. The chip brings the block up in this order:

#. Hold ``rst_n`` low with ``ref_clk`` running. Every ready and valid output
   is low from the moment ``rst_n`` falls, before any clock edge, and the PLL
   is held in reset, so ``clk_core``, ``axi_clk`` and ``core_clk`` stand still.
#. Release ``rst_n``. The reference domain leaves reset after two ``ref_clk``
   edges, and the PLL controller holds the PLL in reset for 16 more
   ``ref_clk`` cycles, then releases it and waits for ``lock``.
#. Once the synchronized lock is seen, the core domain waits 16 ``clk_core``
   cycles. Dispatch and the arbiters then leave reset, the slices one edge
   later, and the ready outputs rise.
#. The AXI slave leaves reset a few ``clk_axi`` edges after the core, provided
   ``axi_rst_n`` is high, and raises its ready outputs.

``axi_rst_n`` may be released before, with or after ``rst_n``, and the AXI
port opens after the later of the two. With the PLL model, which locks 20
reference cycles after its reset falls, the event, ingress and AXI ready
outputs rose 420 ns after both resets were released, in the four-state
simulation of the routed top. The lock time of the real PLL is not
stated. The chip may wait for the ready outputs, or read ``STATUS.pll_lock``
once the AXI port answers.

What each reset does at the ports is given in the interface specification
(section "Resets") and summarized here:

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports held (ready and valid low)
     - Clocks
     - Survives
   * - ``rst_n``
     - every data port and the AXI port, at once
     - ``core_clk`` stops at once, ``clk_core`` and ``axi_clk`` a reference
       cycle later
     - nothing
   * - ``axi_rst_n``
     - the AXI port, at once. An access in progress is dropped without a
       response
     - keep running
     - registers, data ports, lists, PLL
   * - ``CONTROL.soft_reset``
     - every data port, for 16 ``clk_core`` cycles
     - keep running
     - registers, AXI port, PLL
   * - relock, or loss of lock
     - every data port and the AXI port, until 16 ``clk_core`` cycles after
       lock returns
     - ``core_clk`` stops one cycle after the data ports close, ``clk_core``
       and ``axi_clk`` while the PLL is in reset
     - registers, ``PLL_CONFIG`` included

Every reset except ``axi_rst_n`` clears the lists of every process, the
commands in flight, the pending outputs and the slice counters. The payload
references of the lost lists are not returned, so the L2 buffer manager must
reclaim them itself after such a reset.

PLL programming and relock
--------------------------

The PLL starts from the reset value of ``PLL_CONFIG`` (0x0000_0111), which
sets ``fb_div`` to 17 and ``out_div`` to 1 (divide by 2). From the 100 MHz
reference that gives 850 MHz, 100 MHz x ``fb_div`` / 2\ :sup:`out_div` in the
PLL model. The block is constrained and signed off at this setting only, and
the range of settings that the PLL takes is not stated. The registers are
listed in the interface specification (section "Registers").

A new setting is applied as follows (interface specification, section
"Relock"):

#. Write the new ``fb_div`` and ``out_div`` to ``PLL_CONFIG`` (0x008). This
   alone does not change the PLL.
#. Write 1 to ``CONTROL.relock`` (0x004, bit 1). From this write on, the AXI
   slave takes no new address, and ``STATUS.relock_pending`` is 1.
#. Take the responses of that write and of every access before it. The
   relock then starts, or at once if ``axi_rst_n`` is asserted while it
   waits.
#. The data ports close for a cycle and ``core_clk`` stops. Once the PLL
   controller has seen that stop, it holds the PLL in reset for 16
   ``ref_clk`` cycles and waits for ``lock``. The core and AXI domains stay in reset until 16
   ``clk_core`` cycles after lock returns, and ``axi_clk`` stops meanwhile.
#. Wait for the AXI ready outputs to rise, then read ``STATUS.pll_lock``.

A relock loses what a reset of the core domain loses (see Resets), so the chip
should relock only while the block holds no list that is still needed. If the
PLL loses lock without a relock, the controller puts the core and AXI domains
into reset in the same way until lock returns.

Supply and IR drop
------------------

The macro has two supply pins, ``VDD`` and ``VSS``, each as 159 vertical M9
straps, 1.6 um wide, at a 5.4 um pitch and over the full height of the die.
The two rails alternate 2.7 um apart. The PLL shares ``VDD`` and ``VSS`` with
the core and has no supply pin of its own at the macro. The eight ``VDD`` and
seven ``VSS`` straps over the PLL are its dedicated straps. Each is cut at
the PLL's middle, so that its southern half serves the PLL's bars from the
south and its northern half from the north, and nothing else connects to
them inside the PLL's ring. Each of these straps is thus two pin shapes, and
the chip must feed both.

We analysed the static drop with ideal supplies at feed points laid out as
package bumps would be, and the chip must feed the M9 straps at least as
densely:

* Bumps of each rail stand on a 54 um grid, and the ``VSS`` grid is offset by
  half a pitch in both directions. The first ``VDD`` bump sits at
  (31.28, 27.0) um and the first ``VSS`` bump at (55.58, 54.0) um.
* Each bump feeds the three M9 straps of its rail under a 16 um pad. That
  makes 90 bumps and 270 feed points per rail. One ``VDD`` bump stands over
  the PLL and feeds three of its dedicated straps directly.
* The points follow the strap pitch, so they must be laid out again if the
  outline changes.

The specification allows 3% of 0.7 V static drop per rail, and 2% at the PLL
supply pins. We shared the 3% between the levels as 2.5% in the top mesh and
0.5% in a slice grid, because their drops add. The top's figure is the drop
from the feed points to the slices' supply pins, and the slice's is the drop
from those pins to its cells. What the chip has left per rail is the
specification's limit less the block's measured drop. The drop in the package
and the bumps is the chip's and is not part of these figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Specification
     - Top mesh
     - Slice grid
     - Block
     - Left to the chip
   * - ``VDD``
     - 3%
     - 2.136% (limit 2.5%)
     - 0.237% (limit 0.5%)
     - 2.373%
     - 0.627% (4.4 mV)
   * - ``VSS``
     - 3%
     - 2.226% (limit 2.5%)
     - 0.153% (limit 0.5%)
     - 2.379%
     - 0.621% (4.3 mV)
   * - ``VDD`` at the PLL pins
     - 2%
     - 0.35%
     -
     - 0.35%
     - 1.65%
   * - ``VSS`` at the PLL pins
     - 2%
     - 0.72%
     -
     - 0.72%
     - 1.28%

The slice's analysis ran at its own 47.2 mW from the workload run at TT. The
top's analysis of the ECO's top ran at 386.7 mW, with each slice at that
47.2 mW; the top before the ECO reads the same drops. The PLL rows are the
own check's (``make check_pll``).
Electromigration limits are not stated and were not checked.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k
runs first through chain k mod 2 of slice k / 2 (4,248 flops) and then
through its share of the top's registers. Every scan flop of both levels
lies on a chain, 74,375 in all. The scan flops have an inverted output only,
so some chains deliver the complement of what was shifted in. The scan shift
simulation of the routed netlists passed through every chain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - At ``scan_out``
   * - 0
     - 4,700
     - as shifted in
   * - 1 to 7
     - 4,696
     - as shifted in
   * - 8, 11, 15
     - 4,601
     - inverted
   * - 9, 10, 12, 13, 14
     - 4,600
     - as shifted in

One load of the longest chain takes 4,700 cycles, 47.0 us at 100 MHz. A
lock-up latch sits where a chain leaves a slice for the top, and where it
passes between the reference and core clock trees.

For test, ``scan_mode`` is held at 1 throughout. It selects ``scan_clk`` for
every register, the PLL reference pin included, bypasses the divider and
makes every domain reset follow ``rst_n`` alone, so that a capture sees the
functional logic. ``scan_en`` at 1 shifts the chains and at 0 captures.
``axi_clk`` and ``core_clk`` then forward the scan clock. The clock muxes are
not glitch-free, so ``scan_mode`` changes only with the clocks stopped.

The ``shift`` constraints assume this tester timing:

* every input, ``scan_en`` and the data ports included, changes 2 ns after
  the rising edge of the scan clock and is stable 5 ns before the next one,
* ``rst_n`` and ``axi_rst_n`` change and settle at 2 ns, because they also
  force the port handshakes through the bypassed synchronizers,
* every output is valid 5 ns before the next rising edge.

These times count from the scan clock at the block's registers, which the
hand-off constraints name as a register clock pin. That arrival is about
659 ps after the ``scan_clk`` pin at SS and 398 ps at FF (``make
clock_report``, the mean over the top's registers), and a tester that refers to the pin must shift its times by
it.

The reset synchronizer flops and the clock divider are not on the chains, and
the SRAMs have no memory test. No test patterns or fault coverage figures are
handed off.

Hand-off views
--------------

``make views`` writes the views of both levels of release 1.3 into
``build/views/``, the slice's from the routed slice and the top's from the
ECO's routed database. The chip needs those of ``harq_top``. The slice views
are handed off as well, because flat timing across the macro reads them. In
the table, L stands for ``harq_top`` or ``harq_slice``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners
   * - ``L.gds``
     - layout, with the kit's cells and (at the top) the slices kept as
       instances. The SRAMs and the PLL have no layout and stay empty black
       boxes, to be filled at the chip
     - one
   * - ``L.lef``
     - abstract with the signal pins, the supply pins (M9 at the top, M6 in
       the slice) and every routing layer of the level obstructed over its
       whole area
     - one
   * - ``L_ss.lib``, ``L_tt.lib``, ``L_ff.lib``
     - timing views, built from the layout tool's extraction, one corner a
       session
     - SS, TT, FF
   * - ``L.v``
     - routed netlist, with scan chains and clock trees
     - one
   * - ``L.ss.rcx.spef``, ``L.tt.rcx.spef``, ``L.ff.rcx.spef``
     - the extraction that the sign-off timed, made by the open-source
       extractor with the kit's rules and via resistances. The kit has one RC
       set, so the three files hold the same extraction, named by corner so
       that a multi-corner session reads one per corner
     - one RC set
   * - ``L.flow.spef``
     - the layout tool's extraction, from which the Liberty views were built
     - one RC set
   * - ``L.func.sdc``, ``L.shift.sdc``
     - stand-alone constraints that a plain timing session reads with nothing
       else. Port delays count from a named register clock pin whose clock
       arrival is near the mean of the clock's registers, resolved once over
       the three corners. Exceptions keep their reasons as comments. The
       top's define ``core_clk`` and carry the chip clock window on the data
       ports
     - SS, TT, FF
   * - ``core_pll/core_pll.lef``, ``core_pll/core_pll_ss.lib``,
       ``core_pll/core_pll_tt.lib``, ``core_pll/core_pll_ff.lib``
     - copies of the committed PLL views, which the project's PLL view script
       writes from the specification's figures
     - SS, TT, FF

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit conditions
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup
   * - TT
     - 0.7 V, 25 C
     - typical timing, power and IR drop
   * - FF
     - 0.77 V, 0 C
     - hold

Because ``clk_core`` and ``clk_axi`` start inside the block, the top's
Liberty views have no timing arcs on the data and AXI ports. They give every
port's capacitance and transition limit, and arcs only against ``ref_clk``
(``rst_n`` setup, ``scan_en`` setup and hold). The chip times the data and AXI
ports against the budgets of ``harq_top.func.sdc``, or flat from the netlists
and extractions of both levels with the slice and PLL views, as we do.

Two extractions of the same routed layout are handed off, and each figure
rests on one of them:

* The Liberty views of both levels, and the layout flow's own timing, rest on
  the layout tool's extraction (``L.flow.spef``).
* The sign-off's slack at each level (slice +69.0 ps setup at SS and +16.0 ps
  hold at FF, the ECO's top +10.5 ps and +7.6 ps) and our flat timing across both
  levels rest on the sign-off's extraction (``L.*.rcx.spef``). It reads
  about 13% less capacitance and 2% more resistance per net (medians), and
  the top's worst path about 9 ps slower (run F5, ``make
  compare_extraction``). Which of the two is nearer the silicon is not known.

The figures that apply to the macro as handed off are the flat ones, on the
sign-off's extraction (run C9):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +5.5 ps
     - +8.5 ps
   * - ``shift``
     - +1,529.9 ps
     - +8.5 ps

In run F5 the same flat timing read +35.7 ps of setup at SS on the layout
tool's extraction, against +23.6 ps on the sign-off's.

Estimates and limits of the sign-off
------------------------------------

These figures are estimates:

* All SRAM timing, in every view and every timing figure above. It comes from
  the kit's typical-only SRAM view (0.7 V, 25 C), used at every corner with a
  10% derate.
* Power and every IR figure. They use the specification's stated powers
  (5 mW per ``fakeram_256x128``, 3 mW per ``fakeram_256x64``, 4 mW for the
  PLL), and logic activity from a workload run without cell delays, so glitch
  power is left out.
* The PLL's timing, load limits and lock behaviour. Its views and model are
  written from the specification's figures, not from a PLL design.

The block's sign-off does not cover:

* the PLL's analog behaviour,
* the real SRAMs, since the kit's SRAM macros have abstract and timing views
  only,
* electromigration, signal integrity and crosstalk,
* DRC outside the 602 of the top's 3,010 windows that the sign-off drew, and
  markers of rules that stock ASAP7 blocks also break, which are not judged,
* antenna rules, which the kit does not have,
* test patterns and fault coverage.
