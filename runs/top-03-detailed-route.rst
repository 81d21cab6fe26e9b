Top detailed routing: the M6 mesh over the lane pins
====================================================

The first detailed route stopped after five rounds with 88 violations, 55 of them M6 shorts to VSS
along y = 105.28 um, the north edge of the lanes, and 6 shorts each on M3 and M4 into the lanes'
obstructions. Extraction then refused the layout, with 69 faults, so the route gave no timing.

The lanes' condition pins lie on M5 at y = 105.11 to 105.30 um. The M6 mesh, with its first strap
1.5 um above the core edge and a pitch of 4.32 um, put a VSS strap at y = 105.04 to 105.32 straight
over those pins, and 62 of the 512 pins also lie under an M5 strap of the strip above the lanes. Those
pins could be reached neither from M6 nor along M5, so the router shorted the hold-buffer nets of the
condition buses into the strap. With the mesh offset at 2.4 um, every M6 strap pair lies at least
0.2 um clear of the lanes' north and south pin rows, and the route closed with no violation.

.. list-table::
   :header-rows: 1

   * - M6 offset
     - router violations
     - setup WNS, SS
     - hold WNS, FF
     - cells
     - cell area
   * - 1.5 um
     - 88
     - not extracted
     - not extracted
     - 
     - 
   * - 2.4 um
     - 0
     - +85.1 ps
     - +14.0 ps
     - 45,131
     - 6,698.6 um2

The figures are the stage report's, on parasitics extracted from the routed top, with each corner
timed in its own session and the lanes and SRAMs by their views. The SRAM views are typical only, so
every figure on an SRAM path is an estimate. Flat timing through the lanes was not run here.
