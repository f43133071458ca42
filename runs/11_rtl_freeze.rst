Edge channels and RTL freeze: run 11
====================================

Run 11 is the flow of run 10 on the floorplan with the macros 40 um from the west and east core
edges (commit after the run 10 record, eight threads to the tree). Its placement, clock tree and
the outline that it gives at RTL freeze are recorded here.

Placement and clock tree
------------------------

==============================  ==========================
Figure                          Run 11
==============================  ==========================
Placed setup WNS, TNS           -0.24 ns, -2.72 ns
After the tree, setup WNS, TNS  +0.001 ns, 0.000 ns
After the tree, hold WNS        +0.049 ns (margin 0.05 ns)
Hold cells inserted             959
Floorplan check                 pass (macro gaps 40.32 and 40.64 um, spine 612.3 um)
==============================  ==========================

Global routing
--------------

A separate global route of the tree database with the lowered adjustments still left 5,144
overflowed edges on 112 nets. The guide of one of them (``_059783_``) shows why the edge channel
was not used:

::

  (50.4, 1051.2, 403.2, 1058.4, 'Metal3')
  (50.4, 1051.2, 57.6, 1771.2, 'Metal2')
  (50.4, 1764.0, 144.0, 1771.2, 'Metal3')

The router crossed the west pads on Metal3 and ran along the empty seal-ring margin outside them.
With the margin blocked for Metal1 to Metal5, the same route left 3,654 overflowed edges on 99
nets, now over the macro stacks, among them four clock leaf nets of the core tree:

::

  Metal2          494780        236986           47.90%             1 /  3 / 2093
  Metal3          823590        367551           44.63%             7 /  0 / 259
  Metal4          719254        162222           22.55%             0 /  3 / 1301
  Metal5         1089003        147327           13.53%             1 /  0 /  1
  Total          3126627        914086           29.24%             9 /  6 / 3654

Usage is under 30% on every layer, so the chip is not short of tracks. The nets that overflow are
those whose pins lie on both sides of a stack, where the only vertical passage is the spine or an
edge channel several hundred micrometres away. Placement does not see the macros as barriers to
vertical wires, and the clock tree groups leaves across them. This is a floorplan matter: the
next pass has to either give the stacks passages (split rows 3 and 4, or wider edge channels at
the freeze outline below) or keep the logic of each net on one side. Until then the flow keeps
the overflow (``-allow_congestion``) so that detailed routing and the later stages can run, and
the item stays open.

RTL freeze
----------

No run of this pass called for an RTL change: timing closes after the tree, and the sign-off checks
of structure, equivalence, crossings and size pass on the tree database of run 10. The RTL is
therefore frozen at commit 82896fa. The areas after the tree of run 11
(``scripts/check_utilization.tcl``) and the outline that 53% gives are:

==============================================  ==================
Figure                                          Run 11, after tree
==============================================  ==================
Standard cells (98,561 instances)               1,499,796 um2
Macros (10)                                     1,501,024 um2
Cells and macros                                3,000,820 um2
Utilization on the current core (5,122,209 um2) 58.6%
Core at 53%, 3,000,820 / 0.53                   5,661,925 um2, 2,379.5 um square
Die, 2,379.5 + 2 x (320 + 35)                   3,089.5 um square (above the 2,640 um pad limit)
==============================================  ==================

The next layout pass sets ``ORX_CORE_SIDE`` to 2,380 um. The cell area still grows with routing
repair, so the figure is taken again from the first routed database of that pass.
