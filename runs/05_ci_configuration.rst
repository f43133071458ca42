Placement in the CI configuration: run 7
========================================

Run 7 is the flow as CI runs it: a fresh clone of commit 82896fa, ``make place`` with eight
threads (``THREADS = 8`` in ``.ci/run``), from synthesis to detailed placement in 18 minutes.
Its RTL, flow and constraints equal those of every later commit of this session, and equal run 6
except for the ring reset crossing of commit 3fe162e (four flip-flops in the sequencer).

Cause
-----

Run 6 used ten threads. The placer's and the repair's results depend on the thread count, so
run 7 was made at the count that CI pins, and its figures are the ones that CI reproduces.

Results
-------

Runs 6 and 7 are compared below (slow corner, ideal clocks, 5% late derate, 250 ps
uncertainty). The fresh STA reads the placed database again with placement parasitics.

==============================  ================  ================
Figure                          Run 6             Run 7
==============================  ================  ================
Flow report, setup WNS, TNS     -0.88, -5.19      -0.16, -0.88
Fresh STA, setup WNS, TNS       -1.10, -14.06     -0.39, -9.21
Fresh STA, hold WNS             -0.36             -0.28
Cell area, utilization          2,818,253, 55%    2,809,722, 55%
==============================  ================  ================

Run 7 meets the placement target of -0.42 ns in both readings. The difference between runs 6
and 7 is placement spread on the same logic, so the margin is small: the worst endpoints are
still the search squarer (-0.39 ns), the combiner's multiplier stages (-0.30 ns) and the lane
datapaths (-0.27 ns) in the fresh STA, and a two-stage multiplier in those places is the next
RTL change. Hold is left to the clock tree stage. The floorplan check and the early sign-off
(lock, sdc, constrained, exceptions in every mode) passed on this database.
