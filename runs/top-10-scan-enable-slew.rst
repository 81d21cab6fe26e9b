Top run 10: slew on the scan enable tree
========================================

Top run 09 left one failing check: sign-off's electrical check read 16 SE pins of the west long
link stage at 344 ps at SS against their 320 ps limit, in both modes. The routed repair had read
248 ps at the same pins and left them.

Cause
-----

Extraction was suspected first, since sign-off extracts the routed database itself. It was not the
cause. Sign-off's SPEF and the flow's give the net behind ``rebuffer1214`` nearly the same wire
(4.73 against 4.64 kohm of segments, 28.6 against 30.2 fF), and the timer of sign-off reads 350 ps
at the worst pin on the flow's own SPEF. Giving the flow's extraction the platform's via
resistance changed no byte of its SPEF, so that change was taken out again.

The timer of the flow gives the driver of a constant net no slew. Both modes hold ``scan_en`` and
``test_mode`` by case analysis, so the repairs saw the scan enable tree with 0 ps at every buffer
output and only the wire's share at the pins. On the routed database of f8ffe16, with the flow's
SPEF and the functional constraints:

===============================================  ==============  ===================
pin                                              case analysis   ``scan_en`` free
===============================================  ==============  ===================
``rebuffer1214/Y``                               0.0 ps          198.1 ps
``rebuffer1221/A``                               226.1 ps        331.2 ps
``u_merge.u_long_west.bound[29]$_SDFF_PP0_/SE``  248.4 ps        349.9 ps
===============================================  ==============  ===================

Fix
---

The clock tree's step and the routed repair lift the case analysis on ``scan_en`` and
``test_mode`` for ``repair_design`` and set it again afterwards (commit 2a5c8fa). At the clock
tree, on placement estimates, the repair found nothing to mend. The routed repair found 5 slew
violations and mended them with 6 buffers and 5 resized cells.

Result
------

The top was rebuilt from placement on the lane of f8ffe16 (same lane layout, byte for byte) and
checked with ``signoff run --only electrical,timing``. Electrical passed every item but the two
pending rows, which sign-off reported as having nothing under them, so they were removed::

   fail pending/slew/func/SS: nothing fails under the pending row knot_tea:electrical:slew/func/SS: remove the row
   PASS  slack        36 of 36 items passed, 420 s
   figures: period_ns=1 setup_slack_ns=0.1152 hold_slack_ns=0.017017 timed_endpoints=41476

Setup (+115.2 ps at SS) and hold (+17.0 ps at FF) are those of top run 09. The full sign-off of
this layout is the release run that follows.

The lane has the same case analysis, but its worst slew at SS is 178 ps against 320 ps, so its
flow was left as it is.
