T13: a leaf buffer for the moved open register
==============================================

Run C4 failed one item at the ECO's top: the clock pin of ``north_open``
read 75.9 ps of transition at TT, above the limit of 60 ps. The ECO moves that
register from the released register beside which it is created to the middle
of its output gates in the north port strip, at (442.3, 332.6) um, and keeps
its leaf net. That leaf's buffer stands in the channel between ``u_slice1``
and ``u_slice2``, at (461.2, 233.8) um, so one wire of about 110 um ran from
it up the channel and along the strip to the register. The strip holds no
other register of the core tree, so no leaf lies nearer.

Keeping the register beside the released one leaves the same length of wire on
its output, between the register and its gates, and the gates then missed
setup (run T12). The register's launch, on the other hand, had room: the north
strip's output paths closed at +72.5 ps in C4's sign-off, and the worst paths
of the top start at the event inputs and do not pass it.

Fix
---

The ECO now gives a moved open register that lies more than 40 um from its
leaf buffer a clock buffer of its own, placed half way between the leaf's
buffer and the register and then legalized. ``south_open`` lies 30.7 um from
its leaf buffer and keeps its leaf net. The frozen check of the sign-off lists
the new buffer among the ECO's changes to the clock tree. Two ways of feeding
the buffer were tried, each rebuilt on C4's routed top.

* First (commit ``52c87f0``): a ``BUFx8_ASAP7_75t_L`` fed from the level of
  the tree above the old leaf, ``clknet_9_7__f_clock_trunk_5``, so that the
  register's arrival stayed where it was. It stood in the same channel at
  (458.2, 266.2) um. A partial sign-off of slack, frozen layout and clocks
  passed its slack and clock transition (below), and run C5 then signed the
  top off whole. C5 failed one goal of the ECO: 228 nets routed again, at most
  200. The level above carries the tree's non-default rule of double spacing,
  and routing it again among the routed nets moved 86 more of them than in
  C4 (161 routed nets changed, against 75).
* Second (commit ``4fed2c8``): the buffer hangs on the old leaf itself, which
  has no such rule and was routed again in C4 already, and is a
  ``BUFx8_ASAP7_75t_SL``, so that the added delay keeps the register within
  the port registers' skew of the mean arrival (at most 58.8 ps at SS). It
  stands at (458.2, 279.2) um. The ECO then routes 181 nets again (114 routed
  nets changed, 67 new), counted on the DEFs as the sign-off counts them, and
  its own timing is as in C4. Run C6 signs off the result.

Results
-------

The layout tool's figures use its own extraction. The sign-off's figures of
the first way come from the partial sign-off (``signoff run --only
slack,frozen,clocks``) and from C5, those of the second from C6.

.. list-table::
   :header-rows: 1

   * - Figure
     - C4
     - First way
     - Second way
   * - ``north_open`` clock transition at TT, layout tool
     - 75.2 ps
     - 45.1 ps
     - 34.2 ps
   * - ``north_open`` clock transition at TT, sign-off
     - 75.9 ps
     - 49.2 ps
     - 36.9 ps
   * - ``north_open`` clock arrival at SS, layout tool
     - 655.0 ps
     - 657.8 ps
     - 676.8 ps
   * - ``north_open`` clock arrival at SS, sign-off
     - 
     - 630.9 ps
     - 646.6 ps
   * - Port register skew at SS, sign-off (at most 58.8 ps)
     - 44.1 ps
     - 45.2 ps
     - 45.1 ps (``north_open``)
   * - ECO's own setup at SS and hold at FF, layout tool
     - +6.8 ps, +8.3 ps
     - +6.7 ps, +6.9 ps
     - +6.9 ps, +8.3 ps
   * - Sign-off setup at SS, ``func``
     - +0.9 ps
     - +1.3 ps
     - +0.6 ps
   * - Sign-off hold at FF, ``func``
     - +9.7 ps
     - +7.9 ps
     - +10.1 ps
   * - Nets routed again (at most 200)
     - 141
     - 228
     - 181

The worst setup path is still the event input into dispatch
(``event_timeout_id[2]`` to ``u_dispatch.entry_process[20]``), and the worst
hold path another event input. Neither passes the new buffer.
