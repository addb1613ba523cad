P1: first placement of both levels
==================================

The first netlists of both levels (slice 31,229 cells, top 21,936 cells at the
first synthesis) were taken through floorplan, scan swap, taps, grid, global
placement, scan stitch and placement. Figures are at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS / TNS (ps)
     - Hold (ps)
     - Cells
   * - Slice
     - 184.5 x 129.6
     - 53.2%
     - +49.5 / 0
     - +8.9
     - 33,107 and 3,634 taps
   * - Top
     - 841.8 x 339.1 (2.48:1)
     - 69.8% (slices as macros)
     - -228.7 / -1150
     - +25.8
     - 28,541 and 13,707 taps

The slice met timing at placement. Global routing of the slice used 19% of the
tracks with no overflow after its own repair, and its worst spots (121%) were
at the mouths of the bank channels.

The top's worst path ran from ``u_slice3/scan_out[1]`` to the ``scan_out[7]``
port, about 800 um across the die. The functional constraints gave the scan
ports half of the period outside, though the chains carry no data in
functional operation. ``event_nack_valid`` into the dispatch ready register
missed by 21.2 ps, on an AND, a majority gate and an AOI across the width of
the event pins.

Follow-up: the scan ports take no outside delay in functional mode (shift mode
keeps its budget), and the place stage now fails on an unconstrained endpoint,
which found the forwarded ``axi_clk``.
