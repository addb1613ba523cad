T12: the new top and the ECO on it, timing and PLL straps
=========================================================

The repaired RTL of run B2 was laid out again at both levels with the flow of
release 1.1, and the ECO ``eco1``, which forwards the core clock, was applied
to the new top. The slice closed at once (+54.3 ps setup, +17.3 ps hold in the
layout tool's timing). The top closed, but the ECO on it did not. All figures
below are ``func`` setup at SS in the layout tool's timing with its own
extraction, unless a row names the sign-off.

Cause
-----

The worst paths of the top run from the event inputs into dispatch, about
375 ps from pin to register. The ECO takes 15 ps more from every data port
for the chip's clock window. In the first build these paths closed at
+8.1 ps, and the ECO took them to -10.7 ps (-16.7 ps in a partial sign-off of
slack and frozen layout, hold +6.1 ps). The clock tree stage delays the
registers behind the event ports that are short of 30 ps, but the worst
registers had over 50 ps there, because its placement estimate reads the
routed wire from the pins about 40 ps short. So none of them was delayed.

Delaying the registers short of 60 ps fixed the top (+36.5 ps), and then
three faults of the ECO's script showed on the new layout:

* The ECO chose the core register nearest the event handshake pins whose
  clock comes straight from a trunk net, for the new register that opens the
  ports. That register now had a delay buffer, so the ECO chose one far away,
  and its gates missed setup by 45 ps.
* Repair had put a buffer between the relock request and the gate of its
  synchronizer, where the script expected a wire or an inverter, and it
  stopped.
* The open register's inverter drove the output gates next to the pins and
  the input gates further in on one net, through a slow buffer that repair
  added, and the output gates missed setup.

Fix
---

* ``useful_skew_slack`` is 60 ps (commit ``adce25f``).
* In the ECO (commit ``037dba7``), a new register takes the trunk clock ahead
  of a useful skew buffer, the search for the relock request passes buffers
  and inverters, each open register with its reset gate and inverter moves to
  the middle of its output gates, the input gates take their own copies of
  the open level through two inverters, and the inverter and repair's buffers
  are of the fastest flavour.

.. list-table::
   :header-rows: 1

   * - Build
     - Top
     - ECO
   * - Flow of release 1.1 on the repaired RTL
     - +8.1 ps
     - -10.7 ps (sign-off -16.7 ps)
   * - Registers short of 60 ps delayed
     - +36.5 ps
     - -44.7 ps
   * - And new registers on the trunk ahead of the delay buffers
     - +36.5 ps
     - +6.8 ps (output gates +4.9 ps)
   * - And the open logic moved to its output gates, input copies, fast cells
     - +36.5 ps
     - +6.8 ps (output gates +14.1 ps), sign-off +0.9 ps

In the last two rows the worst path of the ECO is an event input into
dispatch. The output gates' figures come from a timing session of our own on
the routed ECO, and the sign-off's figure from a partial run of slack and
frozen layout on the last build (hold +9.7 ps at FF), whose layout run C4
rebuilt from the commit.

The ECO added 66 cells (goal at most 80) and routed 141 nets again (goal at
most 200), and the frozen check passed on it: no cell of the routed top
moved, changed size or went. The setup margin that is left at SS is less than
a picosecond, so the next change to the top or the ECO must be judged by the
sign-off's slack before anything else.

Clock transition at the moved register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of run C4 then failed one check on the ECO's top: the
clock pin of ``north_open`` reads 75.9 ps of transition at TT (limit 60 ps),
in ``func`` and ``shift``. The register moved to its output gates and kept
its trunk net, whose wire now runs to it. Two changes were tried on the same
top after C4 and dropped, since neither holds setup:

* Leaving the register beside the trunk register nearest its output gates,
  with the input copies and fast cells kept: ``event_timeout_ready`` misses
  by 10.2 ps (timing session of our own; the ECO's own figure +6.6 ps).
* Moving it and clocking it through a ``BUFx4_ASAP7_75t_L`` beside the trunk
  register: the ECO's own figure is -1.3 ps.

This stays open, in ``signoff/pending`` with its reason.

Tried and dropped
~~~~~~~~~~~~~~~~~

* Keeping the ECO's window and gate delay as extra port delay in the top's
  own layout stages (60 ps on gated outputs, 40 ps on gated inputs, 15 ps on
  the other data ports). The top closed at +16.9 ps against these delays, but
  the ECO's gates were still late (-35.0 ps), since their paths start at the
  new register, which the top's layout does not see.
* A second delay buffer on registers still short after the first. The later
  clocks took hold from the event inputs, and the ECO's hold repair put delay
  cells back on the same paths (-11.5 ps).
* A stronger open inverter alone. Repair then added a slow buffer for the
  long wire, and the gates missed setup by 47 ps.

PLL straps
----------

The M9 straps over the PLL were made its own: the mesh's M8 stripes and
their vias left the PLL and its ring, and each strap over the PLL was cut at
its middle with its pin shapes (commit ``64281ab``). The router reported no
violation, and the PLL check passed on the ECO's top:

.. list-table::
   :header-rows: 1

   * - Drop at the PLL's pins
     - Mesh straps over the PLL (R1)
     - Dedicated straps
   * - ``VDD``
     - 0.27%
     - 0.35%
   * - ``VSS``
     - 0.42%
     - 0.72%

The straps take 0.33% (``VDD``) and 0.67% (``VSS``) of it and the mesh at the
tap the rest. The design note planned 0.5% for the straps, and ``VSS`` takes
more because no ``VSS`` bump stands over the PLL while a ``VDD`` bump does.
The sum stays well inside the 2% at the PLL's pins.
