F3 and F4: the top's last builds and its sign-off
=================================================

F4 is the build of commit ``d489643``: the RTL frozen at ``073a321``, the
slice of F1 and F2 (the same GDS, by SHA-256), and the top synthesized again
after two stale exceptions were dropped from its functional constraints. F3
is the build of commit ``24e96fb``, one step earlier. The whole sign-off run
of the top and the project's own checks were made on F4. Timing figures below
are from ``make check_flat_timing``, which reads both routed netlists with
their extracted parasitics.

Stale exceptions and the new synthesis
--------------------------------------

An early sign-off run of the top found two exceptions that match no path:

.. code-block:: text

   fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at
   constraints/harq_top.func.sdc:99, set_false_path at constraints/harq_top.func.sdc:100

They bounded paths from the reference domain to the port handshakes, which
since F1 are forced by reset synchronizers of their own. Without them,
synthesis gave 21,838 cells in place of 21,987, and the routed top missed
setup at SS by 8.2 ps (5 endpoints, TNS -16.9 ps):

.. code-block:: text

   event_ack_valid (in)                      765.0 1433.1   input external delay
   u_dispatch.older[17]$_DFFE_PP_/CLK                1751.6  (575.1 ps of clock)
                                                       -5.7  slack (VIOLATED)

The capturing registers sat 93 ps early on the tree, of which about 60 ps is
the 5% variation on 630 ps of clock. The routed ECO with a 15 ps setup margin
ended at -6.6 ps, and a trial with more repair rounds at -5.3 ps, since no
sizing wins back clock skew.

Useful skew
-----------

After the tree, each register behind the event ports with less than 30 ps of
setup at placement gets one delay buffer on its clock pin, where its launched
paths and its hold leave room for it. F3 asked for 60 ps of room and delayed
12 registers.

F3 met setup by +1.5 ps, but our PLL check found a foreign net in the ring:

.. code-block:: text

   FAIL keep_out   0 instances, 6 shapes of 1 other signal nets, 0 supply shapes below M8
                   signal nets: net8211

An output buffer's net ran a vertical M5 wire 32 nm inside the ring's gap
facing the PLL pins, which was open on every layer. The floorplan check had
passed, since it runs on the placed design. The gap is now open on M4 alone,
the layer of the PLL's pins. That build cleared the keep-out but missed setup
by 6.4 ps on a ``u_dispatch.older`` register that the room rule had left out.
With 40 ps of room, which still leaves the launched paths 13 ps beyond the
27 ps buffer, 78 registers were delayed (F4).

.. list-table::
   :header-rows: 1

   * - Build
     - func SS setup
     - TNS
     - func FF hold
     - shift SS hold
     - shift FF hold
     - PLL keep-out
   * - F2 (old synthesis)
     - +11.1
     - 0
     - +17.0
     - +40.7
     - +17.0
     - clear
   * - new synthesis
     - -8.2
     - -16.9
     - +17.0
     - +36.5
     - +17.0
     - not run
   * - useful skew, 60 ps of room (F3)
     - +1.5
     - 0
     - +17.0
     - +44.2
     - +17.0
     - 6 shapes of 1 net
   * - gap on M4 alone
     - -6.4
     - -11.4
     - +13.4
     - +33.5
     - +13.4
     - clear
   * - 40 ps of room (F4)
     - +2.8
     - 0
     - +17.0
     - +44.4
     - +17.0
     - clear

Figures are WNS in ps. A trial of F3 that delayed registers up to 60 ps of
setup at placement ended at +0.9 ps and was not kept. The top's functional
setup rests on a few ps at SS in every build, because the event ports leave
about 375 ps inside the block, as the requirements warn.

Sign-off
--------

A whole ``signoff run signoff/harq_top.toml --record`` on F4, from a clean
tree of commit ``d489643`` with the slice's whole run of F1 beside it, passed
the function and logic checks and most of the layout checks, and missed two
items:

.. code-block:: text

   PASS  bench        12 of 12 items passed      PASS  gatesim      16 of 16 items passed
   PASS  coverage     3 of 3 items passed        PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed        PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed        PASS  electrical   13 of 13 items passed
   PASS  grid         7 of 7 items passed        PASS  clocks       13 of 13 items passed
   PASS  power        3 of 3 items passed        PASS  corners      11 of 11 items passed
   FAIL  drc          3 of 5 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.006244 ns (at least 0), event_timeout_valid to
         u_dispatch.older[35]$_DFFE_PP_/D; 4 of 14269 endpoints miss, by 0.01158 ns in all

DRC failed on two rules of the deck, with no other class of error:

.. code-block:: text

   fail rule/M6.W.2: 2237 of 'Max. vertical width of M6 : 640nm' at (460.38, 147.38) ...
   fail rule/V6.S.1-2-3: 140783 of 'Min. spacing between V6 : 45nm' at (465.78, 152.09) ...
        (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

Both lie in the spine between the lower slice columns, in the top's power
grid between M6 and M7. They were found at the end of the session and are not
traced yet. The routing, IR, macro, level and goal checks were still running
when this record was written, so the run has no verdict line here.

Sign-off's extraction reads the setup path 9 ps slower than the flow's, on which
our flat timing gave +2.8 ps. The path also carries a 32 ps hold buffer on
``event_timeout_valid``, which the repair on the global routes added for the
input's hold at the fast corner (the routed ECO, as first written here, is
wrong: the buffer is in the database of the route stage). Both misses stand in ``signoff/pending`` with their figures.

The bench took 149 s and the mutants 1,018 s at 12 jobs. Mutants: 27 of 30
caught, and 16 of 20 in control logic. The top's coverage is 99.8% of lines
and 97.9% of branches over the eight runs.
