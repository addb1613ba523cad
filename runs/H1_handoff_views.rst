H1: hand-off views timed on their own
======================================

H1 is ``make views`` and ``make check_handoff_timing`` at commit ``ad76c26``
on the routed layouts of run C2, whose netlists, DEF and GDS are those of
runs F1 and F5. It shows that the views in ``build/views`` time the same as
the sign-off without the sign-off installation.

Before this run the hand-off constraints were copies of ``constraints/``.
They source the sign-off's SDC helper and take each port delay from the mean
clock arrival of the session that reads them, so a chip-level session without
that installation stops at the ``source`` line, and one with it picks
reference pins from its own clock tree. The SPEF handed off was the layout
tool's, while the sign-off times its own extraction.

What changed
------------

* The parasitics handed off are the open extractor's, from the routed DEF with
  the kit's rules and via resistances. They equal the sign-off's SPEF of both
  levels byte for byte, but for the ``*DATE`` line (the top's 138,767,752
  bytes and the slice's 80,867,436). The kit has one RC set, so one extraction
  is written under the three corner names. The layout tool's extraction is
  handed off beside it as ``L.flow.spef``.
* The constraints are the project's, read once in a session with the three
  corners and that extraction loaded, and written again command by command:
  variables, port and pin collections and reference pins resolved, comments
  and exception reasons kept, and ``set_propagated_clock`` added. No file is
  sourced. The reference pins chosen over the three corners are:

  .. list-table::
     :header-rows: 1

     * - Level and mode
       - Clock
       - Reference pin
     * - ``harq_top`` func
       - ``clk_core``
       - ``u_free_arbiter.g_spine[3].head[31]$_DFFE_PP_/CLK``
     * - ``harq_top`` shift
       - ``scan_clk``
       - ``u_free_arbiter.g_spine[3].second[1]$_DFFE_PP_/CLK``
     * - ``harq_slice`` func and shift
       - ``clk_core``, ``scan_clk``
       - ``u_allocator.g_bank[0].bitmap[82]$_SDFFE_PP1P_/CLK``

  The sign-off times one corner a session and picks a pin for each, for
  example ``u_dispatch.dispatch_size[56]$_DFFE_PP_/CLK`` for the top at SS in
  ``func``, so the figures below differ by the distance of the two pins from
  the mean arrival.

Timing from the views alone
---------------------------

``make check_handoff_timing`` runs OpenSTA with no start-up file and reads
only the kit's libraries, the level's netlist, its ``rcx`` SPEF of the corner,
its SDC of the mode and, for the top, the slice's and the PLL's Liberty views
from ``build/views``. The sign-off's figures are those of run C2's
``report.json``. An excerpt of the comparison:

.. code-block:: text

   level       mode   corner check      views  sign-off    diff
   harq_slice  func   ss     setup       72.4      72.3    +0.1
   harq_slice  func   ff     hold        16.5      16.5    -0.0
   harq_slice  shift  ss     setup     4484.0    4483.8    +0.2
   harq_top    func   ff     setup      154.4     154.8    -0.4
   harq_top    func   ff     hold        16.8      16.8    +0.0
   harq_top    func   ss     setup       24.9      26.6    -1.7
   harq_top    func   ss     hold        37.3      37.3    +0.0
   harq_top    func   tt     setup      108.3     107.8    +0.5
   harq_top    shift  ss     setup     1960.8    1960.8    +0.0
   harq_top    shift  ff     hold        16.8      16.8    +0.0
   4 constraint files read, 24 figures compared, tolerance 5.0 ps
   PASS hand-off timing

All 24 figures (both levels, both modes, SS, TT and FF, setup and hold) lie
within 1.7 ps of the sign-off's. The largest difference is the top's setup at
SS in ``func``, where the hand-off constraints count the event ports from
another register than the sign-off's SS session. The slice's and the top's
hold figures agree to 0.1 ps. Each top session took about 90 s and 1.6 GB.

The check also fails if a constraint file of the views sources or reads any
other file. Its case, ``make check_handoff_timing_case``, removes the reference
pins from the slice's ``func`` constraints, so that the port delays count from
the ideal clock edge, and the check rejects it:

.. code-block:: text

   harq_slice  func   ss     hold      -118.4      45.1  -163.5
   FAIL harq_slice func ss hold: -118.4 ps against the sign-off's 45.1 ps, -163.5 ps

PLL views
---------

``make signoff`` now generates the PLL's LEF and Liberty again under
``build/pll`` and the top's configuration names both pairs under ``rebuilt``.
On the committed views the check passed (4 of 4 items). With the committed
SS Liberty's ``ref_clk`` capacitance raised from 1.10 to 1.32 fF and the LEF's
outline changed, it failed:

.. code-block:: text

   FAIL  rebuilt      2 of 4 items passed, 0 s
           fail pll/core_pll.lef: differs from build/pll/core_pll.lef
           fail pll/core_pll_ss.lib: 1 entries differ from build/pll/core_pll_ss.lib: core_pll/ref_clk/capacitance (1.3200 against 1.10)

Not run
-------

* The views were read by OpenSTA alone. No other vendor's timing tool is on
  this machine, so the constraints' portability beyond OpenSTA's SDC reading
  is not shown.
* The Liberty views of both levels are still built from the layout tool's
  extraction, so the top's own timing of the slices (through
  ``harq_slice_*.lib``) rests on it. Flat timing across both levels on the
  sign-off's extraction is the project's own check (``make
  check_flat_timing`` after ``make signoff``).
* The top's Liberty views carry no arcs on the data and AXI ports, whose
  clocks start inside the block; the chip times those ports from the
  constraints or flat.
