Global routing around the macro stacks: run 10
==============================================

Run 10 repeated run 9 with the synchronizer-aware stitching and the global-routing adjustments
lowered to 0.35, 0.3, 0.1 and 0.1 on Metal2 to Metal5 (commits after 054d182, eight threads). The
flow reads the adjustments only at the floorplan, which run 10 took from run 9, so its own global
routing still ran with 0.65, 0.5, 0.15 and 0.15 (found later; the adjustments are now set again
before routing). The separate global route below read the lowered ones.
Placement and the clock tree closed as in run 9, and the sign-off checks of structure,
equivalence, size and crossings passed on the tree database (12 of 12 crossings).

==============================  ==========================
Figure                          After the tree, run 10
==============================  ==========================
Setup WNS, TNS                  -0.147 ns, -0.609 ns
Hold WNS (margin 0.05 ns)       +0.049 ns
Hold buffers inserted           880
==============================  ==========================

Cause
-----

Global routing again failed to remove its overflow. A separate global route of the tree database
with five congestion iterations (a separate OpenROAD session, four threads, 23 s) showed that the chip is
far from full, and that the overflow is confined to a few nets:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          699282        239654           34.27%             0 /  4 / 246
  Metal3         1067345        359282           33.66%             7 /  0 / 3393
  Metal4         1014891        161610           15.92%             1 /  7 / 138
  Metal5         1416845        154154           10.88%             7 /  1 / 506
  Total          4198363        914700           21.79%            15 / 12 / 4283

The 4,283 overflowed edges belong to 97 nets, and each lies in a cell of zero capacity. Most are
in the west pad ring, x = 100 to 300 um. A typical net (``net35612``) runs from a buffer above
est0 at (564, 1642) um to seven loads in channel B at x = 427 to 533 um, y = 1,034 to 1,158 um.
It must pass the stack of raw2 and est0 (y = 1,207 to 1,590 um), whose Metal1 to Metal4 are
obstructed. Through the spine the detour is about 1,400 um. The router took the short way round
the outer end of the stack instead, through the core ring band and the pads, because the macros
stood flush with the core edge. Lowering the adjustments could not help, since the missing
capacity is at the outer ends of the stacks.

Fix
---

The macros now stand 40 um from the west and east core edges (``ORX_MACRO_EDGE`` in
``flow/config.mk``), which leaves a routing channel at the outer end of every row for these nets
and for the pads that face a macro. The spine narrows from 697 um to 612 um. The floorplan check
holds the gap, and the specification (section 9.1) and the review table state it. Run 11 is the
same flow on this floorplan.
