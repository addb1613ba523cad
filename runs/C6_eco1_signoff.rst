C6: the ECO top signed off
==========================

C6 is the sign-off of the ECO top after the second way of run T13, in which
``north_open``'s own clock buffer hangs on its old leaf. It ran on run C5's
clone, brought to commit ``4fed2c8`` by a pull, with the same locked limits,
empty home folder and build. The build targets of ``make signoff`` rebuilt
what the commit changes, the ECO's two stages, its GDS, pictures and views
(214 s), and the netlists and DEF of the slice and of the top before the ECO
stayed those of runs C4 and C5. Then ``signoff run
signoff/harq_top_eco1.toml --record -j 14`` ran alone, followed by ``make
own_checks`` with the flat timing on the sign-off's extraction. The ECO top's
sign-off of C5 was moved aside first. The slice's sign-off of C5, which the
ECO top's ``levels`` check and the own checks read, is the slice's sign-off
of this release.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS harq_top_eco1: 31 passed; not applicable: antenna, faults, record

The run took 4,540 s. Its longest checks:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3368 s
   PASS  sdc          21 of 21 items passed, 4124 s

Figures, from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top handed off (ECO)
   * - Setup at SS (``func``)
     - +0.6 ps, ``event_timeout_id[2]`` to ``u_dispatch.entry_process[20]``
   * - Hold at FF (``func``)
     - +10.1 ps, ``event_nack_size[6]`` to ``u_dispatch.entry_size[6]``
   * - Setup at SS (``shift``)
     - +1,869.0 ps
   * - Clock transition at TT
     - 36.9 ps at ``north_open`` (at most 60)
   * - Port register skew at SS
     - 45.1 ps at ``north_open`` (at most 58.8)
   * - Static IR drop
     - 2.135% at ``VDD``, 2.225% at ``VSS`` (at most 2.5%)
   * - Power
     - 386.9 mW
   * - Coverage, lines and branches
     - 100%, 99.0%
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
   * - DRC windows drawn, markers
     - 602 of 3,010, none
   * - Placed cells
     - 42,422
   * - ECO's goals
     - 0 cells moved, removed or resized; 67 added (at most 80); 181 nets
       routed again (at most 200)

The frozen check passed with the new buffer in its list. The setup margin of
the top handed off is 0.6 ps at SS, on the event inputs into dispatch, whose
paths the ECO does not touch; it moved by a few tenths of a picosecond with
each rebuild of the ECO (+0.9 ps in C4, +1.3 ps in C5).

Own checks
----------

``make own_checks`` passed (exit status 0):

.. code-block:: text

   cells 373014, SLVT 8317, share 2.23% (limit 35%)
   flat func ss: setup WNS 0.9 ps, TNS 0.0 ps; hold WNS 21.3 ps, TNS 0.0 ps
   flat func ff: setup WNS 147.7 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps
   flat shift ss: setup WNS 1765.8 ps, TNS 0.0 ps; hold WNS 36.9 ps, TNS 0.0 ps
   flat shift ff: setup WNS 2299.4 ps, TNS 0.0 ps; hold WNS 16.4 ps, TNS 0.0 ps
   PASS straps           30 M9 straps on 4 supply bars through 30 vias, 0 passing across the keep-out, 0 other supply shapes in it
   PASS drop VDD         2.47 mV (0.35%) at the PLL pins, at most 14.0 mV (2%)
   PASS drop VSS         5.06 mV (0.72%) at the PLL pins, at most 14.0 mV (2%)
   PASS scan shift       slice 2 chains of 4,248 flops, top 16 chains of 4,633 to 4,667
   PASS four-state
   PASS hand-off timing  24 figures compared, largest difference 0.7 ps (slice func FF setup)
   PASS chip clock ss, tt, ff   22 x BUFx4_ASAP7_75t_SL, offsets +13.1, +4.3, -1.1 ps; worst setup 11.3 ps (SS), hold 23.8 ps (FF)
   PASS core_clk: its cleared tracks are empty

``core_clk`` reads 26.7 ps of transition at TT at its pin (39.5 at SS, 19.9 at
FF), as in C4.

Not run or not judged
---------------------

* No release run with the sign-off's release bars was made for release 1.2.
* The top before the ECO was not signed off again in C5 or C6; its layout is
  byte for byte that of C4, which passed.
* ``make own_check_cases`` was not run on this build.
* DRC is judged on the sign-off's draw of windows; windows that no draw took
  were not checked.
* SRAM timing rests on the kit's typical-only view and SRAM power on the
  stated figures, as the sign-off notes.
