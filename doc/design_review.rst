===========================
Hennebont-ORX Design Review
===========================

The architecture was reviewed against the requirements before design work, by working concrete
cases through it and recomputing its budgets. Every finding R1 to R11 is listed below with its
failing case, its severity, the fix taken into the design and the test or run that covers it.
Testbench runs are named by their ``+test`` argument in ``tests/bench/run.sh`` (``workload``,
``search``, ``channel``, ``reset`` and ``offset`` with two seeds each, ``ring``, ``update``,
``bist`` and ``abort``). The runs compare the output words and the best candidates with the reference model's. Sign-off
checks marked as not yet run have not been made on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Resampling corrects the time scale only, so at a 48 kHz carrier and a 1% Doppler every
       candidate keeps a 480 Hz carrier offset (2.56 subcarrier spacings) and the search misses
       the nearest candidate.
     - High
     - A ring setting holds fc/fs, and every candidate and data block loads the phase step
       (fc/fs)(1 - r) plus the residual CFO.
     - ``+test=workload`` (a = +0.43%, fc = 48 kHz, 16 candidates, every element's best
       candidate checked) and ``+test=search`` (four candidates, a = -0.6%). model/findings.py.
   * - R2
     - With QPSK on every preamble subcarrier, a Doppler error moves as much energy into each
       pilot as out of it, so the pilot energy is nearly flat across the candidates.
     - High
     - The preamble carries the pilots alone, with its other subcarriers null.
     - Every bench run uses a pilots-only preamble, with the search in ``+test=workload`` and
       ``+test=search``. model/findings.py shows the data-bearing preamble failing, which is
       outside the specification.
   * - R3
     - In multipath one block's pilot phases cannot separate the CFO from the channel phase, and
       a 5 Hz residual turns 12 degrees a block, faster than the refresh can follow.
     - High
     - The CFO comes from the pilot phase change between the preamble's kept estimates and the
       first data block, is tracked every block, and the common phase is removed before each
       refresh.
     - ``+test=channel``, cfo case (20 Hz residual, ten data blocks). model/findings.py (5 to
       30 Hz).
   * - R4
     - With lane k serving elements k and k + 2, lane 0 used ``spec2`` about 2 mm away inside
       the 7-cycle FFT loop, and about 560 more wires crossed the spine.
     - Medium
     - Element e is served by lane floor(e x FFT_LANES / 4), and every bank a lane uses faces
       that lane's channel.
     - The cycle figures of ``+test=workload`` at two lanes. Floorplan check in CI. Spine
       congestion at global route, not yet run.
   * - R5
     - With a fixed shift the LLRs move 40 dB for a 20 dB level change, against the 42 dB range
       of an 8-bit LLR, and dividing by the channel power loses the soft information of faded
       subcarriers.
     - Medium
     - The noise is estimated every block from the pilot residuals, and the LLRs are
       g Re(z) / sigma^2 and g Im(z) / sigma^2, saturated, with g set over the ring.
     - ``+test=channel``, level case (0 and -20 dB at SNRs of 10 and 20 dB). model/findings.py
       (saturated LLRs and mean magnitude against level and SNR).
   * - R6
     - ``rst_smp_n`` alone cleared the Gray write pointer from 0111 to 0000, so the core saw 0 to
       15 entries, and ``rst_core_n`` alone with ``smp_clk`` stopped left 5 stale entries to
       read.
     - High
     - Either reset clears the write side, each side is released by its own synchronizer, and
       the reader ignores the write pointer while the write side is in reset.
     - ``+test=reset`` (each reset alone in mid-traffic, all three at their minimum lengths) and
       ``+test=offset`` (resets at cycle offsets 0 to 11 of a transfer, ``rst_core_n`` with
       ``smp_clk`` stopped, sop on the first edges after a release).
   * - R7
     - A BIST start during a search met the FFT on its bank, and after ``bist_done`` queued
       intake writes and FFT write-backs fell in the cycle after ``A_BIST_EN`` dropped, which
       the macro forbids.
     - High
     - The lanes are stopped at a butterfly boundary and drained and the intake is held before
       BIST. ``orx_bank`` holds both enables at 0 around every ``A_BIST_EN`` change. Decoding
       resumes at the next sop, and a core reset during BIST is specified.
     - ``+test=bist`` on the RTL, started mid-search with samples streaming, then a packet
       decoded, and ``rst_core_n`` at four points of a run. ``scripts/bist_netlist.sh`` starts a
       run over the ring on a netlist and reads ``bist_done`` and ``bist_fail`` at the pads, once
       clean and once with a stuck bit in one macro's model, which must fail. It passes on the
       RTL, the synthesized netlist, the placed database and the final netlist of run 13.
   * - R8
     - A count change from 16 to 4 at candidate 9 moved that candidate to +5%, outside the
       window, and after a core-only reset the core used defaults while the ring read back the
       programmed settings.
     - Medium
     - The ring's held settings are the only copy, and the core takes them at each packet start
       and once after its own reset.
     - ``+test=ring`` (updates during a search and inside a block, core reset alone followed by
       a packet with the programmed settings) and ``+test=update`` (updates at offsets around a
       packet start).
   * - R9
     - Static timing also checked a launch one core cycle before the next ``out_clk`` edge,
       8.474 - 15 - 0.25 = -6.8 ns.
     - Medium
     - Multicycle of 3 (setup) and 3 (hold) from the output registers, with its reason, and the
       load phase taken from the divider count.
     - The port assertion of the testbench, active in every run, including the core reset and
       the first words after it. With propagated clocks (run 8) the hold check compared the
       launch with the ``out_clk`` edge of the same cycle (-1.69 ns); it now takes the edge one
       core cycle before the launch, which the assertion covers. In run 13's sign-off run no
       ``out_*`` setup or hold check failed in func at any corner.
   * - R10
     - At a 2,650 um die the pads left 15 um per side for the core ring, and with rings under
       5 um the drop was 21.8 to 22.8 mV against 19.2 mV.
     - High
     - Utilization over the whole core. The die is the larger of the core plus
       2 x (320 um + ring band) and the 2,640 um pad limit. Rings of about 10 um per net and a
       mesh of 10 um straps at 75 um pitch.
     - Sign-off power grid and IR check fed only at the 12 core pad pins: 0.53% (VDD) and
       0.40% (VSS) at the workload's 126 mW in run 13. ``scripts/check_ir_em.py`` on its
       current files at 1.25 times: 0.66% and 0.50%, largest current density 0.14 of 70% of
       the LEF limit (self-test on doctored files passes). The die was 3,092 um at the freeze
       outline and is 3,194 um at run 25v's (core 2,480 um). DRC of the ring against the pads
       is in run 13's sign-off run.
   * - R11
     - The ``A_BIST_*`` inputs add another 1,400 inputs with the same hold needs at 118 MHz,
       about 3,000 more delay cells (9% of the area).
     - Medium
     - The BIST inputs are launched from falling-edge registers in ``orx_bank``.
     - Minimum-delay reports after the clock tree of run 10 (placement parasitics): the worst
       ``A_BIST_*`` hold slack is +5.54 ns at slow and +4.41 ns at fast, and the worst
       functional input (``u_raw1`` ``A_DIN[18]``) +0.56 ns and +0.13 ns. The flow inserted 880
       hold cells in run 10 (425 in run 9), and 723 in run 13 (603 after the tree, 120 at
       global routing), against the budget of about 3,000.

A second review of the specified design found the four cases S1 to S4 listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A Doppler between two candidates is never refined, so with 16 candidates the ratio can be
       0.067% off and the FFT window drifts 0.43 samples per block for the whole packet. Halfway
       between two candidates the model loses 9,826 of 27,648 bits (36%) over 12 blocks.
     - High
     - Fixed. Every data block measures each element's pilot phase slope across the
       subcarriers, removes it from the estimate in the MRC and corrects that element's ratio
       with a loop gain of 1/2 (Hennebont-ORX Specification, section 13.9). The model's
       halfway case falls to 41 bit errors, all in block 1. The change had a review of its own
       before its RTL, listed below as T1 to T7.
     - Comb unit bench (refined cases halfway between candidates 7 and 8 of 16 over 10 blocks
       and of 12 candidates, compared word by word with phi, slope, correction and band shift
       every block); chip bench cases ``doppler4`` (halfway between candidates 2 and 3 of 4)
       and ``edge`` (16 candidates, 0.4 of a spacing inside 1.01), word by word;
       ``python3 model/findings.py --refine`` in runs/model_findings.txt.
   * - S2
     - A ring update that lands at a packet start could be sampled while the held settings
       changed, so the packet could run with a mix of old and new fields.
     - Medium
     - The core copies the held settings at every change of the synchronized update toggle and
       copies again if the toggle changed four cycles later. The packet start takes that copy.
     - ``+test=ring``, ``+test=update``
   * - S3
     - ``rst_smp_n`` cleared the core-side FIFO pointers asynchronously, at any point of a core
       cycle, so core logic could see a pointer change outside its clock.
     - High
     - The read side is reset by the core reset only. It sees the write side's reset state
       through a synchronizer and clears its read pointer synchronously.
     - ``+test=reset``, ``+test=offset``
   * - S4
     - A held ``bist_start`` bit had more than one meaning (start once, restart at every packet
       start or core reset, or stop on 0).
     - Medium
     - One-shot command. Every update with bit 28 = 1 starts exactly one run, the bit is not
       held and reads 0, and packet starts, core resets and ring resets never start a run. The
       ring's reset state reaches the core two synchronizer stages ahead of the toggles, so a
       ring reset only sets a new toggle baseline and a copy of the default settings.
     - ``+test=bist``, ``+test=ring``

The ratio refinement was reviewed before its RTL was written, by working concrete cases through
the specification and the reference model: off-grid Doppler at both ends of the range, long
packets, packet starts, ring updates and resets during refinement, weak and missing signals.
The cases T1 to T7 are listed below, with T8, which the chip bench found later. Packet starts, ring updates and each reset alone were worked
from the specification's text and showed no state of the refinement that outlives its packet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The correction had no bound. An element that carries only noise (a failed hydrophone)
       walks its ratio by up to 13,046 LSB a block, reaches 1.4% within 100 blocks, and the
       element windows spread past the 476 samples that the window allows at block 67, so the
       packet ends with ``overrun``.
     - High
     - The correction is clamped to -8,192 .. 8,191 LSB (0.195%, 1.26 samples a block) and held
       in 14 bits, so the windows spread by at most 323 samples in 256 blocks. A gate that holds
       the correction while the slope is incoherent was not taken, since the clamp alone keeps
       the window and the gate needs the band sums' squares.
     - Comb unit bench case with element 3 carrying noise alone over 12 blocks, which reaches
       the clamp, compared word by word; chip bench case ``doppler4``, whose corrections reach
       the clamp.
   * - T2
     - The band shift and the common phase come from C0, which cancels as the pilots turn across
       the band, near one sample of slip a block. The loop then pulls in only about half a
       sample a block: halfway between candidates of 8, 10 and 12 the model loses 3,257, 1,708
       and 274 of 27,648 bits.
     - Medium
     - Stated as the pull-in, with the candidate count it needs (12 or more), in the
       specification (section 13.9) and as a limitation in the interface. Taking the shift from
       the largest band sum and the phase from the band sums turned back by the slope would
       widen it, at eight more rotations an element, and was not taken.
     - ``python3 model/findings.py --refine counts`` in runs/model_findings.txt.
   * - T3
     - angle16(0, 0) was defined for C0 only. An element whose samples are all zero gives
       C1 = 0, and the CORDIC as written returns 18,181 for it, which would move the correction
       by 7,238 LSB a block.
     - Medium
     - angle16(0, 0) = 0 for every use, the slope included.
     - Comb unit bench case with element 2 silent (slope, correction and band shift stay 0).
   * - T4
     - The interface still listed the ratio as not refined, and its statement that the window
       never overruns during data blocks no longer held for an unbounded correction.
     - Medium
     - The interface gives the refinement's pull-in as a limitation and the window bound that
       the clamp gives.
     - The documents.
   * - T5
     - The stated settling (about 80 LSB by block 12) and the dead zone (0.4 LSB) did not match
       the model: the ratio error settles to a noise floor of about 350 LSB at 25 dB, and one
       slope unit is 0.8 LSB.
     - Low
     - The specification gives the model's figures.
     - ``python3 model/findings.py --refine halfway`` in runs/model_findings.txt.
   * - T6
     - The model has no overrun rule, so it keeps decoding from overwritten samples where the
       chip ends the packet.
     - Low
     - Open. With the clamp the windows stay within 323 of the 476 samples in every legal
       packet, so no refined case that the model decodes can overrun.
     - None.
   * - T7
     - Bands 7 and 0 are neighbours at k = 0 and are not paired, which leaves about 17% of the
       slope's averaging unused.
     - Low
     - Not taken: the six pairs are what the model's figures and the benches use.
     - None.
   * - T8
     - Found by the chip bench after the review. A DC offset on the samples lands on the pilot
       at k = 0 and weighs band 0's sum, which skews the slope of that block. With an offset of
       (27000, -27000) on every element (the ``short`` case) the refined receiver makes 91 bit
       errors in its block against 10 unrefined, in the model and in the RTL alike.
     - Medium
     - Open, listed as a weakness. Leaving k = 0 out of band 0's sum would remove it. Offsets
       of the size that an acoustic front end leaves were not measured.
     - ``+test=reset`` and the other runs of the ``short`` case, word by word against the model.

The design as built leaves the items below open. They were found by comparing the RTL and the
flow runs with the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Design as built
     - Covered by
   * - Size
     - The placed netlist has about 82,600 cells and 1,100,000 um2 of cells, about twice the
       33,000 instances and 530,000 um2 of the original sizing. The outline will be fixed at RTL
       freeze.
     - Flow run 3, ``runs/03_current_rtl.rst``.
   * - Ring reset and the toggles
     - Fixed in the RTL: a ring reset is seen by the core ahead of the cleared toggles and
       starts no BIST run; the core copies the default settings after it.
     - ``+test=bist`` checks a ring reset after three commands, with the toggle at 1, and
       passes; a copy of the RTL that takes the cleared toggle as a command fails it
       (``tests/bench/selftest.sh``).
   * - Macros flush with the core edges
     - With every macro flush with its core edge, the only way past a macro stack was the
       central spine, and global routing of run 10 left 4,283 overflowed edges, all in cells of
       zero capacity over the macros and in the pad ring. The macros now stand 40 um from the
       core edges, which leaves a routing channel at the outer end of every row.
     - Global routing of run 11, ``runs/10_macro_edge_channels.rst``; the floorplan check holds
       the 40 um gap.
   * - Registers merged across the banks
     - Flat synthesis merged equal registers of the ten ``orx_bank`` instances (run17b: one
       ``u_raw0.neg_addr[8]`` for the BIST address bit 8 of all ten SRAMs), so ``rtl`` failed
       and the merged registers drove SRAM pins across the die. Fixed in synthesis from run 20:
       each bank is kept as a block and flattened after synthesis with the RTL's names
       (``flow/flatten_netlist.tcl``); the make target stops if a bank's own BIST address
       register is missing. ``rtl`` still failed on run 20's netlist (420 registers, 688 macro
       inputs) on registers that equal others inside one unit (the BIST pattern, the bank's
       ready flag and state bit, three MRC registers), which synthesis merges and the check
       leaves unproved. Commits 79784a0 and cb0990f write each of them once; on that RTL's
       synthesized and floorplanned netlist ``rtl`` passed (probe). Its global placement
       stopped on an OpenROAD assertion when both timing iterations kept their repairs (run
       22), and placed at -3.2 ns when neither did (run 23b); with the second one kept
       (``GPL_KEEP_OVERFLOW`` 0.5, probe 24m and a CI trial) it places. On run 25u's routed
       layout of it every ``rtl`` item passes (2,840 of 2,840 macro inputs, 8,860 of 9,086
       registers' next states proved; 0 differences in 64 random runs).
     - ``signoff run --only rtl`` on run17b, on run 21, on the probe of that RTL
       (``runs/20_bank_blocks.rst``) and on run 25u (``runs/25_outline.rst``);
       ``runs/23_carry_save.rst`` for the placements.
   * - Test inputs against the tester's own clock edge
     - The shift and capture SDCs let every input move from 0 ns after the tester's clock edge,
       which asks the sample port for 3.3 ns of hold delay against the 4 ns tree and fails
       removal by 2.6 ns in capture (run 19). A tester timing set (inputs held until 14 ns)
       was tried in run 21 and withdrawn: sign-off's port limits ask for a minimum input
       delay of at most 0. From run 23a the test-mode step after the tree
       (``flow/test_hold.tcl``) puts delay cells in front of each synchronizer's test bypass
       until removal holds, and repairs hold in capture, the sample port included. With that
       delay the banks' falling-edge BIST registers missed recovery (-0.54 ns, run 23a), so
       they have no reset of their own from commit 5b6d58d (run 24). The hold repair then put
       delay on the raw reset net that the core and sample synchronizers share, the func bound
       of 8 ns was missed there, and the global route's repair sized the cells down (run 24:
       -1.029 ns of removal). From commit 9d60732 the step puts the delay on each
       synchronizer's own stage registers' reset pins and keeps its reset cells with
       ``dont_touch``: capture removal met in run 25u (+0.823 ns at slow, +0.042 at fast).
       The scan inputs' hold asks for delay that func's scan-input budget limits; the hold
       repairs of the test modes carry func's bound by chain head (``flow/scan_in_budget.tcl``,
       commit 56124c0), which is in no layout yet (run 25u: -0.702 ns of shift hold at fast).
     - Run 24's sign-off (``runs/23_carry_save.rst``); run 25u's and the ECO trial on it
       (``runs/25_outline.rst``).
   * - Crossings timed on one clock in the test modes
     - In shift and capture the ring and sample domains run on core_clk behind their clock
       muxes, and the crossings into the core, asynchronous in func, missed hold by 0.41 ns.
       The flow repairs hold in capture after the tree in a session of its own
       (``flow/test_hold.tcl``): 42 delay cells in run 21.
     - Run 21 and its sign-off.
   * - Metal2 density over the central logic area
     - Three 800 um windows over the spine held 23.79 to 24.05% Metal2 (run17b), since fill
       keeps 1 um from devices and the routing between the cells' pins leaves few gaps for a
       box. Two cell-free strips, 14 um wide, run down the spine for fill in run 21; the
       windows came to 23.83 to 24.35%, and an own count found vertical Metal2 wires in the
       strips. From run 23a the strips are 24 um wide and carry a Metal2 routing obstruction
       (``flow/post_pdn.tcl``); run 24's density deck finds no window under its limits.
     - The density deck of run 21's DRC (``runs/20_bank_blocks.rst``) and of run 24's
       (``runs/23_carry_save.rst``).
   * - Multiplies and the CORDIC in one cycle
     - Run 21's worst setup paths were whole multiplies with their carry-propagate add in one
       cycle. The LS products and the MRC's ``prod6`` are registered in carry-save form (commit
       d837b81, runs 23a and 24), ``prod4`` and ``prod5`` too (commit c3d390b), and each
       CORDIC rotation takes two cycles (commit 6704560); an assertion ties each carry-save
       pair to the plain product. Run 25u, with all of them, misses setup by 0.4415 ns on 47
       endpoints (run 24: 1.8135 on 119), at an SRAM read into the BIST compare, est1's SRAM
       inputs and lane 1's 32-bit position accumulator.
     - Bench, comb unit bench and its assertions; run 24's and run 25u's sign-off.
   * - Rebuffer chains and legalization after the tree
     - The repairs after the tree string single-load ``buf_1`` rebuffer cells on long paths
       (run 24: 45 in a row, 5.5 ns, on its worst path), and the last legalization moved cells
       by up to 389 um. The chains are taken out again before the global route
       (``flow/pre_route.tcl``, run 24: 98 cells).
     - Run 24's global route and sign-off.
   * - Inner corners of SRAM rows 3 and 4
     - Global routing overflows in the cells that straddle the pin edges at the four corners
       of the back-to-back rows that face the spine (26 edges in run 17, 43 in run 19). Macro
       edges on the routing grid made it worse, a 40 um keep-out left it unchanged; detailed
       routing clears them. Units that read banks above and below the rows are placed on both
       sides of them, and their nets wrap those corners.
     - Probe 19a and run 19, ``runs/19_stack_halo.rst``.
   * - Outline from run 11's tree
     - The core side of 2,380 um came from run 11's area after the tree; the cells grew after
       it (the banks kept apart, the flow's transition limit, hold, test-mode and antenna
       cells, the carry-save registers), and utilization reached 57.37% in run 24 against 53%.
       The cells grow by about 1.18 times from placement to the final database (run 24), so
       the outline is taken from the placed area of HEAD's RTL at that growth: a core side of
       2,480 um (run 25v). A side of 2,466 um from the synthesized area (run 25u) ended at
       53.78%, above the band of 52.5 to 53.5%.
     - ``scripts/check_utilization.tcl`` on runs 24, 25u and 25v (``runs/25_outline.rst``).
   * - Supply pins of cells kept with ``dont_touch``
     - OpenROAD's ``global_connect`` passes over dont_touch instances: the 31 reset delay
       cells and the test_mode buffer that the test-mode step kept were left with their 62
       supply pins on no net (run 25u), which ``grid`` failed and ``ir`` could not count. The
       step joins them before marking them (commit f127be6); runs 25u and 25v are mended by
       ``supply-mend`` into ``run25us`` and ``run25vs``.
     - ``--only grid,ir`` on run25us (``runs/25_outline.rst``).
   * - TopMetal1 straps across SRAM macro edges
     - With the 3,194 um die a VSS TopMetal1 strap straddled the east macros' east edge: the
       macro grid's Metal5 strap ran out to it and met the stacked vias of the rows' Metal1
       rails beside the macro (run 25vs's back deck: TV1.a 24, TV1.b 20, M5.b 5). The strap
       offset is now chosen from the placed macros so that every strap stands clear of their
       west and east edges (``flow/pdn.tcl``; run 26: 3.88 um).
     - Odb probe of run 26's floorplan (no TopVia1 array narrower than 9 um; run25vs: 128);
       DRC back deck of run 26 (``runs/26_clock_taps.rst``).
   * - Fill at the tile seams and in the central logic
     - Fill tiles that use different passes placed different boxes along their common edge
       (run 25vs: M3Fil.a2 340, M2Fil.a2 321), and 1 um boxes on one fixed grid missed most
       channels between Metal3 wires (lowest Metal3 window 24.998% in run 25vs, 24.83% by the
       estimate in run 26). Boxes too close to an earlier tile's are dropped, and the 1 um boxes
       are tried on the grid moved by quarters of its pitch (``flow/gds_finish.py``).
     - Fill probe on run25vs's and run 26's GDS (no merged or too close fill box); the
       estimate on run 26's GDS (Metal3 window low 27.13%); DRC density deck of run 26; the
       whole sign-off run of run27_eco2, whose ``drc`` passes with this fill
       (``runs/27_eco_rounds.rst``).
   * - SRAM clock pins, far clock sinks and falling-edge clock inverters
     - Hung on the nearest leaf, an SRAM clock pin arrived up to 1.04 ns after the registers
       that take its reads (run 25vs, -0.669 ns); registers on nets between the tree's levels
       lay up to 937 um from their buffer (clock slew 299.9 ps); the inverters of
       falling-edge registers added their delay to a leaf's (port-register skew 0.777 ns).
       The SRAMs take the tree net nearest a target arrival, far registers move to a leaf,
       and late inverters to an earlier net (``flow/sram_clock.tcl``,
       ``flow/clock_sinks.tcl``, ``flow/clock_inverters.tcl``).
     - Run 26's sign-off (``runs/26_clock_taps.rst``): ``clocks`` still open (port skew 0.507
       ns, lane 0's ``done`` at 494.9 ps, not moved). The ECO stage takes the pins that
       sign-off still names (``flow/clock_eco.tcl``): ``clocks`` passes every item on
       run27_eco and run27_eco2 (``runs/27_eco_rounds.rst``).
   * - SRAM read registers far from the macros
     - An SRAM read leaves about 1.06 ns of the period for the wire from ``A_DOUT`` to the
       ``rdata`` register, which global placement put by its readers (run 25vs: four buffers
       and a detour, -0.669 ns). The registers go next to the pins before the setup repair
       after placement (``flow/sram_outputs.tcl``).
     - Probe on run 26's tree (every read +0.330 ns or better); run 27
       (``runs/26_clock_taps.rst``).
   * - Setup uncertainty at the SRAM clock pins in the flow
     - The flow's SDC put the flow's own hold margin on the SRAM clock pins as a pin
       uncertainty, which replaces the clock's for setup too: the flow and the ECO timed every
       path into an SRAM with no setup uncertainty, 0.25 ns better than sign-off, and the SRAM
       inputs led sign-off's setup misses (run 27: -0.371 ns at est1's ``A_DIN[2]``, -0.121
       ns on the flow SDC). The setup value is set on those pins too (commit 56951c2); no full
       layout has run with it yet.
     - STA probe on run 27's database and sign-off parasitics; ECO rounds run27_eco and
       run27_eco2 (``runs/27_eco_rounds.rst``).
   * - Spectrum reads across the die into the LS pass
     - The LS pass took spec3's read word across the die (six ``buf_16``, about 1.8 ns) and
       formed the LS value from it in the same cycle, 35 cells before ``op_l1``: run27_eco2's
       sign-off missed setup there by 0.151 ns on 12 endpoints, and the ECO rounds only moved
       the path. The selected pilot and estimate words are now registered at the estimator
       (commit e7f0181). The MRC's six-bank reads end in registers with 0.86 ns or more to
       spare, and the est-bank inputs were left to the flow's repair once its SDC carried
       their setup uncertainty.
     - STA probe of run27_eco2 on its sign-off parasitics; run 28 to global routing, where
       the reads are off the failing paths (``runs/28_read_transport.rst``).
   * - Multiplies in one cycle, after the freeze
     - The Farrow's Horner products were whole 21 by 17 bit multiplies with their
       carry-propagate add in one cycle (run 28's placement: -0.949 ns on the fitted
       parasitics), and the refinement's correction took the CFO product's add, its rounding,
       a subtraction and a clamp in one (run 29's placement: -0.848 ns). The Farrow's products
       are registered in carry-save form, and the CFO phase registers the product's sum
       before its updates (commits e86227d, 6b96e4e and 186547c), each with an assertion or
       the unit bench's per-block comparison.
     - Lane and comb unit benches, chip bench; run 30's placement.
   * - Placement slack on the platform's parasitics
     - The stock detailed placement step loads the platform's layer parasitics over the fitted
       ones, so the slack that the flow printed after placement was read on figures that put
       long Metal5 nets at less than half their load (run 28: -0.231 ns printed, -0.949 ns on
       the fitted figures). The placement check loads the fitted ones again (commit 5b92bca).
       The placed figures of runs 24 to 27 in the README were read the old way.
     - Run 30's placement log.
   * - Scan chain cuts inside synchronizers
     - When a cut between two of the eight chains fell inside a synchronizer, the stitch moved
       the synchronizer behind the cut, and the flops moved ahead of it could put the cut
       inside the next synchronizer, whose first stage then ended a chain (run 31 and a CI
       trial, FLW-0961). The flops that the synchronizer has ahead of the cut are now replaced
       by as many flops from behind it, other synchronizers' stages skipped, so the chains keep
       their one-flop balance, and no synchronizer stage is moved by the chain-tail rule
       (commit 6d6628c).
     - The stitch's own walk (FLW-0961 and FLW-0957) on run 31's placement; the stitch
       self-tests (``make stitch-bad``).
   * - ECO reroutes round the SRAM pin edges
     - With the flow's global-route adjustments the ECO's incremental route sent nets to est1's
       north-edge pins 600 um round the macro's corner (run27_eco: ``A_DIN[33]`` from 0.107 to
       0.397 pF, four SRAM-input slews up to 1.525 ns). The ECO route takes lower adjustments
       (``flow/eco.tcl``), and an SRAM input over 85% of its slew limit on sign-off's
       parasitics gets a buffer of its own (``flow/sram_drivers.tcl``).
     - Probe of the route step (guide span 1,058 against 317 um); run27_eco2's sign-off:
       ``electrical`` passes every item (``runs/27_eco_rounds.rst``).
   * - Adds relaxed to ripple carries in the flat core
     - ABC maps the flat core against its own longest path, since the flow's scripts carry no
       delay target, so every shorter cone is mapped for area and each carry-propagate add
       became a ripple carry 30 to 40 cells deep; carry-select bytes written in the RTL were
       folded back the same way (run 32 after the tree: lane accumulators -0.355 ns, MRC
       ``z_real`` -0.444 ns). The lane and MRC adds are ``orx_adder`` instances kept as blocks
       through synthesis and flattened afterwards (commits 11e6d94 and c2da263), and the MRC's
       rotation products are held in carry-save form.
     - The synth step's count of kept adder blocks (it fails unless all 12 are kept); run 33's
       placement (+0.007 ns); the rotation-sum assertion, seen to fire on a copy with one
       correction bit dropped.
   * - Reset and scan-enable trees half filled
     - Halving groups by count left the trees' leaves at 4.9 loads on average, 72,500 um2 in
       run 31. Groups are split at multiples of eight and each level's buffer is one size
       smaller (commit 18bc27d).
     - Run 31's placed database with the trees rebuilt (recovery +1.046 ns, no new slew or load
       violation); utilization after the tree 54.24% (run 31) against 53.56% (run 32). Run 32's
       timing run read capture removal at -0.079 ns on 9 endpoints at fast, open for the ECO
       rounds.
   * - Fill in the keep-out
     - The GDS finish step filled the south-west keep-out like any free area (run27_eco2's
       sealed GDS: fill on nine layers), which the process monitor and ESD clamp cannot share.
       The step reads the keep-out from the database and leaves it empty (commit d55ad49).
     - The hand-off GDS check fails on any shape in the keep-out (``make check-handoff``; its
       self-test adds one), and fails on run27_eco2's GDS.
   * - ECO rounds stopped by their own input
     - ``make eco-rounds`` stopped when the timing run before a round gave SIGNOFF FAIL (exit 1),
       which is the normal input of a round (run 32). Only a run that cannot judge (exit 2) stops
       the rounds now.
     - Run 32's ECO round, started by ``make eco-rounds``.
   * - BIST exit after ``bist_done``
     - The sequencer held the intake and the command path for 16 cycles after ``bist_done``
       rose, so a command in those cycles became the toggle's new baseline and was lost, and a
       sop was dropped with its packet. The sequencer now returns to idle when ``bist_done`` is
       set (commit 6459f94).
     - ``+test=bist``'s exit trials (commands 0, 6, 13 and 14 cycles and sops 2 and 10 cycles
       after ``bist_done`` rose) pass, and fail on the RTL before the repair.
   * - Estimate drift at low levels
     - The estimate's turn and its refresh floored, so a positive component lost 1 LSB a block
       and settled up to 2^f - 1 LSB low. At a component level of about 100 the model lost up to
       197 of 768 bits a block by block 14 at 60 dB (forget_shift 3). Both now round to nearest,
       in the specification, the model and the RTL (commit 6459f94).
     - ``+test=channel``'s ``track`` packet (component rms about 145, single path, 60 dB,
       forget_shift 3) holds every block to zero bit errors, and fails on the RTL before the
       repair (1 to 18 errors a block in blocks 2 to 6).
   * - Ring reset next to a settings copy
     - The asynchronous clear of the held settings was not guarded, and the core only marked a
       copy for the ring's release, so a packet could start with a copy that the reset was
       clearing. The core now loads the defaults when it sees the ring reset, and a packet start
       waits for the end of the check after a copy (commit 6459f94).
     - ``+test=ring``'s trials with ``rst_ring_n`` falling 0.5 cycles before and 0.5 and 1.5
       cycles after the copy edge, and 13 cycles before a sop, pass, and fail on the RTL before
       the repair. Zero-delay simulation cannot show a copy that takes a mixture of fields, only
       the timing of the guard.
   * - Supply via current density
     - The current density check read a via's limit per cut, which let run27_eco2's supply vias
       pass. Read per um2 of cut, Via1 to Via3 stand at 1.09 and Via4 at 1.44 of 70% of the
       limit. The ring is 12 um wide and the SRAM grid's Metal5 straps 5 um from run 34 on.
     - Open, ``signoff/pending`` (``current_density``). The check's self-test has a case that
       passes per cut and must fail per um2; neither it nor the new grid has been measured on a
       routed database yet.
   * - FFT product sum and search squares
     - Run 34 after the tree read -0.583 ns (TNS -15.7 ns) on lane 1's ``product_2`` to
       ``result_a``, a rippled 32-bit product sum followed by the butterfly add and three detours
       round spec3, and run 33 -0.349 ns on the search's squares. Both sums are kept adders
       from commit 06e39b0, the squares on six levels of 3:2 compressors. A kept block written
       as ``a + b`` still came out of ABC as a ripple (run 35 placed at -2.020 ns on the FFT's
       product sum), so every kept adder is drawn as a Kogge-Stone tree of library cells from
       commit 1b02db7. Run 36 then read -0.495 ns after the tree on the rippled butterfly add
       that follows the product sum, whose imaginary sum and difference are kept adders from
       commit dc5e52e (20 in all). Run 37 then placed at -0.706 ns on the FFT multiplier's final
       add, also a ripple: the flow's ABC script maps for the longest path and recovers area on
       every shorter one. A delay target in the mapping cannot tighten it (ABC takes the larger
       of the target and the longest arrival as every output's required time: targets of 3.0,
       4.5 and 6.0 ns gave identical netlists), and mapping without area recovery grew the
       synthesized area by 0.8 mm2, so neither was laid out; run 37's tree stage repaired the
       product path to -0.106 ns.
     - The synth step's count of kept adders; the square assertion, seen to fire on a copy
       with one partial-product row dropped; a scratch random test of the cell adder at four
       widths; run 37.
   * - Clock tree leaves
     - The tree builder made every leaf a buf_16 (run 33: 2,823, 128,000 um2), and a derated
       max-cap choice (run 34) kept 3,002 of them. The leaf buffer is named buf_8 from commit
       54c8248.
     - Run 35's tree: 2,066 buf_8 and 1,158 buf_16, 109,300 um2 of clock cells (run 34:
       151,000), utilization after the tree 52.73% (run 34: 53.59%).
   * - Antenna repair at the global route
     - Run 37's global route left 10 one-track overflows at the macro-row corners; its antenna
       repair's diodes moved cells, and the incremental reroute of their nets did not end (70
       minutes and more, with five iterations allowed and again with one). Antennas are
       repaired after detailed routing only (``SKIP_ANTENNA_REPAIR`` in ``flow/config.mk``).
     - Run 37's global route, started again from ``4_cts.odb``, ended; its detailed route had
       no violation, and the repair after it (852, 18 and one diodes, each followed by a
       route) left no antenna violation (``runs/34_defect_repair.rst``).
   * - Bench clock phases
     - The clock generators waited their phase at time 0, before the setup had drawn the
       phases from the seed, so every run had the default phases (seeds 1 and 2 gave the first
       ``core_clk`` edge at 5.550 ns both). The generators now start once the phases are drawn
       (commit 4a1c109).
     - All 11 runs pass with the drawn phases; the first edge follows the phase (seed 1:
       11.906 ns for 7.669 ns), and a copy that never sets the phases stops at the watchdog.

   * - Out-of-range Booth digit in the Farrow
     - The Farrow multiplier's ninth Booth digit read bit 18 of an 18-bit vector. Verilator reads
       the missing bit as 0, so the RTL benches passed; synthesis took it as 1, and run 37's
       netlist failed the workload (1,621 of 3,072 bits in error, wrong search candidates). The
       vector is 19 bits wide from commit 3d3ee97.
     - ``make bench-elaborated``: the chip bench on the RTL as the synthesis front end
       elaborates it, undefined bits set to 1; it fails on the RTL before the mend
       (``make bench-elaborated-bad``). Gate-level: sign-off's ``gatesim`` on run 38.
