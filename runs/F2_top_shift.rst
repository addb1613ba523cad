F2: the top in both modes, and the project's own checks
=======================================================

F2 is ``make gds`` on commit ``a6e3238`` with the RTL of commit ``073a321``.
The slice is the one of F1, rebuilt from the same inputs to the same GDS
(identical SHA-256). The top was rebuilt three times on the way, and each step
below names the run that made its figures. Timing figures are from our own
flat timing script (``make check_flat_timing``), which reads both routed
netlists with their extracted parasitics, one mode and one corner a session.

Scan order and equivalence
--------------------------

F1 stitched each top chain as port, top share, slice chain. Sign-off's
equivalence check then found 16 slice ``scan_in`` pins fed by top flops where
the RTL ties them to the ports. The chains now run port, slice chain, lock-up
latch, top share, port. The first build ended the chain on a lock-up latch,
which launches on the falling edge:

.. code-block:: text

   The worst path runs from scan_lockup_16/CLK to scan_out[7], with slack -333.493.

The last top flop now drives its port through a buffer. A partial sign-off run
of that build passed equivalence (``PASS equiv 6 of 6``), and the pending row
was removed.

Shift mode at the top
---------------------

The first flat timing run of the routed top (before any fix below) met
``func`` at both corners but missed ``shift`` badly:

.. code-block:: text

   shift SS   setup WNS -1265.3   hold WNS -508.3
   shift FF   setup WNS  -706.9   hold WNS -336.1

The setup misses were the board resets reaching the reset-forced port
handshakes, with half of the scan period given on each side of the block. The
hold misses had three causes. In ``shift`` the scan clock reached the ref and
AXI registers at about 254 ps and the core registers at about 730 ps (SS).
``axi_clk`` was timed as data. Input ports were held against registers that
the flow's repair, with the functional constraints only, never saw.

The fixes, in the order they were tried:

* The scan clock input of the ref and AXI clock muxes passes 23 and 21 delay
  buffers, sized after the tree is built. Hold in ``shift`` went to -42 ps at
  SS, all of it at input ports and the ref reset synchronizer.
* A last ECO stage repairs hold with the ``shift`` constraints. With the
  layout tool's full repair, it slowed the event inputs by resizing cells that
  had slack in ``shift``. Functional setup fell to -73.6 ps. With plain hold
  buffers at a 5 ps margin, it still fell to -133.7 ps, because 415 buffers
  landed on event inputs that the functional mode needs fast.
* The tester drives every input 2 ns after the scan clock edge, and
  ``axi_clk`` is a generated clock in ``shift`` as in ``func``. The shift ECO
  then added 102 hold buffers, none on a functional input path.

.. list-table::
   :header-rows: 1

   * - Build
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF hold
   * - before
     - +3.3
     - +17.0
     - -1265.3
     - -508.3
     - -336.1
   * - delay buffers on the scan clock
     - +0.9
     - +17.0
     - +1808.8
     - -42.1
     - -23.0
   * - and the shift ECO, plain hold repair
     - -133.7
     - +17.0
     - +1607.1
     - +40.7
     - +17.0
   * - and the tester timing, F2
     - +11.1
     - +17.0
     - +1591.7
     - +40.7
     - +17.0

Figures are WNS in ps over the flat design. Hold at SS is +40.7 ps in both
modes and is not repeated for ``func``.

Register file at power-up
-------------------------

The four-state simulation of the routed top failed: the ports never opened,
and the PLL controls went unknown at 278 ns. The register file leaves reset
two core edges after the PLL clock starts, while the AXI request registers
take their reset only at the second ``clk_axi`` edge. For at least one core
cycle the register file acted on their power-up values. The RTL simulation
hid it, because an unknown ``if`` condition takes the ``else`` arm there.
Requests now count only once the core runs (commit ``073a321``), and the
four-state simulation passes at both levels.

The scan shift simulation of the top then hung at its first capture cycle.
The PLL's behavioural model looped at zero delay on divider settings made
unknown by the capture. The model now gives an unknown clock until they are
known again (commit ``4a3de6e``).

Own checks
----------

``make own_checks`` on F2, and ``make own_check_cases`` on the bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on F2
     - Bad input, rejected
   * - SLVT share
     - 3.66% of 359,396 cells
     - 66.7% SLVT netlist
   * - Flat timing
     - setup +11.1 ps (func SS), hold +17.0 ps (FF), both modes met
     - core clock with 300 ps more uncertainty
   * - PLL keep-out
     - no cell, no foreign wire below M8
     - a cell moved in, a wire across
   * - PLL clock load
     - 1.33 fF and 0.43 ps (SS), 1.44 fF (FF)
     - ten extra loads, 23.2 fF
   * - PLL supply drop
     - 0.27% (VDD), 0.42% (VSS); 0.80% worst on the grid
     - bumps west of 300 um removed, 7.6%
   * - Scan shift
     - slice 2 chains of 4,103; top 16 chains of 4,476 to 4,528; capture
       changes 84.9% of the flops between complementary loads
     - chains crossed or cut, capture loading reset values
   * - Four-state
     - no control output unknown after reset, both levels
     - ``egress_valid`` register without reset

The drop figures use 5 and 3 mW per SRAM, 4 mW for the PLL, the slice's cells
at the power of its sign-off run and the top's cells at default activity,
from the bump points of the top's sign-off configuration.

The clock report (``make clock_report``) gives, at SS in ``func``, a mean
insertion delay of 189.6 ps in the slice (25.3 ps spread) and 618.5 ps over
the top's 6,296 core registers, with the slice clock pins at 415.3 ps. The
top's port register groups spread by at most 27.7 ps (the scan ports) and
18.1 ps among the data ports (egress). In ``shift`` the scan clock reaches all
6,425 top registers, ref and AXI ones included, between 647.2 and 790.9 ps
(46.4 ps spread) at SS.
