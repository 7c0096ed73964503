..
   =============================================================================
   interface.rst
   Ports, registers and link format at the pins
   =============================================================================

==========================================
Upstream Receiver Front End: Interface
==========================================

1 Ports
=======

The front end has five interfaces: the ADC input on the left side, the link
to the MAC on the right side, the SDRAM on the top, the MAC reference and sync
on the top, and the host SPI on the bottom. Pins, I/O standards and the
interface shell are the same in every variant. Every top-level port is listed
in the following table with its ball, bank, I/O standard, direction and timing
reference. LVDS ports name the true ball of an A/B pair, and the complement
ball is listed beside it. The table is generated from the pin plan.

.. include:: pin_table.rst

Bank 6 is not used. The LVDS inputs of the ADC have the on-die 100 Ω
differential termination enabled. The SDRAM outputs use a fast slew rate and
8 mA drive, and ``spi_miso`` and ``spi_irq_n`` use 8 mA drive at the default
slow slew rate.

2 ADC Input
===========

The ADC sends one sample per DCO cycle (204.8 MHz), two bit times per sample.
Samples arrive in two's complement. Lane ``L`` (``adc_data[L]``) carries sample
bit ``2L+1`` in the first bit time and bit ``2L`` in the second. ``adc_fco`` is
high during the two bit times of every even sample and low during the odd one,
a 102.4 MHz square wave. DCO edges are centred in the bit times. The skew and
valid window that the capture allows are derived in the specification, section
12.6. The capture aligns its word boundary by a bit-slip select of 0 to 3 until
FCO reads 1, 1, 0, 0, and reports the result in ``STATUS[4]``.

3 MAC Reference and Sync
========================

``ref_clk`` is the 25 MHz reference from the MAC and feeds both PLLs. A rising
edge on ``ts_sync`` loads the master count with ``TS_SYNC_VALUE * 20`` in the
control cycle in which it is seen, 2 to 3 control cycles after the edge at the
pin. ``ts_sync`` must stay at each level for at least 3 control cycles (60 ns).
A level that is high at the end of power-on is not taken as an edge.

4 Host SPI
==========

4.1 Frames
----------

The SPI slave works in mode 0 (data sampled on the rising edge of
``spi_sclk``, changed on the falling edge) with the most significant bit
first. A frame is 48 bits between the falling and the rising edge of
``spi_cs_n``, laid out as in the following table.

.. table:: SPI frame

   ======  ==================================================
   Bits    Content
   ======  ==================================================
   47      1 for a read, 0 for a write
   46:32   word address
   31:0    write data, or read data driven on ``spi_miso``
   ======  ==================================================

For a read the slave samples the register after the 16th rising edge and
drives bit 31 on ``spi_miso`` from the following falling edge, then one bit per
falling edge. After bit 0, ``spi_miso`` holds it until ``spi_cs_n`` rises,
and a read frame ended early holds its last bit the same way. ``spi_miso`` is
driven low at every other time and is never released. A write takes effect at
the rising edge of ``spi_cs_n`` and only if exactly 48 rising edges were seen
in the frame. A frame of any other length writes nothing. A read frame may be
ended after the last data bit or earlier.

4.2 Timing
----------

The slave oversamples every SPI input in the 50 MHz control domain. The host
must keep to the limits in the following table, which allow up to 1 ns of
board delay each way on ``spi_sclk`` and ``spi_miso``. The derivation is in
the specification, section 12.4.

.. table:: SPI timing at the pins

   ===============================================  ===========
   Parameter                                        Limit
   ===============================================  ===========
   ``spi_sclk`` frequency                           5 MHz max
   ``spi_sclk`` high time                           85 ns min
   ``spi_sclk`` low time                            90 ns min
   ``spi_cs_n`` fall to first ``spi_sclk`` rise     60 ns min
   Last ``spi_sclk`` fall to ``spi_cs_n`` rise      60 ns min
   ``spi_cs_n`` high between frames                 100 ns min
   ``spi_mosi`` setup to ``spi_sclk`` rise          10 ns min
   ``spi_mosi`` hold after ``spi_sclk`` rise        30 ns min
   ``spi_sclk`` fall to ``spi_miso`` valid          75 ns max
   ``spi_sclk`` fall to ``spi_miso`` change         40 ns min
   Host setup time on ``spi_miso``                  10 ns max
   ===============================================  ===========

4.3 Interrupt
-------------

``spi_irq_n`` is low while ``STATUS[0]`` (ADC clock lost) is set or while the
refused flag of any OFDMA channel is set. It is a registered level in the
control domain. It goes high when both causes have cleared, the refused flags
by reading ``CHANNEL_STATUS`` and the clock flag when the sample domain runs
again.

5 Register Map
==============

5.1 Conventions
---------------

Registers are 32-bit words addressed by word. Every register is held in the
control domain, so every address answers at every time outside the control
soft reset, whatever the state of the other domains. Unused bits read 0 and
writes to them are ignored. Addresses not listed read 0 and ignore writes. The
access types are RO (read only), RW (read and write), W (write, reads back the
last value written, clamped where the table says so) and WC (write,
self-clearing, reads 0). A field that the table says is clamped reads back its
clamped value. Counters are 16 bits unless noted and read zero-extended.
``CLOCK_LOSS_COUNT``, ``FFT_OVERFLOWS``, ``SATURATIONS`` and both halves of
``FFT_CYCLES`` hold at their maximum, and every other counter wraps.

The source column names the domain whose logic produces the value. A value
from another domain is read from a synchronized copy in the control domain.
While that domain is in reset, or its clock is stopped, the copy keeps the last
value it received. A domain's own counters restart at zero when its reset is
released, and the copy shows that within 1 µs.

5.2 Global Registers
--------------------

The global registers are listed in the following table.

.. table:: Global registers

   =======  ================  =====  ==========  ======  ========  =====================================  =====================
   Address  Name              Bits   Reset       Access  Source    Content                                Write takes effect
   =======  ================  =====  ==========  ======  ========  =====================================  =====================
   0x000    ID                31:0   0x41534843  RO      constant  device identifier                      ignored
   0x001    VARIANT           7:0    variant     RO      constant  OFDMA channels (4, 2, 4 in A, B, A5)   ignored
   \        \                 15:8   variant     RO      constant  ATDMA channels (4, 10, 5 in A, B, A5)
   0x002    STATUS            0      1           RO      control   ADC clock lost                         ignored
   \        \                 1      1           RO      sample    sample domain in reset
   \        \                 2      0           RO      control   link PLL locked
   \        \                 3      0           RO      control   memory PLL locked
   \        \                 4      0           RO      sample    ADC word alignment found
   0x003    SOFT_RESET        0      0           WC      control   reset the sample domain                ``spi_cs_n`` rise
   \        \                 1      0           WC      control   reset the link domain
   \        \                 2      0           WC      control   reset the memory domain
   \        \                 3      0           WC      control   reset the control domain (SPI slave)
   0x004    TS_SYNC_VALUE     31:0   0           RW      control   tick loaded at each ``ts_sync`` rise   next ``ts_sync`` rise
   0x005    TS_NOW            31:0   0           RO      control   master tick                            ignored
   0x006    SLIP_COUNT        31:0   0           RO      control   slips since power-on, 32 bits          ignored
   0x007    CLOCK_LOSS_COUNT  15:0   0           RO      control   entries to the ADC clock loss path     ignored
                                                                   since power-on, a ``ts_sync`` that
                                                                   moves the count included
   0x008    FFT_CYCLES        15:0   0           RO      sample    cycles of the last symbol              ignored
   \        \                 31:16  0           RO      sample    worst backlog since the sample reset
   0x009    FFT_OVERFLOWS     15:0   0           RO      sample    symbols with an overflow               ignored
   0x00A    SYMBOLS_DROPPED   15:0   0           RO      sample    symbols dropped by the core            ignored
   0x00B    LINK_STALLS       15:0   0           RO      sample    cycles the bin stream was stalled      ignored
   0x00C    ATDMA_MISSED      15:0   0           RO      link      missing samples of enabled ATDMA       ignored
                                                                   channels, each counted
   =======  ================  =====  ==========  ======  ========  =====================================  =====================

The reset column gives the value after power-on. ``STATUS[0]`` and
``STATUS[1]`` read 1 until the ADC clock has been seen steady and the sample
reset has been released the first time. ``STATUS[3]`` reads 1 whenever the
register bus answers, because the control clock comes from the memory PLL, and
``STATUS[2]`` reads 1 from the end of the link start-up. ``FFT_CYCLES[15:0]`` counts the
cycles from the FFT taking the last symbol to the end of its last pass.
``FFT_CYCLES[31:16]`` is the largest count since the sample reset from a
symbol's completion in its buffer to the end of its unload.
``SYMBOLS_DROPPED`` counts descriptors whose start had passed or was stepped
over by more than the lateness limit of the specification, symbols lost for
want of a free buffer slot and symbols abandoned by a sample reset.
``ATDMA_MISSED`` counts every missing sample of an enabled channel, as
section 6.3 states.

5.3 OFDMA Channel Registers
---------------------------

Each OFDMA channel ``c`` (0 to 3) has sixteen words from ``0x100 + 16c``. They
are listed in the following table by offset.

.. table:: OFDMA channel registers

   ======  ==============  =====  =====  ======  =================================================  =================================
   Offset  Name            Bits   Reset  Access  Content                                            Write takes effect
   ======  ==============  =====  =====  ======  =================================================  =================================
   0x0     CONTROL         0      0      RW      enable                                             next control cycle
   0x1     NCO             12:0   0      RW      ``m``                                              sample domain within 1 µs
   0x2     ANCHOR_LO       31:0   0      RW      ``Q_0[31:0]``                                      next rising edge of enable
   0x3     ANCHOR_HI       12:0   0      RW      ``Q_0[44:32]``, only bits 33:32 used               next rising edge of enable
   0x4     PREFIX          7:0    24     RW      ``Ncp`` of symbol 0, clamped to 24..160            next rising edge of enable
   0x5     ROLLOFF         5:0    0      RW      ``Nrp``, bits 2:0 ignored and read 0               next published descriptor
   0x6     BINS            9:0    0x220  RW      ``bin_start``, signed (reset -480)                 next published descriptor
   \       \               26:16  960    RW      ``bin_count``, clamped to 2..960, made even
   0x7     CHANGE_SYMBOL   31:0   0      RW      ``k'`` of the next prefix change                   next write of CHANGE_PREFIX
   0x8     CHANGE_PREFIX   7:0    24     W       new ``Ncp`` from symbol ``k'``, clamped            request at once, change at ``k'``
   0x9     CHANNEL_STATUS  0      0      RO      a change is pending                                ignored
   \       \               1      0      RO      a change was refused, cleared by this read
   \       \               2      0      RO      the tracker is running
   \       \               3      0      RO      the channelizer or window saturated since the
                                                 sample reset
   0xA     SYMBOL_NOW      31:0   0      RO      the tracker's current symbol ``j``, 0 when         ignored
                                                 stopped (specification, section 2.3)
   0xB     DESC_DROPPED    15:0   0      RO      descriptors not delivered, because the crossing    ignored
                                                 closed or the master reached their start first
                                                 (specification, section 2.3)
   0xC     SATURATIONS     15:0   0      RO      symbols with a saturation in the channelizer or    ignored
                                                 window
   ======  ==============  =====  =====  ======  =================================================  =================================

Every channel register is held in the control domain. A rising edge of enable
starts the tracker from the anchor, prefix, roll-off and bins held at that
time. A roll-off larger than the prefix of a symbol is clamped for that symbol
to the prefix rounded down to a multiple of 8. Clearing enable stops the
tracker at once, drops a pending change and stops publishing. A descriptor
already in the crossing is still processed.

``CHANNEL_STATUS[3]`` and ``SATURATIONS`` are synchronized copies of
sample-domain status and follow the rules of section 5.1. ``CHANNEL_STATUS[3]``
is set by any saturation of the channel's half-band stages, final half-band
input queue, receive taper or derotation, inside a symbol or not, and clears
only with the sample reset. ``SATURATIONS`` counts the symbols whose header
carries a saturation of the channel's own units (section 6.4) and restarts at
zero with the sample reset. The channelizer of a channel runs whether the
channel is enabled or not, so a disabled channel can report saturation too. The
specification, section 3.8, says where saturation can occur.

5.4 ATDMA Channel Registers
---------------------------

Each ATDMA channel ``c`` (0 to 15) has two words from ``0x200 + 16c``, listed
in the following table.

.. table:: ATDMA channel registers

   ======  =======  ====  =====  ======  =========================  =========================
   Offset  Name     Bits  Reset  Access  Content                    Write takes effect
   ======  =======  ====  =====  ======  =========================  =========================
   0x0     CONTROL  0     0      RW      enable                     sample domain within 1 µs
   0x1     NCO      31:0  0      RW      phase step per ADC sample  sample domain within 1 µs
   ======  =======  ====  =====  ======  =========================  =========================

Channels at or above the counts in ``VARIANT`` read and write like the others
but produce no output and take no link slot.

5.5 Capture Registers
---------------------

The capture registers lie from ``0x300`` and are listed in the following
table. The capture itself is described in the specification, section 10.

.. table:: Capture registers

   =======  ====================  =====  =====  ======  ========  ===========================================  ===========================
   Address  Name                  Bits   Reset  Access  Source    Content                                      Write takes effect
   =======  ====================  =====  =====  ======  ========  ===========================================  ===========================
   0x300    CAPTURE_CONTROL       0      0      WC      control   start a capture                              ``spi_cs_n`` rise
   \        \                     1      0      WC      control   stop the running capture (abort cause 1)
   \        \                     2      0      RW      control   readback mode
   0x301    CAPTURE_SELECT        3:0    0      RW      control   channel                                      next start
   \        \                     4      0      RW      control   0 for OFDMA, 1 for ATDMA
   0x302    CAPTURE_TRIGGER       31:0   0      RW      control   trigger tick                                 next start
   0x303    CAPTURE_PRE           22:0   0      RW      control   samples kept before the trigger sample       next start
   0x304    CAPTURE_POST          23:0   1      RW      control   samples from the trigger sample on           next start
   0x305    CAPTURE_STATUS        0      0      RO      control   a capture runs                               ignored
   \        \                     1      0      RO      control   the trigger sample was written
   \        \                     2      0      RO      control   the last capture completed
   \        \                     3      0      RO      control   the last capture was aborted
   \        \                     6:4    0      RO      control   abort cause (specification, section 10.2)
   \        \                     7      0      RO      control   a start was refused, also while the sample
                                                                  domain is in reset, cleared by this read
   \        \                     8      0      RO      control   readback was refused, cleared by this read
   \        \                     9      0      RO      memory    SDRAM initialized and ready
   \        \                     10     0      RO      control   a read found no fetched sample, cleared
                                                                  by this read
   0x306    CAPTURE_TRIGGER_ADDR  22:0   0      RO      memory    ring address of the trigger sample           ignored
   0x307    CAPTURE_START_ADDR    22:0   0      RO      memory    ring address of the first valid sample       ignored
   0x308    CAPTURE_LENGTH        23:0   0      RO      memory    valid samples from the start address         ignored
   0x309    CAPTURE_TIME_LO       31:0   0      RO      sample    count of the first valid sample, bits 31:0   ignored
   0x30A    CAPTURE_TIME_HI       15:0   0      RO      sample    count of the first valid sample, bits 47:32  ignored
   0x30B    CAPTURE_READ_ADDR     22:0   0      RW      control   ring address of the next readback sample     at once, starts a fetch
   0x30C    CAPTURE_READ_DATA     31:0   0      RO      memory    sample at ``CAPTURE_READ_ADDR``; the read    ignored
                                                                  advances the address
   0x30D    CAPTURE_OVERFLOWS     15:0   0      RO      sample    samples lost by a write buffer overflow      ignored
   =======  ====================  =====  =====  ======  ========  ===========================================  ===========================

``CAPTURE_STATUS[2]`` and ``[3]`` clear at the next accepted start, and the
window registers read 0 from then until the capture ends.
``CAPTURE_STATUS[1]`` follows the running capture and holds its last value
after it ends. ``CAPTURE_TIME`` is computed in the memory domain from the
count of the first sample that the sample domain sends with the samples.
``CAPTURE_TRIGGER_ADDR``, ``CAPTURE_START_ADDR``, ``CAPTURE_LENGTH`` and
``CAPTURE_TIME`` are valid once a capture has ended, completed or aborted, and
hold until the next accepted start. ``CAPTURE_TRIGGER_ADDR`` is valid only if
``CAPTURE_STATUS[1]`` is set. A read of ``CAPTURE_READ_DATA`` while readback
mode is off returns 0 and changes nothing. ``CAPTURE_OVERFLOWS`` holds at its
maximum.

6 Link
======

6.1 Lanes
---------

The link has twelve data lanes (``link_data``), one frame lane
(``link_frame``) and one forwarded clock lane (``link_clk``), each at
480 Mb/s from a 240 MHz edge clock. One 48-bit word and four frame-lane bits
leave per 120 MHz link cycle. The bit order is given in the following table.

.. table:: Lane bit order

   ================  =================================================
   Lane              Bits per word, first bit first
   ================  =================================================
   ``link_data[L]``  data bits ``4L+3``, ``4L+2``, ``4L+1``, ``4L``
   ``link_frame``    1, then ``type[2]``, ``type[1]``, ``type[0]``
   ``link_clk``      1, 0, 1, 0
   ================  =================================================

The clock lane toggles from the end of the link start-up (specification,
section 8.1), also while ``rst_link`` is asserted, and its edges are aligned
with the data bit edges. The skew of every lane against the clock lane at the
pins, and the margin left to the receiver, are derived in the specification,
section 12.7. The word types are listed in the following
table.

.. table:: Word types

   ====  ==========================================
   Type  Word
   ====  ==========================================
   0     idle, data 0
   1     frame header 0
   2     frame header 1
   3     ATDMA slot
   4     OFDMA symbol header 0
   5     OFDMA symbol header 1
   6     OFDMA data
   7     OFDMA data, last word of the symbol
   ====  ==========================================

While ``rst_link`` is asserted and until the framer has aligned to a
superframe, every word is idle.

6.2 Superframe and Frame Headers
--------------------------------

A superframe is 375 words (3.125 µs, 32 ticks) and starts when the master tick
is a multiple of 32. It holds five frames of 75 words. Words 0 and 1 of each
frame are its headers, whose fields are given in the following table.

.. table:: Frame header fields

   ========  =======  ======================================================
   Word      Bits     Field
   ========  =======  ======================================================
   header 0  31:0     tick at the start of the superframe
   \         34:32    frame number, 0 to 4
   \         47:35    zero
   header 1  9:0      slip count, low 10 bits, since the link reset
   \         10       a slip happened since the previous frame
   \         11       ADC clock lost
   \         27:12    ATDMA channel ``c`` not delivering, bit ``12 + c``
   \         31:28    OFDMA channel ``c`` not delivering, bit ``28 + c``
   \         47:32    CRC of the previous frame
   ========  =======  ======================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the 48 data bits, most significant first, of all
75 words of the previous frame as sent. The CRC in the first frame after a link
reset or a realignment covers no complete frame and must be ignored. A channel
below the variant's count is marked as not delivering when it is disabled,
while the ADC clock is lost or the sample domain is in reset, and for an ATDMA
channel also when a sample of one of its slots in the previous frame was
missing. Channels at or above the count are never marked.

6.3 ATDMA Slots
---------------

With ``N`` ATDMA channels (``VARIANT[15:8]``), pair window ``p`` (0 to 15)
starts at word ``floor(p * 375 / 16)``. Channel ``c`` (0 to ``N-1``) takes the
``c``-th word at or after the window start that is not a frame header word.
In the superframe that starts at tick ``S``, the word of pair ``p`` carries
the sample of tick ``S + 2p - 10`` in bits 47:24 and that of tick
``S + 2p + 1 - 10`` in bits 23:0, each as ``{I[11:0], Q[11:0]}``. The sample
of tick ``T`` therefore leaves in the slot of tick ``T + 10`` in every channel
and every variant. A sample that is missing is sent as zero. Each missing
sample of an enabled channel is counted in ``ATDMA_MISSED``, two for a slot
word with both samples missing and one for a word with one. A disabled
channel's slot carries zero and is not counted. A delivered sample can also be
zero. Only the header flag and ``ATDMA_MISSED`` mark a missing one.

6.4 OFDMA Symbols
-----------------

Every word that is neither a frame header nor an ATDMA slot carries the OFDMA
stream or is idle. A symbol is two header words followed by
``ceil(32 * bin_count / 48)`` data words, the last of type 7. The payload is
the bit string ``bin0 || bin1 || ...`` of ``{I[15:0], Q[15:0]}`` per bin, the
lowest subcarrier first, cut into 48-bit words from bit 47 down. The last word
is padded with zeros. The header fields are given in the following table.

.. table:: OFDMA symbol header fields

   ========  =======  =================================================
   Word      Bits     Field
   ========  =======  =================================================
   header 0  31:0     symbol index ``k``
   \         41:32    ``bin_start``, signed
   \         42       a slip happened inside the symbol
   \         43       saturation of this symbol in the FFT, its output,
                      the channelizer or the window unit
   \         45:44    channel
   \         47:46    zero
   header 1  31:0     timestamp, ``floor(8 * Q_k / 20) mod 2**32``
   \         36:32    zero
   \         47:37    ``bin_count``
   ========  =======  =================================================

Bit 43 is set when the FFT or its output saturated on the symbol, or when a
saturation in the channelizer or the window unit is marked on any of the
``Ncp + 1024`` samples that the symbol takes (specification, section 3.8).
Only the FFT's own case is counted in ``FFT_OVERFLOWS``.

Symbols leave whole and in FFT completion order. Frame headers and ATDMA slots
can fall between the words of one symbol, but words of two symbols never mix.
A realignment to a moved superframe does not cut a symbol either. Its
remaining words follow in the free words after the realignment.

7 Ordering and Collisions
=========================

Where two requests can meet on one address or resource, the outcome is fixed
as in the following table, or the order is stated to be free.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several OFDMA symbols complete on one cycle
     - The FFT serves them in completion order, ties in channel order, lowest first.
   * - Prefix change for a symbol already due (``k' <= j + 1``)
     - Refused, because only ``k' >= j + 2`` is accepted for the tracker's current symbol ``j`` (specification, section 2.3). ``CHANNEL_STATUS[1]`` is set and ``spi_irq_n`` goes low.
   * - Second prefix change while one is pending
     - Refused and flagged the same way. The pending change is kept.
   * - Prefix change for a disabled channel
     - Refused and flagged the same way.
   * - Prefix change in the cycle the tracker advances
     - Judged against the symbol index after the advance.
   * - ``CHANGE_SYMBOL`` written while a change is pending
     - No effect on the pending change, whose symbol was taken when it was requested.
   * - Refusal in the cycle ``CHANNEL_STATUS`` is read
     - The read returns the old flag and the new refusal stays set.
   * - Configuration write in mid-symbol
     - ROLLOFF and BINS apply from the next published descriptor, never to a symbol in progress or to one already published. ANCHOR and PREFIX have no effect while enabled. An NCO write applies within 1 µs, and symbols in progress or already published are not protected.
   * - SPI access while the sample, link or memory domain is in reset
     - Answered. Configuration reads its value, and status of the domain in reset reads the last value its copy received.
   * - SPI frame during the control soft reset
     - Ignored. No write is made and ``spi_miso`` stays low.
   * - SPI frame whose ``spi_cs_n`` falls in the first control cycle after the control soft reset
     - Served.
   * - Two or more ``SOFT_RESET`` bits in one write
     - Each domain is reset as if written alone, in the same control cycle. The order is free.
   * - Soft reset of a domain already in reset
     - No further effect. The release follows the last source to end.
   * - ``ts_sync`` rise that agrees with the running count
     - No effect beyond the reload.
   * - ``ts_sync`` rise that moves the count, during a superframe or not
     - The master count jumps at once. The framer sees the next superframe toggle out of place, realigns and counts it. The sample domain sees a jump of more than 8 samples and takes the clock loss and restart path. Trackers keep their state, so channels must be enabled again with new anchors.
   * - Readback mode set while a capture runs
     - Refused. The bit stays clear and ``CAPTURE_STATUS[8]`` is set.
   * - Capture start while readback mode is set, while a capture runs, while the SDRAM is not ready, or while the sample domain is in reset
     - Refused. Nothing changes except ``CAPTURE_STATUS[7]``, which is set. The sample reset is judged from its copy in the control domain (crossing C29), so a start is also refused for two to three control cycles after the release, until that copy follows.
   * - Capture start and stop in one write
     - The stop acts on the running capture, if any. The start is judged as a start alone would be in that cycle, so it is refused while a capture runs (``CAPTURE_STATUS[7]``) and accepted otherwise.
   * - Readback bit and start, or readback bit and stop, in one write of ``CAPTURE_CONTROL``
     - Bit 2 takes its new value first, then the stop acts, then the start is judged. A write of 0x5 with no capture running sets readback and refuses the start. A write of 0x1 while readback is set clears readback and starts.
   * - ``CAPTURE_READ_ADDR`` written while readback is off or the SDRAM is not ready
     - The address is stored and nothing is fetched. Setting the readback bit fetches the sample at the stored address.
   * - ``CAPTURE_READ_DATA`` read before the fetch has completed
     - Returns 0, the address stays, ``CAPTURE_STATUS[10]`` is set.
   * - Memory-domain reset during a capture
     - The capture is aborted with cause 2. Only samples whose write burst completed count as valid.
   * - Memory-domain reset during readback
     - Readback mode stays set. Reads return 0 and set ``CAPTURE_STATUS[10]`` until the SDRAM is ready again and ``CAPTURE_READ_ADDR`` is written.
   * - Capture start in the first control cycle after a memory-domain reset ends
     - Refused, because the SDRAM is initialized again first (``CAPTURE_STATUS[9]`` clear).
   * - Stop written while the capture ends by itself (completed, cause 4 or cause 5)
     - The first end to reach the sample side decides, and ``CAPTURE_STATUS`` shows that end, completed or cause 1, 4 or 5.
   * - ADC clock loss or sample-domain reset during a capture
     - The capture is aborted with cause 3. The samples written before it stay valid.
   * - ADC clock loss or sample-domain reset while the start of a capture is on its way to the sample domain
     - The capture is aborted with cause 3 and an empty window. A start that the command crossing has taken, also in the cycle in which the reset is seen, is followed by a stop for the same capture, so the sample side never runs it on.
   * - Descriptor published while the crossing is closed by a sample reset
     - Not delivered, counted in ``DESC_DROPPED``, and published again when the crossing opens.
