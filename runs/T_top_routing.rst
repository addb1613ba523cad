T1 to T11: first routing of the top
===================================

The top went to GDS on the netlist of 15:01, with slice views from S3 to S5.
That netlist predates the ``egress_done`` connection, so those eight slice
inputs float in these layouts; the runs judged the floorplan, trees and
routing, not the function.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cause and fix
   * - T1 to T3
     - place, route
     - 
     - 
     - 
     - 136
     - 6,430 unconstrained endpoints, because the scan enable was left free
       without a delay; the flow now gives it one. 136 M5 end-of-line
       markers against straps at the slice edges; the grid keeps a 1 um halo
       around each slice.
   * - T4
     - CTS
     - -254
     - 
     - 
     - 
     - One tree call left the gated branches 100 to 170 ps late. A second
       call balances them; the top registers now sit at 652 to 673 ps.
   * - T6 to T9
     - ECO
     - down to -310
     - -45
     - 
     - 0
     - Slice pins moved at the tree overshot after routing and drew hold
       buffers, and setup repair used delay cells. The balance moved to
       global route, and delay cells serve hold alone.
   * - T10
     - GDS
     - -88.0 / -203
     - +18.2
     - 18 edges
     - 0
     - 
   * - T11
     - GDS
     - -180.9 / -670
     - +17.3
     - 9 edges
     - 0
     - 199,512 um2 at 70%, 768,852 um of wire. Seven misses from -22 to
       -181 ps on ``scan_out``, which had half a period outside in
       functional mode; two event inputs at -3.5 and -1.4 ps.

Follow-up: the scan ports take no outside delay in functional mode. The port
handshakes are forced from reset synchronizers of their own in the port
strips, which removes a two-cycle exception on the release from the west
column. After routing the top tree came out faster than estimated, so slice
registers lag the top registers by about 100 ps, and the AXI clock tree runs
about 300 ps later than the core clock's; neither is balanced yet. No
sign-off run, DRC or LVS was made on T11.
