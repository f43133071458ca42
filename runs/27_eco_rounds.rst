ECO rounds on run 27: run27_eco and run27_eco2
==============================================

Run 27 (``runs/26_clock_taps.rst``) left setup at -0.371 ns on 28 endpoints, shift and
capture hold at -0.036 ns on one, one SRAM-input slew, the port-register skew at lane 1's
Farrow ``fetch_offset[2]`` and the clock slew at lane 0's ``done`` register. This record holds
the diagnosis, the changes to the ECO stage (commits d09b510 and 56951c2, one to the flow's
SDC) and the two rounds run with them, each from the sign-off parasitics of the database
before it. Figures are at the slow corner unless named otherwise; "own timing" is the ECO
session's timer on the flow SDC and sign-off's parasitics.

Diagnosis
---------

* SRAM setup in the flow's SDC: ``constraints/flow.sdc`` sets a hold uncertainty of 0.45 ns
  on the SRAM clock pins (the flow's own margin, from run 21). An uncertainty set on a pin
  replaces the clock's at that pin, for setup too, so the flow and the ECO timed every path
  into an SRAM with no setup uncertainty. An STA probe of run 27's database on that SDC with
  its sign-off parasitics gave u_chest's ``init_busy`` to est1's ``A_DIN[2]`` -0.121 ns;
  sign-off gave -0.371 ns, the difference being the 0.25 ns setup uncertainty of
  ``constraints/common.tcl`` (the path carries seven ``dlygate4sd3_1`` hold cells, 4.9 ns).
  The first start of the round on run 27 ended its setup repair at +0.032 ns on that view; it
  was stopped and started again with the fix.
* SRAM-input slew: raw2's ``A_BM[63]`` (0.644 ns against the macro's 0.5952) hangs on an
  ``sg13g2_buf_4`` some 600 um away that also feeds two buffers, which the drive swap of
  ``flow/sram_drivers.tcl`` leaves alone. The probe's timer read the same 0.644 ns as
  sign-off; 29 SRAM inputs read 0.447 ns or more, two of them over 85% of the limit (0.531
  and 0.644 ns).
* Clock slew at lane 0's ``done`` (453.7 ps at typical): the register sits on
  ``clknet_6_32_0`` of lane 0's gated clock, next to the input of ``clkbuf_leaf_245``, 870 um
  of wire from the driver; that leaf has no free load.
* Port-register skew (0.571 ns): ``fetch_offset[2]`` hangs on ``clkbuf_leaf_91`` at 4.149 ns
  against a mean of 3.578 ns; the leaf's input net (``clknet_6_22_0``) has six loads.

Changes
-------

* ``constraints/flow.sdc`` (commit 56951c2): the setup uncertainty of 0.25 ns is set on the
  SRAM clock pins beside their hold value.
* ``flow/clock_eco.tcl`` with ``scripts/eco_clock_targets.py`` (commit d09b510): the clock
  pins that the failed items of sign-off's ``clocks`` check name are read from the report of
  the sign-off run whose parasitics the round uses. A late port register moves to the input
  net of its leaf buffer (a non-inverting buffer, net under the fanout limit of 8); a far or
  early register gets an ``sg13g2_buf_8`` of its own next to it. An unknown pin or one that no
  rule fits stops the round (seen with a made-up pin: ORX 932).
* ``flow/sram_drivers.tcl``, ``orx_buffer_sram_inputs`` (commit d09b510): in the functional
  step, with sign-off's parasitics, each SRAM input over 85% of 0.5952 ns gets an
  ``sg13g2_buf_4`` of its own just outside the macro edge that carries the pin; the drive
  swap also runs after the estimate-based repair, which inserts ``buf_1`` cells.
* ``flow/eco.tcl`` (commits d09b510 and 56951c2): antenna repair of one iteration alternates
  with the route while ``check_antennas`` counts a violation, three times at most; the
  incremental global route takes the layer adjustments 0.1, 0.1, 0.05 and 0.05 on Metal2 to
  Metal5 (see the probe below).

First round: run27_eco
----------------------

``make -f flow/Makefile.inc eco FLOW_VARIANT=run27`` with run 27's sign-off parasitics and
report (8 threads), ``make gds``, ``signoff run`` with every check but ``drc``, ``lvs`` and
``mutants`` (``build/signoff/run27_eco``). This round ran with the global-route adjustments of
``flow/fastroute.tcl`` and the antenna loop of commit d09b510.

* Func step, own timing -0.371 ns at the start: the clock ECO moved ``fetch_offset[2]`` to
  ``clknet_6_22_0`` (7 loads) and put ``clkbuf_eco_1`` before ``done``; two SRAM inputs got a
  buffer (est0's ``A_BM[40]`` at 0.531 ns, raw2's ``A_BM[63]`` at 0.644 ns). Setup repair to
  +0.032 ns (20 resized, 15 pin swaps), 31 hold buffers; the repair on the placement
  estimate found 87 slew violations at 20% and inserted 62 buffers; 21 SRAM drivers swapped;
  2,912 nets to route again. Shift step: 4 hold buffers, 12 nets; capture step: none.
* Route step: 0 violations; 14 antenna violations, 39 diodes; then 1 and 1 diode; 0 left.
  The repair's return value stayed true when it found no violation, and one more route ran;
  commit 56951c2 counts with ``check_antennas`` instead.
* Sign-off: SIGNOFF FAIL with 23 checks passing. ``clocks`` passes every item (run 27: port
  skew and clock slew failed), so its pending row was spent. ``slack``: setup -0.242 ns on 20
  endpoints (TNS -1.686 ns), spec3's ``rdata[32]`` to u_chest's ``op_l1[14]``; hold met in
  every mode and corner (+0.033 ns). ``electrical``: 4 SRAM-input slews, est1's ``A_BM[2]``
  1.525 ns and ``A_DIN[33]`` 1.316 ns, and one load, the new hold cell ``hold80069`` at 328.1
  fF against 300. ``ir`` 0.576% and 0.449%, ``power`` 137.5 mW. ``make check-layout``
  passes (utilization 53.21%).

est1's SRAM inputs took a detour: a comparison of the two runs' sign-off SPEF found 26 nets
grown by more than 0.05 pF, led by est1's ``A_DIN[33]`` (0.107 to 0.397 pF), ``A_BM[2]``
(0.116 to 0.366 pF), ``A_DIN[35]`` and ``A_DIN[49]``. Their wires ran west to x = 1,338 um
from drivers at x = 1,960 um and pins at x = 2,045 to 2,635 um on the macro's north edge. A
probe of the route step on the round's repaired database (the incremental global route
alone, guides measured) gave ``net54829`` (``A_BM[2]``) a guide span of 1,058 um with
``flow/fastroute.tcl``'s adjustments (0.35, 0.3, 0.1, 0.1) and 317 um with 0.1, 0.1, 0.05 and
0.05; all 2,925 nets' spans summed to 547,531 and 535,709 um.

Second round: run27_eco2
------------------------

Commit 56951c2's ECO stage on run27_eco with its sign-off parasitics and report
(``ECO_VARIANT=run27_eco2``, 8 threads).

* Func step, own timing -0.242 ns at the start: no clock pin named; four SRAM inputs of est1
  buffered (``A_DIN[33]`` 1.316 ns, ``A_DIN[35]`` 1.064, ``A_DIN[49]`` 0.827, ``A_BM[2]``
  1.525); repair of 3 slew and 1 fanout violations; setup repair to +0.051 ns (4 resized, 11
  pin swaps), 4 hold buffers; 380 nets to route again. Shift and capture steps: nothing.
* Route step: 0 violations, no antenna violation, one round. The SPEF comparison with
  run27_eco: est1's four inputs back to 0.061 to 0.160 pF, one net grown by more than 0.05 pF.
* Sign-off without ``drc``, ``lvs`` and ``mutants`` (``build/signoff/run27_eco2``): every
  item of ``electrical`` and ``clocks`` passes (``electrical`` failed only on its spent
  pending row); setup -0.151 ns on 12 endpoints (TNS -0.736 ns), hold met in every mode and
  corner; 24 checks pass.

The worst path (spec3's ``rdata[32]`` to u_chest's ``op_l1[14]``, 7.89 ns of data path) takes
an SRAM read across the die through six ``buf_16`` (``wire74635``, ``detour_29``,
``wire74634``, ``detour_28``, ``place70220``, ``detour_68``; about 1.8 ns) into a chain of 35
cells in the channel estimator. The five reported paths end at ``op_l1`` bits, four of them
from ``rdata[32]`` and one from the output port's ``out_data[14]``. The round's own timing
read +0.051 ns after its repair, where sign-off read -0.151 ns: its new and rerouted nets
carry no extracted wires in its session.

Third round: run27_eco3 (not kept)
----------------------------------

The same stage on run27_eco2 with its sign-off parasitics (``ECO_VARIANT=run27_eco3``, 8
threads), run beside the whole sign-off run of run27_eco2: two est1 inputs buffered (``A_BM[8]``
0.538 ns, ``A_BM[17]`` 0.508 ns), setup repair from -0.151 to +0.014 ns in its own timing (1
resized, 12 pin swaps), 2 hold buffers, 361 nets routed again with 0 violations and no antenna
violation. Sign-off without ``drc``, ``lvs`` and ``mutants`` (``build/signoff/run27_eco3``): 25
checks pass, but setup reads -0.239 ns on 16 endpoints (TNS -1.572 ns) on the same path, whose
data arrival grew from 11.484 to 11.578 ns; no net grew by more than 0.025 pF. The round's view
of its own changes, with no extracted wires on the nets it touches, no longer predicts the
result at this size of miss, so run27_eco2 stays the hand-off.

Whole sign-off run of run27_eco2
--------------------------------

``signoff run signoff/orx_chip.toml -D variant=run27_eco2 --record`` with no ``--only``
(``build/signoff/run27_eco2_full``, 6 jobs, 12:19 to 15:34), beside the CI trial of commit
56951c2, the own netlist checks and the third ECO round: **SIGNOFF OPEN with 28 checks
passing**; ``slack`` is open on its pending row (the figures of ``build/signoff/run27_eco2``) and
nothing fails. Among the passes: ``drc`` 3 of 3 items (863 KLayout rules of the kit's main,
extra and density decks, 11,707 s; the back deck's 1,011 ``Pad.fR`` markers between the kit's
bond pads and I/O cells are noted and not counted; the extra decks 1, 2, 3 and 5 took 15 to 23
minutes each, deck 4 2 h 17 min and deck 0, with 181 rules, about 3 h, all with no marker), ``lvs`` 25 of
25, ``mutants`` (26 of 30, 14 of 20 in control), ``rtl`` 7 of 7, ``gatesim`` 22 of 22,
``electrical``, ``clocks``, ``ir``, ``routing`` and ``antenna``. ``runs/signoff.csv`` holds its
figures. An earlier start of this run on run27_eco was ended by the kernel's out-of-memory
handler (its own process at 14 GB, beside run27_eco2's sign-off and route), so the whole run is
best given the machine alone.
