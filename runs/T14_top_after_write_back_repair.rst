T14: the top and the ECO laid out again after the write-back repair
====================================================================

The write-back repair of commit ``cd5f632`` changes the slice's RTL, so both
levels and the ECO ``eco1`` were laid out again from the sources in the
working build, with the default eight layout threads. The slice came out at
+67.6 ps setup and +16.8 ps hold in the layout tool's own timing after its
last repair. The top and the ECO took four tries, each judged on the layout
tool's figures before the next. The tries and their commits:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Top before the ECO, setup / hold (ps)
     - ECO top, setup / hold (ps)
     - ECO's own repair
   * - 1 (``bb7fb26``)
     - none
     - 3.5 / 15.3
     - -14.8 / 10.0
     - 84 hold buffers, 63 cells resized, 386 nets routed again
   * - 2
     - routed repair keeps 35 ps of setup
     - 39.4 / 15.4
     - 4.8 / 5.3
     - 84 hold buffers, 63 cells resized
   * - 3 (``5982442``)
     - chip clock window in the top's constraints, routed repair keeps 30 ps
     - 25.0 / 12.0 (with the window)
     - -64.6 / 9.6
     - 11 cells from the design repair
   * - 4 (``933af9e``)
     - open registers ``SDFHx4_ASAP7_75t_SL``
     - 25.0 / 12.0
     - 17.6 / 8.8
     - 11 cells from the design repair

Causes
------

* Try 1. With the repaired slice's views the routed top read +42.9 ps setup
  but only +6.5 ps hold, with 22 ends under the hold margin of 15 ps. The
  repair on extracted wires, which ran with no setup margin, padded them with
  1,018 hold buffers and took setup down to +3.5 ps. The worst ends are the
  event inputs into dispatch, whose registers the useful skew delays, so that
  the same paths decide setup and hold. The ECO lengthens those paths with
  its port gates and times them with the 15 ps chip clock window, which left
  -14.8 ps. The window also takes 15 ps of hold from every data port, so the
  ECO had to pad 34 ends and resize 63 cells of the routed top, which its
  goals forbid.
* Try 2 kept setup in the routed repair, but the ECO still lost the window's
  15 ps of hold at the inputs.
* Try 3 lays the top out against the chip clock window from the start. The
  ECO's input paths then kept their setup and hold, but ``event_ack_ready``
  missed by 37.1 ps (our timing session on the ECO's database, SS). The open
  register ``north_open``, an ``SDFHx1_ASAP7_75t_R`` moved to its output
  gates, drove 8.8 fF through the wire back to its scan neighbour, and took
  137.7 ps from clock to output with a transition of 116.8 ps.
* Try 4 makes the open registers the stronger flop of the fastest flavour.

Try 4 in detail
---------------

The top before the ECO: routed +21.0 ps setup and +1.3 ps hold against the
window, +25.0 ps and +12.0 ps after the repair on extracted wires. The ECO:
+19.5 ps setup and +7.6 ps hold after its edits, +17.6 ps and +8.8 ps at the
end. On the DEFs, the ECO adds 61 cells, moves, removes and resizes none, and
routes 104 nets again (43 routed nets changed, 61 new).

A partial sign-off of the ECO top on that build, ``signoff run
signoff/harq_top_eco1.toml --only slack,clocks,goals,frozen -j 14`` with its
own output folder:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 308 s
   PASS  slack        45 of 45 items passed, 1233 s
   PASS  clocks       13 of 13 items passed, 1905 s
   ERROR goals        5 of 10 items passed, 0 s
   figures: period_ns=10 setup_slack_ns=0.010484 hold_slack_ns=0.007593

Func setup is +10.5 ps at SS and hold +7.6 ps at FF. The five ECO goals pass
(61 cells added, 104 nets routed again). The five other goals need the
die area and the bench figures, which a partial run does not measure. Run C7
signs off the result whole.
