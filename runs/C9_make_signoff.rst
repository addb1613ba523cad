C9: make signoff of release 1.3 with the record
===============================================

C9 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``3c35297``, with the locked limits beside the clone as CI has them, an empty
home folder, no build folder, the default eight layout threads, 14 sign-off
jobs and the tool versions of ``tools/README.rst``. The commit's sources are
those of ``73e9160`` (the write-back repair of ``cd5f632``, the ECO's track
clearing beside ``core_clk`` of ``b72e4a6`` and the split-before-whole phase in
all eight slices), and its Makefile runs the three sign-offs one after the
other (``0d6d733``). Nothing else ran on the machine. It started at 23:32 UTC
on 2026-12-23 and ended at 02:53 UTC on 2026-12-24 with exit status 0, 3 h 21
min in all: the build from the RTL to the views 10 min, the slice's sign-off
9 min, the top's before the ECO 85 min, the ECO top's 89 min and the own
checks 8 min.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS harq_top_eco1: 31 passed; not applicable: antenna, faults, record

The checks of the ECO's top, in the order in which they ended, from its log:

.. code-block:: text

   PASS lock; PASS rebuilt; PASS size; PASS structure; PASS design; PASS equiv;
   PASS rtl; PASS bench; PASS gatesim; N/A antenna; PASS crossings;
   PASS coverage; PASS frozen; PASS mutants; PASS lvs; PASS power;
   PASS electrical; PASS parasitics; PASS slack; PASS corners; PASS placement;
   PASS drc; PASS grid; PASS constrained; PASS exceptions; PASS clocks;
   PASS sdc; PASS ir; PASS macros; PASS routing; PASS levels; PASS goals;
   N/A faults; N/A record

``record`` is not applicable because ``--record`` writes the figures to
``runs/signoff.csv`` rather than comparing them; the run wrote 18 figures of
the slice and 17 of each top. No release bars were applied.

Figures
-------

Timing is at SS for setup and at FF for hold, on the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``harq_slice``
     - ``harq_top``
     - ``harq_top_eco1``
   * - ``func`` setup
     - +69.0 ps
     - +14.9 ps
     - +10.5 ps, ``event_timeout_valid`` to ``u_dispatch.older[51]``
   * - ``func`` hold
     - +16.0 ps
     - +9.5 ps
     - +7.6 ps, ``event_nack_size[2]`` to ``u_dispatch.entry_size[20]``
   * - ``shift`` setup and hold
     - +4,480.5 ps, +16.0 ps
     - +1,651.6 ps, +17.0 ps
     - +1,625.1 ps, +8.5 ps
   * - Clock transition at TT, port skew of ``clk_core`` at SS
     - within 60 ps
     - within 60 ps
     - 24.5 ps; 35.4 ps (at most 58.8)
   * - IR drop, ``VDD`` and ``VSS``
     - 0.237% and 0.153%
     - 2.136% and 2.226%
     - 2.136% and 2.226%
   * - Power at TT
     - 47.2 mW
     - 386.7 mW
     - 386.7 mW
   * - Coverage, lines and branches
     - 100% and 99.4%
     - 99.8% and 98.3%
     - 100% and 99.0%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - DRC
     - no judged marker on 54 of 266 windows
     - no judged marker on 602 of 3,010 windows
     - no judged marker on 602 of 3,010 windows
   * - Die
     - 24,874 um2
     - 295,026 um2
     - 295,026 um2

Surviving mutants: slice 3, 6 and 17 (those of run M1); both tops 0, 26 and 32
of the sample, and 111 in control logic, which run M3 proves equal to the
design from reset. The split-before-whole phase in all eight slices now
catches mutant 106 in both tops.

The ECO's goals: 0 cells moved, removed or resized, 61 added (at most 80) and
105 nets routed again (at most 200); the frozen layout kept the routed top's
placement, outline, pins, pin order and clock tree.

Global routing left no gcell edge short of tracks at either level. A few
edges stand over the router's adjusted capacity with tracks free (one at the
slice, three at the top), and detailed routing ended with no violation at
every level. The ECO's own log reads +17.6 ps of setup and +8.8 ps of hold in
the layout tool's timing, and 99 nets routed again by its router.

Own checks
----------

``make own_checks`` on the release build, with the flat timing reading the
sign-off's extraction, passed every check:

.. code-block:: text

   cells 365339, SLVT 8740, share 2.39% (limit 35%)
   flat func ss: setup WNS 5.5 ps, TNS 0.0 ps; hold WNS 24.3 ps, TNS 0.0 ps
   flat func ff: setup WNS 146.4 ps, TNS 0.0 ps; hold WNS 8.5 ps, TNS 0.0 ps
   flat shift ss: setup WNS 1529.9 ps, TNS 0.0 ps; hold WNS 24.3 ps, TNS 0.0 ps
   flat shift ff: setup WNS 2236.4 ps, TNS 0.0 ps; hold WNS 8.5 ps, TNS 0.0 ps
   PLL checks: all passed
   PASS scan shift
   PASS four-state
   4 constraint files read, 24 figures compared, tolerance 5.0 ps
   PASS hand-off timing
   PASS chip clock ss / tt / ff
   PASS core_clk: its cleared tracks are empty

* Flat timing: the worst setup path runs from the north reset synchronizer's
  second stage through the ready gate to the output ``event_ack_ready``
  (+5.5 ps at SS, against the ECO top's +51.9 ps in sign-off, whose
  reference differs); the next, +9.8 ps, from ``event_timeout_valid`` to
  ``u_dispatch.older[51]``. The worst hold path is ``event_nack_size[2]`` to
  ``u_dispatch.entry_size[20]`` (+8.5 ps at FF). Boundary paths in ``func``:
  into the slices +164.4 ps setup (SS) and +43.6 ps hold (FF), out of the
  slices +109.9 ps and +45.4 ps.
* Hand-off views: the 24 figures of a plain timing session on the views alone
  lie within 1.1 ps of the sign-off's (largest: slice ``func`` setup at SS,
  +67.9 against +69.0 ps; the top's ``func`` hold at FF reads +8.4 against
  +7.6 ps).
* Cells: 365,339 as placed (top 41,435 and eight slices of 40,488), 2.39%
  SLVT.
* PLL: keep-out clean; 30 M9 strap halves, none across the keep-out;
  ``clk_out`` 1.34 fF and 0.43 ps at SS; drop at its pins 0.35% (``VDD``) and
  0.72% (``VSS``).
* Scan: every flop on a chain; the slice's 2 chains of 4,248 flops and the
  top's 16 chains of 4,600 to 4,700 shift with their data intact, and capture
  changes 87.0% and 84.1% of the flops between complementary loads.
* Four-state: no unknown control output after reset at either level.
* ``core_clk``: slew 27.2 ps at TT (40.0 at SS, 20.3 at FF); high and low
  563.8 and 551.3 ps at SS.
* Chip clock stand-in, 20 x ``BUFx4_ASAP7_75t_SL``: offsets +3.0, -4.5 and
  -9.4 ps at SS, TT and FF; worst setup +1.1 ps (SS, ``event_ack_ready``),
  hold +11.3 ps (FF).
* Pin tracks: ``core_clk`` on M4 at y 141.900 um, the two tracks either side
  empty.

Bad cases
---------

``make own_check_cases`` on C9's build afterwards, from 02:55 to 03:01 UTC,
ended with exit status 0: every own check rejected its bad input.

.. code-block:: text

   SLVT SHARE FAIL
   FAIL flat timing func ss
   FAIL unannotated nets, first: axi_rst_n ...
   FAIL slew at core_clk above 60 ps
   FAIL keep_out / straps / clk_out ss / clk_out ff  (damaged layout)
   FAIL drop VDD 54.58 mV (7.80%) / drop VSS 60.95 mV (8.71%)  (far feed points)
   PASS the scan shift check rejected the swap, cut and reset cases of harq_slice
   PASS the scan shift check rejected the swap case of harq_top
   PASS the four-state check rejected a register without reset
   FAIL harq_slice func ss hold: -103.9 ps against the sign-off's 43.5 ps
   FAIL chip clock ss / tt / ff: chain outside the window
   FAIL axi_clk has neighbours on its cleared tracks: pin axi_rst_n, wire of axi_rst_n

Floorplan check
---------------

``make harq_slice_check_floorplan`` and ``make harq_top_check_floorplan`` on
C9's placed levels afterwards both passed:

.. code-block:: text

   harq_slice: utilization 53.8% of the core, target 53.0%; pin channels widest 11.95 um;
               signals on M2-M6; 2 chains of 4248 4248 flops
   harq_top:   channels widest 11.66 um; strips north 11.88 um, south 11.88 um;
               lane 11.82 um east of the PLL ring; outline 859.0 x 343.4 um, 2.50:1;
               no cell or wire below M8 in the PLL or its ring; signals on M2-M7

Against earlier runs
--------------------

Every figure that C9 shares with C7 (the slice and the top before the ECO,
and the own checks that ran whole in C7) is equal to C7's, and the ECO top's
timing, mutants and goals equal those that C8 reported before it stopped.
C7's and C8's builds were on a machine that has since been replaced, so their
netlists and DEFs were not compared with C9's byte for byte.

Not run here
------------

* The sign-off's release bars (``SIGNOFF_FLAGS=--release``): no release run
  of 1.3 was made.

CI ran on ``3c35297`` when it landed and passed in 1,104 s. A rehearsal on a
clean clone of ``fb991f8``, which adds C9's records, with an empty home and
CI=true, passed 11 steps of 11 in 1,133 s (03:04 to 03:23 UTC).
