Calibrated parasitics and SRAM clocks: run 16
=============================================

Run 16 is the second full layout pass on the frozen RTL and outline, from run 13's synthesized
netlist (``make -f flow/Makefile.inc sdc`` on a copy of its synthesis outputs). It took the
fixes that run 13's sign-off run called for, reached detailed routing with no violation, and
stopped in the final report. It is not signed off, and run 13 stays the hand-off database.

Causes found on run 13
----------------------

Sign-off's setup slack (-1.914 ns) was 1.6 ns worse than the flow's last figure (-0.274 ns after
global-route repair). A least-squares fit of each net's capacitance in sign-off's slow SPEF on its
routed length per layer (``scripts/rc_fit``, 26,101 nets over 50 um) gives these figures:

=========  ==========================  ==========================
Layer      Platform model (fF/um)      Sign-off extraction (fF/um)
=========  ==========================  ==========================
Metal2     0.169                       0.162
Metal3     0.183                       0.199
Metal4     0.166                       0.188
Metal5     0.086                       0.227
=========  ==========================  ==========================

Sign-off's capacitance unit carries a factor of 1.12 over the extraction rules, and its via
resistance is 20 Ohm a cut against the platform's 2 Ohm. The long nets of the spectrum read-data
registers and of the detour buffers run mostly on Metal4 and Metal5, where the flow saw less than
half their load. ``flow/set_rc.tcl`` now carries the fitted figures (``LAYER_PARASITICS_FILE``),
and slew and load are repaired with 10% margins.

The DRC decks of run 13 that finished report M2.b (2,578) and NW.b1 (516) at the shared edge of
the back-to-back SRAM rows 3 and 4. Sign-off counts neither, since both lie inside the macros'
black boxes, but the rows now keep one placement row (3.78 um) between them. The 1,011 Pad.fR
markers lie on the kit's own drawn metal where each pad cell meets its bond pad (the rule reads
drawn metal only, so the fill has no part in it), and sign-off does not count them either.

Flow changes
------------

* SRAM clocks. Both clock pins of each SRAM (``A_CLK``, ``A_BIST_CLK``) are taken off the clock
  net before the tree is built and hung on the nearest leaf net of the register tree after it
  (``flow/sram_clock.tcl``), since the tree builder clocked them 1.8 ns ahead of the registers.
* Rebuffer chains. Setup repair after the tree strings single-load ``rebuffer`` cells, up to 21
  ``buf_1`` in a row (2.1 ns) on the worst search path. They are removed and timing is repaired
  again (``flow/rebuffer_chains.tcl``).
* Detour buffers are ``buf_8`` (``buf_16`` on clock nets), and ``repair_design`` runs after them.
* Fill step: a rail-less row stretch now stops at cells placed across its end.

Figures
-------

The figures below come from the flow's own reports (estimates with the fitted layer model; sign-off
was not run on run 16).

=====================  ===========================  ===========================
Stage                  Run 13                       Run 16
=====================  ===========================  ===========================
Placed, setup          -0.249 ns, TNS -1.44 ns      -0.336 ns, TNS -1.66 ns
After the tree         -0.135 ns, hold +0.051 ns    -0.546 ns, hold +0.051 ns
Hold cells             603 + 120                    569 + 565
Global routing         0 overflowed edges           5 overflowed edges (vertical)
After GRT repair       -0.274 ns, 16 endpoints      -2.106 ns, 259 endpoints (GRT parasitics)
Detailed routing       0 violations                 0 violations, 1 diode
Design area            3,054,800 um2                3,099,222 um2 (55% of the core)
=====================  ===========================  ===========================

With the placement model the database after global routing reads -0.838 ns, and the worst
global-route endpoint (``u_search.square_real[5]``) +0.056 ns, so some nets take long global
routes that the placement estimate does not see. The cause was not traced.

What failed or went unchecked
-----------------------------

The final report stopped with ``PSM-0069``: ``hold49097``, a hold cell that global-route repair
placed into the row above the keep-out in the west gap, where the grid has no VDD rail. The fill
step had blocked that row only for fillers. Row stretches without both rails are now blocked at
the floorplan (``flow/post_pdn.tcl``). A placement trial with it (variant ``railtest``, six
threads) blocked 124 stretches, placed at -0.209 ns (TNS -0.89 ns) and passed the floorplan check;
the next pass gets it. No GDS,
sign-off run or ECO round was made on run 16.
