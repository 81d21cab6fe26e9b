Top global routing: crosstalk buffers and layer capacity
========================================================

The first global route of the top ended with 1,566 overflow tracks on 1,458 gcell edges, nearly all of
them horizontal and in the band and the strip under the SRAMs between x = 350 and 440 um, with 19.4% of
the routing capacity used over the whole die. The timing repair that follows global routing then
buffered 14,245 nets with 16,670 buffers, 12,907 of the nets because they run over a lane or an SRAM,
and the incremental route after it left an overflow of 38,898 tracks.

The buffers guard against crosstalk, which no limit of the block asks for, so the router's setting for
them is turned off before global routing. That alone left the first route's 1,566 tracks.

Every east-west net of the block passes either through the band or over the SRAMs, because the lanes
block M1 to M5. About 680 nets cross x = 380 um below y = 24 um, and the cell density there is only 40
to 58%, so the overflow came from wires, not cells. M4 carried most of it (878 of the 1,566 edges, 38%
of its capacity used), while M5 to M7 were used to 6 to 26% with a quarter of each held back. The
global router now holds back 5% on M4 and M6 and 10% on M5 and M7, and keeps 25% on M2 and M3, where
pin access needs it.

.. list-table::
   :header-rows: 1

   * - global route
     - first route
     - after repairs
     - repair buffers
     - setup WNS, SS
     - hold WNS, FF
   * - platform reserves, crosstalk buffers
     - 1,566 tracks
     - 38,898 tracks
     - 16,670
     - not timed
     - not timed
   * - no crosstalk buffers, 25% on all layers
     - 1,566 tracks
     - 9 to 10 edges
     - 1
     - 
     - 
   * - no crosstalk buffers, upper layers 5 to 10%
     - 3 tracks
     - 2 edges
     - 2
     - +46.7 ps
     - +14.6 ps

Two or three single-track overflows stayed near the middle gap (x = 387 and 409 um) whatever the
reserves or the number of rounds (30 or 100). They were left to the detailed router, which closed
them. The repair after global routing also added about 1,080 hold buffers, most of them on scan links
whose clock arrivals moved by a few ps on the routed clock wires.
