First placement of the whole chip
=================================

The chip went through synthesis, floorplan and placement for the first time at
118 MHz, with the flow in ``flow/`` and the functional constraints in
``constraints/func.sdc``. The RTL was the checkout as it stood at commit cf054eb,
including edits not yet committed then, with one local change: the eight
``scan_in`` pads carry ``(* keep *)``, since synthesis removes a pad whose
output is unread and the pad ring then misses them.

Cause
-----

The netlist is much larger than the original sizing. Without the buffers of
the ABC script it has 95,500 cells and 1,247,000 um2 (1,333,000 um2 with scan
flops), against 29,000 cells and 530,000 um2 in the Hennebont-ORX
Specification, section 9. The flow sizes the core from the netlist at 53%, so
the core came out at 2,312.6 x 2,313.4 um and the die at 3,024 um, where the
original sizing gave 1,960 and 2,670 um. The largest units, counted with the kit's typical Liberty and
the hierarchy kept, were the combiner (18,500 cells), each lane's resampler
(9,200) and FFT (5,900), channel estimation (10,300) and the search (7,900).

Placed timing at the slow corner was 4.32 ns short. The 683 failing
endpoints sat mostly in the combiner, the sequencer and the search:

.. code-block:: text

   u_core.u_mrc.t[0] -> u_core.u_mrc.a_cos_plus_sin[16]/D   58 cells   -4.321 (VIOLATED)
   bist_fail (output)   4.61 required   5.73 arrival        -1.12 (VIOLATED)
   pad_bist_fail/pad (sg13g2_IOPadOut16mA)  4.96 ns into 10 pF

The BIST flags carried the 40% output budget on core_clk as well as their
8 ns bound. A 16 mA pad into 10 pF takes 4.4 to 5.0 ns by itself and a
30 mA pad only 0.13 ns less, so the pair could not be met by any placement.

Fix
---

The BIST flags keep only the 8 ns bound with the hold check removed, like the
resets; sign-off times a port that a ``set_max_delay`` covers by that bound
alone. The logic paths of the combiner, the sequencer and the search need
pipelining in the RTL; placement setup repair was added next
(``02_placement_repair.rst``).

Two kit problems were found on the way. The SRAM's Liberty gives
``max_capacitance : "6.4e-14"`` on ``A_DOUT`` in pF, which stopped placement
with RSZ-0169; the flow reads a run-time copy with 0.064 pF. Sign-off's
configuration has no Liberty for the pads, so every register read as unclocked
until the pad views were added to each corner as ``extra_lib``.

Results
-------

The results of the run are listed below (slow corner, ideal clocks, placement
parasitics).

========================  ==============
Figure                    Run 1
========================  ==============
Die, core (um)            3,024, 2,312.6
Utilization, netlist      53.0%
Utilization, placed       56.5%
Setup WNS, TNS (ns)       -4.321, -669.7
Hold WNS (ns)             -0.300
Failing endpoints         683
Placement buffers         19,903
Run time, make place      22 min 19 s
========================  ==============

Global routing was not run, so overflow and DRC are not known.
