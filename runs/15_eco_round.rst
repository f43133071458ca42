ECO round on run 13: run 15
===========================

Run 15 is the first ECO round (``make -f flow/Makefile.inc eco FLOW_VARIANT=run13``, written as
the variant ``run13eco``) on run 13's routed database, with the parasitics of run 13's sign-off run
and the constraints that time pad ports against the clock pin. It is a partial result: its
routing left nets open, so run 13 stays the hand-off database.

Steps
-----

``flow/eco.tcl`` ran three repair sessions and one routing session (twelve threads):

=====================  ===========================================================================
Step                   Result
=====================  ===========================================================================
func, setup and slew   repair_design: 87 buffers, 4 resized (97 slew, 110 capacitance, 11 fanout
                       misses); setup -1.914 to -0.547 ns (estimate), 283 cells sized up, 88 pin
                       swaps; hold -3.097 to +0.031 ns with 58 buffers, mostly at ``scan_en``
shift, hold            -2.875 to +0.032 ns with 154 buffers (inputs against the clock pin)
capture, hold          -2.479 to +0.032 ns with 11 buffers
route                  65 ports moved to the pad cells' Metal5 pins; 3,691 nets routed again,
                       16 Metal5 shorts left after 64 iterations; 0 antenna violations;
                       a second session: 0 violations
=====================  ===========================================================================

A first attempt stopped in detailed routing with ``DRT-0206 checkConnectivity error``: pin swaps
change only the nets on an instance's pins, so their old wires stayed. The repair step now
compares each instance's nets as well as its place and cell.

Sign-off, partial
-----------------

``signoff run --only`` with the timing, layout and logic checks, without DRC, LVS, power,
mutants and gate simulation, on the ECO's database (eight jobs):

=============  ==============================  ===============================================
Check          Run 13                          Run 15 (ECO)
=============  ==============================  ===============================================
setup, func    -1.914 ns, 565 endpoints        -0.879 ns, 28 endpoints, TNS -5.28 ns
hold           -0.076 ns (shift, capture)      -0.048 ns at fast, one endpoint (``scan_in[1]``)
sdc            pad budgets against the mean    pass
electrical     179 slew, 113 capacitance       63 slew, 83 capacitance misses at slow
clocks         352 ps slew, port skew 0.81 ns  unchanged
parasitics     pass                            fail: 315 nets without parasitics
equiv, crossings, structure  pass              pass
=============  ==============================  ===============================================

::

  fail setup/func/slow_1p08V_125C: -0.87894 ns (at least 0), u_core.u_spec3.rdata[51]$_DFF_PN0_/Q
  to u_core.u_search.square_real[7]$_DFF_PN0_/D; 28 of 19472 endpoints miss, by 5.277 ns in all
  fail slow_1p08V_125C: 315 of 100435 loaded nets have no or partial parasitics (unrouted or open?)

The 315 open nets are nets that the func step's slew repair split (``load_slew*`` and ``wire*``
buffers at SRAM pins, for example ``net47391`` at ``u_spec1`` ``A_BM[21]``). They have no wire
after the routing session, so the incremental router did not take them, and their timing above
lacks their wires. A second routing session, which reconnected a cell pin of each such net in
place of the SRAM pin, ended with 0 violations (the 16 shorts gone) and the same 315 nets
without wires, so the cause lies elsewhere and is not yet found.

Not done: DRC, LVS and the other checks on the ECO's GDS, and a second round.
