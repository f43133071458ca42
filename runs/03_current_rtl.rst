Placement of the RTL at commit 91155bb
======================================

The RTL moved on after runs 1 and 2 (search engines without grant stalls,
sequencer steps on the shared adder, seven-cycle estimation steps), so the
chip was synthesized again from the committed files of 91155bb, with the
eight ``scan_in`` pads kept as before. The flow and the constraints are those
of run 2.

Cause
-----

The new netlist is smaller: 82,600 cells and 1,100,000 um2 without the
buffers of the ABC script (1,218,000 um2 with scan flops, 8,143 of them). The
core shrank to 2,265.6 x 2,268.0 um and the die to 2,978 um. It is still about
twice the 530,000 um2 that the Hennebont-ORX Specification, section 9,
gives as the original sizing.

The sequencer and the search improved, the combiner did not. Both of its
worst paths, and the search's, start at the bank slot pointer:

.. code-block:: text

   u_seq.slot            -> u_mrc.c_x5[15]                      55 cells  -2.79
   u_seq.operand_b[0]    -> u_seq.acc[0]                        61 cells  -1.23
   u_seq.slot            -> u_search.square_real[13]            52 cells  -0.95
   u_lane.backward       -> g_element[1].g_served.phase_reg[31] 50 cells  -0.33

Fix
---

None in the flow; the combiner needs a register after the slot select (or
after the operand multiplexers) and the sequencer's accumulator one more
stage. The lanes' accumulators fail by 0.33 to 0.58 ns because the direction
flag ``backward`` reaches them through the whole adder; the Hennebont-ORX
Specification, section 11, keeps each accumulator a one-cycle add with
nothing else in it.

Results
-------

The three runs are compared below (slow corner, ideal clocks, placement
parasitics).

========================  ==============  ==============  ==============
Figure                    Run 1           Run 2           Run 3
========================  ==============  ==============  ==============
Core side (um)            2,312.6         2,312.6         2,265.6
Setup WNS, TNS (ns)       -4.321, -669.7  -2.337, -309.5  -2.792, -284.5
Hold WNS (ns)             -0.300          -0.258          -0.360
Failing endpoints         683             491             382
Of them in u_mrc          211             174             179
Of them in u_seq          168             162             57
Of them in u_search       119             92              62
Utilization, placed       56.5%           56.5%           56.2%
Design area (um2)         3,023,589       3,020,943       2,890,074
Run time                  22 min 19 s     13 min 42 s     18 min 32 s
========================  ==============  ==============  ==============

Runs 1 and 3 include synthesis (5 min 36 s in run 3); run 2 starts at
``1_synth``. ``scripts/check_floorplan.tcl`` passed on run 3 and rejected a
copy whose ``raw0`` macro was moved 40 um east. The early sign-off run
(``lock``, ``sdc``, ``constrained``, ``exceptions``) passed in all three modes
once the pad views were added to each corner. ``runs/placed.png`` shows this
run (``flow/snapshot.py``). Global routing, and so overflow and DRC, were
not run.
