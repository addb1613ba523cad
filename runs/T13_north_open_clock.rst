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
leaf buffer a leaf buffer of its own (commit ``52c87f0``). The buffer is of
the tree's leaf kind, ``BUFx8_ASAP7_75t_L``, and is fed from the level of the
tree above the old leaf, ``clknet_9_7__f_clock_trunk_5``. It is placed half
way between that level's buffer and the register and then legalized, which
put it in the same channel at (458.2, 266.2) um. The register's arrival stays
where it was, because the buffer takes the place of the old leaf in the path.
``south_open`` lies 30.7 um from its leaf buffer and keeps its leaf net.
The frozen check of the sign-off lists the new buffer among the ECO's changes
to the clock tree.

Results
-------

The ECO was rebuilt on C4's routed top, and a partial sign-off of slack,
frozen layout and clocks ran on it (``signoff run --only
slack,frozen,clocks``). The layout tool's figures use its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - C4
     - T13
   * - ``north_open`` clock transition at TT, layout tool
     - 75.2 ps
     - 45.1 ps
   * - ``north_open`` clock transition at TT, sign-off
     - 75.9 ps
     - 49.2 ps
   * - ``north_open`` clock arrival at SS, layout tool
     - 655.0 ps
     - 657.8 ps
   * - Port register skew at SS, sign-off (at most 58.8 ps)
     - 44.1 ps
     - 45.2 ps
   * - ECO's own setup at SS and hold at FF, layout tool
     - +6.8 ps, +8.3 ps
     - +6.7 ps, +6.9 ps
   * - Sign-off setup at SS, ``func``
     - +0.9 ps
     - +1.3 ps
   * - Sign-off hold at FF, ``func``
     - +9.7 ps
     - +7.9 ps

The worst setup path is still the event input into dispatch
(``event_timeout_id[2]`` to ``u_dispatch.entry_process[20]``), and the worst
hold path another event input (``event_nack_size[6]`` to
``u_dispatch.entry_size[6]``). Neither passes the new buffer. The frozen check
failed on the new buffer until it was listed, and the clocks check passed all
its items but the pending row, which was then removed. Run C5 signs off the
result.
