Top clock tree: SRAM clock pins
===============================

The first tree of the top was built with the SRAM clock pins taken off clk_half, as is usual with a tree
builder that puts macros on a tree of their own. Each SRAM was then hung on the clk_half tree by a buffer
of its own beside its clock pin, fed first from the branch nearest to it and then from a separate branch
that left the gate output. Both ways clocked the SRAMs late, because their pins lie at the top of the
bank columns, 90 um above the gate and the registers in the band::

  SRAM clock pins (SS, late):  402.2 to 418.8 ps
  clk_half registers:          355.1 to 375.4 ps, mean 368.9
  clk_core registers:          341.4 to 349.6 ps, mean 344.3

The branch that fed the SRAMs also slowed the register leaves behind it by about 15 ps. Hold into the
SRAMs then needed about 130 ps of data delay at FF, and the repair after the tree added 5,486 hold
buffers.

With the SRAMs left on clk_half, the tree builder in use gave each SRAM a leaf buffer of its own on
branches shared with registers, and balanced those leaves with the register leaves. The SRAMs are therefore on the register tree, which is what the hang was
meant to achieve, and the flow keeps them connected.

The same run showed one shift-mode hold miss that the functional repair cannot see: core_rst_n into
the first stage of the core reset synchronizer, timed against clk_core with a minimum input delay of 0
in shift mode and cut in the functional mode. The clock tree hook now puts five buffers before that pin.

.. list-table::
   :header-rows: 1

   * - tree (placement parasitics)
     - SRAM clocks, SS
     - clk_half mean, SS
     - hold buffers
     - setup WNS, SS
     - hold WNS, FF
   * - SRAMs hung by own buffers
     - 402 to 419 ps
     - 368.9 ps
     - 5,486
     - +71.4 ps
     - +12.6 ps
   * - SRAMs kept on the tree
     - 368 to 375 ps
     - 367.0 ps
     - 3,846
     - +66.2 ps
     - +8.4 ps

Of the remaining hold buffers, about 2,600 sit in the strip above the lanes, on the condition buses.
The lane clocks its capture registers about 80 ps (FF) after its lclk pin, and the condition inputs may
change right at the port's clock edge, so each bit needs that delay at the top. Arrival spread between
clk_core and the divided clocks was 13.0 ps (SS) and 13.9 ps (FF) at the worst of 9,419 register pairs.
