Setup repair on the global placement
====================================

The stock place step repairs only slew and load, so a large part of the
4.32 ns of run 1 was left to buffering that the clock tree step would do much
later. This run adds ``flow/place_repair.tcl`` after ``repair_design``, ahead
of detailed placement, and reads the SDC in which the BIST flags keep only
their 8 ns bound. The netlist is the one of run 1; the flow restarted at
``1_synth`` through ``make -f flow/Makefile.inc sdc place``.

Cause
-----

In run 1 the select ``u_mrc.t[0]`` drove its loads through a chain of
``sg13g2_buf_1`` placed along the channel, and the reset and lane selects did
the same. A scratch session on the run 1 database showed what repair could
take back before any change of the flow:

.. code-block:: text

   repair_timing -setup -repair_tns 100 -skip_last_gasp -max_passes 3
   [INFO RSZ-0040] Inserted 495 buffers.
   [INFO RSZ-0051] Resized 423 instances: 423 up, 0 up match, 0 down, 0 VT
   worst slack max -2.39   (from -4.32)    tns max -382.94   311 s

Fix
---

``POST_RESIZE_TCL`` runs ``repair_timing_helper -setup -skip_last_gasp
-max_passes 3`` with ``TNS_END_PERCENT = 100``; detailed placement then
legalizes the new cells. The step added 390 buffers and sized 429 cells up,
and five minutes to the run.

What is left is logic depth in three units. Their worst paths after the
repair are listed below.

.. code-block:: text

   u_mrc.t[0]            -> u_mrc.a_cos_plus_sin[16]        58 cells  -2.34
   u_seq.prep_step[2]    -> u_seq.lane_phase[44]            71 cells  -1.16
   u_search.element[2]   -> u_search.g_engine[1].square_in  54 cells  -1.07

Each needs a pipeline stage in the RTL; no placement setting shortens a
path of 55 to 70 cells to 8.2 ns.

Results
-------

The two runs are compared below (slow corner, ideal clocks, placement
parasitics).

========================  ==============  ==============
Figure                    Run 1           Run 2
========================  ==============  ==============
Setup WNS, TNS (ns)       -4.321, -669.7  -2.337, -309.5
Hold WNS (ns)             -0.300          -0.258
Failing endpoints         683             491
Of them in u_mrc          211             174
Of them in u_seq          168             162
Of them in u_search       119             92
BIST flags (ns)           -1.12           met
Design area (um2)         3,023,589       3,020,943
Run time                  22 min 19 s     13 min 42 s
========================  ==============  ==============

Run 1 includes synthesis; run 2 starts at ``1_synth``.
``scripts/check_floorplan.tcl`` passed on the placed database (53.2% without
the placer's buffers, 56.5% placed). Global routing was not run.
