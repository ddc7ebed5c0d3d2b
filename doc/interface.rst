..
   =============================================================================
   interface.rst
   Ports, registers, SPI frames and shared resources
   =============================================================================

=====================================
Volans-TTE Interface Specification
=====================================

Volans-TTE takes 2-bit complex samples of the BeiDou B1 and S-band outbound
signals, correlates them in ``LANES`` correlator lanes of six channels each,
time-tags every code epoch against a steered 64-bit time scale and drives
1PPS and a time pulse from that scale. A host controls the chip and reads
its measurements over an SPI slave. This document gives everything that can
be seen at the ports and registers. The build described here has
``LANES`` = 8, so 48 channels and 12 SRAM macros.

All numbers are decimal unless written as ``0x``. Time-scale values are in
units of 2\ :sup:`-32` s (0.2328 ns), called LSB below.

1 Ports
=======

1.1 Pin list
------------

Every port passes through an IHP I/O cell. The pad positions are given in
the specification, section 4.

.. table:: Signal ports

   ====================  =====  ============  ==========================================================
   Port                  Dir    Clock         Function
   ====================  =====  ============  ==========================================================
   ``clk_core``          in     --            Core clock, 117.5 MHz
   ``rst_n``             in     async         Chip reset, active low, asserted asynchronously
   ``smp_clk``           in     --            Sample clock, 16.368 MHz, forwarded with the data
   ``smp_data[7:0]``     in     ``smp_clk``   One complex sample of each band per rising edge
   ``spi_sclk``          in     --            SPI clock, up to 20 MHz, mode 0
   ``spi_cs_n``          in     ``spi_sclk``  SPI chip select, active low
   ``spi_mosi``          in     ``spi_sclk``  SPI data in, sampled on the rising edge
   ``spi_miso``          out    ``spi_sclk``  SPI data out, launched on the falling edge, low when idle
   ``host_irq``          out    ``clk_core``  Interrupt request, active high, registered
   ``pps_out``           out    ``clk_core``  1PPS, registered
   ``tp_out``            out    ``clk_core``  Time pulse, registered
   ``test_mode``         in     static        Scan test mode, 0 in normal operation
   ``scan_en``           in     scan clocks   Scan shift enable, 0 in normal operation
   ``scan_clk0`` .. 3    in     --            Test clock of shift group 0 to 3, 50 MHz
   ``scan_in[7:0]``      in     scan clocks   Scan chain inputs, two for each group
   ``scan_out[7:0]``     out    scan clocks   Scan chain outputs, low while ``test_mode`` is 0
   ====================  =====  ============  ==========================================================

In normal operation ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``
and ``scan_in`` must be held low.

1.2 Timing at the pins
----------------------

The budgets below are the specification's limits at the pads. Every output
drives a 10 pF board load, and every input is driven as by ``sg13g2_buf_4``.
Each budget counts from its clock's edge at the clock pad, so the chip's
clock insertion delay falls inside the chip's share: an input held 0 ns
after the edge must still meet hold at the registers behind the tree.

.. table:: Port budgets

   =======================  =============================  ==================================================
   Port                     Reference                      Budget
   =======================  =============================  ==================================================
   ``smp_data``             rising ``smp_clk``             Input valid 0 to 27 ns after the edge
   ``spi_mosi``             falling ``spi_sclk``           Input changes 0 to 10 ns after the falling edge
   ``spi_cs_n``             falling ``spi_sclk``           As ``spi_mosi``
   ``spi_miso``             falling ``spi_sclk``           Output valid within 15 ns (10 ns left to the host)
   ``pps_out``, ``tp_out``  rising ``clk_core`` pad        Output valid within 12 ns into 10 pF
   ``scan_in``              own scan clock                 Input valid 0 to 6 ns after the edge
   ``scan_out``             own scan clock                 Output valid 14 ns after the edge
   ``scan_en``              aligned scan clocks (capture)  Input valid 0 to 6 ns after the edge
   =======================  =============================  ==================================================

1.3 Sample port
---------------

Each rising edge of ``smp_clk`` carries one sample of each band. Each
component is two bits, a sign and a magnitude, so it takes the values
-3, -1, +1 and +3.

.. table:: Sample byte

   ===========  ==============================  ================================
   Bits         Content                         Coding
   ===========  ==============================  ================================
   ``[1:0]``    B1 in-phase                     bit 1 sign (1 negative), bit 0 magnitude (1 means 3)
   ``[3:2]``    B1 quadrature                   as above
   ``[5:4]``    S-band in-phase                 as above
   ``[7:6]``    S-band quadrature               as above
   ===========  ==============================  ================================

Samples are ignored while ``rst_n`` is low and while the sample path is held
in soft reset (``CTRL.SMP_RST``).

The samples cross into the core through a FIFO of 16 entries, which the core
empties faster than ``smp_clk`` fills it. It can fill only if ``clk_core``
stops while ``smp_clk`` runs, which is outside normal operation. When it is
full, every further sample is dropped, and the 16 samples held are delivered
in order once ``clk_core`` runs again. A dropped sample sets
``ERROR.SMP_LOSS`` (4.3).

2 Resets
========

Each reset below acts on its own and leaves every other part running. No
port, register or macro accepts a transfer while the logic behind it is in
reset: such a transfer is ignored and a read returns zero.

.. table:: Resets

   ====================  ====================================  ====================================================
   Reset                 Source                                Effect
   ====================  ====================================  ====================================================
   Chip reset            ``rst_n`` low                         Every register to its reset value. Released through
                                                               a two-stage synchronizer in the core and sample
                                                               domains. Any SPI frame in progress is cut (2.1).
                                                               The macros keep their contents.
   Sample-path reset     ``CTRL.SMP_RST`` = 1                  Sample capture, FIFO and buffer writer held idle.
                                                               See 2.2.
   Tracking reset        ``CTRL.TRK_RST`` = 1                  Lanes, measurement unit and dump writer held idle,
                                                               the dump ring emptied. See 2.3.
   Frame end             ``spi_cs_n`` high                     SPI bit counter and shift register cleared.
   ====================  ====================================  ====================================================

``CTRL.SMP_RST`` and ``CTRL.TRK_RST`` are 1 after chip reset, so the host
configures the channels before it starts the sample path and the lanes.
The first register access can be made in the first SPI frame after
``rst_n`` rises. The core accepts it as soon as the frame's first word is
complete, because that takes at least 2.8 us.

2.1 Chip reset during an SPI frame
----------------------------------

The SPI slave is armed by a high level on ``spi_cs_n``. ``rst_n`` low disarms
it, and while it is disarmed the core ignores every request that the SPI
slave makes. A frame that ``rst_n`` cuts is therefore ignored to its end,
whatever its remaining bits decode to. Read data in such a frame has no
meaning. The next frame, which starts after ``spi_cs_n`` has been high for
at least 50 ns, is served normally.

The SPI slave's own registers run on ``spi_sclk`` and take ``rst_n`` without
a synchronizer, since that clock has no edges outside a frame. The host
therefore keeps ``spi_sclk`` still and ``spi_cs_n`` high from the fall of
``rst_n`` until at least 50 ns after its rise.

2.2 Sample-path reset
---------------------

While ``CTRL.SMP_RST`` is 1, ``smp_data`` is ignored, the FIFO is empty and
the buffer writer is idle. The buffer that the lanes are reading is not
affected, and the lanes finish the block that they hold. Records of that
block are correct and valid.

A block that is complete but whose next start tag has not yet been captured
is discarded when the reset is asserted, because its duration is unknown.
After the reset ends, the writer starts a new block, with a new start tag,
only in the buffer that the lanes do not hold. The block so started carries
a sample-gap flag. When the lanes begin a block with this flag, every
channel is marked stale (``STALE0``, ``STALE1``), and the tags of a stale
channel are flagged invalid in its records and kept from the clock filter
until the host restarts that channel (``CH_RESTART``). The code NCOs advance
only on real samples, so after a gap their epochs no longer match the
signal until the host has re-acquired it.

2.3 Tracking reset
------------------

While ``CTRL.TRK_RST`` is 1 the lanes do no passes, every record slot is
empty, the dump ring is empty and reads of the ring window return zero. Host
accesses to the state macros are served, so that channels can be set up
while the lanes are held. The contents of the state macros are kept. After
the reset ends, the lanes start on the next block whose next start tag is
captured after the release.

A tracking reset marks every channel stale, as a sample gap does (2.2),
because the lanes skip the blocks that complete during the reset, and a
reset that cuts a pass or a write-back of state words leaves channels whose
words no longer match the signal. The bits of all 48 channels in
``STALE0`` and ``STALE1`` are set within two core cycles of the write of
``TRK_RST`` = 1, and each stays set until the host restarts its channel
(``CH_RESTART``). A chip reset, which sets ``TRK_RST``, sets them too.

3 SPI
=====

3.1 Frames
----------

The SPI slave works in mode 0. ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge. Bits are sent
most significant first. A frame starts when ``spi_cs_n`` falls and ends when
it rises.

.. table:: Frame fields

   =========================  =======  ===============================================================
   Field                      Bits     Content
   =========================  =======  ===============================================================
   Command                    8        ``0x02`` write, ``0x03`` read; any other value ends the frame's
                                       meaning, and the rest of it is ignored
   Address                    16       Word address of the first data word
   Dummy (read only)          16       ``spi_miso`` is low
   Data                       32 each  Data words, the address incremented after each
   =========================  =======  ===============================================================

A write takes effect for each data word once its 32nd bit has been
sampled. It is performed within 8 core cycles of that ``spi_sclk`` edge, or,
for a state macro, when the swap that it meets ends (5.1). ``spi_cs_n`` may
rise at the falling edge that follows that rising
edge, or later, and the word is still written. A partial word at the end of
a frame is discarded.

In a read, the first data bit is driven after the falling edge that follows
the 40th rising edge of the frame. The 16 dummy clocks (800 ns at 20 MHz,
94 core cycles) cover the longest wait of any read, which is 60 core
cycles. In a burst, the next word is read while the current word is
shifted out, from the first rising edge of the current word's data on.

The host takes a data word when it gives the first rising edge of that
word's data. Only a word that the host takes is a host read: a
``TS_SEC`` or ``BLOCK_TAG_SEC`` word latches its fraction (the value of
the moment the word was read) into ``TS_FRAC`` or ``BLOCK_TAG_FRAC`` once
it is taken, and a macro word read while BIST runs sets
``ERROR.BIST_ACCESS`` once it is taken (8). The word that the slave reads
after the last word of a frame has no effect. In a burst that takes
``TS_SEC`` and then ``TS_FRAC``, or ``BLOCK_TAG_SEC`` and then
``BLOCK_TAG_FRAC``, the second word is the fraction of the first.

The clock may be stopped at any point of a frame. The lowest SCLK rate is
not limited, but the highest is 20 MHz, and ``spi_cs_n`` must be high for
at least 50 ns between frames.

3.2 Address map
---------------

The address space is 16-bit word addresses of 32-bit words. A write to an
address that is not listed is ignored, and a read returns zero.

.. table:: Address map

   ====================  =======================================================
   Address               Content
   ====================  =======================================================
   ``0x0000-0x00FF``     Control and status registers (section 4)
   ``0x0200-0x03FF``     Dump ring window, 512 words (section 6.1)
   ``0x0400-0x04FF``     Delay-correction table, 256 words (section 6)
   ``0x1000-0x13FF``     Lane state macros, ``0x1000 + 0x80 x lane + 2 x word + half``
                         (section 5), ``half`` 0 for bits 31:0 and 1 for bits 63:32
   ====================  =======================================================

4 Registers
===========

Bits not listed read as zero and are ignored on write. RW registers read
back what was written, WO registers read as zero, and W1C bits are cleared
by writing 1. An event in the cycle of a W1C write that clears its bit
leaves the bit set.

.. table:: Register map

   ========  ==================  ======  ==============  ===============================================
   Address   Name                Access  Reset           Content
   ========  ==================  ======  ==============  ===============================================
   0x0000    ``ID``              RO      0x564F4C41      Chip identifier
   0x0001    ``CONFIG``          RO      0x00043008      [7:0] lanes, [15:8] channels, [23:16] revision
   0x0002    ``CTRL``            RW      0x00000003      Control (4.1)
   0x0003    ``STATUS``          RO      --              Live status (4.2)
   0x0004    ``ERROR``           W1C     0               Sticky errors (4.3)
   0x0005    ``IRQ_STATUS``      W1C     0               Interrupt flags (4.4)
   0x0006    ``IRQ_ENABLE``      RW      0               Interrupt enables, bits as ``IRQ_STATUS``
   0x0007    ``DUMP_IRQ_LEVEL``  RW      0               [9:0] ring level for the dump interrupt, 0 off
   0x0008    ``BLOCK_CYCLES``    RO      0               [15:0] core cycles of the last block's six passes
   0x0009    ``BLOCK_COUNT``     RO      0               [31:0] blocks processed since tracking reset
   0x000A    ``BLOCK_TAG_SEC``   RO      0               Newest start tag, seconds, zero from a sample-path reset
                                                         until the next block starts; the read latches ``BLOCK_TAG_FRAC`` (3.1)
   0x000B    ``BLOCK_TAG_FRAC``  RO      0               Start-tag fraction latched by the last ``BLOCK_TAG_SEC`` read
   0x0010    ``DUMP_POP``        WO      --              Removes the given number of words from the ring (6.1)
   0x0011    ``DUMP_LEVEL``      RO      0               [9:0] words of complete records in the ring
   0x0012    ``DUMP_DROPS``      RO      0               [15:0] records lost to a full ring, saturating
   0x0013    ``DUMP_CLEAR``      WO      --              Writing any value clears ``DUMP_DROPS``
   0x0018    ``CH_ENABLE0``      RW      0               Channel enable, channels 0 to 31
   0x0019    ``CH_ENABLE1``      RW      0               Channel enable, channels 32 to 63
   0x001A    ``CH_RESTART0``     RW1S    0               Restart request, channels 0 to 31 (4.5)
   0x001B    ``CH_RESTART1``     RW1S    0               Restart request, channels 32 to 63
   0x001C    ``STALE0``          RO      0xFFFFFFFF      Stale channels 0 to 31 (2.2)
   0x001D    ``STALE1``          RO      0x0000FFFF      Stale channels 32 to 63
   0x0020    ``TS_SEC``          RO      0               Time scale, seconds; the read latches ``TS_FRAC`` (3.1)
   0x0021    ``TS_FRAC``         RO      0               Time-scale fraction latched by the last ``TS_SEC`` read
   0x0022    ``TS_INC_HI``       RW      0x00000024      Increment [63:32], units 2\ :sup:`-64` s per core cycle
   0x0023    ``TS_INC_LO``       RW      0x8D8BB779      Increment [31:0]
   0x0024    ``TS_STEP_SEC``     RW      0               Step [63:32], signed, LSB units
   0x0025    ``TS_STEP_FRAC``    RW      0               Step [31:0]
   0x0026    ``TS_STEP_GO``      WO      --              Writing any value applies the step (7.2)
   0x0027    ``PPS_WIDTH``       RW      0x1999999A      1PPS high time, fraction of a second (100 ms)
   0x0028    ``TP_CTRL``         RW      0x0000001F      [5:0] output-time bit that drives ``tp_out``
   0x0029    ``PPS_DELAY``       RW      0               Output-time offset, signed, LSB (7.5); revision 1
   0x0030    ``FILT_CTRL``       RW      0x00000000      Filter control (4.6)
   0x0031    ``FILT_Q11``        RW      0x00000100      Phase process noise, unsigned Q16.16
   0x0032    ``FILT_Q22``        RW      0x00000010      Frequency process noise, unsigned Q16.16
   0x0033    ``FILT_P11_INIT``   RW      0x00100000      Phase variance after a filter reset, Q16.16
   0x0034    ``FILT_P22_INIT``   RW      0x00010000      Frequency variance after a filter reset, Q16.16
   0x0035    ``FILT_SLEW_MAX``   RW      0x00000040      Largest phase correction per interval, LSB
   0x0036    ``FILT_PHASE``      RO      0               Phase estimate, signed, LSB
   0x0037    ``FILT_FREQ``       RO      0               Frequency estimate, signed, 2\ :sup:`-40`
   0x0038    ``FILT_TRIM``       RO      0               Applied frequency trim, signed, 2\ :sup:`-40`
   0x0039    ``FILT_UPDATES``    RO      0               [31:0] intervals processed since filter reset
   0x003A    ``FILT_DROPS``      RO      0               [15:0] measurements lost to a full queue
   0x003B    ``FILT_SEL0``       RW      0               Channels 0 to 31 used by the filter
   0x003C    ``FILT_SEL1``       RW      0               Channels 32 to 63 used by the filter
   0x003D    ``FILT_P11``        RO      0               Phase variance, Q16.16
   0x0040    ``BIST_CTRL``       WO      --              Writing 1 to bit 0 starts BIST (8)
   0x0041    ``BIST_STATUS``     RO      0               [0] busy, [1] done, [2] fail, [31:16] macro fails
   ========  ==================  ======  ==============  ===============================================

Bits of channels 48 to 63 read zero in ``CH_ENABLE1``, ``CH_RESTART1`` and
``STALE1``, and read back in ``FILT_SEL1``, where they select nothing.

``CONFIG`` reads 0x00043008 for eight lanes, with 48 channels, at design
revision 4 (release 1.5). The revision field reads 3 on release 1.4, 2 on
release 1.3, 1 on release 1.2 and 0 on release 1.1. Revision 4 gives reads
that the host does not take no effect (3.1) and marks every channel stale
at a tracking reset (2.3). Revision 3 adds ``ERROR.SMP_LOSS`` (4.3).
Revision 2 differs from revision 1 only in test mode, where every macro is
held idle. Release 1.1 has no ``PPS_DELAY``: there 0x0029 is unlisted, so a
write is ignored and a read returns zero, and host software must check the
revision before it relies on the register.
A ``PPS_DELAY`` write moves both outputs at once. Section 7.5 gives the
outcome of a write at a second boundary and of a write during a pulse.

4.1 CTRL
--------

``CTRL`` holds the soft resets and the enables of the outputs and the
filter.

.. table:: CTRL bits

   =====  ===========  =====  ==================================================
   Bit    Name         Reset  Function
   =====  ===========  =====  ==================================================
   0      ``SMP_RST``  1      Sample path held in reset (2.2)
   1      ``TRK_RST``  1      Tracking engine held in reset (2.3)
   2      ``FILT_EN``  0      Clock filter takes measurements and runs (7.3);
                              cleared, it takes no measurement and ends no
                              interval, but finishes an interval that has
                              ended and the measurements queued
   3      ``PPS_EN``   0      ``pps_out`` enabled, else low
   4      ``TP_EN``    0      ``tp_out`` enabled, else low
   =====  ===========  =====  ==================================================

4.2 STATUS
----------

``STATUS`` shows the live state of the engines.

.. table:: STATUS bits

   =====  ===============  ==============================================
   Bit    Name             Meaning
   =====  ===============  ==============================================
   0      ``BIST_BUSY``    BIST running
   1      ``FILT_BUSY``    Filter processing a measurement or interval
   2      ``LANES_BUSY``   Lanes processing a block
   3      ``RING_EMPTY``   No word in the dump ring (``DUMP_LEVEL`` is 0)
   =====  ===============  ==============================================

4.3 ERROR
---------

``ERROR`` bits are set by the events below and stay set until cleared.

.. table:: ERROR bits

   =====  ===================  ==============================================================
   Bit    Name                 Set when
   =====  ===================  ==============================================================
   0      ``DUMP_OVERFLOW``    A record was lost because the ring had fewer than six free words
   1      ``RECORD_OVERRUN``   A lane's epoch found its record slot still full
   2      ``FILT_DROP``        A measurement was lost because the filter queue was full
   3      ``BIST_REFUSED``     A BIST start was refused (8)
   4      ``BIST_ACCESS``      The host accessed a macro while BIST ran
   5      ``SMP_LOSS``         The sample FIFO dropped a sample since the sample path's reset (revision 3 and later); read only
   =====  ===================  ==============================================================

``SMP_LOSS`` reports that the FIFO's write side dropped a sample, which it
does on an ``smp_clk`` edge that finds the FIFO full. The write side sees
the read pointer two ``smp_clk`` edges late, so it can drop a sample while
the core side counts fewer than 16 entries. Every drop is flagged, whether
``clk_core`` runs or not. The first drop sets a flag in the sample domain,
which holds until the sample domain is reset and reaches the register file
through a two-stage synchronizer. ``ERROR.SMP_LOSS`` reads 1 from the second
or third ``clk_core`` edge after the ``smp_clk`` edge that dropped the
sample, ``IRQ_STATUS.ERROR`` from the edge after that and ``host_irq``,
where enabled, from the next. While ``clk_core`` is stopped the bit cannot
change, and it reads 1 two edges after the clock starts again.

Once set, ``SMP_LOSS`` stays 1 until the sample path is reset. A write to
``ERROR`` leaves it unchanged, and ``IRQ_STATUS.ERROR`` is set again in each
cycle while it is 1. Every later sample of the running block has moved by
one sample period (61.1 ns) against the time scale for each sample lost, so
the host must restart the sample path and discard the interval: setting
``CTRL.SMP_RST`` resets the FIFO and the flag at once, and ``SMP_LOSS`` reads
0 from the second ``clk_core`` edge after that write. It stays 0 while the
reset is held, and no sample is dropped after the release until the FIFO
fills again. Chip reset clears it too. In test mode the flag and its
synchronizer are scan cells and hold no meaning; the chip reset that must
precede the fall of ``test_mode`` (specification, section 14.1) clears them.

4.4 Interrupts
--------------

``host_irq`` is high while any bit of ``IRQ_STATUS`` is set together with
the same bit of ``IRQ_ENABLE``. It follows a change of either register
within two core cycles.

.. table:: IRQ_STATUS bits

   =====  ============  ===========================================================
   Bit    Name          Set when
   =====  ============  ===========================================================
   0      ``DUMP``      ``DUMP_LEVEL`` is at least a non-zero ``DUMP_IRQ_LEVEL``
   1      ``ERROR``     Any ``ERROR`` bit is set
   2      ``FILTER``    The filter finished an interval (7.3)
   3      ``BIST``      BIST finished
   4      ``PPS``       The time scale's seconds changed
   =====  ============  ===========================================================

``DUMP`` and ``ERROR`` are set again in the next cycle while their condition
holds.

4.5 Channels
------------

Channel ``c`` belongs to lane ``c / 6`` and is processed in pass ``c mod 6``
of each block. A channel whose ``CH_ENABLE`` bit is 0 is skipped: its pass
takes the same time, and its state words and records are untouched.

Writing 1 to a bit of ``CH_RESTART0`` or ``CH_RESTART1`` requests a restart.
The bit reads as 1 until the channel's next pass starts. That pass loads
the channel's state from its restart words instead of its saved state words,
clears the channel's accumulators, counters and stale flag, and clears the
request bit. A request for a disabled channel waits for its first pass with
``CH_ENABLE`` set. Writing 0 has no effect.

4.6 FILT_CTRL
-------------

``FILT_CTRL`` sets the filter interval and steering.

.. table:: FILT_CTRL bits

   ========  ==============  =====================================================
   Bits      Name            Function
   ========  ==============  =====================================================
   [3:0]     ``INTERVAL``    Interval of 2\ :sup:`-INTERVAL` s, 0 to 10
   4         ``STEER``       Apply the filter's corrections to the time scale
   5         ``RESET``       Writing 1 resets the filter state; reads 0
   ========  ==============  =====================================================

5 Channel words
===============

Each lane's 64x64 state macro holds ten 64-bit words for each of its six
channels, at word ``10 x slot + k`` for channel slot ``slot`` (0 to 5) and
word ``k`` (0 to 9). Words 60 to 63 are spare storage. Words 0 to 4 are
parameters, which the lane reads at the start of each pass and never
writes. Words 5 to 9 are state, which the lane reads at the start of each
pass and writes back at its end. Reserved fields must be written as zero,
and the lane saves them as zero.

.. table:: Parameter words

   ====  =========  ==========  ==================================================================
   Word  Name       Bits        Field
   ====  =========  ==========  ==================================================================
   0     CHCTRL     [0]         Band: 0 B1, 1 S-band
   0     CHCTRL     [6:1]       B1 PRN, 1 to 37
   0     CHCTRL     [7]         Two-way delay correction for the filter (7.3)
   0     CHCTRL     [12:8]      Dump interval in code epochs, 1 to 20 (0 records at every epoch)
   0     CHCTRL     [16:13]     Accumulation shift before saturation, 0 to 15
   0     CHCTRL     [28:17]     Frame length in code epochs, 0 for no frame epochs
   0     CHCTRL     [40:29]     Frame count loaded at restart
   0     CHCTRL     [56:41]     Epoch scale (6.2)
   1     RATES      [31:0]      Carrier rate, cycles per sample x 2\ :sup:`32`
   1     RATES      [63:32]     Code rate, chips per sample x 2\ :sup:`32`
   2     SCODE      [10:0]      S-band G1 feedback mask
   2     SCODE      [21:11]     S-band G2 feedback mask
   2     SCODE      [32:22]     S-band G1 output mask
   2     SCODE      [43:33]     S-band G2 output mask
   2     SCODE      [54:44]     S-band code length in chips, 2 to 2047
   3     RESTART    [10:0]      S-band G1 state at chip 0
   3     RESTART    [21:11]     S-band G2 state at chip 0
   3     RESTART    [32:22]     G1 state loaded at restart
   3     RESTART    [43:33]     G2 state loaded at restart
   3     RESTART    [54:44]     Chip index loaded at restart
   4     RPHASE     [31:0]      Carrier phase loaded at restart
   4     RPHASE     [63:32]     Code phase fraction loaded at restart
   ====  =========  ==========  ==================================================================

The state words hold what the lane needs to continue a channel in the next
block.

.. table:: State words

   ====  =========  ==========  ==================================================================
   Word  Name       Bits        Field
   ====  =========  ==========  ==================================================================
   5     PHASE      [31:0]      Carrier phase
   5     PHASE      [63:32]     Code phase fraction
   6     CODE       [10:0]      G1 state
   6     CODE       [21:11]     G2 state
   6     CODE       [32:22]     Chip index
   6     CODE       [33]        Previous chip
   6     CODE       [38:34]     Code epochs since the last record
   6     CODE       [50:39]     Frame count
   7     ACCP       [23:0]      Prompt in-phase accumulator
   7     ACCP       [47:24]     Prompt quadrature accumulator
   7     ACCP       [63:48]     Epoch count
   8     ACCE       [23:0]      Early in-phase accumulator
   8     ACCE       [47:24]     Early quadrature accumulator
   9     ACCL       [23:0]      Late in-phase accumulator
   9     ACCL       [47:24]     Late quadrature accumulator
   ====  =========  ==========  ==================================================================

A restart sets the state as follows: carrier phase and code fraction from
RPHASE, G1, G2 and chip index from RESTART, previous chip 0, epochs since
the last record 0, frame count from CHCTRL, epoch count 0, and every
accumulator 0.

5.1 Host and lane on a state macro
----------------------------------

The lane uses its state macro only while it swaps channels between passes,
which takes at most 32 cycles. A host access that meets a swap waits until
the swap ends, and is then served. Parameter words written by the host take
effect at the channel's next pass. The host must not write a channel's
state words while the channel is enabled, because the lane overwrites them
at the end of each of the channel's passes. It should restart the channel
instead.

6 Measurements
==============

6.1 Records
-----------

A lane writes a record of six 32-bit words for a channel at every code epoch
that ends a dump interval or is a frame epoch. The records pass through a
record arbiter into the dump ring, a 512-word circular buffer.

.. table:: Record words

   ====  ==========  ==========================================================
   Word  Bits        Field
   ====  ==========  ==========================================================
   0     [5:0]       Channel
   0     [23:8]      Epoch count after this epoch
   0     [24]        Frame epoch
   0     [25]        Tag invalid: channel stale, or block stepped (7.2)
   0     [26]        Overrun: a record epoch of this lane since its last
                     record found the slot full (6.3). A record lost to a
                     full ring flags none.
   0     [27]        Band
   0     [28]        Two-way delay correction of the channel
   1     [15:0]      Prompt in-phase, after shift and saturation
   1     [31:16]     Prompt quadrature
   2     [15:0]      Early in-phase
   2     [31:16]     Early quadrature
   3     [15:0]      Late in-phase
   3     [31:16]     Late quadrature
   4     [31:0]      Tag, seconds
   5     [31:0]      Tag, fraction
   ====  ==========  ==========================================================

Each accumulation is shifted right arithmetically by the channel's
accumulation shift and saturated to the signed 16-bit range.

The host reads the ring through the ring window. Address ``0x0200 + n``
returns the ``n``-th oldest unread word, so a burst read from ``0x0200``
returns the words in the order written, and reading has no side effect.
``DUMP_LEVEL`` counts only words of complete records, and a window read at
or beyond it returns zero. Writing ``n`` to ``DUMP_POP`` then removes the
``n`` oldest words, or all complete words if ``n`` (all 32 bits) exceeds
``DUMP_LEVEL``. The host normally pops whole records. A pop that ends inside
a record leaves its remaining words at the head of the window.
Reads are free of side effects because the SPI slave reads the word after
the current one of a burst before it knows whether the host goes on.
A record that finds fewer than six free words in the ring is lost whole,
``DUMP_DROPS`` is incremented and ``ERROR.DUMP_OVERFLOW`` is set.

6.2 Tags
--------

The tag of a record is the local time of the code epoch. It is formed from
the block's start tag, the sample's index in the block, the block's
measured duration, and the code NCO's phase past the chip boundary, as
section 6 of the specification defines to the bit.

6.3 Records of several lanes on the ring
----------------------------------------

The ring has one port, shared by the record arbiter and host reads of
the ring window. Records have priority, and a host read waits for at most
``6 x LANES + 8`` cycles. The arbiter takes whole records in round-robin order
over the lanes. Records whose epochs fall within ``6 x LANES`` cycles of one
another may therefore be written in any order. The host must sort them by
channel and epoch count, which every record carries. A lane's records are
always written in the order of its epochs.

A lane holds one record at a time. Its record slot is freed when the last
word has been written into the ring, at most ``6 x LANES + 8`` cycles after
the epoch (56 for eight lanes). A channel's code period must be at least ``8 x LANES`` samples
(64 for eight lanes) to avoid an overrun. An epoch that finds the slot
still full loses its record, sets ``ERROR.RECORD_OVERRUN``, and flags the
lane's next record. The accumulators are cleared at that epoch as at any
record epoch, so the next record covers only the samples after it. A pass starts only when every lane's slot is empty.

7 Time scale, filter and outputs
================================

7.1 Time scale
--------------

The time scale is the upper 64 bits of a 96-bit accumulator: 32 bits of
seconds and 32 bits of fraction, followed by 32 hidden fraction bits. Every
core cycle adds ``TS_INC`` less the filter's frequency trim. A new value of
either half of ``TS_INC``, and a new trim, reach the increment within 40 core
cycles, one half at a time. The reset value of ``TS_INC`` is the nominal
increment for 117.5 MHz, 2\ :sup:`64` / 117.5e6 rounded, 0x248D8BB779. The
trim step is 6.4e-12 of the rate. The time scale starts from zero when
``rst_n`` is released.

7.2 Host step
-------------

Writing ``TS_STEP_GO`` adds the signed 64-bit value in ``TS_STEP_SEC`` and
``TS_STEP_FRAC`` to the time scale, in addition to that cycle's increment,
in the update at the end of the second core cycle after the write, so the
stepped value is read from the third. Any block whose start tag
lies before the step and whose next start tag lies after it is marked
stepped, and every record formed from that block has its tag flagged
invalid. The step also clears the filter's measurement queue and the
current interval's sum, and subtracts the step from the filter's phase
estimate, saturated.

7.3 Clock filter
----------------

The filter takes the tag of every valid record of a channel selected in
``FILT_SEL0`` or ``FILT_SEL1``, subtracts the channel's delay from the
delay-correction table, wraps the result into plus or minus half the
channel's code period, averages the results over each interval, and runs
one step of a two-state Kalman filter at the end of each interval. It takes
the tag when the record leaves the lane's slot, also for a record that the
ring has no room for or that a tracking reset then empties. With
``FILT_CTRL.STEER`` set, it moves the time scale by at most
``FILT_SLEW_MAX`` per interval and moves its frequency estimate into the
increment trim. Section 7 of the specification gives each operation to the
bit. Measurements wait in a queue of eight, and a measurement that finds
the queue full is lost and counted in ``FILT_DROPS``. While an interval is
computed, ``FILT_PHASE``, ``FILT_FREQ``, ``FILT_P11`` and ``FILT_TRIM`` may
show a partial result. They hold the interval's result once
``IRQ_STATUS.FILTER`` is set.

7.4 Delay-correction table
--------------------------

The table holds four words for each channel ``c``, at ``0x0400 + 4c``.

.. table:: Table words

   ======  =================================================================
   Word    Content
   ======  =================================================================
   4c+0    One-way delay, unsigned, LSB
   4c+1    Two-way delay correction, unsigned, LSB
   4c+2    Code period [31:0], units 2\ :sup:`-48` s
   4c+3    Code period [47:32] in bits [15:0]
   ======  =================================================================

The B1 code period of 1 ms is 281474976711 in units of 2\ :sup:`-48` s.
A channel with a code period of zero gives no measurement.

The table has one port, shared by the host and the filter. A host access
has priority. A filter read that meets it is performed in the next cycle,
so a host write and a filter read of the same word in the same cycle give
the filter the new value.

7.5 1PPS and time pulse
-----------------------

Both outputs follow the output time ``O``, which is the time scale ``T``
plus ``PPS_DELAY`` sign-extended to 64 bits, modulo 2\ :sup:`64`. A
positive ``PPS_DELAY`` makes both outputs leave earlier by that time, so
that a board whose output path delays them by a fixed amount can take it
out. The range is plus or minus half a second. The time scale, every tag
and record, the filter and ``IRQ_STATUS.PPS`` follow ``T`` and never
``PPS_DELAY``.

The chip forms ``O`` in each core cycle from the time scale and the
``PPS_DELAY`` register of that cycle, so it takes the time scale's
increment, steps and slews in the same cycles as ``T``. A ``PPS_DELAY``
write performed in core cycle ``w`` is read back from cycle ``w + 1`` and
moves ``O`` from the same cycle, so ``O(n)`` is ``T(n)`` plus the
``PPS_DELAY`` of cycle ``n``. In each cycle ``n`` the chip
compares the seconds ``O[63:32]`` with those of cycle ``n - 1``. The cycle
rules are:

.. table:: Output rules

   ==========================  ==================================================
   Output                      Rule
   ==========================  ==================================================
   Pulse state, cycle n + 1    Set when ``O[63:32]`` differs from cycle n - 1,
                               else cleared when ``O[31:0]`` >= ``PPS_WIDTH``,
                               else held
   ``pps_out``, cycle n + 1    Pulse state of cycle n and ``CTRL.PPS_EN``
   ``tp_out``, cycle n + 1     Bit ``TP_CTRL`` of ``O(n)`` and ``CTRL.TP_EN``
   ==========================  ==================================================

``pps_out`` therefore rises two core cycles after the change of the output
time's seconds, within the three cycles allowed, and stays high while the
output fraction is below ``PPS_WIDTH``. ``tp_out`` is a square wave of
2\ :sup:`31-TP_CTRL` Hz for ``TP_CTRL`` up to 31 (bit 32 is the least
significant bit of the seconds). Both outputs are registered and low while
their enables are 0. With ``PPS_DELAY`` at 0 both outputs are those of
release 1.1, cycle for cycle.

A ``PPS_DELAY`` write moves ``O`` one core cycle after the write, and a
host step moves ``T`` and ``O`` three core cycles after its write (section
7.2), two cycles after a ``PPS_DELAY`` write of the same cycle would. The
rules above then decide the outcome. The table lists the cases.

.. table:: Moves of the output time

   ================================================  ================================================
   Move of ``O``                                     Outcome
   ================================================  ================================================
   Forward, across a second boundary, pulse low      A pulse starts at once. The pulse of that
                                                     second is made early and is not made again.
   Forward, across a second boundary, pulse high     No new rise: the pulse goes on and ends when
                                                     ``O`` reaches ``PPS_WIDTH`` in the new second,
                                                     so the two seconds share one pulse.
   Backward, across a second boundary                A pulse starts at once, or goes on if it is
                                                     high. It ends in the next cycle when the new
                                                     fraction is at least ``PPS_WIDTH``, else when
                                                     ``O`` reaches ``PPS_WIDTH``. The pulse of the
                                                     second that is passed again is repeated when
                                                     ``O`` reaches it.
   Within one second, pulse high                     The pulse ends at once if the new fraction is
                                                     at least ``PPS_WIDTH``, else it ends when
                                                     ``O`` reaches ``PPS_WIDTH``, earlier or later
                                                     than without the move.
   Within one second, pulse low                      No pulse, also when the new fraction is below
                                                     ``PPS_WIDTH``
   Across a boundary in the cycle of a rollover      One pulse. The seconds of ``O`` are compared
                                                     cycle by cycle, so a rollover and a move never
                                                     make two.
   ================================================  ================================================

A change of ``PPS_DELAY`` may move ``O`` by up to one second less one LSB.
Added to the increment of the same cycle (about 37 LSB), a move of nearly
a second that lands within one increment of a boundary can cross two
boundaries in one cycle. One pulse is then made, and the second between
them has none (a skipped pulse). A host step of more than a second skips
pulses in the same way. A host step moves ``T``
and ``O`` alike. With ``PPS_DELAY`` not 0, a step can change the seconds
of one and not of the other, and ``IRQ_STATUS.PPS`` then follows ``T``
while ``pps_out`` follows ``O``. Near time zero a negative ``PPS_DELAY``
makes ``O`` wrap to the largest seconds value, and the write makes a
pulse like any other backward move.

8 Memory BIST
=============

Writing 1 to ``BIST_CTRL`` bit 0 starts a March C- test of all twelve
macros: ascending write 0; ascending read 0, write 1; ascending read 1,
write 0; descending read 0, write 1; descending read 1, write 0; ascending
read 0, with all-zero and all-one words. The start is accepted only while
``CTRL.SMP_RST`` and ``CTRL.TRK_RST`` are 1, ``CTRL.FILT_EN`` is 0 and the
filter is idle. Otherwise it is refused, and ``ERROR.BIST_REFUSED`` is set.

While BIST runs, a host access to any macro is ignored, a read returns zero,
and ``ERROR.BIST_ACCESS`` is set, for a read once the host takes the word
(3.1). When it ends, ``BIST_STATUS`` shows done,
and a fail bit for each macro that read a wrong value. Every macro then
holds zeros. BIST takes about 5,200 core cycles.

.. table:: BIST_STATUS macro bits

   ==========  ==================================
   Bit         Macro
   ==========  ==================================
   16          Sample buffer A
   17          Sample buffer B
   18          Dump ring
   19          Delay-correction table
   20 + lane   State macro of that lane
   ==========  ==================================
