Top run 18: spare groups in every gap of the centre
===================================================

On the routed top of release 1.2 (3605d13, the same layouts as the release),
every logic cell of the south band has a spare of each kind within 16.6 um,
but the centre is covered in three of its five gaps between SRAM columns:
west of ``u_bank0_lo``, between ``u_bank2_hi`` and ``u_bank3_lo``, and east of
``u_bank3_hi``. The gaps are 19.3 um wide, less than the 28.8 um pitch, and the
placement script moves a grid point at most a quarter pitch (7.2 um) along its
row, so the points over the first and second SRAM pairs found no room. Centre
cells in the other two gaps are up to 59.8 um from a spare.

The distances were measured from each logic cell's origin to the nearest
spare of each kind, on the final DEFs, with a short script that was not
committed. The 2,182 cells in the rows above the lanes (port buffers and the
cond buses' hold buffers) lie in the pin rows, which spares keep clear of,
and are up to 92.6 um from one.

The trial
---------

The nudge was raised to half a pitch (14.4 um) in a scratch copy of
``flow/common/place_spares.tcl``, and the lane, the top and the ECO were
rebuilt from a clean folder at 6 threads (``make lane-final lane-abstract``,
``make top-final eco-synth top-eco``). The lane did not change (its DEF is the
release's, byte for byte), since every lane group fits at its grid point.

=============================================  ===================  ===================
figure, flow's own reports                     release 1.2 base     nudge of half a pitch
=============================================  ===================  ===================
spare groups at the top                        79                   115
centre columns of 9 groups                     3                    7 (two in each middle gap)
every kind within, centre                      59.8 um              15.9 um
every kind within, band                        16.6 um              16.6 um
hold buffers at the top                        2,605                2,759
of which at SRAM pins                          553                  771
clk_core setup at SS / hold at FF              +106.7 / +17.3 ps    +103.1 / +17.5 ps
global-route overflow                          1                    2
ECO nets added / rerouted                      11 / 23              11 / 23
=============================================  ===================  ===================

The centre came within 16 um of a spare of each kind, but the top took 154
more hold buffers than release 1.1's 2,606 allow, most of them at the SRAM
pins. Each SRAM pair has its pins on its outer edges (the low SRAM as drawn,
the high one mirrored), so every gap has SRAM pins on both sides, and the new
groups stand there among the write data registers and their hold buffers. No
path report was read to confirm it. The change was not taken, and the release keeps the quarter-pitch
nudge. Groups placed in each gap away from the SRAMs' pin edges were not
tried, and neither was sign-off of this build.
