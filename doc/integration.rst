HARQ buffer manager integration notes
=====================================

The block is handed to chip integration as one hard macro, ``harq_top``, which
contains eight hardened ``harq_slice`` partitions and the ``core_pll``. It runs
on its own PLL at 850 MHz and takes a 100 MHz reference. Ports, formats,
registers and reset behaviour are specified in the interface specification
(*HARQ buffer manager interface*). These notes cover what the chip must provide
and respect around the macro.

Views
-----

``make views`` builds the hand-off views of both levels from the routed
databases. The chip needs those of ``harq_top``. The slice views are handed
off as well, because flat timing reads them.

.. list-table::
   :header-rows: 1

   * - View
     - Per level
     - Notes
   * - GDS
     - one
     - merged with the kit's cells and SRAMs, slices included at the top
   * - LEF
     - one
     - abstract with the pins, the obstructions and the supply pins
   * - Liberty
     - SS, TT and FF
     - written one corner a session, from constraints without driving cells
   * - Netlist
     - one
     - after routing, with scan and clock tree
   * - SPEF
     - one
     - extracted by the layout tool from the routed database with the kit's
       extraction rules and via resistances. The sign-off command's
       extraction of the same layout, rules and via resistances reads about
       13% less capacitance and 2% more resistance per net (medians) and the
       top's worst path about 9 ps slower (run F5, ``make
       compare_extraction``); its SPEF, under ``build/signoff`` after ``make
       signoff``, is the one the sign-off timed
   * - SDC
     - ``func`` and ``shift``
     - the constraints that the block was closed with

The SRAM timing in every view comes from the kit's typical-only SRAM model with
a 10% derate, so figures that depend on it are estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Clock
     - Outside budget (``func``)
   * - North
     - ``event_ack_*``, ``event_nack_*``, ``event_timeout_*``
     - ``clk_core``
     - 765 ps in, 765 ps out
   * - North
     - ``ingress_valid``, ``ingress_ready``, ``ingress_data[139:0]``
     - ``clk_core``
     - 530 ps
   * - South
     - ``egress_valid``, ``egress_ready``, ``egress_data[139:0]``,
       ``egress_last``
     - ``clk_core``
     - 530 ps
   * - South
     - ``free_valid``, ``free_ready``, ``free_data[63:0]``
     - ``clk_core``
     - 590 ps
   * - West
     - ``s_axi_*``
     - ``axi_clk`` at its pin
     - 940 ps
   * - West
     - ``ref_clk``, ``axi_clk`` (output), ``rst_n``, ``axi_rst_n``
     -
     - asynchronous
   * - West
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - ``scan_clk``
     - 5 ns in ``shift``, see Scan

The budget is the share of the 1176 ps cycle that the chip's logic may use
outside the pin, as input or output delay. It counts from the mean clock
arrival at the block's port registers, except for the AXI ports, which count
from ``axi_clk`` at its pin. The block was closed with a ``BUFx4_ASAP7_75t_R``
driving each input and 10 fF on each output.

The north and south pins sit near the middle of their edges, above and below
the die centre. On the west edge the AXI ports stand above the PLL, and the
clocks, resets and test ports below it. The event budget leaves the block only 376 ps from pin to
register, so the chip must bring the event channels to the north edge
without a register of its own on them.

Clocks and resets
-----------------

* ``ref_clk`` must be a free-running 100 MHz reference. The PLL multiplies it to
  850 MHz with the reset configuration, and ``clk_core`` never leaves the block.
  The 35 ps of setup uncertainty include 15 ps of PLL jitter.
* ``axi_clk`` is an output, ``clk_core`` divided by two (425 MHz). The AXI
  master must run on it, with its registers timed against ``axi_clk`` at the
  pin.
* ``scan_clk`` (100 MHz) is needed only in test. ``scan_mode`` must be held at 0
  in operation and at 1 for the whole test. ``scan_en`` is 0 in operation.
* ``rst_n`` and ``axi_rst_n`` are asynchronous and active low. They are
  synchronized inside and need no clock while asserted.
* After ``rst_n`` rises, the PLL locks and the core and AXI domains leave reset
  16 ``clk_core`` cycles later. Until then every ready and valid output is low.
  With the PLL model this takes about 0.4 us. The chip may poll
  ``STATUS.pll_lock`` or wait for the ready outputs.

PLL keep-out and supply
-----------------------

The PLL stands at the west end of the spine, 40 x 40 um, with an 8 um ring
around it. Inside the macro nothing but the PLL's own pin nets uses M1 to M7
over the PLL and its ring, and only power straps cross it on M8 and M9. The
macro uses every layer up to M9 over its whole area, so the chip routes no
wire across it.

The PLL shares ``VDD`` and ``VSS`` with the core. Inside the macro the M9
straps of the mesh continue over the PLL and feed its M8 supply bars, and the
mesh was analysed with feed points over the west column. The chip must feed
the macro's M9 mesh there as well as over the rest of the die.

Power and IR
------------

The block's static drop was budgeted as 3% of 0.7 V per rail, 0.5% inside a
slice and 2.5% in the top mesh, and 2% at the PLL supply pins. The top was
analysed with feed points spread as package bumps would be, so the chip's bump
pattern over the macro must be at least as dense as those points. The drop in
the package and the bumps is the chip's and is not part of these figures.

Power for IR analysis is 5 mW per ``fakeram_256x128``, 3 mW per
``fakeram_256x64`` and 4 mW for the PLL, with the logic from the workload
simulation. The planned total is about 250 mW (estimate), about 350 mA per rail
at 0.7 V. The measured figures are given with the run records.

Scan
----

The block has sixteen chains, ``scan_in[k]`` to ``scan_out[k]``, each through
one slice chain and then a share of the top's registers. In run F5 they hold
4,476 to 4,529 flops, so one load takes about 45 us at 100 MHz. Every register
is shifted on ``scan_clk`` with ``scan_mode`` at 1 and ``scan_en`` at 1. The
scan flops have an inverted output only, so chains 1 to 7 leave a bit
inverted and the others do not.

In ``shift`` the block is timed for a tester that changes every input,
``scan_en`` and the resets included, 2 ns after the rising edge of
``scan_clk``. The data inputs must be stable 5 ns before the next edge, the
resets by 2 ns, and the outputs are valid 5 ns before it. ``axi_clk``
forwards the scan clock in ``shift``.

The reset synchronizer flops and the clock divider are not in the chains, and
the SRAMs have no memory test. No test patterns or fault coverage figures are
handed off.

What is not signed off
----------------------

The sign-off status of each level is given in the README and the run records,
together with every miss that stands open. Views handed off before both levels
pass carry those misses. Beyond that, these are not covered by the block's
sign-off:

* the PLL's analog behaviour, since its LEF, Liberty and model are written from
  its figures,
* SRAM timing beyond the kit's typical model with its derate,
* electromigration, signal integrity and crosstalk,
* DRC beyond the kit's own deck for ASAP7,
* test patterns and fault coverage.
