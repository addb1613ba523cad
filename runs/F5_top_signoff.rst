F5: the top's grid vias, its port buffers and its sign-off
===========================================================

F5 is the build of commit ``6ee12f2``: the RTL frozen at ``073a321``, the
slice of F1 (the same GDS, by SHA-256), and the top of F4 with two changes to
its layout scripts. The whole sign-off run of the top was made on commit
``afb0698``, which differs from ``6ee12f2`` only in the pending list. One
build between F4 and F5, called G here, has the first change alone; a whole
sign-off run on it was stopped once its last failing item was known.

Grid vias
---------

The two DRC rules that F4 broke come from one place: the mesh's via stacks
from the M5 straps up to the M8 straps. Each stack was one via array the size
of the crossing, 0.12 um wide and 1.6 um tall, with cuts at the kit's via
rule pitch:

.. code-block:: text

   via6_7_120_1600_24_2_66_66   M6 metal 0.120 x 1.552 um, V6 cuts 34 nm apart

M6 runs east to west, so the metal's 1.55 um in the north-south direction is
its width, over the deck's 640 nm; and the V6 cuts stood 34 nm apart, against
45 nm. The stacks now keep to six rows of cuts at an 80 nm pitch (``-max_rows
6 -cut_pitch 0.08``): M6 is 0.456 um tall, no multiple of the 64 nm that the
deck also rejects, and the V6 and V7 cuts stand 48 nm apart. The slices'
M6 to M7 vias already kept 46 nm. The supply drop at the PLL did not move
(0.27% at VDD, 0.42% at VSS).

Build G, with this change alone, routed with a different placement and met
setup by +23.1 ps at the ECO, against +7.8 ps in F4. Two trials beside it
were not kept: a hold margin of 10 ps in place of 15 (+21.7 ps, hold
+12.2 ps) and a hold-free wire on the event inputs (+20.0 ps).

Port buffers
------------

The sign-off run on G passed DRC and setup and found one new miss:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: event_timeout_valid

Setup repair at placement takes out buffers where that gains, the port
buffers too. In F4 a hold buffer had stood in the port buffer's place on
``event_timeout_valid``; in G no hold buffer was needed there. Ten
``ingress_data`` inputs had lost theirs as well, but met hold buffers later.
The top's clock tree stage now puts a buffer back next to the pin of each
port that meets anything else, and keeps the wire between the two from
further repair, so that no later repair takes it out again. It puts 11 back,
``event_timeout_valid`` and ten ``ingress_data`` bits, and 524 ports have a
buffer. A trial that kept the wires of all 524 ports fixed lost 23 ps of
setup, since some port buffers stood 70 um from their pins and could no longer
be moved closer by a buffer before them (+12.2 ps flat at SS); it was not
kept.

Timing
------

From ``make check_flat_timing``, which reads both routed netlists, in ps:

.. list-table::
   :header-rows: 1

   * - Build, extraction
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF hold
   * - G, flow
     - +35.5
     - +17.0
     - +1,997.9
     - +41.0
     - +17.0
   * - G, sign-off
     - +26.6
     - +16.5
     - +2,010.2
     - +40.1
     - +16.5
   * - F5, flow
     - +35.7
     - +17.0
     - +1,855.5
     - +37.6
     - +17.0
   * - F5, sign-off
     - +23.6
     - +16.5
     - +1,865.7
     - +37.3
     - +16.5

The sign-off command's extraction reads the top's worst paths about 9 ps
slower than the flow's. An earlier version of this record put that down to via
resistance missing from the flow; it is not missing. Both extractions use the
kit's rules and the same via resistances (17.2 ohm on V1 to V3 down to 6.3 on
V8, which the flow's database carries from the kit's RC settings), and they
differ net by net: the sign-off's has a median 12.5% less capacitance and
1.6% more resistance at the top, 12.6% and 2.0% in the slice (``make
compare_extraction`` on F5's layout and sign-off output). The layout tool
extracting the slice again, from its database or taken over from its DEF as
the sign-off takes it, gives the flow's SPEF exactly (``make
extraction_probe``), so the two extraction engines differ. The flat
timing now reads the sign-off's extraction when ``FLAT_SPEF_DIR`` names the
sign-off's output, as ``make signoff`` does.

Sign-off
--------

A whole ``signoff run signoff/harq_top.toml --record -j 12`` on F5, from a
clean tree of commit ``afb0698`` with the slice's whole run of F1 beside it:

.. code-block:: text

   PASS  size         2 of 2 items passed        PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed      PASS  bench        12 of 12 items passed
   PASS  equiv        6 of 6 items passed        PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed        PASS  gatesim      16 of 16 items passed
   PASS  crossings    7 of 7 items passed        PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed        PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed        PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed      PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed        PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed        PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed      PASS  sdc          21 of 21 items passed
   PASS  power        3 of 3 items passed
   N/A   antenna      the kit has no antenna rules

The deck ran on 602 of the die's 3,010 windows, drawn by the command. The
worst paths in the sign-off's timing, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
   * - func, SS
     - +26.6
     - ``event_timeout_id[3]`` to ``u_dispatch.entry_process[21]``
     - +37.3
   * - func, FF
     - +154.8
     - ``event_timeout_valid`` to ``u_dispatch.older[35]``
     - +16.8
   * - shift, SS
     - +1,960.8
     - ``rst_n`` to ``ingress_ready``
     - +37.3
   * - shift, FF
     - +2,431.0
     - ``rst_n`` to ``ingress_ready``
     - +16.8

The run then finished with every remaining check passed:

.. code-block:: text

   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop is 2.14% at VDD (15.0 mV, in ``u_slice3``) and 2.21% at VSS
(15.5 mV, in ``u_slice5``), against 2.5%, with 386 mW over 270 supply points.
Our own supply-drop analysis of the PLL reads 0.80% at worst over the top's
grid, at 280 mW from the planned macro powers, and does not descend into the
slices.

The routing check runs the router's checker over the die in strips, once and
again at another tile size, and leaves out the markers at the strips' edges.
Its first pass found 0, 0, 1, 20, 52, 14 and 0 markers in its seven strips,
mostly line-end rules on M5, and its second pass 0, 0, 0, 5, 9, 0 and 0 at
other places; none remained.

With the slice's run of F1, on the same GDS, both levels are signed off.
