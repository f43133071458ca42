=======================
Hennebont-ORX Interface
=======================

Hennebont-ORX receives the samples of four hydrophone elements on a 16-bit parallel port, is set
up and read over a serial register ring, and delivers two 8-bit LLRs per data subcarrier on a
16-bit output port with a forwarded clock. The arithmetic behind the ports, the clocks and the
reset lengths are given in the Hennebont-ORX Specification.

---------
1 Ports
---------

The ports of ``orx_chip`` are listed below. ``orx_core`` has the same ports on the core side of
the pads.

===============  ====  ==========  ====================  ====================================================
Port             Dir   Clock       Pad cell              Function
===============  ====  ==========  ====================  ====================================================
core_clk         in    (clock)     sg13g2_IOPadIn        Core clock, 118 MHz (25 MHz in shift and capture)
rst_core_n       in    async       sg13g2_IOPadIn        Core reset, active low
rst_smp_n        in    async       sg13g2_IOPadIn        Sample port reset, active low
rst_ring_n       in    async       sg13g2_IOPadIn        Register ring reset, active low
bist_done        out   async       sg13g2_IOPadOut16mA   Memory BIST run finished
bist_fail        out   async       sg13g2_IOPadOut16mA   Memory BIST found a fault
smp_clk          in    (clock)     sg13g2_IOPadIn        Sample clock, 25 MHz at most
smp_valid        in    smp_clk     sg13g2_IOPadIn        A word is on smp_data
smp_sop          in    smp_clk     sg13g2_IOPadIn        First sample of a packet
smp_elem[1:0]    in    smp_clk     sg13g2_IOPadIn        Element of the word
smp_q            in    smp_clk     sg13g2_IOPadIn        0 for an I word, 1 for a Q word
smp_data[15:0]   in    smp_clk     sg13g2_IOPadIn        Sample word, signed
ring_clk         in    (clock)     sg13g2_IOPadIn        Register ring clock, 10 MHz
ring_in          in    ring_clk    sg13g2_IOPadIn        Serial data into the ring
ring_update      in    ring_clk    sg13g2_IOPadIn        Update instead of shift
ring_out         out   ring_clk    sg13g2_IOPadOut16mA   Serial data out of the ring
out_clk          out   (clock)     sg13g2_IOPadOut30mA   Output clock, core_clk / 4
out_valid        out   out_clk     sg13g2_IOPadOut16mA   A word is on out_data
out_start        out   out_clk     sg13g2_IOPadOut16mA   First word of a data block
out_data[15:0]   out   out_clk     sg13g2_IOPadOut16mA   LLR word
test_mode        in    static      sg13g2_IOPadIn        1 in shift and capture, 0 in func
scan_en          in    core_clk    sg13g2_IOPadIn        1 in shift
scan_in[7:0]     in    core_clk    sg13g2_IOPadIn        Scan chain inputs
scan_out[3:0]    out   core_clk    sg13g2_IOPadOut16mA   Compacted scan chain outputs, 0 in func
===============  ====  ==========  ====================  ====================================================

The port timing is listed below. Every output drives a 10 pF board load.

===================================  ========================================================================
Ports                                Timing
===================================  ========================================================================
Sample port inputs                   Change 2 ns to 18 ns after a rising edge of ``smp_clk``. The chip samples
                                     them on the next rising edge.
ring_in, ring_update                 Change 0 ns to 45 ns after a rising edge of ``ring_clk``. The chip samples
                                     them on the next rising edge.
ring_out                             Changes after a rising edge of ``ring_clk`` and is valid at least 50 ns
                                     before the next one.
out_valid, out_start, out_data       Valid at least 15 ns before the rising edge of ``out_clk`` on which the
                                     board samples them, and held past that edge (section 5.1).
scan_in, scan_out                    16 ns input and output delay on the 40 ns shift clock.
===================================  ========================================================================

--------------
2 Sample port
--------------

2.1 Words
~~~~~~~~~

On every rising edge of ``smp_clk`` with ``smp_valid`` = 1 the chip takes one word. ``smp_data``
is a signed 16-bit two's complement value, the I part of element ``smp_elem`` when ``smp_q`` is
0 and its Q part when ``smp_q`` is 1. With ``smp_valid`` = 0 the other inputs are ignored.

For each element an I word is followed by its Q word, and the Q word completes the sample
{I, Q}. The chip keeps the last I word of each element, so a second I word replaces the first.
``smp_sop`` is kept with the I word, so a second I word of element 0 replaces its ``smp_sop``
too. A Q word with no I word of its element since that element's last sample is dropped. Words
of different elements may interleave.

Every sample instant carries one sample of each of the four elements, because the four windows
are kept aligned by count. The usual order is I0, Q0, I1, Q1, I2, Q2, I3, Q3.

2.2 Start of packet
~~~~~~~~~~~~~~~~~~~

``smp_sop`` = 1 on the I word of element 0 marks the first sample of a packet, which is the
first sample of the preamble's cyclic prefix. ``smp_sop`` is ignored on every other word. When
that sample, completed by its Q word, reaches the core, the write indices of all four elements
are aligned to element 0's (s0), so the Q word of element 0 must come before the Q word of every
other element in the sop instant.

The FFT window starts 123 samples into each block, 8 samples before the cyclic prefix ends. The
sop may therefore be up to 8 samples late, or early by as much of the prefix as the channel's
delay spread leaves free.

2.3 Window and rate rules
~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_clk`` has a period of 40 ns or more, and the port takes at most one word per rising edge.
``smp_clk`` may stop between words.
The nominal rate is 96 kS/s per element, that is 8 words every 10.42 us.

Each element has a circular window of 1,024 samples. While a packet runs, the window has a base:

* the packet's first sample s0 during the search,
* from the initial estimate on, 32 samples before the first sample that the current data block's
  lane pass keeps, moving only forward and only to samples already written.

A sample whose window index would be base + 1,023 is a window overrun. It is not written, the
``overrun`` status bit is set and the packet ends. A sample with ``smp_sop`` is never an overrun.
Outside a packet the base follows the write index, so samples are written and wrap freely without
an overrun.

The host must respect the following rules.

* During a search, sample s0 + 1,023 must not arrive before the search ends. At 96 kS/s a
  16-candidate search with two lanes ends at about sample s0 + 900, so any count is allowed. A
  one-lane build allows at most 12 candidates (``search_count_m1`` up to 11).
* Data blocks follow each other without gaps. At 96 kS/s the window never overruns during data
  blocks, because a block is processed in less than 24,000 core cycles (22,965 measured), about
  20 sample periods, and the ratio refinement keeps the elements' windows within 323 samples of
  each other over 256 blocks (Hennebont-ORX Specification, section 2.2). A host that sends faster must stay within 1,023 samples of the base. The
  stream may pause at any time, and the passes wait for their samples.
* The next ``smp_sop`` must come at least 24,000 core cycles (20 sample periods at 96 kS/s)
  after the last sample of a packet, or about 42,000 core cycles (35 sample periods) in a
  one-lane build. An earlier sop falls inside the packet and ends its last block early.

With ``smp_clk`` within its limit the core empties the eight-entry sample FIFO faster than the
port can fill it, so a FIFO overflow points to a fault of ``smp_clk``. The overflow is held on the
sample side until ``rst_smp_n`` or ``rst_core_n``, so only the first overflow after such a reset
ends a packet.

------------------------
3 Packets and blocks
------------------------

3.1 Blocks
~~~~~~~~~~

A packet is one preamble block followed by ``data_blocks`` data blocks, back to back. Every block
is 643 samples long, a 131-sample cyclic prefix followed by the 512 samples of the block::

    x[n] = sum over k = 0 .. 511 of X[k] * exp(+j*2*pi*k*n/512),   n = 0 .. 511
    block = x[381 .. 511], x[0 .. 511]

Subcarrier k lies at k x 187.5 Hz for k < 256 and at (k - 512) x 187.5 Hz otherwise. The
transmitted level is free within the 16-bit range of the samples.

3.2 Preamble
~~~~~~~~~~~~

The preamble carries the pilots only: X[4m] = P[m] for m = 0 .. 127, and X[k] = 0 at every other
subcarrier. A preamble that carries data at the other subcarriers is outside this specification,
because data spread by a Doppler error into the pilots flattens the pilot energy across the
candidates and the search no longer finds the right one.

3.3 Pilot sequence
~~~~~~~~~~~~~~~~~~

The pilots come from a 9-bit LFSR s, which is 0x1FF before the first bit of m = 0::

    next bit:  out = ((s >> 8) ^ (s >> 4)) & 1
               s   = ((s << 1) | out) & 0x1FF
    for m = 0 .. 127:
        b0 = next bit,  b1 = next bit
        P[m] = (1 - 2*b0) + j*(1 - 2*b1)

Every block, preamble and data, uses the same P[m].

3.4 Data blocks
~~~~~~~~~~~~~~~

A data block carries X[4m] = P[m] and QPSK at the 384 other subcarriers. A data subcarrier
carries the bit pair (b0, b1) as X[k] = (1 - 2*b0) + j*(1 - 2*b1).

-----------------
4 Register ring
-----------------

4.1 Protocol
~~~~~~~~~~~~

The ring is a 96-bit shift register ``sr`` clocked on the rising edge of ``ring_clk``. Chips are
chained from ``ring_out`` to ``ring_in``, and ``ring_update`` is shared, so the host shifts
96 bits per chip and then gives one update edge.

* ``ring_update`` = 0 shifts: sr <= {ring_in, sr[95:1]}. ``ring_out`` is the flop sr[0], so it
  changes on the rising edge. A frame is shifted in bit 0 first, and after 96 shift edges frame
  bit i sits in sr[i]. At every shift edge the host presents the next frame bit and reads
  ``ring_out`` as it stood before the edge, so the previous capture is read back bit 0 first
  while the next frame goes in.
* ``ring_update`` = 1 updates. The held settings take sr[39:0], except bit 28, which is a
  command and is not held. The BIST toggle flips if sr[28] is 1, and the update toggle flips.
  The shift register then captures sr <= {status[55:0], held[39:0]}, with the new held value.
  A host can thus write settings and read them back in one access.

``ring_clk`` may stop between ring accesses. An update captures the status as it stood two
``ring_clk`` edges before it.

The frame is listed below.

=========  ========================================  ==========================================
Bits       Written                                   Read back
=========  ========================================  ==========================================
95:40      ignored                                   status[55:0] (section 4.4)
39:0       settings (section 4.2)                    settings held, bit 28 reads 0
=========  ========================================  ==========================================

4.2 Settings
~~~~~~~~~~~~

The settings are listed below with their defaults, which apply after a ring reset.

=======  =================  =========  ==============================================================
Bits     Name               Default    Meaning
=======  =================  =========  ==============================================================
3:0      search_count_m1    15         Number of Doppler candidates minus 1 (1 to 16 candidates)
16:4     carrier_ratio      2048       fc/fs, unsigned Q1.12 (2048 is 48 kHz at 96 kS/s)
24:17    llr_gain           16         LLR gain g, unsigned Q4.4 (16 is 1.0)
27:25    forget_shift       2          f, forgetting factor lambda = 1 - 2^-f (0 replaces the
                                       estimate every block)
28       bist_start         0          Command, writing 1 starts one memory BIST run (reads 0)
31:29    reserved           0          Read back as written
39:32    data_blocks        4          Data blocks per packet, 0 means 256
=======  =================  =========  ==============================================================

4.3 When settings apply
~~~~~~~~~~~~~~~~~~~~~~~

The held settings in the ring are the only copy that the host sees. The core never uses them
directly. It copies them into a pending copy at every change of the update toggle that it sees
through its synchronizer, and it compares the toggle again four core cycles after each copy and
copies again if the toggle changed meanwhile. The settings in use take the pending copy at every
packet start, and a packet keeps them to its end. A packet start waits for the end of the check
that follows a copy, and so takes at most five core cycles. After a core reset the core makes
the copy once, the same way.

A ring reset is seen by the core within three core cycles, ahead of the cleared toggles. The core
takes the cleared toggles as a new baseline and loads the defaults into the pending copy, and it
copies the held settings, by then the defaults, once more when the ring leaves reset. A packet
that starts while the ring is in reset therefore runs with the defaults, and a packet that
starts before the core has seen the reset runs with the settings copied before it. The settings
read back and the settings used from the next packet start agree.

A copy completes within 8 core cycles of the update edge. If an update edge and a packet start
fall within 8 core cycles of each other the order is free, and the packet runs with either the
old or the new settings, whole in either case.

4.4 Status
~~~~~~~~~~

The status bits are listed below. Each bit comes from the core through its own two-flop
synchronizer, so a field that changes during a capture may read partly old and partly new.
Sticky bits are cleared by the core reset only.

=======  ==================  ======================================================================
Bits     Name                Meaning
=======  ==================  ======================================================================
0        bist_done           A BIST run has finished (same as the pad)
1        bist_fail           A BIST run found a fault (same as the pad)
2        search_busy         A Doppler search is running
3        block_busy          A data block is being processed
4        overrun             Sticky, a window overrun ended a packet
5        fifo_overflow       Sticky, the sample FIFO was full and a sample was lost
6        sop_abort           Sticky, an ``smp_sop`` inside a packet ended it
7        dropped             Sticky, samples were dropped while the intake was held for BIST
23:8     best                Best candidate index of element e in bits 8+4e+3 to 8+4e, last search
39:24    candidate_cycles    Longest candidate of the last search in core cycles, saturating
55:40    block_cycles        Longest data block of the current or last packet in core cycles,
                             saturating
=======  ==================  ======================================================================

``candidate_cycles`` counts from a candidate's start to the end of its last pilot pass, and
``block_cycles`` from a data block's lane start to the end of its MRC pass. Both leave out the
cycles in which any lane waits for a sample not yet written, and a candidate or block cut short
by a packet end is not counted. ``candidate_cycles`` is cleared at every packet start, and
``block_cycles`` when the first data block of a packet starts.

4.5 BIST command
~~~~~~~~~~~~~~~~

Memory BIST is started by a one-shot command. Every update with bit 28 = 1 requests exactly one
run, at once. Bit 28 is not held and reads back 0, so later updates do not repeat the command. A
packet start or a core reset never starts a run, and a command that arrives after a taken
command and before ``bist_done`` rises at the end of its run is ignored. A ring reset never
starts a run.

A run ends any packet in progress (section 6) and holds the intake, so samples are dropped and
``dropped`` is set. It clears ``bist_done`` and ``bist_fail``, tests all ten memories, and then
sets ``bist_done``, with ``bist_fail`` if a fault was found. From the core cycle after
``bist_done`` rises the intake is released and commands are taken again, so decoding resumes at
the next ``smp_sop`` and the next command starts exactly one run. With the chip idle,
``bist_done`` rises 10,287 to 10,290 core cycles after the ring update that carries the command.
This covers the command's synchronizer, the 16-cycle wait, the banks' entry into BIST mode and
their exit from it, and the march of 10,265 cycles (Hennebont-ORX Specification, section 12.2).
A command that follows a run clears ``bist_done`` and sets it again after the same time.

---------------
5 Output port
---------------

5.1 Timing
~~~~~~~~~~

``out_clk`` is ``core_clk`` divided by four (33.896 ns), high for two core cycles and low for
two. ``out_valid``, ``out_start`` and ``out_data`` change only in the core cycle after
``out_clk`` rises, and the board samples them on the next rising edge of ``out_clk``, three core
cycles later. They are therefore stable from one core cycle after an ``out_clk`` rising edge to
one core cycle after the next. During the core reset all four outputs are 0. ``out_clk`` stays low for
two core cycles after the synchronized core reset is released and then starts its first high
phase.

5.2 Framing and word format
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word is transferred on every rising edge of ``out_clk`` with ``out_valid`` = 1. Every data
block gives 384 words, one per data subcarrier in increasing order (k = 1, 2, 3, 5, 6, 7, ...,
511), and ``out_start`` is 1 on its first word. The preamble gives no words. Words of a block can
be separated by edges with ``out_valid`` = 0, and the port has no backpressure, so the board
must take every word. With ``out_valid`` = 0, ``out_start`` and ``out_data`` are 0.

A block's last word leaves within 24,000 core cycles (203 us) of the block's last sample at two
lanes. A block cut short by the end of a packet has fewer than 384 words, because the words
that its MRC pass produces after the packet end are held back. The next block starts with
``out_start`` as usual.

The word format is listed below. Each LLR is a signed 8-bit value, and a positive LLR means that
the bit is 0.

==========  ===========  ===========================================
Bits        Name         Meaning
==========  ===========  ===========================================
15:8        llr_i        LLR of b0, from the real part of z
7:0         llr_q        LLR of b1, from the imaginary part of z
==========  ===========  ===========================================

The LLRs are 64 g z / R, saturated, where z is the combined value, g is ``llr_gain`` as an
integer and R is the noise sum. With the default gain this is 4 Re(z) / sigma^2 and
4 Im(z) / sigma^2, sigma^2 being the noise power of one element's spectrum value. The exact
arithmetic is in the Hennebont-ORX Specification, section 13.10.

-----------------------------------------
6 Packet end and concurrent requests
-----------------------------------------

A packet ends normally after the MRC pass of its last data block. It ends early in the cases
below, in the same way each time. The lanes are stopped at a butterfly boundary and drained. A
search, estimation or MRC pass under way runs to its end, and the MRC words that it produces
after the packet end are held back. Words already in the output FIFO still go out.

The outcome of every case where two requests can meet on one address or resource is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Intake write and resampler read on one raw bank in one cycle
     - The intake goes first and the resampler waits one cycle. On the same word it then reads
       the new half. A sample is never read before it is written.
   * - Lane and search, estimation or MRC on one spectrum bank
     - Kept apart in time by the sequencer. A pilot pass follows its element's FFT, and the LS
       and MRC passes follow the lane pass. Should two users meet, the lane goes first, then
       search, estimation and MRC.
   * - Search, estimation and MRC on one estimate bank
     - Kept apart in time by the sequencer, in the same priority order.
   * - Ring update during a search or a data block
     - The held settings change at once. The packet in progress keeps its settings, and the
       update applies from the next packet start.
   * - Ring update at a packet start
     - Order free within 8 core cycles. The packet runs with the old or the new settings, whole.
   * - Two updates before a packet start
     - The later one applies.
   * - BIST command during a packet
     - The packet ends at once, without ``sop_abort``. The intake is held, so samples are dropped
       and ``dropped`` is set. The run follows, and decoding resumes at the next ``smp_sop``
       after it.
   * - BIST command while idle
     - The run starts at once, with the intake held the same way.
   * - BIST command during a run
     - Ignored until ``bist_done`` rises. A command from the next core cycle on starts exactly one
       new run.
   * - BIST command during the drain after a packet end
     - The run follows the drain. A sop that was pending from the drain starts no packet. It
       clears ``candidate_cycles`` and shows ``search_busy`` for one core cycle.
   * - ``smp_sop`` during a run
     - Dropped with its sample (``dropped`` is set). The first sop that reaches the core from the
       cycle after ``bist_done`` rises starts a packet.
   * - ``smp_sop`` inside a packet, during a search or a data block
     - The packet ends, ``sop_abort`` is set, and a new packet starts with this sop.
   * - Sample FIFO full
     - The sample is lost, ``fifo_overflow`` is set and the packet in progress ends. The next sop
       starts a packet. Until ``rst_smp_n`` or ``rst_core_n``, later overflows end no packet.
   * - Window overrun
     - The sample is not written, ``overrun`` is set and the packet ends. Samples are written
       again once it has ended, and the next sop starts a packet.
   * - ``rst_core_n`` alone
     - The packet in progress, the status and a BIST run are lost, and the output port goes to 0.
       The sample port drops words until the core is out of reset. The ring keeps its settings,
       and the core takes them again.
   * - ``rst_smp_n`` alone
     - Words during the reset and samples still in the FIFO are lost. The core keeps its state,
       and a packet in progress waits for samples. The host should start a new packet with
       ``smp_sop``.
   * - ``rst_ring_n`` alone
     - The ring returns to its defaults and ignores shifts and updates. The packet in progress
       keeps its settings, and the status is unchanged. The core loads the defaults for the
       next packet (section 4.3). No BIST run starts (section 4.5). A ring reset that begins
       within 4 core cycles after the update edge of a BIST command may cancel it.

The effect of each reset inside the chip, the minimum reset lengths and the first transfer that
each port accepts after a reset are given in the Hennebont-ORX Specification, section 6.

-----------------------
7 Known limitations
-----------------------

The limitations of the design as built are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Limitation
     - Effect
   * - Ratio refinement needs a fine search
     - Each element's resampling ratio is refined every data block from the pilot phase slope
       (Hennebont-ORX Specification, section 13.9). The refinement pulls in a residual of up to
       about half a sample a block, which a search of 12 or more candidates leaves. Halfway
       between two of 8 candidates the reference model loses 3,257 of 27,648 bits over 12
       blocks at 25 dB SNR (40 with 16 candidates, 9,826 without refinement). The correction
       is clamped at 0.195% of the ratio.
   * - Decoding under Doppler
     - The bit-error figures of these documents hold for a Doppler of a = 0, where the refined
       ratio returns close to 1.0 and the interpolator works near whole samples. At any other
       ratio the cubic interpolator cannot pass the subcarriers near +/-fs/2 of a band that is
       full to the Nyquist limit, and the Doppler moves part of that band past +/-fs/2. The
       outermost subcarriers (\|ks\| >= 224) therefore lose bits at any SNR. In the reference
       model with ratio refinement (16 candidates, three channels of four taps, blocks 2 to 6) a
       block loses about 8 to 15 of its 768 bits on average and up to 23 at a from -0.9% to
       +0.9%, the same at 25 and 60 dB SNR, and 83% to 99% of them lie at \|ks\| >= 224.
