..
   =============================================================================
   specification.rst
   Volans-TTE design specification
   =============================================================================

=================================
Volans-TTE Design Specification
=================================

1 Design
========

Volans-TTE is a BeiDou RDSS/RNSS timing-transfer receiver in IHP SG13G2. An
RF front end delivers 2-bit complex samples of the B1 and S-band outbound
signals on a forwarded 16.368 MHz clock. The samples cross into the
117.5 MHz core through an asynchronous FIFO and are written into two
ping-pong 512x64 sample buffers, each holding one 250 us block. The
correlator lanes read the finished block six times, one channel per pass,
so ``LANES`` lanes track ``6 x LANES`` channels. Every code epoch is
time-tagged against a 64-bit local time scale, and the accumulations and
tags are dumped for a host that closes the tracking loops over SPI. A
two-state Kalman filter steers the time scale from the tags of selected
channels, and the time scale drives the 1PPS and time-pulse outputs. The
whole design has full scan in eight chains with staggered shift, and memory
BIST for every macro.

The ports, registers and SPI frames are specified in the Volans-TTE
Interface Specification. This document gives the structure, the clocking,
the arithmetic of every unit to the bit, the floorplan and the test
scheme.

1.1 Main figures
----------------

The table gives the design point. ``LANES`` is 8 in this build.

.. table:: Design point

   ============================  ====================================================
   Item                          Value
   ============================  ====================================================
   Core clock                    117.5 MHz (8.510 ns) at 1.08 V, 125 C, 5% OCV
   Sample rate                   16.368 MHz, 8 bits a sample
   Block                         4,092 samples, 250 us, 29,375 core cycles
   Lanes, channels               8, 48
   Macros                        12 single-port SRAMs with BIST ports
   Pads                          72, 18 a side
   Cells                         about 61,000 (30,000 in the plan, run R001)
   Time scale                    32.32 seconds, steered from a 96-bit accumulator
   ============================  ====================================================

2 Levels
========

The design is signed off as one flat level, ``volans``. Its top module
``volans_chip`` holds the pad ring and the core, ``volans_core``, with all
its macros in one layout. The lane-to-macro paths and the sample broadcast
need a flat view for placement and timing, and a flat level needs no split
of the IR-drop limit.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The SDC clock names are the port names. All clocks are asynchronous to one
another in functional mode.

.. table:: Clocks

   ====================  ==========  ===================================================
   Clock                 Period      Use
   ====================  ==========  ===================================================
   ``clk_core``          8.510 ns    Core logic and every macro
   ``smp_clk``           61.09 ns    Sample capture and the FIFO's write side
   ``spi_sclk``          50.0 ns     SPI shift logic, MOSI on the rising edge, MISO on the falling edge
   ``scan_clk0`` .. 3    20.0 ns     Test clock of each shift group
   ====================  ==========  ===================================================

Uncertainty is 0.25 ns for setup and 50 ps for hold on every clock in every
mode, and derates are 5% early and late on cells and nets.

Each of the four shift groups has its own clock mux at its root. The core
part of group ``g`` is clocked by ``u_core_mux<g>``, which selects
``clk_core`` in functional mode and ``scan_clk<g>`` in test mode. The
sample domain, in group 0, has ``u_smp_mux`` (``smp_clk`` or
``scan_clk0``), and the SPI domain, in group 3, has ``u_spi_mux``
(``spi_sclk`` or ``scan_clk3``). Every clock gate has its test enable tied
to ``test_mode``, so it is held open in test mode.

3.2 Crossings
-------------

Every crossing between the three functional clocks uses one of the schemes
below. The SDC bounds each of them with a maximum delay of one period of the
faster clock.

.. table:: Crossings

   ==========================  ===================  =====================================================
   Signal                      Scheme               Note
   ==========================  ===================  =====================================================
   Sample FIFO pointers        Gray code, 2 stages  16 entries of 8 bits
   Sample FIFO words           Qualified            Read only behind the synchronized write pointer
   SPI write request           Toggle, 2 stages     Holding register (address, data) read behind it
   SPI read request            Toggle, 2 stages     Address and taken flag read behind it
   SPI read acknowledge        Toggle, 2 stages     In the SCLK domain; read data loaded behind it
   ``spi_cs_n`` level          2 stages             Arms the SPI slave in the core
   Sample-path soft reset      Reset synchronizer   Asserted asynchronously in the sample domain
   ``rst_n``                   Reset synchronizer   Core and sample domains
   ==========================  ===================  =====================================================

3.3 Resets
----------

``rst_n`` is the only reset pad. It is asserted asynchronously and released
through a two-stage synchronizer in the core and sample domains. The SPI
bit counter and shift register are reset while ``spi_cs_n`` is high or
``rst_n`` is low. The SPI write holding register, its address and the
request toggles are reset by ``rst_n`` alone, so a word completed on the
last SCLK edge still reaches the core after ``spi_cs_n`` rises. Because the
SPI domain has no free-running clock, its reset release is not
synchronized. A frame cut by ``rst_n`` is made harmless in the core
instead: the core ignores SPI requests until it has seen ``spi_cs_n`` high
after the reset.

The register file gives a soft reset of the sample path (sample domain,
FIFO and buffer writer) and one of the tracking engine (lanes, measurement
unit and dump writer). Their effects are given in section 2 of the
Interface Specification. The record of which sample buffer the lanes hold,
and the block-valid flags, lie outside the sample-path reset.

In test mode the synchronizers are bypassed from ``rst_n``, and every
asynchronous reset is forced inactive while ``scan_en`` is high. Each bypass
is one kit multiplexer cell behind the wrapper ``volans_reset_mux``, so that
with ``test_mode`` held low no path leads from ``rst_n`` to a functional
reset pin other than through a synchronizer. Left to synthesis, the
selection had merged with the synchronizer's own reset term into gates that
a constant ``test_mode`` did not block (sign-off crossings, run R006).

3.4 Modes
---------

The three modes are set by case analysis on ``test_mode``, and on
``scan_en`` in ``func`` and ``shift``.

.. table:: Modes

   ===========  =============  ============  ======================================================
   Mode         ``test_mode``  ``scan_en``   Clocks timed
   ===========  =============  ============  ======================================================
   ``func``     0              0             ``clk_core``, ``smp_clk``, ``spi_sclk``
   ``shift``    1              1             ``scan_clk0`` to 3, group g rising at g x 5 ns of 20 ns
   ``capture``  1              timed         ``scan_clk0`` to 3, all rising at 0 ns
   ===========  =============  ============  ======================================================

Some group has a shift edge every 5 ns, so ``scan_en`` may change only in a
20 ns cycle without scan pulses. The test protocol leaves one such cycle
after the last shift, in which ``scan_en`` falls, and one after the capture
pulse, in which it rises. In ``capture`` the SDC gives ``scan_en`` an input
budget of 0 to 6 ns against the four aligned clocks, so that its buffer tree
is timed.

4 Ports and pad map
===================

Port names follow the interface prefixes. Each side carries 18 pads. The
pad cells are ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut16mA`` for
``spi_miso``, ``host_irq`` and ``scan_out``, and ``sg13g2_IOPadOut30mA`` for
``pps_out`` and ``tp_out``.

.. table:: Pad order

   ======  =================  ===================================================================
   Side    Direction          Pads in order
   ======  =================  ===================================================================
   North   west to east       scan_in[0], scan_in[1], scan_in[2], scan_in[3], IOVDD, scan_clk0,
                              scan_clk1, VDD, clk_core, VSS, scan_clk2, scan_clk3, test_mode,
                              scan_en, scan_in[4], scan_in[5], scan_in[6], scan_in[7]
   East    north to south     IOVDD, IOVSS, pps_out, tp_out, IOVDD, VDD, scan_out[0], scan_out[1],
                              scan_out[2], scan_out[3], VSS, IOVSS, scan_out[4], scan_out[5],
                              scan_out[6], scan_out[7], IOVDD, IOVSS
   South   west to east       IOVDD, IOVSS, rst_n, VDD, spi_sclk, VSS, IOVDD, IOVSS, spi_cs_n,
                              spi_mosi, IOVDD, IOVSS, spi_miso, VDD, host_irq, VSS, IOVDD, IOVSS
   West    north to south     IOVSS, smp_data[7], smp_data[6], VDD, VSS, smp_data[5], smp_data[4],
                              IOVDD, smp_clk, IOVSS, smp_data[3], smp_data[2], VDD, VSS,
                              smp_data[1], smp_data[0], IOVDD, IOVSS
   ======  =================  ===================================================================

This gives six core VDD and six VSS pads, at least one pair on each side,
and ten pairs of I/O supply pads.

5 Units and pipeline
====================

5.1 Units
---------

The core is built from the units below.

.. table:: Units

   ==========================  ===========================  =======================================================
   Unit                        Module                       Function
   ==========================  ===========================  =======================================================
   Sample front end            ``volans_sample_frontend``   Captures ``smp_data``, asynchronous FIFO of 16 entries
   Sample buffer               ``volans_sample_buffer``     Packs samples, fills one 512x64 buffer while the lanes
                                                            read the other, start tags, word broadcast
   Lane (``LANES``)            ``volans_lane``              NCOs, code generator, mixer, E/P/L accumulators,
                                                            context swap with its 64x64 state macro
   Measurement unit            ``volans_measure``           Sample-time register, tags, record arbiter, dump ring
   Clock filter                ``volans_clock_filter``      Kalman filter, delay-correction table
   Time scale                  ``volans_timescale``         96-bit accumulator, 1PPS, time pulse
   SPI slave                   ``volans_spi_slave``         Frame decoder and clock-domain bridge
   Register file               ``volans_regfile``           Registers, host access to macros, ``host_irq``
   Memory BIST                 ``volans_mbist``             March C- controller
   Clock and reset control     ``volans_clkrst``            Group clock muxes, reset synchronizers, test bypasses
   ==========================  ===========================  =======================================================

5.2 Sample buffer
-----------------

A block is 4,092 samples. Sample ``k`` of a block is held in byte ``k mod
8`` of word ``k / 8``, so a block fills 511 words and four bytes of word
511. The start tag of a block is the time scale in the core cycle in which
the writer takes the block's first sample from the FIFO. When the writer
takes the first sample of block ``b+1``, block ``b`` is complete and its
duration ``D = T(b+1) - T(b)`` is known.

The lanes take a complete block in the first cycle after its next start
tag is captured in which they are idle, and hold its buffer until their
sixth pass ends. One block lasts 29,375 core cycles and six passes take at
most 24,928, so the writer never meets the buffer that the lanes hold. A block is marked stepped when a host step of the time scale
falls between its start tag and the next, or when ``D`` is 2\ :sup:`24` or
more.

5.3 Passes
----------

All lanes run in lockstep. A block's processing starts with the division of
its duration (at most 40 cycles). Each of the six passes then waits until
every lane's record slot is empty, swaps the channel context (at most 32
cycles), and runs 4,096 cycles in which one sample is processed a cycle.
Word ``w`` of the buffer is broadcast through a register in the central
channel into a word register in each lane once every eight cycles. The last
four slots of word 511 are empty, and nothing advances in them. A swap
writes back the state words of the channel just finished and reads the
parameter and state words of the next one. ``BLOCK_CYCLES`` counts the
cycles from the start of the division to the end of the sixth pass.

A pass therefore takes at most 4,096 + 52 cycles, and six of them with the
division take at most 6 x 4,148 + 40 = 24,928 cycles, within the 29,375 of
one block.

5.4 Lane arithmetic
-------------------

Each lane processes sample ``k`` of its channel as follows. Every value is
an unsigned or two's-complement integer of the stated width, and every sum
wraps at that width unless saturation is stated.

Both NCOs are first advanced.

.. code-block:: text

   carrier_phase = carrier_phase + carrier_rate                 (32 bits)
   {carry, code_frac} = code_frac + code_rate                   (33 bits)
   if carry:
       previous_chip = chip(g1, g2)
       if chip_index == code_length - 1:
           chip_index = 0; g1 = g1_start; g2 = g2_start; epoch = 1
       else:
           chip_index = chip_index + 1; g1 = shift(g1, f1); g2 = shift(g2, f2)

The code generator has two 11-bit registers. Bit ``i`` holds stage
``i + 1``. A shift moves every stage up by one and puts the parity of the
stages selected by the feedback mask into stage 1. The chip is the parity
of the G1 stages selected by the G1 output mask, exclusive-or the parity of
the G2 stages selected by the G2 output mask.

.. code-block:: text

   shift(g, f) = {g[9:0], parity(g & f)}
   chip(g1, g2) = parity(g1 & o1) ^ parity(g2 & o2)

For B1 the masks and states are fixed, and the G2 output mask selects the
two stages that the BeiDou B1I interface control document (Open Service
Signal B1I, version 3.0, section 4.3 on the ranging code, table 4-2)
assigns to the PRN. For S-band they come from the channel's SCODE and
RESTART words.

.. table:: B1 code constants

   =================  ==========  =============================================
   Constant           Value       Meaning
   =================  ==========  =============================================
   G1 feedback        0x7C1       stages 1, 7, 8, 9, 10, 11
   G2 feedback        0x59F       stages 1, 2, 3, 4, 5, 8, 9, 11
   G1 output          0x400       stage 11
   G1, G2 at chip 0   0x2AA       01010101010 from stage 1 to stage 11
   Code length        2,046       chips
   =================  ==========  =============================================

The prompt chip ``P`` is the chip of the registers after the advance. The
early and late chips lie half a chip either side:

.. code-block:: text

   next = (chip_index == code_length - 1) ? chip(g1_start, g2_start)
                                          : chip(shift(g1, f1), shift(g2, f2))
   E = code_frac[31] ? next : P
   L = code_frac[31] ? P : previous_chip

A chip value of 0 stands for +1 and 1 for -1. The carrier index
``i = carrier_phase[31:29]`` selects the wipe-off values, and the sample of
the channel's band is rotated:

.. code-block:: text

   cos = {2, 1, -1, -2, -2, -1, 1, 2}[i]
   sin = {1, 2, 2, 1, -1, -2, -2, -1}[i]
   wiped_i = sample_i * cos + sample_q * sin
   wiped_q = sample_q * cos - sample_i * sin

If the advance gave an epoch, the epoch is handled before the sample is
accumulated.

.. code-block:: text

   epoch_count = epoch_count + 1                                (16 bits)
   since_record = since_record + 1                              (5 bits)
   frame_epoch = 0
   if frame_length != 0:
       frame_count = frame_count + 1                            (12 bits)
       if frame_count == frame_length: frame_count = 0; frame_epoch = 1
   if since_record >= dump_interval or frame_epoch:
       since_record = 0
       write a record of the six accumulators as they stand
       set all six accumulators to 0

The sample's products are then added, each with the chip's sign:

.. code-block:: text

   acc_x_i = acc_x_i + value(x) * wiped_i                       (24 bits)
   acc_x_q = acc_x_q + value(x) * wiped_q         for x in E, P, L

A record of an epoch at sample ``k`` therefore holds samples up to ``k - 1``,
and sample ``k`` opens the next interval.

5.5 Records
-----------

The lane forms the record in its record slot, and the measurement unit
adds the tag. The record arbiter serves whole records in round-robin order
over the lanes and writes one word a cycle into the dump ring. Host reads of
the ring wait while a record is written. The worst drain is ``6 x LANES + 8``
cycles, 56 for eight lanes, so a channel's code period must be at least
``8 x LANES`` samples, 64 for eight lanes. An S-band code whose period is
shorter is a configuration error, which the overrun flag reports.

6 Sample time and tags
======================

The measurement unit holds a sample-time register that gives the local time
of the sample being processed. With ``D`` the block's duration and ``T`` its
start tag, the register starts each pass at ``T`` and steps once for each
processed sample:

.. code-block:: text

   q = D / 4092 ; r = D % 4092                                  (unsigned)
   at k = 0:  s = T ; a = 0
   at k > 0:  a = a + r
              s = s + q + (a >= 4092)
              a = a - 4092 * (a >= 4092)

so that ``s(k) = T + floor(k * D / 4092)``. The code epoch at sample ``k`` lies
before the sample, by the fraction of a sample that the code NCO has run
past the chip boundary. The tag subtracts it, using the channel's epoch
scale, which the host sets to the sample period in LSB divided by the code
rate in chips a sample (2,099 for B1):

.. code-block:: text

   correction = (code_frac[31:16] * epoch_scale) >> 16          (unsigned)
   tag = s(k) - correction                                      (64 bits)

``code_frac`` is the value after the advance at sample ``k``. Every lane's
epoch flag captures the sample-time register after the same pipeline delay,
at most six cycles, so simultaneous epochs in several lanes never wait for
one another. Each lane has its own tag register in the measurement unit.
Assertions in the lane and the measurement unit hold this latency.

A record's tag-invalid flag is set when the channel is stale or the block
is stepped. A channel is made stale by a block with a sample gap and by a
tracking reset, and it stays stale until its restart.

7 Time scale and clock filter
=============================

7.1 Time scale
--------------

The time scale is ``A[95:32]`` of a 96-bit accumulator ``A``, which is zero
after reset. Each core cycle:

.. code-block:: text

   trim_inc = (trim * TS_INC[47:16]) >>> 24                     (signed, 64 bits)
   A = A + (TS_INC - trim_inc) + (host_step << 32) - (slew << 32)

where ``host_step`` is the ``TS_STEP`` value in the cycle of a ``TS_STEP_GO``
write (else 0), ``slew`` the filter's phase correction in the cycle in which
it is applied (else 0), and ``trim`` the filter's signed 32-bit frequency
trim in units of 2\ :sup:`-40`. The nominal increment is 36.55 LSB of the
time scale, so the 32 hidden bits give a trim step of 6.4e-12 of the rate,
where a 64-bit increment alone could only choose 1.51% slow or 1.22% fast.

Release 1.1 sets ``pps_out`` within three cycles of a change of
``A[95:64]`` and clears it when ``A[63:32]`` is at least ``PPS_WIDTH``.
Release 1.2 (section 13) drives both outputs from the output time ``O``,
which is ``A[95:32] + sext(PPS_DELAY)``, formed in each cycle from the
registered accumulator and the ``PPS_DELAY`` register. A 32-bit adder
forms the fraction, and its carry with the sign of ``PPS_DELAY`` selects
the seconds of the time scale, one more or one less, which are formed
beside it, so the carry chain is 32 bits long:

.. code-block:: text

   F         = A[63:32] + PPS_DELAY                (33 bits; F[32] the carry)
   O[31:0]   = F[31:0]
   O[63:32]  = F[32] & !PPS_DELAY[31] ? A[95:64] + 1
             : !F[32] & PPS_DELAY[31] ? A[95:64] - 1
             : A[95:64]
   change    = O[63:32] != O_last                 (O_last: O[63:32] of the last cycle)
   pulse'    = change ? 1 : (O[31:0] >= PPS_WIDTH) ? 0 : pulse
   pps_out'  = PPS_EN & pulse
   tp_out'   = TP_EN & O[TP_CTRL]

``pps_out`` rises two cycles after a change of ``O[63:32]`` and ``tp_out``
one cycle after a change of its bit, as in release 1.1; the adder lies
between registers, ahead of the pulse state and the output registers.
The selection equals the 64-bit sum: the fraction's carry adds one to the
seconds, and a negative ``PPS_DELAY`` adds all ones, that is subtracts one.
With ``PPS_DELAY`` at 0, ``O`` equals ``A[95:32]`` in every cycle. An
assertion in the time scale holds the latency.

7.2 Measurements
----------------

For a valid record of a selected channel ``c``, with the delay ``d`` (table
word ``4c + 1`` for a two-way channel, else ``4c``) and the code period
``P`` in units of 2\ :sup:`-48` s:

.. code-block:: text

   x   = tag - d                                                (64 bits)
   m   = {x[31:0], 16'h0000} % P                                (48 bits)
   z48 = (m > P >> 1) ? m - P : m                               (signed)
   z   = z48 >>> 16                                             (signed, LSB)

The wrap is taken on the fraction of the second only, which assumes a code
period that divides the second. ``z`` enters a queue of eight. The filter
adds each ``z`` from the queue to the interval's sum (48 bits) and counts it
(16 bits, saturating).

7.3 Kalman filter
-----------------

The state is the phase ``theta`` (signed 32 bits, LSB), the frequency
``phi`` (signed 32 bits, units of 2\ :sup:`-40`) and a covariance
normalized to the measurement noise: ``p11`` (unsigned, Q16.16), ``p12``
(signed, Q16.16 per second) and ``p22`` (unsigned, Q16.16 per square
second). An interval of 2\ :sup:`-S` s ends whenever ``A[95:64-S]``
changes. The filter then takes the interval's sum and count, clears them,
and computes the steps below in order. ``sat`` clamps to the signed 32-bit
range, ``satu`` to 0 to 2\ :sup:`32` - 1, ``>>>`` is an arithmetic shift
(rounding down), and ``/`` on signed values truncates toward zero.

.. code-block:: text

   prediction
   theta = sat(theta + (phi >>> (S + 8)))
   p11   = satu(p11 + ((2 * p12) >>> S) + (p22 >> (2 * S)) + q11)
   p12   = sat(p12 + (p22 >> S))
   p22   = satu(p22 + q22)

   update, if count > 0 (all right-hand sides from after prediction)
   zbar  = sat(sum / count)
   y     = sat(zbar - theta)
   d     = p11 + 65536
   k1    = (p11 << 16) / d                                      (unsigned)
   k2    = (p12 << 16) / d                                      (signed)
   theta = sat(theta + ((k1 * y) >>> 16))
   phi   = sat(phi + ((k2 * y) >>> 8))
   p11   = p11 - ((k1 * p11) >> 16)
   p12   = sat(p12 - ((k1 * p12) >>> 16))
   p22   = satu(p22 - ((k2 * p12) >>> 16))

   steering, if FILT_CTRL.STEER
   slew  = min(max(theta, -FILT_SLEW_MAX), FILT_SLEW_MAX)
   theta = theta - slew ; apply slew to the time scale
   trim  = sat(trim + phi) ; phi = 0

``q11`` and ``q22`` are ``FILT_Q11`` and ``FILT_Q22``. A write of
``INTERVAL``, ``FILT_Q11``, ``FILT_Q22`` or ``FILT_SLEW_MAX`` takes effect at
once, also on the later steps of a computation under way. The engine has one
32 x 32 multiplier and an iterative divider and takes at most 400 cycles an
interval, against at least 114,746 cycles in the shortest interval. A
filter reset sets ``theta``, ``phi``, ``p12``, ``trim``, the sum and the count
to 0, ``p11`` and ``p22`` to their initial registers, and empties the queue.
A host step of the time scale empties the queue, clears the sum and count,
and sets ``theta = sat(theta - step)``. A step that comes after an interval
has ended acts once that interval's update is done, and the interval keeps
its sum. A step that itself ends an interval acts before that interval's
prediction, and the interval's sum is empty.

8 Memories
==========

There are ``4 + LANES`` single-port IHP macros with BIST ports. ``A_DLY`` is
tied to 1, as the macro datasheet asks.

.. table:: Macros

   ===================================  =====  ================  ===============================
   Macro                                Count  Size (um)         Use
   ===================================  =====  ================  ===============================
   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  2      784.48 x 191.34   Sample buffers A and B
   ``RM_IHPSG13_1P_64x64_c2_bm_bist``   8      784.48 x 64.36    Channel state, one for each lane
   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  1      416.64 x 191.34   Dump ring
   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1      416.64 x 118.78   Delay-correction table
   ===================================  =====  ================  ===============================

The macros take 833,300 um\ :sup:`2`. Their clock-to-output time at the slow
corner is 5.2 ns (64x64) to 6.6 ns (512x64), about three quarters of the
period, so every macro output is registered at its pins with no logic in
that cycle. Each macro sits behind a wrapper, which disables it while
``test_mode`` is 1 unless BIST runs, and holds ``A_MEN`` and ``A_BIST_MEN``
low for one cycle on each side of a change of ``A_BIST_EN``, as the macro
datasheet asks.

9 Floorplan and power
=====================

The core is 1,800 um wide, which the two rows of state macros and the
central channel set. Its height gives 56% utilization for the placed cells
and the macros, and follows from the synthesized area. At run R004 the
cells take 1.00 mm\ :sup:`2` before the scan swap and about 1.35 mm\ :sup:`2`
after the swap, the clock trees and repair, so with the macros' 0.83 mm\ :sup:`2`
the core is about 2,160 um high and the die, with the pad ring, about
2.54 x 2.90 mm. The plan's 1,525 um rested on 0.70 mm\ :sup:`2` of cells,
which the RTL does not bear out (run R001). The outline is frozen at RTL
freeze.

The RTL is frozen at commit b381c5b. Run R007 built the chip from it with a
core of 1,800 x 2,162.16 um, at 54.5% utilization (1.289 mm\ :sup:`2` of
cells after repair and 0.833 mm\ :sup:`2` of macros). Repair and the clock
trees added 10.4% to the synthesized and swapped cells there, and the
outline now takes 10%. The core is 1,800 x 2,101.68 um (556 rows) and the
die 2,541 x 2,843 um, within the die area goal of 7,235,000 um\ :sup:`2`.

The eight state macros stand in four rows of two against the west and east
core edges, which leaves a central channel of about 231 um between the outer
rows (1,800 - 2 x 784.48). Two rows sit at the north edge (R0, pins facing
south) and two at the south edge (MX, pins facing north). Every macro has a
halo of 40 um on its pin edge and 10 um on its other edges (25 um on the
central macros, where the wires between the bands turn round their
corners). The west macros of the two inner rows stand 60.48 um in from the
west core edge, and blockages keep that end channel and the gap between
each inner row's two macros free of cells, so that wires between a band and
the central band pass the rows inside the core. Every unturned macro stands
within 30 sites of its place so that its pin edge lies 0.8 um past a line
of the global route's gcells (7.2 um), into the gcell that holds the pins,
its end toward the channel just past a line, and no TopMetal1 strap of the
core grid in the gcell column beside that end, which carries the wires that
turn round the macro's corners.

Each lane's logic lies on its macro's pin side. The lanes are alike, and
global placement gives the logic of whichever lane stands in a slot the
same place, so each lane's macro takes the slot whose pin side faces that
place (run R013): lanes 2 and 1 in the north row, 3 and 0 in the next, 6 and
5 in the row below the central band and 4 and 7 in the south row (west,
east). The outer bands are 240.4 um high and the inner bands 195.3 um, the
heights at which the lanes filled them at R007, and the central band takes
the rest, about 973 um (2,101.68 - 4 x 64.36 - 2 x 240.4 - 2 x 195.3).

The central band holds sample buffers A and B at the west, near the sample
pads, the dump ring and the delay table at the east, and the shared units
between them. The sample buffers stand turned a quarter (R90) with their
pins east, B against the west core edge and A beside it across a 100 um
channel that holds B's pin access, so that they close no band off from the
next; lying flat across the band, they split the logic of the lanes there
from their macros and left the global route's overflow at their corners
(run R013). The sample broadcast, the records and the host's lane accesses
reach the north and south bands through the central channel, which is kept
free of macros.

The power grid is a TopMetal1 and TopMetal2 mesh fed by a core ring from the
six VDD and six VSS pads. The Metal1 rails meet the TopMetal1 straps through
stacks of one via column. Metal5 straps cross the Metal4 supply pins of the
unturned macros; on the turned sample buffers, whose supply pins then run
east to west, TopMetal1 straps cross them instead. Signals route on Metal1
to TopMetal2, where the detailed router holds the kit's wide-line spacing
(5 um beside a TopMetal2 line wider than 5 um over a parallel run of more
than 50 um), and the ring's TopMetal2 lines stand 5 um apart for the same
rule. Static IR drop must stay under 2% per rail at 1.25 times the
full-tracking workload's power, which is 1.6% at the workload's own power,
and under 2% in shift with all four groups shifting at 50 MHz.

10 Test
=======

The design has full scan in eight chains, two for each shift group. Group
``g`` holds lanes ``2g`` and ``2g + 1`` with their state macros, and a share
of the common units: the sample front end and buffer in group 0, the
measurement unit in group 1, the filter and time scale in group 2, and the
SPI slave, register file, BIST and clock control in group 3. Every flop
shifts on the phase of the group whose clock mux drives it. The groups do
not hold equal numbers of flops at unit granularity (group 2 has about a
third more than group 3), so three whole units shift in a neighbouring
group's chains: the time scale in group 3's (release 1.1), the filter's measurement queue
in group 1's and the measurement unit's tag corrector in group 0's. This
keeps every chain within 10% of the longest. A chain that crosses from one
clock branch to another, including each such unit's entry and exit, gets a
lockup latch where the later phase would otherwise race, and the falling-edge
flop of the SPI slave heads its chain. No chain ends on the first stage of
a synchronizer. The chain map, written by the stitching script, gives each
chain's cells in order, its group and its scan-in and scan-out pads.

In shift, group ``g`` shifts at ``g x 5`` ns of each 20 ns cycle, so a
quarter of the flops switch on any edge. The shift timing uses these edges
for every path between groups, setup and hold, so each chain's crossing
into a neighbouring group is timed through its lockup latch. Only the pins
that ``scan_en`` deselects (the scan flops' data pins, the clock gates'
enables and the macros' inputs) are bounded to one tester cycle there. In
capture, the timing check pulses all four groups together, and the skew
target holds over the core-domain sinks with the four scan clocks aligned,
as it does for ``clk_core`` in functional mode. Test patterns pulse only one group's scan
clock in each capture cycle, so that a skew between the four tester
channels cannot turn a cross-group hold path into a failure on a good
chip.

11 Targets
==========

The sign-off command measures timing, electrical limits, power, functional
IR drop, DRC, LVS and the functional checks. The project's own scripts
measure the rest.

.. table:: Targets

   ======================================================  =============================================
   Target                                                  Measured by
   ======================================================  =============================================
   117.5 MHz at the slow corner with OCV, hold at fast     Sign-off ``slack`` in every mode
   Utilization 56% of the core, macros included            ``utilization`` script
   Skew within 0.6 ns over core-domain sinks               ``clock_skew`` script
   Insertion delay under 3.5 ns from the ``clk_core`` pad  ``insertion_delay`` script
   Hold buffers under 10% of cell area                     ``hold_buffer_area`` script
   Chain lengths within 10%                                ``chain_balance`` script
   Functional IR drop under 1.6% at the workload's power   Sign-off ``ir``
   Shift IR drop under 2% with four groups at 50 MHz       ``shift_ir_drop`` script
   Code epoch to tag constant and at most six cycles       Assertion in the measurement unit, bench tags
   1PPS within three cycles of the seconds rollover        Assertion in the time scale, bench
   Six passes of every lane within one block               Bench figure ``block_cycles``, at most 29,375
   48 channels tracked                                     Bench figure ``channels``, at least 48
   Shift, capture and BIST pass on the final netlist       ``scan_shift_sim``, ``scan_capture_sim``, ``mbist_sim``
   No control output unknown after reset                   ``xprop_reset``
   ======================================================  =============================================

12 Budgets
==========

The plan estimated 8 x 2,400 cells for the lanes and 10,800 for the rest,
30,000 in all. The first synthesis gave about 4,700 cells a lane and
23,000 for the rest, 60,722 in all with 10,762 flops (run R001), which is
the limits' planned size of 60,000. A scan flop takes 63.5 um\ :sup:`2`
against 49 for a plain one, so the swap adds 0.156 mm\ :sup:`2`.

Power is estimated at 50 mW in the full-tracking workload, so the supply
current at 1.25 times that is about 52 mA, under 9 mA per VDD pad.

At a dump interval of 1 ms for all 48 channels the ring fills at 288 words a
millisecond and holds 1.78 ms. Draining it and writing two NCO words a
channel takes about 14 Mbit/s, 70% of a 20 MHz SPI, so the dump interval
is set per channel from 1 to 20 code epochs.

13 Engineering change 1
=======================

Release 1.2 adds ``PPS_DELAY`` and the revision field of ``CONFIG``
(Interface Specification, sections 4 and 7.5) as a functional change on
the routed database of release 1.1. The sources of release 1.1 stay as
they are, so that ``make`` still rebuilds and signs off its database. The
change is two patches in ``eco/``: the RTL patch, and the bench and model
patch, which make applies to a copy of the sources under
``build/volans_eco1/src``.

13.1 Change
-----------

The RTL patch touches three files. The package gains ``ADDR_PPS_DELAY``.
The register file decodes 0x0029 as a time-scale address and reads
revision 1 in ``CONFIG[23:16]``. The time scale gains the ``PPS_DELAY``
register, the output-time adder of section 7.1, the seconds of the last
cycle and the output rules. The synthesized patch has 64 new registers
(``pps_delay`` and ``out_seconds_last``) and changes the data input of
48: ``pps_level`` and
``tp_out`` in the time scale, and ``state``, ``unit_sel`` and ``hb_rdata``
in the register file.

13.2 Stage
----------

The change is one scripted stage on the final database of release 1.1,
run in the flow's environment with the routing settings:

1. The patched RTL is synthesized with the release's script and settings.
2. The equivalence tool compares the two synthesized netlists register by
   register and names each data input that differs. Registers that read
   an added register are taken as changed too, since the tool cannot pair
   them.
3. The fan-in cones of the added and changed registers are copied from the
   new netlist into the database, down to registers, pads and macros,
   which keep their names. Where a net of a new cone computes the same
   function as a net of release 1.1 whose driver the database still
   holds, the cone takes that net and is not copied further: a
   bit-parallel simulation of both netlists on shared random register,
   port and macro values proposes the pairs, and a SAT solver proves each
   pair that the patch uses on both cones down to those shared inputs. A
   counterexample becomes one more simulation vector, and an undecided
   proof rejects the pair. Each changed register's data pin moves to its
   new cone, and gates that then drive nothing are removed.
4. The new registers take the scan twins of the swap. Each joins the clock
   tree of its unit at the depth of its neighbours' leaves: new leaf
   buffers of the tree's own cell hang on the nearest net of the leaf
   parents' depth that has room under the fanout limit of 8, and a branch
   buffer one level up serves where no such net lies within 250 um. Half
   of the new registers enter each chain of their clock group, after the
   nearest flop of the same branch, so no lockup latch is needed. The new
   time-scale registers of release 1.2 therefore shift in group 2's chains
   (chains 4 and 5), while the time scale's other registers stay in group
   3's.
5. Every cell of release 1.1 is locked. The new cells are placed globally
   among them and legalized, and the nets that gained or lost a pin are
   routed again, first globally and then in detail, with antenna repair.
6. Timing repair may change new cells and the touched nets alone.
7. Fill cells, the final report, the GDS, the seal ring and metal fill
   follow as in release 1.1.

13.3 Frozen items and goals
---------------------------

The sign-off configuration ``volans_eco1`` includes the same limits and
compares the final layout with the final DEF of release 1.1 in its
``[frozen]`` table: outline, pins, pin order, ports, placement and clock
tree. Cells that the change removes are listed under ``except`` by name,
and so are the new registers and clock buffers. Its own goals, set from
the synthesized patch before the first run of the stage, are these:

.. table:: Goals of the change

   ==================  =======  ===============================================
   Figure              Goal     Derivation
   ==================  =======  ===============================================
   ``cells_moved``     0        Every cell of release 1.1 is locked
   ``cells_added``     4,000    3,156 cone cells and registers, 23 clock
                                buffers and room for repair buffers
   ``nets_rerouted``   6,000    1,818 touched nets, with the neighbours that
                                the router moves
   ==================  =======  ===============================================

The goals were derived from the first form of the patch (161 registers and
2,995 cone gates, all copied) and were kept, not raised, when the patch
became smaller (Design Review, R23 and R27).

14 Engineering change 2
=======================

Release 1.3 is the last change to the base layers. It holds every macro
idle in test mode, reads revision 2 in ``CONFIG[23:16]`` and seeds spare
cells for later metal-only fixes. It is made, as release 1.2 was, as a
scripted stage on the routed database of release 1.2. Its patches in
``eco/`` (``volans_eco2_rtl.patch`` and ``volans_eco2_bench.patch``) are
applied after those of release 1.2 to a copy of the sources under
``build/volans_eco2/src``.

14.1 Change
-----------

Each SRAM wrapper's enable guard (``volans_sram_check``) gates
``A_BIST_EN`` and ``A_BIST_MEN`` with ``test_mode``, as it already gates
``A_MEN``:

.. code-block:: systemverilog

   assign macro_bist_en  = bist_en_q & ~test_mode;
   assign macro_bist_men = bist_men & in_range & ~guard & ~test_mode;

With ``test_mode`` at 0 both terms are 1, so in functional mode, memory
BIST included, every macro pin follows the same values in the same cycle
as in release 1.2. With ``test_mode`` at 1 no macro sees an enable on
either port at any clock edge, whatever the scan flops hold, so shift and
capture neither read nor write a macro. The macros' read registers then
capture the macros' held outputs, which test generation still takes as
unknown, since the design has no bypass. These are the 704 read data
registers (two 64-bit sample buffer words, eight 64-bit channel state
words, the 32-bit ring word and the 32-bit delay-table word): 256, 160,
160 and 128 bits in the capture patterns of groups 0 to 3. The register
file reads ``REVISION`` as 2.

The BIST guard's two flops are scan flops without reset, so the fall of
``test_mode`` can raise ``A_BIST_EN`` and ``A_BIST_MEN`` together when
shifting left them at 1 (Design Review, R31). Test mode is therefore left
in this order: every clock low, ``rst_n`` low, ``test_mode`` and
``scan_en`` low, ``clk_core`` started, then ``rst_n`` released as in
section 6. With the reset asserted the BIST controller's ``bist_en`` is 0,
so the guard holds both enables low for the two edges after it. A BIST
run that test mode interrupts is void (R30): the host resets the chip and
runs BIST again before it writes the tables.

The synthesized patch is expected to change 24 macro input pins (two on
each of the twelve macros) and the data inputs of the register file's
read data bits 16 and 17. No register is added.

14.2 Spare cells
----------------

A metal-only fix rewires existing cells, so every gate that such a fix is
likely to need must already stand in the base layers near where it is
needed. A spare cluster holds the gates below. They cover a missing
inversion or gating term (inverter, NAND, NOR), a select (MUX2), an
AND-OR term of a decode, a weak net or a hold fix (buffer, and two
inverters in series), and one state bit with the chip reset (a scan flop
with an asynchronous reset, of the design's own flop type).

.. table:: Spare cluster

   =====================  =====  ===========================================
   Cell                   Count  Inputs tied
   =====================  =====  ===========================================
   ``sg13g2_nand2_1``     2      A, B low
   ``sg13g2_nor2_1``      2      A, B low
   ``sg13g2_inv_2``       2      A low
   ``sg13g2_buf_4``       1      A low
   ``sg13g2_mux2_1``      1      A0, A1, S low
   ``sg13g2_a21o_1``      1      A1, A2, B1 low
   ``sg13g2_sdfrbpq_1``   1      D, SCD, SCE, CLK low, RESET_B low
   ``sg13g2_tielo``       3      Each drives at most 8 of the 22 inputs
   =====================  =====  ===========================================

Every input is tied low through a ``sg13g2_tielo`` of its own cluster, and
every output stays open. The spare flop is held in reset with its clock
low, so it is on no clock tree and in no chain, and takes no part in
shift or capture. Spare names start with ``spare_`` and carry the
cluster's number.

Release 1.2 has 73,843 cells without fill, tap and decoupling cells, and
its synthesis gives 62,103, so 1% is 620 to 740. Clusters stand on a grid
of 250 um pitch over the core, whose points lie half a pitch in from the
core's lower left corner. A grid point that falls on a macro, inside
40 um of it (the pin-side halo, taken on every side) or in a placement
blockage is left out. Inside the time scale, the register file, the SPI
slave and the measurement unit, where late fixes are likeliest, a second
grid offset by half a pitch (points at whole pitches from the corner)
doubles the density. Each unit's area is the
middle 90% of its named cells' places in each direction. Each cell is
placed in the free site nearest its grid point, and no cell of release
1.2 moves. On release 1.2's layout the grids give 49 clusters (37 on the
first grid, 12 on the second), 637 cells (0.86% of the placed cells,
1.03% of the synthesized ones).

14.3 Stage
----------

The stage follows section 13.2 on the final database of release 1.2, with
these differences. The changed endpoints are macro input pins and register
data inputs, so the cone script takes a failing point on a macro pin as a
changed endpoint and moves that pin to its new cone. Its own nets get the
prefix ``eco2_``. The spare clusters are added after the patch's cells are
placed and before timing repair, and the tie nets are routed with the
touched nets. Timing repair leaves the spare cells alone.

14.4 Frozen items and goals
---------------------------

The sign-off configuration ``volans_eco2`` includes the same limits and
compares the final layout with the final DEF of release 1.2 in its
``[frozen]`` table: outline, pins, pin order, ports, placement and clock
tree, with each removed cell under ``except`` and its reason. The spares
are added cells, on no clock tree. Its goals were set from the
synthesized patch and the spare plan before the stage's first run:

.. table:: Goals of change 2

   ==================  =======  ===============================================
   Figure              Goal     Derivation
   ==================  =======  ===============================================
   ``cells_moved``     0        Every cell of release 1.2 is locked
   ``cells_added``     900      67 cone gates, 637 spare cells and room for
                                about 200 repair buffers and diodes
   ``nets_rerouted``   1,500    About 450 touched nets (cone nets, 24 macro
                                enables, 147 tie nets) with the neighbours
                                that the router moves, 1.6 times as many in
                                release 1.2
   ==================  =======  ===============================================

The cone figure comes from the cone script run on the two synthesized
netlists (26 changed endpoints, 67 copied gates, 28 nets taken from the
start database). The stage runs the script on release 1.2's final
netlist, where it copies 49 gates, and the sign-off counts 724 cells added
and 759 nets rerouted (run R026).

15 Engineering change 3
=======================

Release 1.4 reports lost samples. It adds ``ERROR.SMP_LOSS`` (bit 5) and
reads revision 3 in ``CONFIG[23:16]``, and it is the first metal-only
change: release 1.3's base layers are taken as fixed, so every gate and
register of the change is one of release 1.3's spare cells, and only
metal and via layers change. Its patch ``eco/volans_eco3_rtl.patch`` is
applied after the patches of releases 1.2 and 1.3 to a copy of the sources
under ``build/volans_eco3/src``.

15.1 Change
-----------

The sample FIFO drops a sample when an ``smp_clk`` edge finds its write
side full. That side compares its write pointer with the read pointer as
synchronized into the sample domain, which lags the core by two
``smp_clk`` edges, so it can be full in its own view while the core counts
fewer than 16 entries. A drop is therefore detected where it happens, on
the write side, and held there as a level:

.. code-block:: systemverilog

   assign overflow = push && full;        // volans_async_fifo

   if (overflow) loss <= 1'b1;            // volans_sample_frontend, smp_clk,
                                          // cleared by rst_smp_n alone

``loss`` crosses into the register file through a two-stage synchronizer
(``u_loss_sync``, ``clk_core``), whose output is read as ``ERROR[5]`` and
joins ``|error`` in the set term of ``IRQ_STATUS.ERROR``. A flag that
toggled on each drop would lose an even number of drops made while
``clk_core`` is stopped, which is the very case that fills the FIFO, and a
sample-domain reset of a toggle at 1 would read as a drop (Design Review,
R40). A level has neither fault and takes three flops instead of five.

The bit reads 1 from the second or third core edge after the dropping
``smp_clk`` edge: the synchronizer's first stage takes the flag at the
first edge that meets its setup time, and its second stage one edge later.

The bit clears only with the sample-path reset, or chip reset. The sample
domain's reset ``rst_smp_n`` is asserted at once by ``CTRL.SMP_RST`` (and
by ``rst_n``), and it clears both sides of the FIFO and the flag, so the
bit reads 0 two core edges after the write that sets ``SMP_RST``. A W1C
clear was not chosen, for two reasons. A loss moves every later sample of
the block against the time scale, and only a restart of the sample path
ends that interval, so a bit that the host could clear without the restart
would hide a slip that is still in the data. And a clear from the core
would need a second crossing back into the sample domain, with its own
handshake and flops. No drop is masked: the flag is set by every drop
while ``rst_smp_n`` is high, and while it is low the FIFO is held empty and
drops nothing.

Chip reset clears all three flops: ``loss`` through ``rst_smp_n``, the
synchronizer through the core reset. In test mode ``CTRL.SMP_RST`` has no
effect on ``rst_smp_n``, the three flops are scan cells like
every other flop and their value has no meaning, and the chip reset that
ends test mode (section 14.1) clears them before ``test_mode`` falls.

Every other register, output and macro pin behaves as in release 1.3,
cycle for cycle, in every mode. The macros stay idle in test mode, since
no macro pin's logic changes.

15.2 Crossing
-------------

``loss`` is the only new crossing, from ``smp_clk`` to ``clk_core`` through
``u_loss_sync``, whose two flops are plain scan flops with the chip reset.
Since each spare cluster holds one flop, the two stages stand in two
clusters, and the wire between them counts against the resolution time.
The mean time between failures is

.. math::

   \mathrm{MTBF} = \frac{e^{t_r / \tau}}{T_0 \, f_{clk} \, f_{data}}

with ``f_clk`` = 117.5 MHz, ``f_data`` at most 16.368 MHz (a change at
every sample edge; the flag changes far less often, once per reset), and
``t_r`` the setup slack of the path from the first stage to the second at
the slow corner. The kit gives no metastability data, so ``tau`` = 50 ps
and ``T_0`` = 100 ps are assumed, both larger than is usual for a 130 nm
flop at 1.08 V. The stages ``spare_15_flop0`` and ``spare_21_flop0`` stand
468 um apart (a 589 um route); the period of 8.51 ns less the uncertainty
(0.25 ns), the first stage's clock-to-output (about 0.5 ns), the route
(about 0.3 ns), the setup time (about 0.4 ns) and the clock skew (at most
0.41 ns) leaves at least 6 ns of resolution time. With ``t_r`` = 6 ns the
MTBF is e\ :sup:`120` / (10\ :sup:`-10` x 1.175 x 10\ :sup:`8` x 1.64 x
10\ :sup:`7`) s, more than 10\ :sup:`39` years.

The synchronizer check (``scripts/checks/sync_mtbf.tcl``, in ``make
eco4-checks``) times the path on the routed layout, with the extracted
wires, in the functional mode at the slow corner. On release 1.5's layout
``t_r`` is 6.819 ns (run R040), and with ``f_data`` bounded by the fastest
clock, 117.5 MHz, the MTBF is 10\ :sup:`45.6` years. The check times the
chip's other 16 synchronizers the same way (7.2 to 60.2 ns) and fails
below 10\ :sup:`9` years.

15.3 Patch and spares
---------------------

The patch is derived, not drawn by hand. The patched RTL is synthesized
with the release's script and settings, and the equivalence tool names the
points that differ from release 1.3's synthesized netlist: three added
registers (``loss`` and the synchronizer's two stages) and three changed
ones (``hb_rdata[16]`` for the revision, ``hb_rdata[5]`` for the read of
``ERROR[5]``, ``irq_status[1]`` for the interrupt). The patch script
(``eco/spare_patch.py``) then works on release 1.3's final netlist, with
the spare cells left out:

1. A changed register's new data input is written as its old one with one
   term added, ``new = old | T`` where the change only sets bits. ``T`` is
   a conjunction of nets of release 1.3 (or their complements) and the
   added registers' outputs, grown from simulation vectors and the SAT
   solver's counterexamples until the solver proves ``new == old | T`` on
   both cones down to registers, ports and macro outputs. The three terms
   found are an address decode and a state decode of the register file
   that release 1.3 computes already, with ``loss_sync`` for the last two.
   Where the old data input comes from a NAND gate, as for all three, the
   term enters at that gate's input with the fewest gates behind it,
   ``new = !(a & b & (c & !T))``, so that the term's gates stay off the
   data input's latest path (the first layout, with the term at the data
   input, missed setup at ``hb_rdata[16]`` by 0.19 ns).
2. An added register's data cone is copied, each net that release 1.3
   computes already is taken from it (proven equal), and each sub-cone
   that a conjunction of its nets gives is replaced by that conjunction.
   The FIFO's full compare (eight gates) so becomes one net of release 1.3.
3. The result, a module with 8 inputs from the layout, the three flops'
   outputs and four outputs, is mapped by synthesis onto the spare cell
   types alone (``NAND2``, ``NOR2``, inverter, buffer, ``MUX2``, ``A21O``):
   eleven gates.

The assignment script (``eco/spare_assign.py``) pulls each gate and
register to the mean place of the pins that it joins, the layout's drivers
and registers standing fixed, gives the cell with the shortest way to a free
spare of its type that spare, fixes it, and pulls the rest again. Each used
flop takes the clock of the nearest leaf of its sibling register's tree
with fewer than 8 loads, and its reset from the nearest net of its sibling's
reset tree with fewer than 8 loads; the sibling pulls the flop as two pins
do. The table gives the spares used.

.. table:: Spares of change 3

   ==================  =======  ==========  ==================================================
   Spare               Cluster  Place (um)  Function
   ==================  =======  ==========  ==================================================
   ``spare_4_flop0``   4        749, 2011   ``loss``, the flag, on ``smp_clk``
   ``spare_4_inv0``    4        745, 1985   the FIFO's not-full net inverted
   ``spare_10_aoi0``   10       1004, 1746  flag's next state, ``loss | push & full``
   ``spare_15_flop0``  15       1247, 1247  synchronizer first stage, ``clk_core``
   ``spare_21_flop0``  21       1518, 1051  synchronizer second stage, ``loss_sync``
   ``spare_14_inv1``   14       1249, 1006  ``hb_rdata[16]`` term: input C of its NAND3
   ``spare_14_nor0``   14       1247, 1006  inverted, gated with the decode
   ``spare_14_aoi0``   14       1243, 990   new input C of that NAND3
   ``spare_21_nand0``  21       1481, 994   ``hb_rdata[5]`` term: decode and ``loss_sync``
   ``spare_21_nor1``   21       1483, 994   gated with the state decode
   ``spare_21_inv1``   21       1504, 994   old input A of that NAND2 inverted
   ``spare_21_nor0``   21       1482, 1002  new input A of that NAND2
   ``spare_21_inv0``   21       1510, 990   ``irq_status[1]``: old input B of its NAND3 inverted
   ``spare_40_nor1``   40       1373, 877   new input B, cleared by ``loss_sync``
   ==================  =======  ==========  ==================================================

Fourteen spares are used (3 flops, 4 inverters, 4 ``NOR2``, 2 ``A21O`` and
one ``NAND2``), and 623 stay free for later fixes. The flag stands by the
FIFO's write side, and the synchronizer's stages by the register file, 468
um apart (the wire counts against the resolution time, section 15.2). The
flop of cluster 10 is passed over: with the held wires round it, the router
left its output pin in conflict with the neighbouring flop's pin after
every pass (run R030).

15.4 Stage and masks
--------------------

The stage (``make eco3-final``) starts from release 1.3's final database
and changes connections only: each used spare's inputs leave their tie
net and join the patch's nets, its output drives a new net, the three
changed registers' data inputs move to their new nets, and no cell is
created, removed, moved or resized. Each used flop joins the chain of its
sibling's group, branch and edge after the nearest chain flop, between two
flops of that branch (so never at a chain's end), with that flop's scan
enable. The wires of every touched net are destroyed.

Routing then runs in a scratch session on the DEF of the edits: every
other net's wires become special wires of the same shapes, which the router
takes as fixed, and only the touched nets are routed. The used spares'
pins were reached by their tie nets alone, so a held net with a Metal1 or
Metal2 shape within a spacing of such a pin is released first and routed
again with the touched nets, and so is a held net that the router names in
a remaining violation, in both cases only if its wires lie within the
change's layers and it is no clock net; each is named in the log. The last
stage run routed 46 touched nets and 25 released ones with no violation
(run R030). The routed nets' entries are spliced into the
DEF of the edits, which becomes the change's database.

Several nets that gain a pin run on Metal4 and Metal5 in release 1.3 (the
clock leaf of the second stage, the register file's decode nets), so the
change routes on Metal1 to Metal5 and their vias, and TopVia1, TopMetal1,
TopVia2 and TopMetal2 stay as in release 1.3, with every base layer. A
mask set for the change therefore holds Metal1 to Metal5 and Via1 to Via4.
Metal fill is drawn again on those layers around the new routes; the base
layers' fill is unchanged, since no cell moved. Antennas are mended by a
jump to a higher layer of the change, never with a diode, and hold and slew
misses by spare buffers and inverters.

15.5 Frozen items and goals
---------------------------

The sign-off configuration ``volans_eco3`` includes the locked limits,
times all three modes, and compares the final layout with release 1.3's
final DEF in its ``[frozen]`` table: base layers, outline, pins, pin order,
ports and clock tree, with the layers TopVia1 to TopMetal2. The three used
flops stand under ``except``, since each becomes a new sink of a clock
tree. Its goals were set before the stage's first run:

.. table:: Goals of change 3

   ==================  =======  ===============================================
   Figure              Goal     Derivation
   ==================  =======  ===============================================
   ``cells_added``     0        Spares only
   ``cells_removed``   0        Dead logic of release 1.3 stays in place
   ``cells_moved``     0        Metal and vias alone
   ``cells_resized``   0        Metal and vias alone
   ``nets_rerouted``   200      About 60 touched nets (the patch's nets,
                                the taps, the tie nets of the used spares,
                                three clock leaves, three reset and three
                                scan enable nets, the chain nets), with room
                                for held wires released at spare pins
   ==================  =======  ===============================================

15.6 Used flops in test mode
----------------------------

The three used flops are scan flops with the chip reset, as every flop of
the design. ``spare_4_flop0`` takes a leaf of the sample clock and joins
chain 0 (group 0) on the sample branch, after ``u_fifo.wgray[4]``. The two
synchronizer stages ``spare_15_flop0`` and ``spare_21_flop0`` take leaves of
the register file's branch and join chain 7 (group 3), after
``u_regs.error[1]`` and ``u_regs.unit_sel[2]``, each between two flops of
that branch. In shift their resets are held off by
the reset synchronizers' test bypass as for every flop, and they shift on
their group's scan clock. Their captured values are those of the RTL's
registers: the flag captures the FIFO's write side, the stages capture the
flag and each other, so capture masks nothing new. Chains 0 and 7 grow by
one and two flops.

16 Engineering change 4
=======================

Release 1.5 mends two faults of release 1.4. A word that the SPI slave
reads ahead no longer acts as a host read, and a tracking reset marks
every channel stale (Interface Specification, sections 3.1 and 2.3). It
reads revision 4 in ``CONFIG[23:16]``. Its patch
``eco/volans_eco4_rtl.patch`` is applied after the patches of releases 1.2
to 1.4 to a copy of the sources under ``build/volans_eco4/src``.

16.1 Change
-----------

The SPI slave requests the next word of a read burst at the first rising
edge of the current word's data, one SCLK edge later than before, which is
the edge at which the host takes the current word. Each request carries a
taken flag (``hold_take``), which is 0 for the frame's first request, made
at the end of the address, and 1 for every later one. Burst addresses
increase by one, so a request with the flag tells the core that the host
has taken the word at the address below it. The flag crosses with the
address behind the request toggle, and the register file passes it to the
units as ``unit_take``. The request of a burst's second and later words
then has 31 SCLK periods before its word is loaded instead of 32, and the
first word keeps its 16 dummy clocks, which still bound the wait.

The time scale keeps the fraction of a ``TS_SEC`` read in ``frac_pending``
and moves it into ``TS_FRAC``'s latch on a ``TS_FRAC`` request with the
flag, which also reads it. A ``TS_FRAC`` request without the flag, a
frame's first word, reads the latch. The sample buffer does the same for
``BLOCK_TAG_SEC`` and ``BLOCK_TAG_FRAC``. A macro read that BIST refuses
sets ``access_pending`` in the register file, and the frame's next request,
whose flag is then 1, sets ``ERROR.BIST_ACCESS``. A refused write sets the
bit at once. The side effects of a read are thus those of a word that the
host took, and the slave's last read of a frame has none. Window reads of
the dump ring had none before.

The register file sets every channel's stale bit in each cycle in which
``CTRL.TRK_RST`` is 1. A restart clears a channel's bit at its pass, and
the lanes make no pass during the reset, so the bits stay set until the
host restarts each channel after the release. This covers the blocks that
the lanes skip and the passes and write-backs that the reset cuts
alike, without a record of which channels missed samples.

The change adds 68 registers: the two 32-bit pending fractions,
``hold_take`` and ``hb_take`` in the SPI slave, and ``unit_take`` and
``access_pending`` in the register file, and changes the data inputs of
194 (the SPI slave's request toggle and address, the fraction latches, the
sample buffer's and the register file's read data, ``ERROR.BIST_ACCESS``
and the 48 stale bits). Every other register, output and macro pin behaves
as in release 1.4, cycle for cycle, in every mode.

16.2 Stage
----------

The change needs 68 new registers, and release 1.4 holds 46 free spare
flops, so it cannot be made in metal alone. It is made as change 1 was
(section 13.2), by the same stage on release 1.4's final database, with
these differences. The cone script reads release 1.4's final netlist with
its free spare cells left out; the 14 spares that change 3 used stay, and
its three spare flops are read as the registers that they hold, so their
outputs are cone inputs and no register is added twice. The equivalence
tool counts 194 changed endpoints and lists 164 of them. The other 30 read
an added register (``hb_rdata`` and ``frac_latch`` bits of the register
file and the sample buffer), and the script takes such registers as
changed anyway, so the patch changes exactly the 194 that the tool counts.
The sweep of dead gates keeps every spare cell. The new clock cells take
the prefix ``eco4_``. ``hold_take``, the only new register on the SPI
clock, joins chain 6 between two flops of the SPI branch. The other
registers join the chains of their clock groups as in section 13.2: the
sample buffer's in chains 0 and 1, the time scale's in chains 4 and 5, and
``hb_take``, ``unit_take`` and ``access_pending`` in chains 6 and 7.

A second scripted stage (``eco/eco4_repair.tcl``) then works on the routed
database. The new read-data cones of the register file replace the terms
that change 3 built from spares, which leaves seven of its 14 used spares
driving nothing. They go back to their clusters: each input moves to a tie
net of the cluster with room under its 8 loads and the output is left
open, so 630 spares are free. The stage's router moved some long nets of
release 1.4 from TopMetal1 and TopMetal2 to Metal3 to Metal5, and one of
them (``_020586_``, 650 um) then drove 2.58 ns edges at the slow corner,
over the 2.507 ns limit. On extracted wires, with every cell held, the
repair adds buffers on the nets over the slew or capacitance limit less
10% (three buffers), and the touched nets are routed again.

16.3 Frozen items and goals
---------------------------

The sign-off configuration ``volans_eco4`` includes the locked limits,
times all three modes, and compares the final layout with release 1.4's
final DEF in its ``[frozen]`` table: outline, pins, pin order, ports,
placement and clock tree. Cells that the change removes, the new registers
and the new clock cells are listed under ``except``. The base layers change,
since cells are added. Its goals come from the patch and, for rerouted
nets, from the stage's count:

.. table:: Goals of change 4

   ==================  =======  ===============================================
   Figure              Goal     Derivation
   ==================  =======  ===============================================
   ``cells_moved``     0        Every cell of release 1.4 is locked
   ``cells_added``     2,500    1,521 cone gates, 68 registers and about a
                                dozen clock buffers, with room for repair
                                buffers
   ``nets_rerouted``   6,000    1,587 touched nets and the neighbours that
                                the router moves, about 2.6 per touched net
                                (5,657 in all, run R036), with about 6% room
   ==================  =======  ===============================================

17 Engineering change 5
=======================

Release 1.6 adds antenna diodes at the memory macros and the I/O pads to
release 1.5's routed database. The RTL, the netlist's cells and
connections, the scan chains and ``CONFIG`` (revision 4) are release
1.5's.

17.1 Cause
----------

The router's antenna check reads a hardened cell's pin (an SRAM macro's
or an I/O pad's) by its LEF figures alone. It does not see the metal and
the gates inside the cell, and it cannot tell on which layer the driver
inside the cell joins an output pin. An SRAM input pin's own wire inside
the macro adds up to 70.2 to the ratio of the net that reaches it (the
largest ``ANTENNAMAXAREACAR`` of the four macros' LEFs, 35% of the
limit), and the gate that a pad's or macro's output drives can see the wire
below the layer on which that driver joins, with no diffusion on the
net. The kit's deck passes such nets, since its one diode flag takes a
net as protected on every layer once any diffusion is on it. The check
``scripts/checks/antenna_gds.py`` (``make eco5-antenna-gds``) measures the
GDS layer by layer, each layer's metal counted against the net's gates
only while no diffusion is joined to the net on that layer, against the
kit's limit of 200. Release 1.5 passes it with no marker (R042), with
little margin on the nets that pads drive: its gate ``hold27903``, which
the pad ``u_pad_scan_in_1`` drives over 475 um of TopMetal1 and 1,313 um of
TopMetal2, reads 169 on TopMetal1, and where a route lays more of that
wire below the join, the same gate goes over the limit.

17.2 Stage
----------

The stage (``eco/eco5_antenna.tcl``, ``make eco5-final``) works on release
1.5's final database with every cell of it locked. It places one
``sg13g2_antennanp`` beside every input pin of every macro and pad, level
with the pin just outside the macro's pin-edge halo or the pad's core edge,
and one beside every gate that a macro or pad output drives, at that
gate's place, and detailed placement moves the diodes alone to free sites.
A diode beside a gate joins the net on the lowest layers, so the gate's
wire counts only up to that join. The wires of the nets that gained a
diode are destroyed and routed again, globally and then in detail, with
the router's antenna repair, and the fill cells are placed again.

.. table:: Diodes of change 5 (R043)

   ==============================================  ======
   Place                                           Diodes
   ==============================================  ======
   Input pins of the 12 macros                     3,102
   Gates that macro outputs drive (the 704 read    704
   data registers)
   Input pins of the 12 output pads                12
   Gates that the 28 input pads drive              32
   The router's antenna repair                     1
   All, on 2,708 nets                              3,851
   ==============================================  ======

A diode adds 1.1 fF to its net. The functional setup slack at the slow
corner read +0.040 ns at sign-off (release 1.5: +0.063 ns), on the same
``pps_level`` path, and hold +0.096 ns.

17.3 Frozen items and goals
---------------------------

The sign-off configuration ``volans_eco5`` compares the final layout with
release 1.5's final DEF in its ``[frozen]`` table: outline, pins, pin
order, ports, placement, clock tree, logic and netlist. The sign-off counts
the diodes as no cells. The base layers change, since diodes and wires are
added.

.. table:: Goals of change 5

   ==================  =======  ===============================================
   Figure              Goal     Derivation
   ==================  =======  ===============================================
   ``cells_moved``     0        Every cell of release 1.5 is locked
   ``cells_removed``   0        The change removes nothing
   ``cells_resized``   0        The change resizes nothing
   ``cells_added``     0        Diodes only, which the sign-off does not count
   ``nets_rerouted``   3,300    The nets with diodes and the neighbours that
                                the router moves: 3,066 in a first run of the
                                stage with the macros' diodes alone (R042),
                                with about 8% room
   ==================  =======  ===============================================
