C7: make signoff of release 1.3 with the record, and C8: the ECO top alone
==========================================================================

C7 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``c8e4949``, with the locked limits beside the clone as CI has them, an empty
home folder, no build folder, the default eight layout threads and the tool
versions of ``tools/README.rst``. Against release 1.2 the commit carries the
write-back repair (``cd5f632``), the split_single bench runs, the top laid
out against the chip clock window with 30 ps of setup kept in its routed
repair, and the ECO's open registers as ``SDFHx4_ASAP7_75t_SL`` (run T14). It
started at 17:47 UTC on 2026-12-23. A CI rehearsal on another clone of the
same commit, with an empty home and CI=true, ran beside its first half hour
and passed 11 steps of 11 in 1,152 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, antenna, faults, record

The two tops' sign-offs ran side by side, as ``make signoff`` then did. At
about 18:32 the kernel killed the ECO top's run for lack of memory (its
process held 25 GB), with no verdict; nothing else ran on the machine then.
``make`` went on to the own checks and ended with exit status 2. Three own
checks failed. Two of them, the flat timing and the hand-off timing, failed
for want of the ECO top's sign-off output. The third failed on the layout:

.. code-block:: text

   core_clk on M4 at y 141.900 um, 3 stretches to x 0.084 um, 2 tracks of 0.048 um kept clear each side
   FAIL core_clk has neighbours on its cleared tracks: wire of axi_rst_n

The top laid out against the window routed ``axi_rst_n`` along the second M4
track below the place where the ECO puts the ``core_clk`` pin.

Figures of C7:

* Slice: setup +69.0 ps (SS), hold +16.0 ps (FF), IR drop 0.237%, 47.2 mW,
  coverage 100% of lines and 99.4% of branches, mutants 27 of 30 and 20 of
  20 in control logic (survivors 3, 6 and 17, those of run M1), die 24,874
  um2.
* Top before the ECO: setup +14.9 ps, hold +9.5 ps, IR drop 2.226%, 386.7 mW,
  coverage 99.8% and 98.3%, mutants 27 of 30 and 18 of 20 (survivors 0, 26,
  32, 106 and 111; run M3 proves 111 equal, and 106 lies in ``u_slice4``,
  which the split_single phase of this commit did not reach), DRC clean on
  602 of 3,010 windows.
* Own checks that ran whole: 365,339 cells as placed, 2.39% SLVT; PLL
  keep-out, straps and clock load pass, its pins drop 0.35% (VDD) and 0.72%
  (VSS); every scan chain shifts; the four-state simulation passes;
  ``core_clk`` slew 27.2 ps at TT (40.0 SS, 20.3 FF); the chip clock stand-in
  (20 buffers) lands +3.0, -4.5 and -9.4 ps from the reference at SS, TT and
  FF, with worst setup +1.1 ps (SS, ``event_ack_ready``) and hold +11.3 ps
  (FF).

After C7
--------

* ``b72e4a6``: the ECO routes again every net with a wire on the two M4
  tracks either side of the ``core_clk`` pin within 0.5 um of the edge, and
  obstructions of the layer's width keep the router off those tracks. Only
  ``axi_rst_n`` was there. The ECO then routes 105 nets again, the router
  ends with no violation, the ECO's timing is unchanged (+17.6 ps setup,
  +8.8 ps hold in the layout tool's timing) and the pin check passes. Two
  first tries with plain obstructions left two spacing violations between the
  pin and the obstructions.
* ``73e9160``: the split-before-whole phase of the top bench runs in all
  eight slices, so that it reaches the slice instance of mutant 106. Both
  tops' benches pass with it (256 rebuilt descriptors, none with a wrong
  redundancy version).
* ``0d6d733``: ``make signoff`` runs the three sign-offs one after the other.

C8
--

C8 is ``signoff run signoff/harq_top_eco1.toml --record -j 14`` alone, in the
development build of commit ``73e9160``, not a clean checkout. In that build
the slice's and the first top's DEFs are byte for byte those of C7, and the
ECO, its GDS and the views were rebuilt from the commit's files. A first try
at 20:37 was killed by the kernel at about 20:55 for lack of memory, while a
bench run of the top compiled beside it. The second try started at 21:22.

Figures of C8 that were in when this record was written: func setup +10.5 ps
at SS and hold +7.6 ps at FF, shift setup +1,625.1 ps and hold +8.5 ps;
mutants 27 of 30 and 19 of 20 in control logic (survivors 0, 26, 32 and 111;
106 is caught); DRC clean on the drawn windows; frozen layout, crossings, LVS,
power, electrical and parasitics pass.
Later in C8, IR drop, clocks, SDC, constrained and macros passed too. When
this record was last written, at 22:58 UTC, the routing check and the goals
had not ended, so C8 has no verdict here, and ``runs/signoff.csv`` still
holds C6's rows of the ECO top.
