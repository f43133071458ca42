--------------
Hand-off views
--------------

The hand-off views of ``orx_chip`` are written from the routed, filled and sealed final
database of one flow variant by ``make handoff VARIANT=name`` into ``build/handoff/``, and
each view is read back against that database by ``make check-handoff``. Nothing of that
folder is committed. Every OpenROAD session runs on two threads, and each Liberty model is
written in a session that loads its own corner alone.

The views, the scripts that write them and their checks are listed below with the result on
run27_eco2. Every check runs in ``scripts/check_handoff.sh``, which also fails a view whose
session ends with a tool warning, an error, a time-out or no verdict.

========================  ==========================  ========================  ======================  ==========================================
View                      File                        Built by                  Checked with            Result on run27_eco2
========================  ==========================  ========================  ======================  ==========================================
GDS, sealed and filled    orx_chip.gds                ``make handoff``, a copy  KLayout                 Pass. One top cell, ``orx_chip``, bounding
                                                      of the variant's sealed                           box 0, 0 to 3,194, 3,194 um, the LEF's
                                                      GDS                                               size.
LEF abstract              orx_chip.lef                handoff_views.tcl         OpenROAD, a fresh       Pass. Macro ``orx_chip``, 3,194 x 3,194 um,
                                                                                database with the       69 pins (65 signal, 4 supply) with the
                                                                                technology LEF          names, directions and shapes of the
                                                                                                        database's ports.
Netlist                   orx_chip.v                  handoff_views.tcl         OpenROAD, linked to     Pass. 65 ports, 119,458 instances of 58
                                                                                the kit's cells         cell types, as in the database.
Netlist with supply pins  orx_chip_pg.v               handoff_views.tcl         OpenROAD, linked to     Pass. 69 ports, 755,949 instances of 71
                                                                                the cells' LEF          cell types, 1,512,436 supply pins
                                                                                                        connected, as in the database.
Liberty, three corners    orx_chip_CORNER.lib         handoff.tcl, a session    OpenSTA, with the       Pass at each corner. Cell ``orx_chip``, 65
                                                      for each corner           netlist                 pins as the netlist's ports, 4 pg pins,
                                                                                                        arcs related to core_clk 38, smp_clk 44,
                                                                                                        ring_clk 6, and 1 arc into out_clk.
SPEF, three corners       orx_chip_CORNER.spef        handoff_views.tcl         OpenSTA, read against   Pass at each corner. Capacitance unit 1.12,
                                                                                the netlist             1 and 0.88 pF, 1,431 unannotated drivers,
                                                                                                        all of the classes given below.
SDC, three modes          orx_chip_MODE.sdc           handoff_sdc.tcl           OpenSTA, with the       Pass in each mode. Self-contained, clocks
                                                                                netlist                 core_clk, smp_clk, ring_clk and out_clk in
                                                                                                        func, core_clk in shift and capture.
========================  ==========================  ========================  ======================  ==========================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and MODE is
``func``, ``shift`` or ``capture``. The scripts are in ``scripts/``.

Parasitics
~~~~~~~~~~

The platform ships one set of extraction rules, at nominal RC. Sign-off takes its slow
corner at maximum and its fast corner at minimum RC from one extraction with these rules,
and its three SPEF files of run27_eco2 differ only in the capacitance unit, which is 1.12 pF
at slow, 1 pF at typical and 0.88 pF at fast. The hand-off SPEF of each corner is derived
from one extraction in the same way, so that timing on the views reads sign-off's
parasitics. On run27_eco2 the hand-off extraction equalled sign-off's typical SPEF except
for the date line, and the Liberty sessions, which read these files, gave a worst setup
slack of -0.151 ns at slow and a worst hold slack of +0.080 ns at fast in func mode.

The check accepts an unannotated driver only in one of three classes, and any other fails
it. On run27_eco2 the 1,431 unannotated drivers of each corner are 65 pad pins whose port
net has no wire because the bond pad is placed on the pad, 1,335 unconnected outputs of the
clock tree's dummy loads, and 31 buffer outputs whose net has no load.

Netlists
~~~~~~~~

The netlist without supply pins leaves out the cells that have no signal pin (core and pad
fillers, pad corners and supply pads). Antenna diodes and bond pads are kept because the SPEF
names their pins, so the supply bond pads connect to implicit nets named after the supplies.
The netlist with supply pins holds every instance of the database. It is linked to the
cells' LEF in the check, because the kit's Liberty views of the standard cells and the SRAM
have no supply pins and a link to them drops those connections.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model holds cell ``orx_chip`` in library ``orx_chip_CORNER``, timed in func mode
with that corner's SPEF and propagated clocks. The supply ports are pg pins at the corner's
voltages. ``out_clk`` is modelled as a clock-to-output arc from ``core_clk``. Its generated
clock is removed before the model is written, because the writer otherwise relates the
port's arcs to the port itself, which OpenSTA refuses to read. A user of the model defines
``out_clk`` as a generated clock of ``core_clk`` divided by four on that pin. No model is
written for the shift and capture modes.

Each SDC is written back by OpenSTA after the mode's constraints and the common settings have
been read on the final database, with every clock propagated. It sources no file and uses no
variable, so it can be read without the repository. The exceptions that the constraints
compute are written out by name, such as the clock mux arcs disabled in func mode and the
asynchronous pins that the reset bound ends at. The comments of the constraints are not
carried over. In a comparison run on run27_eco2 at the slow corner, each written-back SDC gave
the same worst setup and hold slack and the same setup TNS as the repository's constraints
in its mode (func -0.151 ns, +0.331 ns and -0.736 ns).

Self-test
~~~~~~~~~

``make check-handoff-bad`` writes a broken copy of each view, and the check must fail on
each copy for that copy's defect. The copies and the failures seen on run27_eco2 are listed
below.

==========================================  ==============================================================
Broken copy                                 Failure
==========================================  ==============================================================
LEF without pin ``smp_q``                   pins and chip ports differ: missing smp_q
Liberty cell named ``orx_chip_spare``       cell orx_chip_spare, not orx_chip
Liberty with ring_clk's arcs on core_clk    no arc for clock ring_clk
Netlist without port ``smp_q``              ports and chip ports differ: missing smp_q
Netlist with one supply pin open            1512435 supply pins connected, 1512436 expected
Slow SPEF without one net's parasitics      net _000043_ (driver _166410_/Y) has no parasitics
Func SDC without ``smp_clk``                clocks and the mode's clocks differ: missing smp_clk
Func SDC that sources a file                sources a file, so it is not self-contained
GDS of 3,194 x 3,000 um                     bounding box (0.0, 0.0, 3194.0, 3000.0) um, the abstract's
                                            (0.0, 0.0, 3194.0, 3194.0) um
==========================================  ==============================================================

On run27_eco2, ``make handoff`` took 3 min 32 s, ``make check-handoff`` 2 min 46 s and
``make check-handoff-bad`` 1 min 32 s.
