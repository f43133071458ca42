===========================
Hennebont-ORX Specification
===========================

-----------
1 Overview
-----------

Hennebont-ORX is a baseband receiver for underwater acoustic OFDM links, one per hydrophone
array. It takes the complex samples of four hydrophone elements, removes the Doppler time
scaling by resampling and the carrier Doppler by derotation, transforms each element, estimates
the four channels and combines them by maximum-ratio combining (MRC) into two 8-bit
log-likelihood ratios (LLRs) per data subcarrier.

The chip is built in IHP SG13G2 as one flat level, ``orx_chip``, made of the core ``orx_core``
and a ring of 85 pads. It holds ten 512 x 64 single-port SRAM macros and about 119,000 standard
cells as placed (section 9). The core clock runs at 118 MHz (8.474 ns).

The OFDM parameters are listed below.

=====================================  ==========================================
Parameter                              Value
=====================================  ==========================================
Elements                               4
Sample rate per element, fs            96 kS/s, complex
FFT size N                             512
Subcarrier spacing                     187.5 Hz
Cyclic prefix                          131 samples
Block length                           643 samples (6.698 ms)
Pilot subcarriers                      k = 4m, m = 0 to 127
Data subcarriers                       384 (k not a multiple of 4), QPSK
Coded bits per data block              768 (114.7 kbit/s)
Doppler ratio range                    0.99 to 1.01, 1 to 16 candidates
Carrier, default                       fc/fs = 0.5 (48 kHz)
Residual CFO range                     +/-74.6 Hz
Output                                 384 words of two 8-bit LLRs per data block
=====================================  ==========================================

A packet is a preamble block followed by 1 to 256 data blocks. The preamble carries the pilots
alone, with its other subcarriers null, so that its pilot energy peaks at the right Doppler
ratio. The packet format, the pilot sequence and the port protocols are given in the
Hennebont-ORX Interface.

--------------------------
2 Units and data flow
--------------------------

Samples flow from west to east across the die. The intake writes each element's samples into a
raw buffer, a lane resamples, derotates and transforms them into a spectrum bank, and the
estimation and combining units read the spectrum and estimate banks and send LLR words to the
output port. The units are listed below.

===================  =========================  ==============================================================
Unit                 Module                     Function
===================  =========================  ==============================================================
Intake               orx_intake                 Captures the sample port on ``smp_clk``, pairs I and Q per
                                                element, crosses to the core through an eight-entry
                                                asynchronous FIFO and writes each element's 1,024-sample
                                                circular window.
Lane                 orx_lane                   Resampler and derotator followed by an FFT engine, on the
                                                lane's own elements. ``FFT_LANES`` lanes are built (1 to 4,
                                                2 in ``orx_chip``).
Resampler            orx_farrow, orx_derotator  Per element, a cubic Farrow interpolator driven by a 32-bit
                                                position accumulator and a derotator driven by a 32-bit phase
                                                accumulator, one output every two cycles.
FFT engine           orx_fft                    In-place 512-point radix-2 transform, one butterfly every four
                                                cycles.
Doppler search       orx_search                 Steps 1 to 16 candidate ratios over the preamble and keeps, per
                                                element, the candidate with the most pilot energy.
Channel estimation   orx_chest                  Initial estimate from the kept pilots, then the common pilot
                                                phase, the residual CFO, the pilot phase slope and the ratio
                                                correction of every data block.
MRC combiner         orx_mrc                    Combines the four elements, refreshes the estimates from
                                                decisions, estimates the noise and produces the LLRs.
Output port          orx_outport                Eight-word FIFO, ``out_clk`` divider and output registers.
Register ring        orx_ring                   Daisy-chain shift register on ``ring_clk`` with settings and
                                                status.
Sequencer            orx_seq                    Packet framing, scheduling of every pass, slot pointers,
                                                settings copy and the hand-over of the banks to memory BIST.
Memory BIST          orx_mbist                  March C- on all ten macros in parallel through their BIST
                                                ports.
Bank                 orx_bank                   One SRAM macro with the arbiter of its users, the read data
                                                register and the BIST pin registers.
Primitives           orx_clock_gate, orx_sync,  Wrappers of a library clock gate, the two-flop synchronizer,
                     orx_reset_sync,            the reset synchronizer and the test clock multiplexer.
                     orx_clock_mux
===================  =========================  ==============================================================

Element e is served by lane floor(e x ``FFT_LANES`` / 4). With two lanes, lane 0 takes elements
0 and 1 and lane 1 takes elements 2 and 3, so every bank that a lane uses lies beside that lane's
channel. Three lanes serve two, one and one elements and therefore run at the pace of two.

2.1 Packet sequence
~~~~~~~~~~~~~~~~~~~

The sequencer is idle until a sample with start of packet (sop) reaches the core. At the packet
start it latches the settings in use, the packet's first window index s0 and the slot pointers,
and then runs the steps below.

1. Doppler search. For every candidate c, each lane runs the candidate pass on its elements
   (section 13.6), and each element's pilot pass starts right after that element's FFT. The next
   candidate starts when every lane and every pilot pass of the candidate is done.
2. Preparation of block 1. One shared adder forms each element's start position, phase and step
   for block 1 (section 13.8).
3. Initial estimate on both estimate banks (section 13.7), about 3,600 cycles.
4. For every data block b = 1 to ``data_blocks``, the lane pass on every element (section 13.8),
   then the LS pass (section 13.9), then the MRC pass (section 13.10), whose words go to the
   output port. The preparation of block b + 1 follows the MRC pass.

The sequencer then returns to idle.

2.2 Intake and window base
~~~~~~~~~~~~~~~~~~~~~~~~~~

The intake pops one sample from the FIFO at a time and waits for the raw bank's grant before it
takes the next. After a sample with sop it takes no sample for 4 cycles. A sample with sop is
never counted as an overrun. While the intake is held for BIST, popped samples are dropped and a
write not yet granted is cancelled, because the banks stop granting in BIST mode.

The overrun test uses a window base per element, set by the sequencer as listed below.

==============================  ================================================================
State                           Window base
==============================  ================================================================
Idle, BIST                      The write index, so the window is empty and the next sop can
                                never be an overrun
Doppler search                  s0
Initial estimate, data blocks   Block 1's keep index, then each lane's own keep index, less
                                32 samples. The base only moves forward and only to samples
                                already written.
==============================  ================================================================

The 32-sample margin covers a lane that steps its accumulators back after a lost spectrum write.
A block reads up to sample keep + 515, so the window holds elements whose keep indices lie up to
1,023 - 515 - 32 = 476 samples apart. The ratio refinement keeps them within 323 samples over
256 blocks (section 13.9).
The lanes see a write index held at their keep index until the write index, counted from the
base, is past keep (section 13.3). A pass that starts before its first sample has arrived
therefore waits for it.

2.3 Packet end
~~~~~~~~~~~~~~

A packet also ends early on a BIST command, a new sop, a window overrun or a sample FIFO
overflow, taken in that order of priority. The lanes are then stopped at a butterfly boundary and
drained. A search, estimation or MRC pass under way has no abort and runs to its end, and the
words of such an MRC pass are held back from the output port. Words already in the output FIFO
still go out. The sequencer waits until every unit has been idle for 4 cycles, and then starts
the packet of a pending sop, enters BIST or returns to idle. The last sop seen during the drain
gives s0.

The sample-side overflow flag stays set until the write side is reset, so only the first
overflow after an ``rst_smp_n`` or ``rst_core_n`` ends a packet.

-------------
3 Memories
-------------

All ten macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um, single port, pins on
the bottom edge on Metal2, supply stripes on Metal4, 6.48 ns clock to data out at the slow
corner). Each sits in an ``orx_bank`` instance (``u_raw0`` to ``u_raw3``, ``u_spec0`` to
``u_spec3``, ``u_est0``, ``u_est1``), and the macro inside it is ``u_sram``. ``A_DLY`` is tied
to 1 and ``A_BIST_CLK`` is the core clock.

A sample or complex value is 32 bits, with the real part (I) in bits 31:16 and the imaginary
part (Q) in bits 15:0, both signed 16-bit. The banks and their word formats are listed below.

=========================  ==========================================================================
Bank                       Word format
=========================  ==========================================================================
``raw0`` to ``raw3``       Window of element e, 1,024 samples. Window index x (10 bits) is in word
                           x >> 1, half x & 1 (half 0 is bits 31:0, half 1 is bits 63:32). The
                           intake writes one half at a time with the bit mask.
``spec0`` to ``spec3``     Word k holds subcarrier k of element e in both halves. The half given by
                           the slot pointer holds the block that the lane is building and the other
                           half holds the previous block. The sequencer toggles the slot at every
                           block start.
``est0``, ``est1``         Word k of ``est`` i holds H at subcarrier k of element 2i (half 0) and
                           element 2i + 1 (half 1). During the search, words 4m + 1 and 4m + 3 hold
                           the pilot estimates of two candidates.
=========================  ==========================================================================

Each bank grants its users by fixed priority, and the grant is given in the cycle of the request.
A read granted in cycle t returns its data from the bank's read register in cycle t + 2, and a
write completes when it is granted. The read register loads the macro output in every cycle, and
the macro holds the last word read, so the register also holds it until the next read. The users are listed below, highest priority first.

=========================  ==========================================================================
Bank                       Users
=========================  ==========================================================================
``raw`` e                  Intake (write), lane resampler (read).
``spec`` e                 Lane (resampler writes, FFT reads and writes), search (read), channel
                           estimation (read), MRC (read).
``est`` i                  Search (write), channel estimation (read and write), MRC (read and write).
=========================  ==========================================================================

The intake writes about one half word every 1,230 core cycles per element at 96 kS/s, and the
resampler reads about one word for every two outputs. The sequencer keeps all other users of a
bank apart in time, and every user still waits for its grant.

Entry into BIST follows the macro's rule that no access may happen one cycle before or after a
change of ``A_BIST_EN``. When ``bist_mode`` is raised, the bank stops granting and
``A_BIST_EN`` changes in the middle of six cycles with both enables at 0, so at least three idle
macro clock edges lie on each side of the change. ``bist_ready`` follows 8 cycles after
``bist_mode``. The exit mirrors the entry. ``A_BIST_BM`` is all ones, and the BIST read data
returns on the bank's read register.

-------------
4 Throughput
-------------

The cycle budget is set by the FFT engine. A transform has 9 stages of 256 butterflies, and each
butterfly takes 4 cycles on the single-port bank (read, read, write, write). Each stage boundary
costs 7 idle cycles, the longest read to write-back, so a transform takes
2,304 x 4 + 9 x 7 = 9,279 cycles. The Farrow interpolator gives one output every two cycles, so
a resample pass takes about 1,045 cycles. A lane resamples its next element while it transforms
the previous one, since the two use different spectrum banks, and only its first resample adds
to the lane pass.

The pass lengths below were measured in the ``+test=workload`` run of the chip testbench (two
lanes, 16 candidates, two data blocks per packet). The candidate and block figures are the
``candidate_cycles`` and ``block_cycles`` status fields. The one-lane figures are derived from the
two-lane passes and were not run. Three and four lanes meet the two-lane limits.

=======================================  ======================  ======================
Step                                     2 lanes, measured       1 lane, derived
=======================================  ======================  ======================
Resample, first element                  about 1,045             about 1,045
FFT, one element                         9,279                   9,279
Lane pass                                about 19,610            about 38,200
Search pilot pass, one element           518                     518
Search candidate, limit 21,000           20,703                  about 39,300
LS pass                                  about 1,160             about 1,160
MRC pass                                 about 2,135             about 2,135
Data block, limit 24,000                 22,965                  about 41,500
16-candidate search                      331,200 (2.8 ms)        629,000 (5.3 ms)
=======================================  ======================  ======================

A candidate is the lane pass and the pilot pass of the last element, plus about 570 cycles of
candidate set-up and hand-over. A block is the lane, LS and MRC passes, plus about 40 cycles of
hand-over. The LS pass registers its pilot and estimate words at the estimator before the LS
value is formed, because the spectrum banks lie across the die from it, and this adds one cycle
to the pass. The band products and the slope's CORDIC run of the ratio refinement (section 13.9)
add about 90 cycles to the LS pass and to the block. Neither figure counts cycles in which a lane waits for a sample. A block lasts
643 / 96 kS/s = 6.698 ms, or 790,400 core cycles, so a 16-candidate search fits in one block at
either lane count.

4.1 Search against the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During the search the window base is s0, and the window can hold 1,023 samples (the overrun rule
is given in the Hennebont-ORX Interface, section 2.3). A sample arrives every 1,229 core cycles at
96 kS/s. Candidate 0 has the lowest ratio (0.99), so it has all its samples once sample
s0 + 629 has arrived, and every later candidate finds its samples already written. The occupancy
at the end of a 16-candidate search is derived below from the candidate lengths of section 4.

=================================================  ===================  ===================
Samples since s0                                   2 lanes              1 lane
=================================================  ===================  ===================
Last sample needed by candidate 0                  630                  630
Arriving during the rest of candidate 0            17                   32
Arriving during candidates 1 to 15                 253                  480
At the end of the search                           900                  1,142
=================================================  ===================  ===================

Two lanes leave 123 samples of margin. One lane overruns the window with 16 candidates, so a
one-lane build supports at most 12 candidates (``search_count_m1`` up to 11) at 96 kS/s.

---------
5 Clocks
---------

The clocks are listed below. The sample and ring clocks are asynchronous to the core clock and
to each other.

============  ==============================================  ==========================  ================
Clock         Source                                          Period, func                Shift, capture
============  ==============================================  ==========================  ================
core_clk      Pad, north                                      8.474 ns (118 MHz)          40 ns
smp_clk       Pad, west, forwarded with the sample port       40 ns or longer             on core_clk
ring_clk      Pad, south, forwarded with the register ring    100 ns                      on core_clk
out_clk       core_clk / 4, from a divider flop in            33.896 ns                   160 ns
              ``orx_outport``, to the east pad
============  ==============================================  ==========================  ================

The uncertainty is 250 ps for setup and 50 ps for hold on every clock. Signals cross between
domains only through the following paths, each timed with a maximum delay of 8 ns and no hold
check.

* Sample FIFO (depth 8, Gray pointers). The write pointer reaches the core through four flops,
  the write side's reset state through two, and the read pointer reaches the write side through
  two.
* Ring to core. The update and BIST toggles pass through three-flop synchronizers, and the held
  settings are read only after a toggle change has been seen.
* Core to ring. Each status bit passes through a two-flop synchronizer on ``ring_clk``.
* The ``bist_done`` and ``bist_fail`` pads and the reset inputs.

---------
6 Resets
---------

Each domain has its own active-low reset pad: ``rst_core_n``, ``rst_smp_n`` and ``rst_ring_n``.
A reset is asserted asynchronously and released through ``orx_reset_sync`` (two flops) in its
own domain. Every flop has a reset, except that the data pipeline registers of the banks, the
sample FIFO entries and the intake's I-word registers go without one. Each of them is written
before it is read, and the bank registers are refilled within three core cycles. In shift and
capture the synchronizers are bypassed, and each reset acts directly from its pad under the
tester's control. No port accepts a transfer while the logic behind it is in reset.

6.1 Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What a reset of each domain alone does is given below. Memory contents are never cleared, and
every pass writes what it later reads, so stale contents do no harm.

==============  ====================================================================================
Reset           Effect
==============  ====================================================================================
rst_core_n      Clears every core register, including the sticky status bits, the sequencer (a
                packet in progress is lost), the read side of the sample FIFO, the output port
                (``out_clk``, ``out_valid``, ``out_start`` and ``out_data`` at 0) and a BIST run
                in progress (``bist_done`` and ``bist_fail`` at 0). It also holds the write side
                of the sample FIFO in reset. The ring keeps its settings, and the core copies them
                once after its release (section 4.3 of the Hennebont-ORX Interface). For 4 cycles
                after the release the core follows both toggles without acting on them.
rst_smp_n       Clears the write side of the sample FIFO and the I and Q pairing registers.
                Entries not yet read and words sent during the reset are lost. No core register
                is cleared asynchronously. The reader sees the write side in reset, clears its
                read pointer synchronously and otherwise keeps its state, so a packet in progress
                continues and waits for samples.
rst_ring_n      Clears the shift register (``ring_out`` at 0) and both toggles and sets the held
                settings to their defaults. Shifts and updates are ignored. The status bits and
                the packet in progress are unchanged, and what the core does next depends on
                the toggles, as described below.
==============  ====================================================================================

The ring's reset state crosses into the core through a two-stage synchronizer, and the two
toggles through three stages, so the core sees the reset within three core cycles and before the
cleared toggles. While the ring is in reset the core takes the toggles as a new baseline, so a
ring reset never starts a BIST run, and it loads the defaults into its pending settings. A packet
that starts while the ring is in reset runs with the defaults. A packet that starts before the
core has seen the reset runs with the settings copied before it. When the ring leaves reset the
core copies the held settings once more, and they are then the defaults.

6.2 Sample FIFO reset
~~~~~~~~~~~~~~~~~~~~~

The write side (the whole ``smp_clk`` domain of the intake) is reset by ``rst_smp_n`` or
``rst_core_n``, both taken raw, so it is cleared at once even with ``smp_clk`` stopped. It is
released by its own synchronizer on ``smp_clk``. The read side is reset by the core reset only.
The write side's reset state crosses into the core through a two-flop synchronizer, and the
write pointer crosses through four, so the reset state always arrives first. While the reset
state is set, the reader ignores the write pointer and clears its read pointer synchronously. No
core register is ever cleared asynchronously by ``rst_smp_n``.

With ``smp_clk`` stopped, a reset of either kind clears the write side at once. The write side
stays in reset until ``smp_clk`` has given two rising edges after the release, and the reader
reads nothing until then. The core meanwhile runs normally, and a packet in progress waits for
samples. No stale entry is ever read.

6.3 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

Every flop takes its reset asynchronously, so a reset's minimum length is set by the crossings
that must carry the cleared state to the other side before the release. Each crossing is counted
as its flops plus one period of phase uncertainty. The release synchronizers add two periods of
their own, which are kept as margin. The derivation for func is given below.

==============  ===========================================================  ============  ==================
Reset           Stages that must complete while it is asserted               Derived       Minimum
==============  ===========================================================  ============  ==================
rst_smp_n       Write side's reset state into the core (2 flops + 1 cycle)    153.9 ns      160 ns (4 smp_clk
                and the synchronous clear of the read pointer (1 cycle),                    periods, 19 core
                4 x 8.474 ns. Cleared read pointer through the write                        cycles)
                side's synchronizer (2 flops + 1 period), 3 x 40 ns. The
                four-flop write pointer chain is flushed meanwhile.
rst_core_n      Cleared read pointer through the write side's                 145.4 ns      160 ns
                synchronizer, 3 x 40 ns. Bank pipeline registers without
                reset refilled, 3 x 8.474 ns.
rst_ring_n      Cleared toggles into the core (3 flops + 1 cycle), where      42.4 ns       400 ns (4 ring_clk
                they are taken as the new baseline (1 cycle), 5 x 8.474 ns.                 periods)
==============  ===========================================================  ============  ==================

The ring's minimum is set at four of its own clock periods, the same rule as the sample port, so
that a host times it like any other ring access. All clocks keep running during a reset unless
stated otherwise.

6.4 First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earliest transfer that each port accepts after a release is given below. The later edge of
each pair applies when the release falls in the setup window of the synchronizer's first flop.

==============  ====================================================================================
Port            First accepted transfer
==============  ====================================================================================
Sample port     The third or fourth rising edge of ``smp_clk`` after the later of ``rst_smp_n``
                and ``rst_core_n`` is released. Earlier words are dropped without a flag.
Register ring   The third or fourth rising edge of ``ring_clk`` after ``rst_ring_n`` is released.
                The status captured by the first update may still read 0.
Output port     Words follow the first packet after the core release. ``out_clk`` stays low for
                two core cycles after the core reset synchronizer releases, then runs two high
                and two low.
==============  ====================================================================================

--------
7 Modes
--------

The chip has three modes, listed below. ``test_mode`` is held static in each mode.

=========  =========  =======  ========  ===================  ==============  ==================
Mode       test_mode  scan_en  core_clk  smp, ring domains    Reset release   Clock gates
=========  =========  =======  ========  ===================  ==============  ==================
func       0          0        8.474 ns  own clocks           synchronized    functional enable
shift      1          1        40 ns     on core_clk          direct          forced on
capture    1          0        40 ns     on core_clk          direct          functional enable
=========  =========  =======  ========  ===================  ==============  ==================

``orx_clock_mux`` moves the sample and ring domains onto ``core_clk`` when ``test_mode`` is 1,
and the clock gates' test enables are driven by ``scan_en``. The scan outputs are 0 in func.

--------
8 Pads
--------

The pads are placed by side as listed below, 85 in all, with an ``sg13g2_Corner`` cell at each
corner. The order along each side belongs to the floorplan script. A supply pad never abuts
another pad.

======  =====  ====================================================================  ================================
Side    Pads   Signals                                                               Supplies
======  =====  ====================================================================  ================================
North   14     core_clk, rst_core_n, rst_smp_n, rst_ring_n, bist_done, bist_fail      2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
East    25     out_clk, out_valid, out_start, out_data[15:0]                         2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
South   22     ring_clk, ring_in, ring_out, ring_update, test_mode, scan_en,         1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
               scan_in[7:0], scan_out[3:0]
West    24     smp_clk, smp_valid, smp_sop, smp_elem[1:0], smp_q, smp_data[15:0]     1 VDD, 1 VSS
======  =====  ====================================================================  ================================

There are 65 signal pads, 6 VDD and 6 VSS core supply pads and 4 pairs of I/O supply pads. The
pad cells are listed below.

===========================  ==============================================================
Cell                         Use
===========================  ==============================================================
sg13g2_IOPadIn               Every input
sg13g2_IOPadOut16mA          Every output except out_clk, into a 10 pF board load
sg13g2_IOPadOut30mA          out_clk
sg13g2_IOPadVdd, Vss         Core supply
sg13g2_IOPadIOVdd, IOVss     I/O supply
sg13g2_Corner                Corners
===========================  ==============================================================

Pad instances are named ``pad_<port>``, with the bit appended for a bus (``pad_smp_data_3``).
Supply pads are named by net, side and index (``pad_vdd_n0``, ``pad_vss_e1``, ``pad_iovdd_s0``).

------------
9 Floorplan
------------

Utilization is the area of the standard cells (without fill and decap) and the macros over the
whole core, and it is 53%. The macros take 10 x 784.48 x 191.34 = 1,501,000 um2.

The original sizing planned about 33,000 instances and 530,000 um2 of cells. The design as built
is about three times that size at two FFT lanes, which the throughput of section 4 needs. The
cells of each unit are listed below. The logic column comes from a synthesis of the unit alone
(``make count UNIT=...``, typical library, without scan or buffering), the registers are counted
in the placed database of run27_eco2 (``make unit-count``), and the multipliers are counted in
the RTL.

==================  ===========  ===========  ==================================================
Unit                Logic cells  Registers    Multipliers
==================  ===========  ===========  ==================================================
Lane (each of 2)    15,074       1,416        5: three in the Farrow interpolator (up to 21 x
                                              17 bits), two in the FFT, shared with the derotator
MRC                 16,370       1,601        7 in carry-save form: three for the rotation,
                                              three for combining, one for the LLR scale
Channel estimation  7,207        772          2, in carry-save form
Doppler search      6,146        1,103        2 squarers and one shift-and-add multiplier
Sequencer           4,687        877          none
Intake              1,280        498          none
Bank (each of 10)   283          36 to 64     none
Memory BIST         675          43           none
Register ring       403          246          none
Output port         391          165          none
==================  ===========  ===========  ==================================================

The placed database of run27_eco2 holds 119,298 standard cells without fill and pads, and
1,776,000 um2 of cell area, as listed below.

======================  ==========  ==============
Cells                   Count       Area, um2
======================  ==========  ==============
Logic                   73,181      682,700
Registers (scan)        9,081       577,100
Clock gates             23          700
Buffers                 29,235      443,500
Hold delay cells        2,545       41,600
Tie cells               1,331       9,700
Antenna diodes          3,902       21,200
Total                   119,298     1,776,500
======================  ==========  ==============

The original sizing was low for three reasons. The registers alone, at about 64 um2 each once
every flop is a scan flop with a reset, take more area than the whole plan. The 21 multipliers
are Booth trees, several of them in carry-save form so that each product ends within one
8.474 ns cycle at the slow corner, and each costs about 1,000 to 1,500 cells. The flow then adds
about 37,000 cells of its own (buffers on the long nets of a 2,480 um core, hold delay cells, tie
cells and antenna diodes), more than the planned instance count. The design is neither padded
nor cut to reach the planned size.

The outline was fixed at RTL freeze from the measured area. The placed cell area of run 25
(1,501,000 um2), grown by the factor of 1.178 that run 24 showed from placement to the final
database, and the macros' 1,501,000 um2 at 53% give a core of 2,480 um square. The die is the
larger of two sizes. The first is the core plus twice the depth from the die edge to the core,
that is 320 um of seal ring, bond pad and 180 um pad cell plus about 37 um of core ring band,
which gives 2,480 + 2 x 357 = 3,194 um. The second is the 2,640 um that the east side needs for
its 25 pads of 80 um, its two 180 um corner cells and the fillers that keep its supply pads
apart. The die is therefore 3,194 um square (10,201,600 um2).

9.1 Macro rows
~~~~~~~~~~~~~~

The macros stand in five rows of two, one 40 um from the west edge of the core and one 40 um from
the east edge. This leaves a central spine of 2,480 - 2 x (784.48 + 40) = 831 um. Pin edges face
logic channels, and every bank that a lane uses faces that lane's channel, so no bus crosses a
macro. The 40 um routing channels at the outer ends of the rows carry the nets that pass a macro
stack near the core edge, and the nets of the pads that face a macro. The rows are listed from
north to south.

=====  ==================  ===========  ===========  ===================================================
Row    West, east          Orientation  Pins face    Channel served
=====  ==================  ===========  ===========  ===================================================
1      raw0, spec0         R0           south        A (lane 0, resampler west, FFT east)
2      raw1, spec1         MX           north        A
3      est0, est1          MX           north        M (estimation, MRC, search, sequencer, output FIFO
                                                     at its east end)
4      raw2, spec2         R0           south        B (lane 1), back to back with row 3
5      raw3, spec3         MX           north        B, above the keep-out
=====  ==================  ===========  ===========  ===================================================

The rows take 5 x 191.34 = 957 um of the core height. The strip below row 5 is at least as tall
as the keep-out (372 um), which leaves about 1,151 um for channels A, M and B and the north margin.

9.2 Keep-out and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The south-west corner of the core, 15% of each side (372 x 372 um), holds no cells, macros or
straps. It is kept for the process monitor and ESD clamp of the previous die. The strip below
row 5 holds the intake beside the keep-out, near the west pads, and the ring and BIST controller
near the south pads. The clock enters from the north pad and is distributed from the centre of
the spine. The MRC sits where channel M meets the spine, so that the registered spectrum data of
channels A and B reach it through the spine in one cycle. Signals are routed on Metal1 to
Metal5.

----------------
10 Power grid
----------------

The core ring is on TopMetal1 and TopMetal2, about 10 um per net, and is joined to the twelve
core supply pads. The mesh is made of TopMetal1 vertical and TopMetal2 horizontal straps of about
10 um at about 75 um pitch over the whole core, with Metal1 followpins and stacked vias in the
logic. Over each macro row, Metal5 horizontal straps cross the macro's Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` stripes and rise to TopMetal1. The straps stop at the keep-out, so its
neighbours are fed from the ring's south and west sides.

The workload power is taken from the sustained testbench run (``+test=workload``) over its search
window, with back-to-back packets and all ten macros active. The static drop is held to 1.6% per
rail at the workload power. Because the drop scales with current, this is 2% at 1.25 times that
power. The chip is one flat level, so the whole budget belongs to it. At an estimated 200 mW
(about 170 mA per rail at 1.2 V, 28 mA per core supply pad) the budget is shared as listed below.

===============================  =======================  ========================
Part of the path                 Workload power           1.25 x workload power
===============================  =======================  ========================
Pads through the ring            5 mV                     6.25 mV
Mesh                             10 mV                    12.5 mV
Stacks and rails                 4 mV                     5 mV
Total (limit)                    19 mV (19.2 mV, 1.6%)    23.75 mV (24 mV, 2%)
===============================  =======================  ========================

The current density in every supply wire and via stays under 70% of the DC limit in the
technology LEF at 1.25 times the workload power.

-------------------
11 Timing budgets
-------------------

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C)
corners, with extracted parasitics, 5% OCV and the uncertainties of section 5. The budgets that
shape the RTL and the floorplan are listed below.

==========================  =========================================================================
Path                        Budget
==========================  =========================================================================
SRAM read                   6.48 ns clock to out at slow leaves about 1 ns. Read data goes straight
                            into a register in ``orx_bank``, placed within 100 um of the pins.
SRAM functional inputs      Hold is about 1.1 ns (data, mask) and 1.0 ns (address, controls) at slow
                            with a built tree's clock slew, and 0.41 ns at fast. About 3,000 delay
                            cells are budgeted on the 1,400 inputs (estimate).
SRAM BIST inputs            Launched from falling-edge registers in ``orx_bank``, so hold has half a
                            period of margin and needs no delay cells.
Logic stage                 About 5 ns of logic per stage. Every multiplier output is registered.
Accumulators                Each 32-bit position and phase accumulator is a one-cycle add loop with
                            nothing else in it.
FFT                         Read to write-back in at most 7 cycles, SRAM read included. The complex
                            multiply is pipelined over two stages.
Sample port                 Input delay 2 ns min, 18 ns max on ``smp_clk``.
Output port                 Output delay 15 ns on ``out_clk`` into 10 pF. The output registers change
                            only in the core cycle after ``out_clk`` rises, so the paths from them to
                            ``out_*`` have a multicycle of 3 (setup) and 2 (hold). A testbench
                            assertion checks that phase.
Register ring               Input delay 45 ns, output delay 50 ns on ``ring_clk``.
Scan port                   Input and output delay 16 ns on the 40 ns shift clock.
Crossings, resets, bist_*   Maximum delay of 8 ns, with the hold check removed.
==========================  =========================================================================

---------
12 Test
---------

12.1 Scan
~~~~~~~~~

The flow inserts eight scan chains after synthesis, balanced to within one flip-flop and stitched
in placement order. ``scan_in[i]`` feeds chain i. In the RTL, ``scan_out`` is tied to 0, and
``scan_en`` only drives the clock gates' test enables. Falling-edge flip-flops lead their chain or
sit behind a lockup latch, a lockup latch is placed wherever a chain crosses between clock-tree
branches, and no chain ends on a synchronizer's first stage. Shift runs at 25 MHz on
``core_clk``.

Eight chains leave the south side with only four scan outputs, so each pair of chains is merged
by an exclusive-OR space compactor. ``scan_out[i]`` is the XOR of chains 2i and 2i + 1, gated by
``test_mode`` so that it is 0 in func. An error in one chain of a pair always reaches the pin,
and only errors in both chains of a pair in the same shift cycle cancel. The pattern generator
therefore computes each expected output as the XOR of the two chains' responses. The mergeability
of two output streams through an XOR gate is treated in "Space Compression Revisited" (IEEE
Transactions on Instrumentation and Measurement, vol. 49, no. 3, 2000), section IV.A, and the
choice of outputs to merge from their incompatible pairs in "Designing Space Compressor for
System-on-Chip Test", section "Algorithms". With two chains per pin, a fixed pairing of
neighbouring chains is used.

A flush of every chain is simulated on the final netlist.

12.2 Memory BIST
~~~~~~~~~~~~~~~~

A command over the register ring starts one run of March C- on all ten macros in parallel through
their BIST ports at 118 MHz. The sequencer first ends any packet and holds the intake, waits
16 cycles so that queued intake writes land, and then starts the run, and each bank enters BIST
mode as described in section 3. The march runs twice, first with a solid background and then with
a checkerboard (bit j of word a is inverted when j + a is odd), and takes 10,265 cycles. At the
end ``bist_done`` is set, and ``bist_fail`` is set if any read differed from its expected value.
Both are cleared when a run starts and by the core reset. ``orx_mbist`` sets ``bist_done`` only
after every bank's ``bist_ready`` has fallen, so the banks are out of BIST mode by then, and in the
next cycle the sequencer returns to idle and releases the intake and the command path. The next
command and the next sop are therefore taken from the cycle after ``bist_done`` rises. A command
that arrives between a taken command and the rise of ``bist_done`` that ends its run is ignored.
A run is simulated on the final netlist.

------------------------------
13 Fixed-point datapath
------------------------------

This section defines the arithmetic of the core exactly. The reference model and the RTL agree
on it bit for bit.

13.1 Conventions
~~~~~~~~~~~~~~~~

The following notation is used.

* ``>>>`` is an arithmetic shift right, which rounds toward minus infinity. ``>>`` is a logical
  shift of an unsigned value.
* ``sat16(x)`` clamps x to [-32768, 32767] and ``sat8(x)`` clamps x to [-128, 127].
* A value stated as wrapping is taken modulo 2^width. Every other intermediate value is exact,
  and the stated widths hold it without overflow.
* ``bitlen(v)`` is the number of bits of v >= 0 (``bitlen(0) = 0``).
* ``bitrev9(n)`` reverses the 9 bits of n.
* Complex values are pairs (re, im), and products are written out per component.
* P[m] is the pilot of subcarrier 4m, defined in the Hennebont-ORX Interface, section 3.3.

13.2 Sine and cosine
~~~~~~~~~~~~~~~~~~~~

One ROM (module ``orx_sincos``) holds a quarter-wave table of 128 entries::

    T[k] = floor(32767 * cos(2*pi*k/512) + 0.5),  k = 0 .. 127

The cosine c(p) and sine s(p) of 2*pi*p/512, p = 0 .. 511, are built from it by symmetry::

    c(p) =  T[p]          for 0 <= p < 128
    c(p) =  0             for p = 128 and p = 384
    c(p) = -T[256 - p]    for 128 < p <= 256
    c(p) = -T[p - 256]    for 256 <= p < 384
    c(p) =  T[512 - p]    for 384 < p < 512
    s(p) =  c((p - 128) mod 512)

The RTL may arrange the ROM differently, but it returns the same integers.

13.3 Resampler and derotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each element has a position accumulator ``pos`` (32 bits, unsigned Q10.22, wrapping) and a
phase accumulator ``th`` (32 bits, 2^32 is one cycle, wrapping). The ratio r is unsigned Q10.22,
with 1.0 = 0x0040_0000. Output n of a pass uses ``pos_n`` and ``th_n``, and then
``pos_{n+1} = pos_n + r`` and ``th_{n+1} = th_n + step``. The integer part i = pos[31:22] is a
window index and mu = pos[21:6] is the 16-bit fraction.

The interpolator reads x_{-1}, x_0, x_1 and x_2 = w[(i - 1) .. (i + 2) mod 1024] and works on I
and Q separately with a Catmull-Rom cubic in Horner form::

    a3 = (x2 - x_{-1}) + 3*(x0 - x1)
    a2 = 2*x_{-1} - 5*x0 + 4*x1 - x2
    a1 = x1 - x_{-1}
    a0 = 2*x0
    t2 = ((a3 * mu) >>> 16) + a2
    t1 = ((t2 * mu) >>> 16) + a1
    t0 = ((t1 * mu) >>> 16) + a0
    y  = sat16(t0 >>> 1)

a3 and a2 fit in 20 bits, and t2, t1 and t0 in 21 bits (signed). The derotator turns y by
``exp(-j*2*pi*th_n/2^32)``::

    p  = ((th_n + 2^22) >> 23) mod 512
    C  = c(p),  S = s(p)
    zr = sat16((yr*C + yi*S) >>> 15)
    zi = sat16((yi*C - yr*S) >>> 15)

Output n, n = 0 .. 511, is written to ``spec`` e word bitrev9(n), in the half given by the slot,
as {zr, zi}.

A pass latches keep = (i_start - 1) mod 1024 at its start, where i_start is the integer part of
its first position. Window index x is readable when
``((x - keep) mod 1024) < ((w[e] - keep) mod 1024)``. Otherwise the resampler waits. w[e] is the
lane's view of the intake's next write index wr_idx[e], held at keep until wr_idx[e] is past keep
counted from the window base (section 2.2)::

    w[e] = wr_idx[e]   if ((wr_idx[e] - base[e]) mod 1024) > ((keep - base[e]) mod 1024)
    w[e] = keep        otherwise

13.4 FFT
~~~~~~~~

The FFT works in place on ``spec`` e, half given by the slot, as a radix-2 decimation in time
with bit-reversed input and natural-order output. X[a] is word a::

    for s = 0 .. 8:
      h = 2^s
      for g = 0, 2h, 4h, .. < 512:
        for j = 0 .. h-1:
          a = X[g+j],  b = X[g+j+h]
          k = j * (256 / h),  C = c(k),  S = s(k)        (w = exp(-j*2*pi*k/512))
          tr = (br*C + bi*S) >>> 15                       (17 bits)
          ti = (bi*C - br*S) >>> 15
          X[g+j]   = (sat16((ar + tr) >>> 1), sat16((ai + ti) >>> 1))
          X[g+j+h] = (sat16((ar - tr) >>> 1), sat16((ai - ti) >>> 1))

The output is scaled by 1/512 against the transform without scaling. The butterfly order
within a stage is free.

13.5 Least squares at a pilot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate at a pilot is Y times the conjugate of the pilot, halved::

    LS(Y, P):  Lr = sat16((Yr*Pr + Yi*Pi) >>> 1)
               Li = sat16((Yi*Pr - Yr*Pi) >>> 1)        (Pr, Pi in {+1, -1})

The same function with a QPSK decision d in place of P gives the decision-directed estimate.

13.6 Doppler search
~~~~~~~~~~~~~~~~~~~

Let C = ``search_count_m1`` + 1 and fr = ``carrier_ratio``. The candidate ratios and carrier
steps are::

    C = 1:  r_0 = 0x0040_0000
    C > 1:  r_c = R_LO + c * D[C-1],  c = 0 .. C-1
            R_LO = 0x003F_5C29  (0.99)
            D[n] = floor(0.02 * 2^22 / n + 0.5),  n = 1 .. 15  (ROM)
    step_c = (fr * (0x0040_0000 - r_c)) >>> 2           (signed, 32 bits)

The received baseband turns by (fc/fs)(1 - r) cycles per output sample, which step_c removes.
The candidate pass of element e starts at::

    pos = (s0 << 22) + 123 * r_c     (wrapping)
    th  = 123 * step_c               (wrapping)
    step = step_c

After the FFT of element e, a pilot pass reads all 512 subcarriers Y[k] of ``spec`` e::

    E  = sum over m = 0 .. 127 of (Lr^2 + Li^2),  L = LS(Y[4m], P[m])    (unsigned, 40 bits)
    Nz = sum over k not a multiple of 4 of (Yr^2 + Yi^2)                 (unsigned, 42 bits)

L[m] is written to ``est`` (e >> 1), half (e & 1), at word 4m + 1 for c = 0 and at word
4m + 1 + 2*(1 - sel[e]) for c >= 1. The best candidate is kept as follows::

    c = 0:   best = 0, Ebest = E, Nbest = Nz, sel[e] = 0
    c >= 1:  if E > Ebest:  best = c, Ebest = E, Nbest = Nz, sel[e] = 1 - sel[e]

A tie keeps the earlier candidate. Each element's results are its best index, r_best, the
carrier step of the best (cstep_best) and sel[e]. The noise sum for the first data block is::

    R_1 = ((Nbest[0] + Nbest[1] + Nbest[2] + Nbest[3]) * 43691) >> 18    (44 bits)

13.7 Initial estimate
~~~~~~~~~~~~~~~~~~~~~

The initial estimate interpolates the kept pilots linearly. With L[m] read from ``est`` word
4m + 1 + 2*sel[e], for m = 0 .. 127 and j = 0 .. 3, m + 1 taken mod 128, per component::

    H[4m + j] = L[m] + (((L[m+1] - L[m]) * j) >>> 2)

H[4m + j] is written to ``est`` (e >> 1), half (e & 1), word 4m + j. L[0] is kept in a register
because the pass overwrites it at m = 0 and needs it at m = 127. cfo[e] and corr[e] are set to 0,
and the band shift of section 13.9 is set from the best candidate's pilot energy::

    sh[e] = max(0, bitlen(Ebest[e]) - 15)

13.8 Data block start
~~~~~~~~~~~~~~~~~~~~~

Each element's lane pass of data block b uses the ratio ``r_e = r_best[e] + corr[e]`` (wrapping,
32 bits) and the step ``step_e = cstep_best[e] + cfo[e]``, with corr[e] and cfo[e] as left by the
LS pass of block b - 1 (section 13.9), and starts at::

    b = 1:  pos = (s0 << 22) + 766 * r_e
            th  = 766 * step_e
    b > 1:  pos = pos_end + 131 * r_e
            th  = th_end + 131 * step_e

corr[e] is 0 in block 1, so r_e is r_best[e] there. pos_end and th_end are the accumulators after
the 512 outputs of the previous block, that is pos_start + 512 r and th_start + 512 step with
that block's own ratio and step. The products by 123, 131 and 766 are formed by shifts and adds on
registered values, outside the accumulator loops.

13.9 Common phase and CFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The LS pass of block b correlates each element's pilots with its estimate. For m = 0 .. 127,
with Y = ``spec`` e word 4m of the current block, H = the estimate at 4m and L = LS(Y, P[m])::

    C0r = sum (Lr*Hr + Li*Hi)          (signed, 40 bits)
    C0i = sum (Li*Hr - Lr*Hi)

The common phase phi[e] = angle16(C0r, C0i) is a signed 16-bit angle, with 2^16 for one cycle,
computed by CORDIC::

    s = max(0, bitlen(max(|X|, |Y|)) - 20);  X = X >>> s;  Y = Y >>> s
    A = 0
    if X < 0:  X = -X;  Y = -Y;  A = 32768
    for i = 0 .. 13:                                 (simultaneous update)
      if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + AT[i]
      else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - AT[i]
    angle16 = A mod 2^16, read as signed
    AT[i] = floor(atan(2^-i) * 65536 / (2*pi) + 0.5)

For X = Y = 0 the CORDIC is not run, and angle16(0, 0) is 0, for the common phase and for the
slope below. The residual CFO is a phase step per sample, wrapping at 32 bits::

    b = 1:  cfo[e] = (phi[e] * 6523) >>> 6
    b > 1:  cfo[e] = cfo[e] + ((phi[e] * 6523) >>> 8)

6523/64 is 2^16/643, which turns one block's phase into a per-sample step. Block 1 measures the
phase change from the preamble's kept estimates over 643 samples, which is unambiguous within
+/-74.6 Hz. Later blocks track the change with a loop gain of 1/4. The floor of the increment
leaves no drift, because phi is measured afresh every block against the turned estimate and the
loop corrects it.

The same pass measures the phase slope of each element's pilots across the subcarriers. A ratio
error makes the FFT window slip against the signal by d samples per block, which turns subcarrier
k by 2 pi k d / 512 against the stored estimate, so the outer subcarriers fail first. The
products of C0 are also summed over eight bands of 16 pilots, j = 0 .. 7, and each band sum is
scaled by the element's band shift sh[e]::

    Qr[m] = Lr*Hr + Li*Hi,  Qi[m] = Li*Hr - Lr*Hi             (the terms of C0)
    Br[j] = sat16((sum over m = 16j .. 16j+15 of Qr[m]) >>> sh[e])
    Bi[j] = sat16((sum over m = 16j .. 16j+15 of Qi[m]) >>> sh[e])
    C1r   = sum over j in {1, 2, 3, 5, 6, 7} of (Br[j]*Br[j-1] + Bi[j]*Bi[j-1])     (signed, 35 bits)
    C1i   = sum over j in {1, 2, 3, 5, 6, 7} of (Bi[j]*Br[j-1] - Br[j]*Bi[j-1])
    slope[e] = angle16(C1r, C1i)

Band 4 starts at k = 256, the most negative frequency, and is therefore not paired with band 3.
slope[e] is the phase turn over 64 subcarriers (2^16 per cycle). The band shift for the next
block is then taken from this block's correlation::

    sh[e] = max(0, bitlen(max(|C0r|, |C0i|)) - 15)

which keeps each band sum near 2^12, clear of saturation. The ratio correction follows with a
loop gain of 1/2::

    corr[e] = clamp(corr[e] - ((slope[e] * 6523 + 2^13) >>> 14), -8192, 8191)      (14 bits)

A slip of d samples per block gives slope = 8192 d, and 6523/2^13 is close to 512/643, so the
full correction would be d/643 of the ratio (Q10.22). One slope unit is 0.8 LSB of the ratio, and
the correction holds while \|slope\| <= 1. corr[e] is held in 14 bits and sign-extended when it is
added to r_best[e]. The clamp at 8,192 LSB (0.195% of the ratio, 1.26 samples a block) stops an
element that carries no signal, whose slope is noise, from walking its ratio away. Two elements
then drift apart by at most 1.26 samples a block, 323 samples over 256 blocks, which the window
allows (section 2.2).

The loop pulls in a slip of up to about half a sample a block. C0 sums the pilots over the whole
band, so its magnitude falls as the pilots turn across the band and vanishes near one sample a
block. That limits the refinement to the residual left by a search of 12 or more candidates
(half their spacing is at most 0.083% of the ratio, 0.54 samples a block). In the reference model,
with the Doppler halfway between candidates 7 and 8 of 16 (a = 0, 0.067% from both), the ratio
error falls from 2,799 LSB to about 300 LSB by block 3 and then stays within about 350 LSB at
25 dB SNR (about 600 LSB at 10 dB and -20 dB), and the window stays within 1.13 samples of the
ideal. The bit errors over 12 blocks, three seeds and 25 dB SNR fall from 9,826 to 40 of 27,648,
all of them in block 1, before the first correction applies. Halfway between candidates of 12,
10 and 8, the refined receiver loses 274, 1,708 and 3,257 of the same 27,648 bits. Each element's
refinement starts from its own best candidate at the initial estimate.

13.10 MRC, refresh, noise and LLRs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MRC pass of block b visits k = 0 .. 511 and, for each k, e = 0 .. 3. With Y = ``spec`` e
word k, H = the estimate of element e at k and phi[e] taken as unsigned 16-bit, the estimate is
first turned by the common phase and by the pilot phase slope (H' = H exp(+j*2*pi*(phi +
slope ks/64)/2^16)). Each element keeps a 22-bit rotation accumulator A[e], with 2^22 for one
cycle, and ks = k for k < 256 and k - 512 for k >= 256 is the signed subcarrier::

    A   = (phi[e] * 2^6 + slope[e] * ks) mod 2^22
    p   = ((A + 2^12) >> 13) mod 512,  C = c(p),  S = s(p)
    H'r = sat16((Hr*C - Hi*S + 2^14) >>> 15)
    H'i = sat16((Hi*C + Hr*S + 2^14) >>> 15)
    zr  = sum over e of (H'r*Yr + H'i*Yi)         (signed, 36 bits)
    zi  = sum over e of (H'r*Yi - H'i*Yr)

A[e] is stepped by slope[e] from one subcarrier to the next and is loaded again at k = 0 and
k = 256. With slope[e] = 0, p is ((phi[e] + 64) >> 7) mod 512. The estimate written back is the
turned one, so the next block's slope is measured against an estimate without this block's slope.

The decision is d = (zr >= 0 ? +1 : -1) + j(zi >= 0 ? +1 : -1) at a data subcarrier and
d = P[k/4] at a pilot. The estimate is refreshed with the forgetting shift f =
``forget_shift`` (lambda = 1 - 2^-f), per component, and written back to the estimate bank::

    Nw     = LS(Y, d)
    H_next = Nw                                            if f = 0
    H_next = sat16(H' + ((Nw - H' + 2^(f-1)) >>> f))       if f > 0

The turn and the refresh round to nearest, so the estimate carries no bias from block to block.

The noise sum for the next block runs over the 128 pilots and the four elements::

    R_next = sum of (Nw_r - H'r)^2 + (Nw_i - H'i)^2        (44 bits)

The LLRs of block b use R = R_1 for b = 1 and the previous block's R_next for b > 1, and
g = ``llr_gain``. One division is made per block::

    e_R = max(0, bitlen(R) - 16);  Rm = max(R >> e_R, 1);  Q = floor(2^31 / Rm)
    G   = g * Q;  e_G = max(0, bitlen(G) - 16);  Gm = G >> e_G;  sh = 25 + e_R - e_G
    llr(v) = sat8((v * Gm) >>> sh)       if sh >= 0
    llr(v) = sat8(v * Gm * 2^-sh)        if sh < 0
    llr_i = llr(zr),  llr_q = llr(zi)

This is 64 g z / R. With g = 16 it is 4 Re(z) / sigma^2 and 4 Im(z) / sigma^2, where sigma^2 is
the noise power of one element's Y. Every data subcarrier gives one output word
{llr_i[7:0], llr_q[7:0]}, in increasing k.

13.11 Channel convention
~~~~~~~~~~~~~~~~~~~~~~~~

The model's channel follows this convention. A transmitted baseband signal s(t) with carrier fc
and Doppler factor a arrives as s((1 + a) t) exp(j*2*pi*fc*a*t). The matching ratio is
r = 1/(1 + a), and the phase turns by (fc/fs)(1 - r) cycles per output sample, which the carrier
step of section 13.6 removes.
