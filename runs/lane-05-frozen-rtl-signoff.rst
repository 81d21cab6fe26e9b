Lane run 05: sign-off on the frozen RTL
=======================================

The lane was rebuilt from synthesis at commit 2355425, on the RTL frozen at
12197bf (marker stamp fix of 6f2694d and the assertion guards), and sign-off
ran in full in both modes with ``--record``. Every check passed. The verdict
still read FAIL, because the pending list held two rows from run 04 under
which nothing failed any more, and sign-off asks for such rows to be
removed::

   FAIL  gatesim   22 of 23 items passed: nothing fails under the pending row tea_lane:gatesim:*
   FAIL  mutants   2 of 3 items passed: nothing fails under the pending row tea_lane:mutants:all
   SIGNOFF FAIL tea_lane (not signed off): 24 passed; failed: mutants, gatesim

Both rows were removed after the run started. The gate-level runs now pass
from every start on both netlists, since the assertions wait for the reset
port, and the sharper testbench catches 27 of 30 mutants (90%) and 19 of 20
in control logic (95%).

==================  ===========  ===========
Figure              run 04       run 05
==================  ===========  ===========
setup (sign-off)    +40.6 ps     +39.2 ps
hold (sign-off)     +18.2 ps     +18.0 ps
synthesized cells   15,368       17,592
placed cells        17,831       19,758
die                 60.48 um     61.776 um wide
power               7.72 mW      7.56 mW
IR drop, VDD        0.104%       0.101%
IR drop, VSS        0.097%       0.102%
mutants, all        76.7%        90%
==================  ===========  ===========

The lane grew by about 2,200 cells at synthesis and by 1.3 um in width. The
marker fix adds one 48-bit compare and its registers, which accounts for a
few hundred cells; the rest was not traced before this record was written.
The top has not been rebuilt on this lane, so its views and outline are
those of run 04. The whole run was not repeated with the cleaned pending
list.
