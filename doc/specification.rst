..
   =============================================================================
   specification.rst
   Functional specification of the receiver front end
   =============================================================================

==============================================
Upstream Receiver Front End: Specification
==============================================

1 Design
========

The receiver front end takes the digitized upstream spectrum of a cable plant
from one 12-bit ADC at 204.8 MS/s, extracts its OFDMA and ATDMA channels and
sends them to the MAC over a twelve-lane LVDS link. It is built from one
SystemVerilog source for the LFE5U-85F-8BG381 in the variants listed below.

.. table:: Variants

   =======  ===============  ===============  ===================================
   Variant  OFDMA channels   ATDMA channels   Use
   =======  ===============  ===============  ===================================
   A        4                4                plants that have moved to OFDMA
   B        2                10               plants that have not
   A5       4                5                variant A with one more ATDMA
                                              channel, built after the first
                                              release
   =======  ===============  ===============  ===================================

The design is split into a shell and a core. The shell holds every I/O cell,
the clocks and resets, the ADC capture, the host register bus, the timestamp,
the symbol trackers, the output framer with its link and the capture with its
SDRAM controller. It is synthesized once for the superset of four OFDMA and
sixteen ATDMA channels and placed once, and every variant links the same
netlist at the same locations. Values that differ between variants reach the
shell as port values, never as parameters. The core holds the channelizers,
the prefix and window units with their symbol buffers, the shared FFT and the
ATDMA channels. It is sized by the parameters ``NUM_OFDMA`` and
``NUM_ATDMA``.

The data path is shown below as the order of units a sample passes through.

.. table:: Data path

   ====  ==============================  =======  ===========================
   Step  Unit                            Part     Rate out
   ====  ==============================  =======  ===========================
   1     ADC capture and alignment       shell    204.8 MS/s, two per cycle
   2     OFDMA channelizer               core     25.6 MS/s complex
   3     Prefix strip, window, buffer    core     1,024 samples per symbol
   4     Shared 1,024-point FFT          core     up to 960 bins per symbol
   5     ATDMA channelizer and filter    core     10.24 MS/s complex
   6     Output buffer and framer        shell    48 bits at 120 MHz
   7     Link serializer                 shell    12 lanes at 480 Mb/s
   ====  ==============================  =======  ===========================

Rounding and saturation are the same everywhere. ``rnd(x, s)`` is
``(x + 2**(s-1)) >>> s`` with an arithmetic shift, and ``rnd(x, 0) = x``.
``satW(x)`` clamps to ``[-2**(W-1), 2**(W-1)-1]``, and ``round(x)`` in a table
definition rounds half up. Every saturation sets the overflow flag of the unit
that owns it, and section 3.8 says how the OFDMA units report it.

2 Time Base
===========

2.1 Counts and Ticks
--------------------

The sample count is a count of ADC samples modulo ``5 * 2**34``
(``COUNT_RANGE``, about 419.4 s) in every unit and in the model. The timestamp tick runs at
10.24 MHz and spans 20 samples, so ``tick = floor(count / 20)``. The range is
``20 * 2**32``, so the count and the 32-bit tick wrap together. The OFDMA
sample index ``q`` at 25.6 MS/s is ``count / 8`` and wraps at ``5 * 2**31``
(``LABEL_RANGE``), and symbol start times are given in ``q``. The range is
also a multiple of 8,192 and ``2**32``, so every filter phase and both NCO
phases run straight through the wrap, and a wrap is an ordinary step of 2,
never a slip. Counts and labels are held in their 48-bit and 45-bit fields
with the upper bits zero. Every comparison and difference of two counts or two
labels is taken modulo its range as a signed difference in
``[-range/2, range/2)``, so a value less than half the range ahead counts
as later.

The master count is kept in the control domain from the 25 MHz reference. It
holds an integer count and a fraction modulo 125. Every control cycle adds 4
samples and 12/125, and the carry of the fraction adds one more sample, so
1,250 control cycles (625 reference cycles) add exactly 5,120 samples, which
is 256 ticks. A rising edge on ``ts_sync`` loads the count with
``TS_SYNC_VALUE * 20`` and clears the fraction. That value is always inside
the range, so a ``ts_sync`` that agrees with the master tick leaves the count
where it is. The master tick register ``TS_NOW`` reads ``floor(count / 20)``.

2.2 Sample Count and Snapshot
-----------------------------

The sample domain keeps its own count, two samples per cycle. The count of
``adc_sample0`` is always even. The master sends its integer count to the
sample domain every 25 control cycles (0.5 µs) through a toggle handshake, and
the sample domain compares it, after a fixed latency compensation, with its
own count. The difference is the error ``e``. At every release of the
sample-domain reset the count is loaded from the next snapshot, rounded up to
even.

The crossing is uncertain by one sample-domain cycle (2 samples) plus the
dropped fraction (under one sample). The comparison therefore has a dead band
of ±8 samples, which is still well under one ATDMA output sample (20 samples).
The rules are listed in the following table, evaluated at every snapshot.

.. table:: Snapshot rules

   ======================================  ======================================
   Condition                               Action
   ======================================  ======================================
   ``|e| <= 8``                            none
   ``|e| > 8`` on two snapshots in a row   slip of 2 samples toward zero error,
                                           applied at once
   ``e`` changes by more than 8 between    ADC clock loss, taken at once through
   two consecutive snapshots               the loss path of section 9
   ======================================  ======================================

A slip is counted in ``SLIP_COUNT``, marked in the next frame header and in
the header of every OFDMA symbol whose samples span it. A timing step inside a
symbol rotates every bin in proportion to its subcarrier index (FPGA
Implementation of a 5G-NR DU Rx Uplink Chain, section 3.7.2), so the MAC must
know which symbols it touched. The testbench reports every slip to the model,
which applies the same label change. Slow drift is corrected by slips only,
never by the loss path. At the 100 ppm drift the testbench applies, the error
grows by 20.5 samples per millisecond, so a slip falls about every 98 µs. On
the board the ADC clock is locked to the reference and no slip is expected.

Note that a clock stop shorter than 8 samples (39 ns) moves the error by less
than the dead band. It is neither flagged nor corrected at once, and shows
only as a later slip if the error leaves the dead band.

2.3 Symbol Tracker
------------------

Symbol timing is owned by the control domain, so a sample-domain reset loses
none of it. Each OFDMA channel has a tracker that follows the master count. It
holds the next symbol index ``k``, its start ``Q_k``, the prefix in force and
at most one pending prefix change. Symbol ``k`` occupies
``z[Q_k .. Q_k + Ncp_k + 1023]`` and ``Q_{k+1} = Q_k + 1024 + Ncp_k``.

The master's current symbol ``j`` of a channel is the one with
``Q_j <= q < Q_{j+1}`` for the master ``q``. The tracker publishes descriptor
``k`` into the channel's crossing FIFO (depth 4) when the master enters
symbol ``k - 1``, a full symbol ahead. When a channel is enabled with an anchor
``Q_0`` in the past, the tracker advances one symbol per control cycle until
it reaches the present, and publishes nothing on the way. Its own current
symbol, ``k - 2``, trails the master's during this catch-up. Until the
catch-up ends, ``SYMBOL_NOW`` and the prefix-change rule use the tracker's
symbol. With the anchor ahead, the tracker's symbol is -2 (0xFFFFFFFE) until
the master reaches ``Q_0 - 1024 - Ncp_0`` and -1 from there to ``Q_0``. The
anchor is read from the low 34 bits of its register, modulo ``LABEL_RANGE``.
The descriptor carries the fields of ``symbol_desc_t``, including the
derotation values of section 3.5 and the timestamp ``floor(8 * Q_k / 20)``.

One engine builds the descriptors of all channels, one at a time in
round-robin order, in about 50 control cycles each. A descriptor that the
tracker cannot write before the master reaches its start is not delivered and
is counted in ``DESC_DROPPED``, as is one whose crossing closes while it is
built. Symbol 0 of an enable therefore comes out only if its anchor lies at
least about 30 labels (1.2 µs) after the ``spi_cs_n`` rise of the enabling
write when no other channel is waiting, and about 50 control cycles later for
each channel that is.

A prefix change is written ahead with the index ``k'`` of the first symbol
that uses the new prefix. It is accepted only if ``k' >= j + 2``, because
descriptor ``j + 1`` is already published. The test takes ``k' - j - 2``
modulo ``2**32`` as a signed 32-bit number and accepts the change when that
number is not negative. A later request, a second request while one is
pending, and any request while the channel is disabled are refused and
flagged in ``CHANNEL_STATUS``. An accepted change is pending until the master
enters symbol ``k' - 2``, and is applied exactly at symbol ``k'``. A change
for ``k' = j + 2`` takes effect at once and is never pending. The trackers
and their pending changes are outside the control-domain soft reset, like the
timestamp master and the clock monitor. After a sample-domain reset both sides
of the crossing FIFOs are cleared through the reset handshake of section 8.3,
and the tracker publishes again from its own state.

2.4 Superframe Alignment
------------------------

The timestamp master toggles ``sf_toggle`` when the master tick passes a
multiple of 32 and holds that tick in ``sf_tick``. The framer aligns its
375-cycle superframe counter to the first toggle after a link reset, setting
it to word 4 because the toggle is seen about four link cycles after the
master tick. The control clock quantizes the toggle to 20 ns, so later toggles
are accepted up to four words either side. A toggle outside that range, or
one that carries a tick other than the expected one, realigns the counter and
is counted.

2.5 ADC Capture
---------------

Each of the six data lanes and the FCO lane passes an input delay set to the
edge-clock insertion delay (DELAYG, ECLK_CENTERED) and an IDDRX2F on the
204.8 MHz ADC edge clock, which delivers four bits per lane per sample-domain
cycle. The capture joins each lane's word with the previous one and selects a
bit slip of 0 to 3 at which FCO reads 1, 1, 0, 0. The alignment is taken when
one slip matches for 16 cycles in a row. A single miss afterwards drops it and
raises a timing loss, which takes the loss path of section 9. Once aligned,
the capture delivers two 12-bit samples per cycle (``adc_sample0`` with the
even count, then ``adc_sample1``) and the count of section 2.2. The timing
budget of the input is given in section 12.6.

3 OFDMA Channel
===============

Every filter is a FIR over its input sequence in arrival order, with zero state
after a sample-domain reset. A decimating stage produces an output on every
input whose label is a multiple of its factor, and the output label is the
input label divided by the factor. Labels come from the sample count, so the
decimation phase of every channel is fixed by the timestamp.

3.1 NCO
-------

Each channel has a 13-bit frequency word ``m`` (0 to 4,095) and mixes with
``m * 25 kHz``. The phase of ADC sample ``n`` is ``phi(n) = (m * n) mod 8192``,
a function of the timestamp, so it is known at every symbol. The cosine and
sine come from two 1,024-entry tables over one eighth of a turn, ``C[k]`` and
``S[k]``, with
``C[k] = round(131071 * cos(2*pi*k/8192))`` and ``S[k]`` the same with sine.
With octant ``o = phi[12:10]``, ``r = phi[9:0]`` and ``k' = 1024 - r``, the
values are read as follows.

.. table:: NCO octant mapping

   ===  ===========  ===========
   o    cos          sin
   ===  ===========  ===========
   0    ``C[r]``     ``S[r]``
   1    ``S[k']``    ``C[k']``
   2    ``-S[r]``    ``C[r]``
   3    ``-C[k']``   ``S[k']``
   4    ``-C[r]``    ``-S[r]``
   5    ``-S[k']``   ``-C[k']``
   6    ``S[r]``     ``-C[r]``
   7    ``C[k']``    ``-S[k']``
   ===  ===========  ===========

For odd ``o`` with ``r = 0`` both reads are replaced by
``D45 = round(131071 / sqrt(2)) = 92681``. Two phases are computed per cycle.

3.2 Mixer
---------

The mixer output is ``y[n] = (sat18(rnd(x*cos, 11)), sat18(rnd(-x*sin, 11)))``
for I and Q. With a 12-bit input and table values below 2**17 the result
always fits, so the saturation never fires.

3.3 Half-Band Decimators
------------------------

Three half-band stages decimate by 8. Each computes
``u[j] = sat18(rnd(sum_i H[i] * y[2j - i], S))`` with ``i = 0`` the newest
input. Every tap set is a half-band with every second tap zero except the
centre, the centre equal to ``2**(S-1)`` and the sum equal to ``2**S``. The
taps and shifts come from the coefficient package written by the model's
generator. The stages of the committed package are listed below, with the
stopband attenuation computed from the committed taps over each stage's alias
band.

.. table:: Half-band stages

   =====  ====================  ====  =====  ============  ==============  ===========
   Stage  Rate in to out        Taps  Shift  Length limit  Stopband        Multipliers
   =====  ====================  ====  =====  ============  ==============  ===========
   HB1    204.8 to 102.4 MS/s   11    11     at most 15    80.2 dB from    none
                                                           90.4 MHz
   HB2    102.4 to 51.2 MS/s    19    12     at most 23    75.1 dB from    none
                                                           39.2 MHz
   HB3    51.2 to 25.6 MS/s     111   17     exactly 111   62.7 dB from    14
                                                           13.6 MHz
   =====  ====================  ====  =====  ============  ==============  ===========

HB1 and HB2 are built from shifts and adds. Their stopbands start 12 MHz
below their own Nyquist frequency, so that nothing folds into the ±12 MHz that
the channel keeps. HB3 passes ±12.0 MHz with 0.013 dB of ripple and its
stopband starts at 13.6 MHz, so that no alias lands on an active subcarrier.
It has 28 symmetric pairs and a centre per I and Q. One output is due every
four cycles, so the 56 pair products need 14 multipliers.

HB3 computes an output in a run of four cycles (8 ADC samples) and has no
spare cycle. A slip can bring two HB3 triggers (inputs with an even label) 6
samples apart, or repeat one 2 samples later, so the runs follow a schedule
over the ADC arrival index ``a``, counted from the last sample-domain reset.

::

   s_j = a_j                          first trigger after a reset
   s_j = max(a_j, s_prev + 8)         later triggers, s_prev of the last run
   trigger j runs if s_j - a_j <= 6, and gives no output otherwise

``a_j`` is the arrival index of the newest ADC sample of trigger ``j``
(``adc_sample0`` of the cycle whose count is a multiple of 8). A skipped
trigger enters the history like every other input, and its label is missing
from ``z``. The channelizer follows the schedule in valid cycles at its input
and marks skipped triggers there. A run then starts at most three cycles after
its trigger arrives, so the 16-entry input queue cannot fill, and a simulation
assertion stops any run in which it does. Each forward slip advances the count
by 2 extra samples, so four of them bring one trigger more than the runs have
time for, and the schedule skips about one trigger for every four forward
slips. A backward slip skips only a repeated trigger whose run would start
late.

Every HB3 input is written to 15 block RAMs of 128 x 36 bits: an a copy and a
b copy for each of the seven multipliers and one copy for the centre tap.
Multiplier k takes pair ``4k + p`` in phase ``p``, so each copy is read at
fixed ages and no operand is rotated. The block RAMs are never cleared. Until
the write pointer first wraps after a reset, a read below address zero returns
zero through the RAM's output reset, which gives the zero state that the filter
starts from. The products of HB3 and of the mixer are held in the output
registers of the DSP blocks.

The channelizer output ``z[q]`` has 18-bit I and Q at label ``q = n / 8``, one
sample every four cycles.

3.4 Prefix Strip and Receive Window
-----------------------------------

The window unit counts ``z`` labels against the descriptor at the front of its
FIFO. Its prefix ``Ncp`` is any integer from 24 to 160. The roll-off ``Nrp``
is one of 0, 8, 16, 24, 32, 40, 48 and 56 and at most ``Ncp``. A larger value
is clamped to ``Ncp`` rounded down to a multiple of 8.

The body is ``b[i] = z[Q_k + Ncp + i]`` for ``i = 0 .. 1023``, and the prefix
tail is ``p[j] = z[Q_k + Ncp - Nrp + j]`` for ``j = 0 .. Nrp-1``. The taper is
``R[j] = round(131072 * 0.5 * (1 - cos(pi * (j + 0.5) / Nrp)))``, an 18-bit
unsigned value. The seven tables for ``Nrp`` = 8 to 56 are held in one ROM,
table ``Nrp`` starting at line ``8*k*(k-1)/2`` with ``k = Nrp/8``.

For ``i = 1024 - Nrp + j`` the prefix is folded onto the tail of the body.

::

   d = p[j] - b[i]                      (19 bits)
   t = sat18(b[i] + rnd(R[j] * d, 17))

Every other sample passes as ``t = b[i]``. A symbol that starts late
(section 3.7) lacks the first samples of its prefix. A tail sample ``p[j]``
among them counts as equal to ``b[i]``, so that body sample also passes as
``t = b[i]`` and sets no saturation.

3.5 Derotation
--------------

A free-running NCO would rotate symbol ``k`` of a channel at ``m * 25 kHz`` by
``2*pi*m*Ncp/1024`` relative to symbol ``k - 1``. The rotation is removed at
the body start. The control domain computes
``phi_b = (m * 8 * (Q_k + Ncp)) mod 8192``, looks up ``(Cb, Sb)`` with the
procedure of section 3.1 from its own copy of the tables, and sends both in
the descriptor. A symbol that starts late keeps these values, because its
body begins at the same label. The window unit writes the following to the
symbol buffer.

::

   w[i] = ( sat18(rnd(tI*Cb - tQ*Sb, 17)), sat18(rnd(tI*Sb + tQ*Cb, 17)) )

The taper (two products) and the derotation (four products) make six products
per sample. One sample arrives every four cycles, so two multipliers suffice.

3.6 Symbol Buffer
-----------------

Each channel has eight banks of 512 x 36 bits, I in bits 35:18 and Q in bits
17:0, holding four symbol slots. Sample ``i`` of slot ``s`` sits in bank
``(i + 2*(i >> 8)) mod 8`` at address ``s*128 + (i >> 3)``. The first FFT pass
reads ``n``, ``n+256``, ``n+512`` and ``n+768`` for two butterflies ``n`` and
``n+1`` with ``n`` even. Under this mapping they fall in banks ``n``,
``n+2``, ``n+4``, ``n+6`` and ``n+1``, ``n+3``, ``n+5``, ``n+7`` (mod 8), so
one cycle reads all eight. The plain mapping ``i mod 8`` puts all four points
of a butterfly in one bank.

A slot is freed when the FFT has read it. The window unit never overwrites a
slot that is not free. If all four slots are busy when a symbol would start,
that symbol is dropped and counted.

3.7 Descriptor Rule
-------------------

The core holds at most one descriptor per channel at the front of its FIFO.
Descriptor ``k + 1`` reaches the front as soon as symbol ``k`` has started
and the completion record of symbol ``k - 1`` has gone out. A symbol in
progress takes every ``z`` sample in arrival order, whatever its label, until
it has ``Ncp - d + 1024`` samples, where ``d`` is its lateness defined below.
A sample that no symbol takes is free. Each free sample with label ``L`` is
compared with the start ``Q_k`` of the descriptor at the front, modulo
``LABEL_RANGE`` as section 2.1 states, so the order below holds across the
label wrap. The cases are listed in the following table.

.. table:: Free sample against the front descriptor

   =====================================  ==================================================
   Label                                  Action
   =====================================  ==================================================
   ``L < Q_k``                            the sample is discarded
   ``L = Q_k``                            symbol ``k`` starts on the sample, ``d = 0``
   ``Q_k < L <= Q_k + 7``, armed          symbol ``k`` starts late on the sample,
                                          ``d = L - Q_k``
   any other ``L > Q_k``                  the descriptor is dropped and counted in
                                          ``SYMBOLS_DROPPED``
   =====================================  ==================================================

A descriptor is armed once a sample has arrived while it was at the front,
whether a symbol took that sample or not, so a late start needs a sample
before it. A descriptor whose ``Q_k`` is at or below the last label when it
reaches the front, before it is armed, is dropped and counted. The symbol is
processed only if the sample domain stays out of reset until its last sample.

The first ``Ncp - d`` samples of a symbol are its prefix and the next 1,024
its body. A late start therefore shortens the prefix, and the body still
begins at label ``Q_k + Ncp`` when no label is skipped or repeated inside the
symbol. The tail, the derotation of section 3.5 and the timestamp of section
2.3 are those of the descriptor, with no change for the lateness. The slip
flag of a symbol is set when the count steps between the ADC sample behind
its first ``z`` sample (excluded) and the one behind its last (included).

A slip moves the ADC labels by 2, and HB3 may skip a trigger (section 3.3),
so a ``z`` label can be skipped or come twice. A label skipped inside symbol
``k`` gives it the label ``Q_{k+1}`` as its last sample, and symbol ``k + 1``
then starts on the next sample, one label late. A label skipped between two
symbols does the same. A repeated label ends symbol ``k`` one label early,
and symbol ``k + 1`` starts on time. No symbol is lost to a slip of either
sign while the lateness stays within 7.

At the 100 ppm drift that the design must tolerate, the sample error grows
by 2 samples in 97.7 µs, longer than the longest symbol (1,184 labels, 46.25 µs), so at most
one slip falls between the start of a symbol and the start of the next. Each
forward slip removes at most one label, either because its count steps over
a trigger or because the HB3 schedule skips one, and a backward slip removes
none. The lateness is therefore 0 or 1. The limit of 7 leaves room for two
slips in a row on the dead-band edge and stays below the shortest prefix. A
symbol can be late by more only if eight labels go missing within one symbol,
which no drift within 100 ppm gives, and it is then dropped and counted.

3.8 Saturation
--------------

Which saturations of the OFDMA chain can fire was worked out on the model
(``tests/model/test_saturation.py`` at commit ``aa86459``). The results are
given in the following table.

.. table:: Saturation by stage

   ===============  ===========================================  ===============================
   Stage            Bound                                        Saturates
   ===============  ===========================================  ===============================
   Mixer            product of a 12-bit sample and a table       never, the result stays within
                    value below 2**17                            -131,071 and 131,007
   HB1, HB2, HB3    tap magnitudes sum to 1.211, 1.335 and       on a full-scale input whose
                    1.944 times ``2**S``                         signs follow the taps
   Receive taper    blend of two 18-bit samples with a weight    never, the largest result is
                    below 1                                      131,019
   Derotation       table values of magnitude up to 131,071.7    only when both rails exceed
                                                                 about 92,700
   FFT              section 4.1                                  on strong or narrow signals
   ===============  ===========================================  ===============================

The first half-band is the stage that real signals reach. An impulse of three
full-scale ADC samples marks a ``z`` sample at 9 of 64 phases for a channel at
``m = 600`` (15 MHz) and at 32 of 64 for ``m = 0``, and at none for
``m = 1,080`` or ``2,200``. The mixer turns the phase by ``2*pi*m/8192`` a
sample, so on a higher channel the products under the large taps of HB1 cannot
all reach full scale together. Impulse noise clipped by the ADC saturates HB1
of a channel at 15 MHz and leaves one at 55 MHz in range (top-level case
``saturation_short``). Both rails above 92,700 need a full-scale input pattern
matched to the channelizer's response over about 490 ADC samples, and such a
pattern saturates the half-bands as well.

A half-band output that saturates carries a saturation mark. The mark goes with
the next output of each later stage in arrival order, as a slip mark does
(section 3.7), and the final half-band adds its own saturated outputs. A
trigger that HB3 skips (section 3.3) counts as an ordinary input, so its mark
goes with the next run. The mixer marks nothing. A symbol is marked when any of the ``Ncp + 1024``
samples that it takes carries a mark, the first one included, or when its
taper or derotation saturates. A marked symbol sets bit 43 of its header, as an
FFT overflow does, and counts in ``SATURATIONS`` of its channel. The overflow
flags of the channelizer, with the final half-band queue overflow, and of the
window unit are held until the sample reset and read as
``CHANNEL_STATUS[3]``. Both reach the control domain through crossing C7.

Note that a mark locates a saturation in time but does not bound its effect.
One saturated sample feeds the later outputs over the length of the following
filters, about 60 ``z`` samples, so the first samples of the symbol after a
marked one can also be affected without a mark.

4 Shared FFT
============

4.1 Arithmetic
--------------

The FFT is an in-place radix-4 decimation in frequency over stages
``s = 0 .. 4``. For ``L = 1024 >> (2s)`` and ``Lq = L/4``, every block base
``B`` (a multiple of ``L``) and ``u = 0 .. Lq-1`` take the points
``x_r = a[B + u + r*Lq]``.

::

   t0 = x0 + x2    t1 = x0 - x2    t2 = x1 + x3    t3 = x1 - x3
   y0 = t0 + t2    y1 = t1 - j*t3  y2 = t0 - t2    y3 = t1 + j*t3
   v_r = sat18(rnd(y_r, FFT_SHIFT[s]))          for I and Q

   stages 0 to 3   out_0 = v_0, out_r = cmul(v_r, W(r * u * 4**s)) for r = 1, 2, 3
   stage 4         out_r = v_r

   cmul((a,b), (c,d)) = ( sat18(rnd(a*c - b*d, 17)), sat18(rnd(a*d + b*c, 17)) )
   W(e) = ( round(131071*cos(2*pi*e/1024)), round(-131071*sin(2*pi*e/1024)) )

Here ``j`` is the imaginary unit and ``j*(a + jb)`` is ``-b + ja``. Note that ``W(0) = (131071, 0)`` is not an exact
identity after rounding and is applied in stages 0 to 3 like every other
twiddle. After stage 4 bin ``k`` sits at position ``digitrev4(k)`` (five
base-4 digits reversed). The output is ``X16[k] = sat16(rnd(X18[k],
FFT_OUT_SHIFT))``.

The scaling is fixed per pass. The committed package sets ``FFT_SHIFT`` to 1
in every stage and ``FFT_OUT_SHIFT`` to 1, 6 bits in all against the 10 bits
of growth of a 1,024-point transform. The shifts are chosen by the generator
for the signal levels of the EVM run, so that a symbol spread over 960
subcarriers does not saturate. A symbol's overflow flag is set
when any saturation happens in any of its stages or at the output. It is counted
in ``FFT_OVERFLOWS`` and sent in bit 43 of the symbol header, which also
carries the symbol's mark from the channelizer and the window unit (section
3.8).

4.2 Memory and Passes
---------------------

Two radix-4 butterflies run per cycle, each with three complex multipliers of
four real multipliers, which is 24 multipliers. Eight points are read and
eight written per cycle, so a pass over 1,024 points takes 128 cycles. Stage 0
reads straight from the channel's symbol buffer (section 3.6) and writes the
eight working banks. Stages 1 to 3 work in place in the working banks, which
then use every read and write port on every cycle. Stage 4 therefore writes
into a separate set of eight unload banks, and unloading one symbol overlaps
computing the next. The FFT owns 22 EBR: 8 working, 8 unload and 6 for the
twiddles. The bank mapping of the working and unload banks is chosen by the
FFT unit. It must be free of conflicts in every pass and in the unload, and a
simulation assertion counts every cycle in which a bank port is used twice.

4.3 Request Order
-----------------

A channel requests the FFT when a symbol is complete in its buffer. Requests
are served in the order of completion, and requests that complete on the same
cycle are served in channel order, lowest first. Because no channel completes
a second symbol within 4,192 cycles (section 12.1), no channel has more than
one symbol waiting while the FFT meets its budget.

4.4 Unload
----------

The unload reads only the active bins, ``bin_count`` of them (even, 2 to 960)
from ``bin_start`` (signed, -512 to 511), in natural subcarrier order with the
lowest frequency first. Subcarrier ``s`` is bin ``s mod 1024``. Two bins of
16-bit I and Q leave per cycle, the lower subcarrier in ``bin_data[0]``. Bins
of one symbol leave without a gap in the bin stream. ``bin_ready`` low stalls
the unload and each stalled cycle is counted. It is never low while the link
meets its budget.

5 ATDMA Channel
===============

5.1 Chain
---------

Each ATDMA channel follows the stream rules of section 3. Its stages are listed
in the following table.

.. table:: ATDMA stages

   ====================  ==============  ===========================  =====
   Stage                 Rate            Output, label                Bits
   ====================  ==============  ===========================  =====
   ADC                   204.8 MS/s      ``x[n]``, ``n``              12
   NCO and mixer         204.8 MS/s      ``y[n]``, ``n``              18
   CIC, order 4, by 10   20.48 MS/s      ``g[k]``, ``k = n / 10``     17
   FIR, 39 taps, by 2    10.24 MS/s      ``a[t]``, ``t = n / 20``     12
   ====================  ==============  ===========================  =====

The constants and taps come from the coefficient package (``ATDMA_*``).

5.2 NCO and Mixer
-----------------

The frequency word ``step`` is the 32-bit phase step per ADC sample of the
channel's ``NCO`` register. The phase is ``phase(n) = (step * n) mod 2**32``,
a function of the sample count, and the table phase is its top 13 bits,
``p = phase(n) >> 19``, truncated. The cosine and sine of ``p`` come from the
octant procedure of section 3.1, ``D45`` included. The mixer is that of
section 3.2. The phase accumulator adds ``2 * step`` per cycle and must follow
the count at every reset release and every slip. A new ``step`` written while
the channel runs is not part of the bit-exact comparison.

5.3 CIC Decimator
-----------------

The CIC is defined as the FIR with the 37 integer taps ``c[i]``, the
coefficients of ``(1 + z^-1 + ... + z^-9)^4`` (sum 10,000), with ``i = 0`` the
newest input. For the sample with label ``10k``:

::

   v[k] = sum_{i=0..36} c[i] * y[p - i]
   g[k] = sat17(rnd(v[k], 14))                   for I and Q

Because ``|v| < 2**31``, the usual structure of four integrators at the input
rate (two samples a cycle) and four combs at the output rate, in 32-bit
registers that wrap, gives exactly ``v``. Integrators and comb delays start
from zero after a sample-domain reset. The 17-bit output lets the FIR
pre-adder ``g[a] + g[b]`` fit an 18-bit multiplier operand.

5.4 Matched Filter
------------------

The FIR has 39 symmetric 18-bit taps ``H[i]`` that combine the root-raised-
cosine matched filter (roll-off 0.25, 5.12 Msym/s) with the compensation of
the CIC droop. For the ``g`` sample with label ``2t``:

::

   acc[t] = sum_{i=0..38} H[i] * g[p - i]
   a[t]   = sat12(rnd(acc[t], 23))               for I and Q

Each rail has 19 symmetric pairs and a centre, 40 products per tick for I and
Q. One tick lasts 10 cycles, so 4 multipliers with pre-adders suffice, and the
channel uses 8 with its mixer. The output ``{I[11:0], Q[11:0]}`` leaves with
``atdma_tick = t``. A tone of amplitude ``A`` at the NCO frequency gives an
output of complex amplitude ``A``.

5.5 Decimation Phase
--------------------

The CIC produces outputs on input labels that are multiples of 10, always
sample 0 of a cycle, and the FIR on CIC labels that are even, so the output
of tick ``T`` is computed from inputs up to label ``20 * T``. Every output
sample belongs to exactly one tick, in every channel, in every variant and
after every restart. A slip moves labels by 2 samples and cannot split a tick.

An FIR output takes ten cycles, and a job that starts while another runs cuts
it. An output whose successor's trigger arrives less than 20 ADC samples after
its own is therefore not delivered. It is sent as zero in its slot and
counted in ``ATDMA_MISSED``, and the model marks the tick as cut. This happens
at every forward slip that does not step over a count that is a multiple of
20, and at a repeated tick, where the later output is delivered. Under drift of the
ADC clock alone one sample a channel is lost at most per slip. Every delivered sample keeps the
slot of its tick, so the fixed latency of section 12.3 holds for every sample
sent.
The group delay from input to output is 208 ADC samples (10.4 ticks). A
burst's symbol instants fall on output ticks when its symbol peaks at the ADC
satisfy ``(n_peak + 208) mod 20 = 0``, which ranging sets up.

The design figures of the committed taps, computed by the generator, are
listed in the following table.

.. table:: ATDMA filter figures

   ==============================================  ========
   Item                                            Value
   ==============================================  ========
   CIC alias rejection at 20.48 MHz - 3.2 MHz      59.6 dB
   CIC droop at 3.2 MHz, compensated by the FIR    1.39 dB
   Matched-filter MER, ideal RRC transmitter       -41.1 dB
   Rejection from 4.0 MHz (adjacent channel)       41 dB
   Rejection of the alias band 7.04 to 10.24 MHz   52 dB
   ==============================================  ========

6 Output Link
=============

6.1 Framing
-----------

The link carries one 48-bit word per 120 MHz link cycle on twelve lanes, with
a frame lane and a forwarded clock. A superframe is 375 link cycles, exactly
3.125 µs or 32 ticks, and starts when the master tick is a multiple of 32. It
holds five frames of 75 words, and the first two words of every frame are its
header. ATDMA samples take fixed slots indexed by tick, two 24-bit samples a
word. The sample of tick ``T`` leaves in the slot of tick ``T + D`` with
``D = 10`` for every channel and variant. OFDMA symbols fill the remaining
words in FFT completion order, each led by two header words. Unused words are
idle. The word layouts and the slot rule are given in the interface
specification, section 6, and the timing of the lanes at the pins in
section 12.7.

6.2 Load
--------

The load counts every overhead at the shortest symbol (1,048 samples,
40.9375 µs) with all 960 bins on every OFDMA channel. A symbol of 960 bins is
2 header words and ``ceil(32 * 960 / 48) = 640`` data words, 642 in all. A
superframe has 10 frame-header words and 16 words for each ATDMA channel. The
resulting load is given in the following table against the limit of 90%.

.. table:: Link load per superframe of 375 words

   =======  =======  =====  ==============  =========  =======  ==========
   Variant  Headers  ATDMA  OFDMA (mean)    Free for   Load     Payload
                                            OFDMA                Gb/s
   =======  =======  =====  ==============  =========  =======  ==========
   A        10       64     196.0           301        72.0%    3.00 + 0.98
   B        10       160    98.0            205        71.5%    1.50 + 2.46
   A5       10       80     196.0           285        76.3%    3.00 + 1.23
   =======  =======  =====  ==============  =========  =======  ==========

Every variant stays under 90%. A 960-bin symbol takes 6.67 µs of link time in
variant A, 9.79 µs in B and 7.04 µs in A5, at the OFDMA share of each word
stream.

6.3 Output Buffer
-----------------

The output buffer sits between the FFT (sample domain) and the framer (link
domain). It holds at least five symbols of 960 bins, so four coincident
symbols and the one behind them never stall the FFT. Five symbols are
2,400 words of 64 bits, which is 10 EBR at 512 x 72. A symbol is committed
when its last bin is written and the framer forwards only committed symbols,
whole and in order.

7 Clocks
========

The design has four fabric clock domains, two edge clocks and the reference
input. They are listed in the following table.

.. table:: Clock domains

   ============  ===========  ==================================  =========================
   Domain        Frequency    Source                              Used by
   ============  ===========  ==================================  =========================
   sample        102.4 MHz    ``adc_dco`` through ECLKSYNCB and   ADC capture, core
                              CLKDIVF divide by 2, no PLL
   ADC edge      204.8 MHz    ``adc_dco`` through ECLKSYNCB       IDDRX2F only
   link          120 MHz      link PLL, ECLKBRIDGECS, ECLKSYNCB,  framer, output buffer
                              CLKDIVF divide by 2                 read side, serializer
   link edge     240 MHz      link PLL CLKOP                      ODDRX2F only
   memory        125 MHz      memory PLL CLKOP                    SDRAM controller, capture
   control       50 MHz       memory PLL CLKOS2                   SPI, registers, timestamp,
                                                                  trackers, clock monitor
   reference     25 MHz       ``ref_clk`` pin                     PLL inputs, control soft
                                                                  reset timer
   ============  ===========  ==================================  =========================

The sample domain runs straight from the ADC clock, so it stops when that
clock stops and returns without a PLL relock. The other domains run from the
MAC reference and stay up when the ADC clock is lost. The ADC clock is
frequency-locked to the reference on the board, and the design tolerates a
drift of 100 ppm between them.

The PLL settings are given in the following table. The link PLL settings are
those ``ecppll`` returns for 25 MHz to 240 MHz. For the memory PLL ``ecppll``
picks a 625 MHz VCO for the 125 MHz output, on which 50 MHz cannot be
reached (it returns 52.08 MHz), so its settings are set by hand on a 500 MHz
VCO with the same rules. Both VCOs lie within 400 to 800 MHz and both phase
detectors run at or above 5 MHz.

.. table:: PLL settings (EHXPLLL)

   ================  ===========  ===============================
   Setting           Link PLL     Memory PLL
   ================  ===========  ===============================
   CLKI              25 MHz       25 MHz
   CLKI_DIV          5            1
   Phase detector    5 MHz        25 MHz
   FEEDBK_PATH       CLKOP        CLKOP
   CLKFB_DIV         48           5
   VCO               480 MHz      500 MHz
   CLKOP_DIV         2 (240 MHz)  4 (125 MHz)
   CLKOP_CPHASE      0            2
   CLKOS             unused       unused
   CLKOS2_DIV        unused       10 (50 MHz)
   CLKOS2_CPHASE     unused       2
   Other FPHASE      0            0
   ================  ===========  ===============================

The link edge clock reaches banks 2 and 3 through ECLKBRIDGECS, and one
CLKDIVF makes the link clock, so every lane shares one edge clock and one
divided-clock phase. The PLL output drives the bridge and the bridge drives the
ECLKSYNCB, which is the order that the dedicated edge-clock routing supports.
nextpnr derives every generated clock from these settings. The constraints name only ``ref_clk`` at 25 MHz and
``adc_dco`` at 204.8 MHz.

8 Resets
========

8.1 Sources
-----------

Every domain has its own active-high reset, asserted asynchronously and
released synchronously in its own clock. Datapath registers have no reset.
The sources of each reset are listed in the following table.

.. table:: Reset sources

   ======================  ==========================================================
   Reset                   Sources
   ======================  ==========================================================
   ``rst_ctrl_core``       power-on (64 reference cycles), memory PLL unlocked
   ``rst_ctrl``            ``rst_ctrl_core``, control soft reset
   ``rst_mem``             ``rst_ctrl_core``, memory soft reset
   ``rst_link``            power-on, link PLL unlocked and the edge-clock start
                           after lock, link soft reset
   ``rst_sample``          ``rst_ctrl_core``, ADC clock loss (heartbeat or
                           timing), sample soft reset, held until the ADC clock
                           has been steady for 10 µs
   ======================  ==========================================================

``rst_ctrl_core`` covers every control-domain register except the SPI slave:
the configuration and status registers, the status copies from other domains,
the timestamp master, the symbol trackers with their pending changes, the
clock monitor and the soft-reset logic. Configuration therefore survives every
reset except power-on and a loss of the memory PLL lock, which stops the
control clock itself. ``rst_ctrl`` covers the SPI slave alone.

After the link PLL locks, the link waits 16 reference cycles, then stops its
edge clock, releases the divider and the output gearboxes, and starts the clock
again, so every lane starts on the same edge. ``rst_link`` is released after
that sequence.

The synchronizers of ``rst_mem`` and ``rst_link`` are placed in the strips of
their loads (the capture unit's top strip and the link strip), so that only
the asynchronous request crosses the die and every released reset reaches its
flip-flops within its own clock. The link side of the status counters, which
sits in the host strip, has its own synchronizer of the same request. The two
link resets sample one request on one clock, so they are released on the same
edge unless the request changes within the setup window of that edge, and then
one link cycle apart. A difference of one cycle only makes the status side
read the framer's missed count, which is zero in reset, a cycle earlier or
later.

The synchronizer of ``rst_sample`` belongs to no strip and is placed among its
loads, in the middle of the area between the strips. Every shell unit with sample-domain
flip-flops (ADC capture, status, trackers, output buffer, ATDMA buffer, framer
and capture) takes its own copy of the reset in its strip. A copy is a
flip-flop set by the stage before the last of the synchronizer and cleared on
the next edge, so it is asserted with ``rst_sample`` and released on the same
edge, and only that stage crosses the die. The core has a copy for each of
its units, each ATDMA channel and the ATDMA timebase, and every such copy is
set by ``rst_sample`` and released one edge later. Each window's two copies
are set by its core copy and released one edge after that.

8.2 Soft Resets
---------------

The bits of ``SOFT_RESET`` clear themselves. A write of 1 to a bit resets its
domain once, and a write of 0 has no effect. Bits written together act in the
same control cycle, each on its own domain, as if written alone, so their
order is free. The control soft reset is a pulse of 32 reference cycles
(1.28 µs) timed on ``ref_clk`` by a counter outside ``rst_ctrl``, so the SPI
slave is usable again when the pulse ends. The pulse starts within 0.3 µs of
the ``spi_cs_n`` rise of the write, so a frame that starts 1.6 µs or more
after that rise is served. An SPI frame that starts while ``rst_ctrl`` is
asserted is ignored. A frame whose ``spi_cs_n`` falls in the first control
cycle after the release is served. The sample, link and memory soft resets
hold their domain's reset request for 9 control cycles, so each reset is
asserted within 0.2 µs of the rising edge of ``spi_cs_n`` and released within
0.5 µs of it. A sample soft reset does not wait for the heartbeat, because
the ADC clock is running.

8.3 Effect of a Reset
---------------------

A reset of one domain alone affects the others only through the crossings
listed in section 8.4. Its effects on every other domain and port are given
in the following table.

.. table:: Effect of a reset of one domain alone

   =========  ============================================  ============================================
   Reset      In its own domain                             Seen by the other domains and ports
   =========  ============================================  ============================================
   sample     ADC capture realigns on FCO, the count is     Descriptor FIFOs close and clear on both
              reloaded from the next snapshot, filters      sides, trackers publish again when they open.
              start from zero state, symbol buffers are     The output buffer keeps its read side open
              emptied, the FFT abandons its work, sample    until every committed symbol has left, so
              counters restart at zero.                     only the symbol cut by the reset is lost.
                                                            ATDMA samples of the missing ticks are sent
                                                            as zero and counted. Frame headers mark every
                                                            channel as not delivering. ``STATUS[1]``
                                                            reads 1. Sample status registers hold their
                                                            last value until the first refresh after the
                                                            release. The capture write buffer closes and
                                                            clears on both sides, and a running capture
                                                            ends with cause 3 after the memory side has
                                                            written what it had taken.
   link       Framer realigns to the next superframe,       Lanes send idle words. The output buffer
              output buffer read side and ATDMA store       closes, and its sample side takes and
              read side clear.                              discards whole symbols until both sides have
                                                            seen the release, so the FFT is never held.
                                                            The ATDMA store keeps filling and is read
                                                            again after the release.
   memory     Capture store and the read side of the write  SDRAM pins change only on rising edges of
              buffer reset at once, the SDRAM controller    ``clk_mem``. They run on for three edges,
              two ``clk_mem`` edges later on the clock.     show INHIBIT with DQM high from the fourth
              CKE stays high. After the release the         and release ``sdram_dq`` from the fifth
              controller runs PRECHARGE ALL, two AUTO       (section 10.4). A running capture ends with
              REFRESH and LOAD MODE REGISTER without the    cause 2 and the last window the control side
              power-up wait, and ``CAPTURE_STATUS[9]``      received. The write buffer closes and clears
              is set about 27 cycles later.                 on both sides. Fetches are dropped, reads
                                                            return 0 and set ``CAPTURE_STATUS[10]``, and
                                                            starts are refused until
                                                            ``CAPTURE_STATUS[9]`` is set again.
   control    SPI slave reset for 1.28 µs.                  No other domain is reset. Registers,
                                                            status copies, timestamp, trackers, pending
                                                            changes and the clock monitor run on. Link,
                                                            sample and memory traffic continue.
   =========  ============================================  ============================================

No port accepts a transfer while the logic behind it is in reset. The
descriptor FIFO write side refuses while closed and the tracker holds its
state. The output buffer's write side discards whole symbols while closed, so
the core is never held, and a symbol is never stored in part. The capture
write buffer refuses while closed, and the capture writer then drops its
capture, which the control side ends. The link sends
idle words while ``rst_link`` is asserted. The SPI slave ignores frames while
``rst_ctrl`` is asserted.

A crossing buffer's two pointers are only ever cleared together. When either
side enters reset, the other side is told through a two-way handshake, closes
its port, and opens it again only after both sides have seen the release.
Nothing written before the reset is delivered after it.

8.4 Clock-Domain Crossings
--------------------------

Every crossing and its synchronizer are listed in the following table. The
bound is the routed-delay condition that closure must check on the routed
design. ``Tdst`` is the period of the destination clock.

.. table:: Clock-domain crossings

   ====  ==================  ============================  =========================  ====================================
   No.   From, to            Signals                       Synchronizer               Routed-delay bound
   ====  ==================  ============================  =========================  ====================================
   C1    control, sample     snapshot count (48 bits)      toggle, 2 flops, data      data skew to toggle below 1 Tdst
                                                           stable 25 cycles           (9.77 ns)
   C2    control, sample     channel configuration         copy every 32 cycles,      data path below 2 control cycles
                                                           toggle 2 cycles later,     (40 ns)
                                                           2 flops
   C3    control, sample     descriptors, 4 FIFOs of 4     gray pointers, 2 flops,    pointer bit skew below 1 Tdst both
                                                           reset handshake            ways (9.77 ns, 20 ns), RAM read
                                                                                      below 1 Tdst (9.77 ns)
   C4    control, sample     sample soft reset             request held 9 cycles,     none, single bit
                                                           reset synchronizer
   C5    sample, control     heartbeat                     2 flops                    none, single bit
   C6    sample, control     timing loss, slip pulse       toggle pulse, 2 flops      none, single bit
   C7    sample, control     status counters, saturation   four-phase handshake,      data skew to request below 1 Tdst
                             flags, aligned, reset level   2 flops                    (20 ns)
   C8    sample, link        OFDMA bins                    gray pointers, 2 flops,    pointer bit skew below 1 Tdst both
                                                           reset handshake            ways (8.33 ns, 9.77 ns), RAM read
                                                                                      below 1 Tdst (8.33 ns)
   C9    sample, link        ATDMA samples                 store of 64 ticks with a   tag path below 1 sample cycle
                                                           tag per tick, read at      (9.77 ns)
                                                           least 9.77 ns after the
                                                           tag is set
   C10   sample, link        slip pulse, reset level       toggle pulse and 2 flops   none, single bits
   C11   control, link       superframe tick               toggle, 2 flops, data      data skew to toggle below 1 Tdst
                                                           stable 3.125 µs            (8.33 ns)
   C12   control, link       clock lost, channel enables   2 flops per bit            none, each bit independent
   C13   link, control       ATDMA missed count            four-phase handshake,      data skew to request below 1 Tdst
                                                           2 flops                    (20 ns)
   C14   control, reference  control soft reset request    toggle, 2 flops            none, single bit
   C15   control, memory     link and memory soft resets   request held 9 cycles,     none, single bit
         and link                                          reset synchronizer
   C16   PLL lock, control,  lock levels                   2 flops                    none, single bits
         memory, reference
   C17   pins, control       ``spi_sclk``, ``spi_cs_n``,   2 flops each, sampled      ``spi_sclk`` to ``spi_mosi`` input
                             ``spi_mosi``                  together                   skew below 5 ns
   C18   pin, control        ``ts_sync``                   2 flops, rising edge       none, single bit
   C19   none                number not used, the read     none                       none
                             data are captured on
                             ``clk_mem``
   C20   reference,          power-on and control soft     reset synchronizer,        none, single bits
         control, memory     reset pulse                   2 flops
   C21   reference, link     link start after lock         reset synchronizer,        none, single bit
                                                           2 flops
   C22   control, sample;    input and output gearbox      released while the edge    none, the gearboxes are not
         reference, link     resets                        clock is stopped           clocked when it changes
   C23   control, sample     capture start and stop        four-phase handshake,      data skew to request below 1 Tdst
                             (105 bits)                    2 flops                    (9.77 ns)
   C24   sample, control     capture overflow count        four-phase handshake,      data skew to request below 1 Tdst
                                                           2 flops                    (20 ns)
   C25   sample, memory      capture write buffer, 32      gray pointers, 2 flops,    pointer bit skew below 1 Tdst both
                             entries                       reset handshake            ways (8 ns, 9.77 ns), LUT RAM read
                                                                                      below 1 Tdst (8 ns)
   C26   memory, control     capture window, status        four-phase handshake,      data skew to request below 1 Tdst
                             (128 bits)                    2 flops                    (20 ns)
   C27   control, memory     readback fetch address        four-phase handshake,      data skew to request below 1 Tdst
                                                           2 flops                    (8 ns)
   C28   memory, control     readback data                 four-phase handshake,      data skew to request below 1 Tdst
                                                           2 flops                    (20 ns)
   C29   sample, control;    reset levels                  2 flops                    none, single bits
         memory, control
   C30   pin, memory         ``sdram_dq`` into the input   IDDRX1F in the I/O cell,   route below 0.8 ns, pad to the
                             registers of their I/O cells  falling edge, behind       register input (section 12.5)
                                                           DELAYG
   ====  ==================  ============================  =========================  ====================================

The gray-pointer bound keeps at most one pointer bit in flight, so the
receiving side never sees a pointer that was not written. The ATDMA sample
store of C9 is a block RAM with one clock per port, so its crossing lies
inside the RAM and only the tag reads are routed paths. Each bound is checked
on the routed design by ``flow/crossing_check.py``, which also fails on any
crossing path that this table does not list. The edge clocks and
their divided clocks are related by CLKDIVF and are timed by nextpnr as
ordinary paths. C30 is the input half of the SDRAM read budget. Its route
runs inside the I/O cell, and nextpnr gives it the same delay whatever the
delay line is set to, so the taps are counted in the budget of section 12.5
and not in the check.

9 ADC Clock Loss and Restart
============================

9.1 Detection
-------------

A free-running divider on the sample clock, outside every reset, toggles a
heartbeat every 8 sample cycles (78 ns). The clock monitor in the control
domain declares loss when no heartbeat edge has arrived for 16 control cycles
(320 ns), about two heartbeat periods. A stop too short for that is caught
by the jump rule of section 2.2. Loss holds the sample domain in reset, sets
``STATUS[0]``, raises ``spi_irq_n``, sets the channel flags of the next frame
header, and makes the framer drop partial symbols and send only what is whole.

The time from the last ADC clock edge to the flag at the link pins is
estimated in the following table against the 2 µs of the requirement.

.. table:: Loss flag budget, derived

   ============================================  =========
   Step                                          Worst
   ============================================  =========
   Monitor timeout after the last heartbeat      0.32 µs
   Synchronizer and loss decision                0.06 µs
   Crossing into the link domain                 0.03 µs
   Wait for the next frame header                0.63 µs
   Header word to the pins                       0.03 µs
   Total                                         1.07 µs
   ============================================  =========

The last heartbeat edge is never later than the last clock edge, so the
timeout bounds the time from the stop.

A stop of 0.2 µs can end before the monitor times out. It costs 41 samples,
so at the next snapshot the error jumps by more than 8 and the loss path is
taken at once. The worst case is then the stop (0.32 µs at most, or the
heartbeat catches it) plus one snapshot interval, the comparison, the header
wait and the pins: 0.32 + 0.5 + 0.05 + 0.03 + 0.63 + 0.03 = 1.56 µs.

9.2 Restart
-----------

When the heartbeat has been steady for 10 µs (500 control cycles, no gap over
6 cycles), the monitor stops the edge clock, resets the divider and the input
gearboxes, starts the clock again in four steps of 4 control cycles and
releases the sample reset. The capture then aligns on FCO, the sample count is
loaded from the next snapshot, and the filters start from zero state. Each OFDMA channel resumes at the first symbol whose
descriptor reaches the front before its start, and each ATDMA channel at the
next tick. The restart time is estimated in the following table against the
1 ms of the requirement. No host action is needed.

.. table:: Restart budget, derived

   ============================================  =========
   Step                                          Worst
   ============================================  =========
   Heartbeat steady                              10 µs
   Edge clock restart and reset release          0.4 µs
   FCO alignment (4 bit-slip positions)          2 µs
   Snapshot load                                 0.5 µs
   Descriptor FIFOs reopen, trackers publish     1 µs
   Wait for a symbol whose start is ahead        92.5 µs
   Total                                         106 µs
   ============================================  =========

The longest wait is two symbols at prefix 160 (2 x 1,184 samples at
25.6 MS/s), because the next symbol may already have started when the
descriptors are published again. ATDMA resumes within the filter flush, a few
microseconds.

10 Capture
==========

10.1 Function
-------------

The capture unit records one channel into the 32 MiB SDRAM as a ring of
``2**23`` samples of 32 bits. ``CAPTURE_SELECT`` picks an OFDMA channel
(25.6 MS/s) or an ATDMA channel (10.24 MS/s) of the variant. The core selects
the channel and hands each of its samples to the shell with the ADC sample
count at which the sample is labelled. A channel at or above the variant's
count delivers no sample. The words are formed as in the following table.

.. table:: Capture word

   =======  =========================================  =================================
   Channel  Bits 31:16                                 Bits 15:0
   =======  =========================================  =================================
   OFDMA    ``z`` I, bits 17:2 (arithmetic shift)      ``z`` Q, bits 17:2
   ATDMA    I, 12 bits sign-extended to 16             Q, 12 bits sign-extended to 16
   =======  =========================================  =================================

The count of an OFDMA sample ``z[q]`` is ``8q`` and that of the ATDMA sample of
tick ``T`` is ``20T``, so the sample's tick is ``floor(count / 20)``.

A capture starts at ring address 0 with the first sample of the selected
channel that leaves the core at least 8 sample cycles after the start has
reached the sample domain, so that no sample of the previously selected
channel is taken. The trigger count is 20 times ``CAPTURE_TRIGGER``, and the
trigger sample is the first sample whose count is at or past it (section
2.1). If the first sample already lies at or past that count, it is the
trigger sample. A trigger more than ``2**31`` ticks ahead of the first
sample is therefore taken as passed. The capture writes every sample in
arrival order at the next ring address, wrapping at ``2**23``, and stops
after ``CAPTURE_POST`` samples from the trigger sample on, the trigger sample
included. The samples kept before the trigger are the last ``CAPTURE_PRE``
written before it, or all of them if fewer arrived. ``CAPTURE_POST`` is taken as at least 1 and at most
``2**23``, and ``CAPTURE_PRE`` as at most ``2**23 - CAPTURE_POST``, so the
window never overwrites itself.

When the capture ends, ``CAPTURE_START_ADDR``, ``CAPTURE_LENGTH`` and
``CAPTURE_TIME`` describe the valid window. The sample at ring address ``a``
has the count ``CAPTURE_TIME + s * ((a - CAPTURE_START_ADDR) mod 2**23)``,
modulo ``COUNT_RANGE``, for every ``a`` inside the window, with ``s`` = 8 for OFDMA and 20 for ATDMA.
This holds because a capture keeps only samples whose counts follow each other
by ``s``. A sample whose count does not, because a slip or a restart moved the
labels, ends the capture as aborted before it is written. If a capture ends
before its trigger sample was written, the window is the last
``min(CAPTURE_PRE, written)`` samples.

The unit is built from the parts listed in the following table.

.. table:: Capture unit

   ====================  ========  =====================================================
   Part                  Domain    Function
   ====================  ========  =====================================================
   ``capture_select``    sample    core: channel multiplexer, full count, output register
   ``capture_regs``      control   registers 0x300 to 0x30D, start, stop, trigger count,
                                   readback fetches, outcome of the capture
   ``capture_writer``    sample    first sample, trigger, post count, gap check, entries
                                   into the write buffer
   ``cdc_async_fifo``    sample,   write buffer, 32 entries of 34 bits in LUT RAM
                         memory
   ``capture_store``     memory    groups of four samples, ring address, completed
                                   samples, window
   ``sdram_controller``  memory    initialization, refresh, rows, bursts, reads
   ``sdram_phy``         memory    output registers, forwarded clock, read capture
   ====================  ========  =====================================================

The write buffer carries entries of a 2-bit tag and 32 bits, listed in the
following table. Every capture sends a start entry, its samples, the count of
its first sample and an end entry, in that order except that the two count
entries may follow some samples.

.. table:: Write buffer entries

   ===  =====================================================================
   Tag  Entry
   ===  =====================================================================
   0    sample
   1    trigger sample
   2    count of the first sample, bits 31:0
   3    bits 31:30 = 0: start, with the step (bit 29), the capture number
        (bits 28:26) and ``CAPTURE_PRE`` (bits 22:0); bits 31:30 = 1: count of
        the first sample, bits 47:32 in bits 15:0; bits 31:30 = 2: end, with
        the cause (bits 2:0, 0 for a completed capture)
   ===  =====================================================================

10.2 Abort
----------

A capture ends as aborted, with its cause in ``CAPTURE_STATUS``, in the cases
listed in the following table. Only samples whose SDRAM write burst completed
before the abort are counted in ``CAPTURE_LENGTH``, so nothing half-written is
reported as valid.

.. table:: Capture aborts

   =====  =================================================================
   Cause  Event
   =====  =================================================================
   1      the host wrote the stop bit
   2      memory-domain reset, from a soft reset or a memory PLL loss
   3      sample-domain reset, from an ADC clock loss or a soft reset
   4      a sample whose count does not follow the previous sample's by ``s``
   5      a write buffer overflow
   =====  =================================================================

A burst counts as completed two memory cycles after its last word has entered
the output registers, when that word has left them. The memory side reports
its window to the control domain continuously, and the control domain keeps
the last report it received. On a memory reset the capture therefore ends with
the last report before the reset, which can only count fewer samples than were
written. A capture whose start was still on its way to the sample domain when
the sample domain entered reset ends with cause 3 and an empty window. If the
command crossing had already taken the start, a stop for that capture follows
it, so the sample side ends it as soon as it runs again. A
sample lost to a full buffer is counted in ``CAPTURE_OVERFLOWS`` and ends the
capture with cause 5. Section 10.5 shows that this cannot happen at the
channel rates with the controller of section 10.4.

10.3 Readback
-------------

The ring is read back over SPI while ``CAPTURE_CONTROL[2]`` (readback) is set.
A write of ``CAPTURE_READ_ADDR`` fetches the sample at that address, and each
read of ``CAPTURE_READ_DATA`` returns it, advances the address by one
(wrapping at ``2**23``) and fetches the next. Setting the readback bit also
fetches the sample at ``CAPTURE_READ_ADDR``. A write of
``CAPTURE_READ_ADDR`` while readback is off, or while the SDRAM is not ready,
stores the address and fetches nothing. A fetch completes within 2 µs, which
is less than one SPI frame at 5 MHz (9.6 µs), so reads in consecutive frames
always find their sample. A read that comes before the fetch has completed
returns 0, leaves the address where it is and sets ``CAPTURE_STATUS[10]``.

Readback and capture exclude each other. Setting the readback bit while a
capture runs is refused, and a start while the readback bit is set is
refused. Each refusal sets its own status bit, which a read of
``CAPTURE_STATUS`` clears. A start is also refused while a capture runs, while
the control domain sees the sample domain in reset (crossing C29), and while
the SDRAM is not ready (``CAPTURE_STATUS[9]`` clear), for example in the
initialization after a memory-domain reset.

A fetch crosses to the memory domain with a 2-bit tag, and its answer comes
back with the same tag. A newer fetch replaces one that the memory side has
not yet served, and the control side keeps only the answer whose tag is the
latest. The fetch time is made of the following steps, in the worst case.

.. table:: Fetch time, derived

   ============================================  =========
   Step                                          Worst
   ============================================  =========
   Request to the memory domain (four phases)    0.10 µs
   Refresh or write burst in progress            0.20 µs
   Precharge, activate, read and capture         0.19 µs
   Answer to the control domain (four phases)    0.10 µs
   Total                                         0.59 µs
   ============================================  =========

10.4 SDRAM Controller
---------------------

The SDRAM is a 256 Mbit x16 SDR part of 4 banks, 8,192 rows and 512 columns
(assumed), run at 125 MHz with CAS latency 3 and sequential bursts of 8 for
reads and writes. The timing figures are those of the -75 speed grade at
8 ns (assumed). The controller counts them in whole cycles, as listed in the
following table.

.. table:: SDRAM timing in memory cycles

   =========  ==============  ======  ===========================================
   Parameter  Part (assumed)  Cycles  Where it is kept
   =========  ==============  ======  ===========================================
   tRCD       20 ns           3       ACTIVE to READ or WRITE
   tRP        20 ns           3       PRECHARGE to ACTIVE or AUTO REFRESH
   tRAS       44 ns min       6       ACTIVE to PRECHARGE
   tRC        66 ns           9       ACTIVE to ACTIVE, from tRAS and tRP
   tRFC       66 ns           9       AUTO REFRESH to the next command
   tWR        15 ns           2       last write word to PRECHARGE
   tRRD       15 ns           9       one bank is open at a time
   tMRD       2 clocks        2       LOAD MODE REGISTER to ACTIVE
   Refresh    7.8 µs          750     AUTO REFRESH to the next one is due
   =========  ==============  ======  ===========================================

After configuration the controller holds CKE high and sends only INHIBIT for
the power-up wait of 12,500 cycles (100 µs, a parameter of ``capture_unit``),
then PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER with the value
0x033, and ``CAPTURE_STATUS[9]`` is set two cycles later. The wait is kept
only once. After a memory-domain reset the sequence runs again without it, so
the ring keeps its contents. A refresh falls due 750 cycles after the
previous one and is sent at the next free decision, at most 19 cycles later (a
READ chosen in the cycle before, its burst, PRECHARGE ALL and tRP), so two
AUTO REFRESH commands are never more than 769 cycles (6.2 µs) apart, against
975 cycles (7.8 µs). Across a memory soft reset (about 26 cycles) the first
AUTO REFRESH follows 7 cycles after the release, so the gap stays under 800
cycles.

One row is open at a time. A request to another row or bank, and every
refresh, first closes it with PRECHARGE ALL. A group of four samples is one
write burst of 8 words, and a fetch is one read burst, of which the first two
words are kept. Words of a group that hold no sample are masked with DQM. A
sample at ring address ``a`` occupies the words ``2a`` (bits 15:0) and
``2a + 1`` (bits 31:16), and the word address is mapped as in the following
table, so a capture runs through the columns of a row, then the banks, then
the rows.

.. table:: Address mapping

   ============  =============================
   SDRAM field   Word address bits (``2a + w``)
   ============  =============================
   row           23:11
   bank          10:9
   column        8:0
   ============  =============================

The controller chooses a command from registered flags in one cycle and
issues it in the next, in this order: a refresh that is due, then a write
burst, then a fetch. Every wait is counted from the issue, so the commands
keep the spacing of the table above. A command already chosen is issued even
if a refresh falls due in between. Fetches are not served while a capture
runs. The outcomes where two requests meet inside the unit are given in the
following table.

.. table:: Outcomes inside the capture unit

   ==========================================  =====================================================
   Case                                        Outcome
   ==========================================  =====================================================
   Refresh due while a group waits             Refresh first, the group is written after the row is
                                               opened again.
   Write burst and fetch both waiting          The write burst first. During a capture no fetch is
                                               served.
   Fetch while an earlier one is waiting       The newer one replaces it. The control side discards
                                               any answer with an older tag.
   Fetch while the answer of the last one is   It waits until the answer has been taken.
   still crossing
   Start entry while the memory side runs      The running capture is restarted, which cannot
                                               happen because the control side sends no start while
                                               a capture runs.
   End entry with a group partly gathered      The group is written with masks, then the capture
                                               ends.
   Buffer closed by a sample reset             The gathered group and the bursts in flight are
                                               completed, then the capture ends with cause 3.
   Stop and start in one write                 The stop acts on the running capture, if any. The
                                               start is judged as a start alone would be in that
                                               cycle, so it is refused while a capture runs
                                               (``CAPTURE_STATUS[7]``) and accepted otherwise.
   Memory or sample reset while a stop or      A start not yet taken by the command crossing is
   start waits to be sent                      dropped. A start already taken, also in the cycle in
                                               which the reset is seen, is followed by a stop.
   ==========================================  =====================================================

Every register that drives an SDRAM pin changes only on a rising edge of
``clk_mem``, in reset too. The controller takes ``rst_mem`` through two
flip-flops and resets on the clock, and the data enable has no reset of its
own but follows the controller's enable. The pins during a memory reset are
given in the following table, counted in rising edges of ``clk_mem`` from the
assertion of ``rst_mem``.

.. table:: SDRAM pins after rst_mem is asserted

   ========  ===================================================================
   Edges     Pins
   ========  ===================================================================
   1 to 3    The controller runs on. A write burst in progress sends up to three
             more words of its own group, a command already chosen is issued,
             and a refresh or row command can still be chosen. No write or read
             starts, because the store and the fetch are already in reset, and
             a write chosen just before goes out with every word masked.
   4         INHIBIT with DQM high, address and data held.
   5 on      INHIBIT with DQM high, ``sdram_dq`` released. CKE stays high.
   ========  ===================================================================

The words of a burst cut by the reset are not counted (section 10.2), and the
initialization after the release starts from PRECHARGE ALL, so the commands
of the first three edges leave no open row and no timing debt behind. The
reset lasts at least 9 control cycles (section 8.2), longer than tRAS and
tWR.

Read data are sampled by the input register (IDDRX1F) in the I/O cell of each
data pin on the falling edge of ``clk_mem``, behind the pin's delay line
(DELAYG), and reach the controller on the next rising edge. Word 0 of a read
is in the controller 7 cycles after the READ is issued. The pins and their
timing are given in section 12.5.

10.5 Write Buffer
-----------------

The write buffer holds samples while the controller cannot write. The memory
side takes entries one per cycle into a group of four, and the controller
copies the group when it accepts it, so the next group is gathered during the
burst. Bursts then follow each other every 9 cycles, 1.78 Gb/s, while samples
arrive every 4.88 memory cycles at the OFDMA rate. The memory side reads one
entry every other cycle at most, which gathers a group in 8 cycles. The longest time in which
no group is accepted comes from the events in the following table.

.. table:: Longest stall, OFDMA capture

   ================================================  ======  ====================
   Event                                             Cycles  Note
   ================================================  ======  ====================
   Write burst in progress when the refresh is due   7       to its last word
   Write recovery (tWR) and the choice               3
   PRECHARGE ALL to AUTO REFRESH (tRP)               3
   AUTO REFRESH to ACTIVE (tRFC)                     9
   ACTIVE to WRITE (tRCD)                            3
   Readback access                                   0       refused during a
                                                             capture
   Total                                             25      200 ns
   ================================================  ======  ====================

A row change costs 3 + 3 + 3 = 9 cycles and never follows a refresh
directly, because the refresh leaves no row open and the next ACTIVE opens
the row the group needs. In 25 cycles 5.1 samples arrive, and while the
stall lasts a full group waits in the memory side. With the crossing latency
of about 5 memory cycles (one sample) and the two entry registers of the
buffer and the memory side, the buffer must hold 8 samples. After a stall the
buffer drains at one group per 9 cycles against 1.84 arriving, so it is empty
again within about 40 cycles, long before the next refresh 750 cycles later. The buffer has 32
entries, over four times the need, in LUT RAM (18 ``TRELLIS_DPR16X4``). It
needs no block RAM, against the 16 EBR of the estimate. An ATDMA capture
arrives 2.5 times more slowly.

10.6 Latency
------------

Three bounds on the timing of a capture are derived here. The start reach is
the longest time from a start to the moment the first sample written leaves
the core. The stop reach is the longest time from a stop to the moment the
last sample written leaves the core. The write lag is the age beyond which
every sample that left the core before an abort is counted in the window.
Times start at the control cycle in which the write of ``CAPTURE_CONTROL``
takes effect, and a sample is placed at the cycle in which it leaves the core.

The command crossing is a four-phase handshake of two synchronizer stages each
way. A request reaches the sample domain within 29 ns (three sample cycles,
the first of them partial), and a whole handshake takes at most 159 ns, which a
command waits when it meets one in progress. Frames are at least 9.6 µs
apart, so a command meets at most one. The terms are listed in the following
table.

.. table:: Capture latency bounds, derived

   ============  ===============================================  =======  =======
   Bound         Terms                                            Sum      Limit
   ============  ===============================================  =======  =======
   Start reach   start and request registers (40 ns), a           0.40 µs  0.5 µs
                 handshake in progress (159 ns), the request
                 (29 ns), 9 settle cycles and one ATDMA sample
                 period (176 ns)
   Stop reach    stop and request registers (40 ns), a            0.23 µs  0.3 µs
                 handshake in progress (159 ns), the request
                 (29 ns)
   Write lag     writer entry (20 ns), buffer crossing (32 ns),   0.93 µs  1.0 µs
                 store take (24 ns), three more ATDMA samples to
                 fill the group (293 ns), longest stall
                 (200 ns), burst to completion (72 ns), window
                 snapshot (64 ns), status handshake to the
                 control side (220 ns)
   ============  ===============================================  =======  =======

The write lag matters only for a memory-domain reset, which ends the capture
with the last window report that reached the control domain. For every other
cause the memory side writes and counts every sample that the sample side took
before the capture ends. OFDMA samples arrive 2.5 times faster, so their start
reach and write lag are shorter. The limits are the sums rounded up to 0.1 µs,
and the capture tests check against them.

11 Resources
============

11.1 Estimates
--------------

The resources per unit were first estimated from the requirements, with the
multiplier figures of the filter design in section 3.3. They are listed in
the following table per copy.

.. table:: Resources per unit, estimates

   ==========================================  =====  =====  ===  ====  ===========
   Unit                                        Part   LUTs   EBR  Mult  Copies
                                                                        A / B / A5
   ==========================================  =====  =====  ===  ====  ===========
   ADC capture and alignment                   shell  1,500  2    0     1 / 1 / 1
   Host register bus, counters, clock monitor  shell  2,500  4    0     1 / 1 / 1
   Timestamp, trackers and scheduler           both   2,000  6    0     1 / 1 / 1
   Output framer and LVDS link                 shell  3,500  22   0     1 / 1 / 1
   Capture and SDRAM controller                shell  3,200  16   0     1 / 1 / 1
   OFDMA channelizer                           core   3,200  2    18    4 / 2 / 4
   Prefix strip, window, symbol buffer         core   1,400  8    2     4 / 2 / 4
   Shared 1,024-point FFT                      core   7,000  22   24    1 / 1 / 1
   ATDMA channelizer and matched filter        core   1,800  2    8     4 / 10 / 5
   ==========================================  =====  =====  ===  ====  ===========

The channelizer's 18 multipliers are 4 for the mixer (two samples a cycle, I
and Q) and 14 for HB3. The ATDMA channel's 8 multipliers are 4 for its mixer
and 4 for its 39-tap filter. The estimated totals per variant are given in the
following table against the device.

.. table:: Resources per variant, estimates

   =======  ================  ============  =============  ========
   Variant  LUTs (of 83,640)  EBR (of 208)  Mult (of 156)  Core EBR
   =======  ================  ============  =============  ========
   A        45,300            120           136            70
   B        46,900            112           144            62
   A5       47,100            122           144            72
   =======  ================  ============  =============  ========

11.2 As Built
-------------

The built units trade LUTs for block RAM. The HB3 history, the window's prefix
store and taper table and the ATDMA channel's comb history and filter stores
sit in block RAM instead of distributed RAM, because a 16 x 4 distributed RAM
takes six LUT sites after packing. Operand and product registers of the
multipliers sit inside the DSP blocks wherever timing allows.

The figures below are counted per unit in the linked netlist of each variant
by ``flow/utilization.py --netlist``, which ``make fit`` runs after ``make
synth``. They come from commit ``cd61ce8``, whose design is that of ``6757c0a``. LUT4 equivalents are LUT4 + 2 x
CCU2C + 6 x distributed RAM. The following table gives them per copy.

.. table:: Resources per unit, as built

   ==========================================  ======  ======  ===  ====  ===========
   Unit                                        LUT4    FF      EBR  Mult  Copies
                                               equiv.                     A / B / A5
   ==========================================  ======  ======  ===  ====  ===========
   OFDMA channelizer                           4,613   5,487   17   18    4 / 2 / 4
   Prefix strip, window, symbol buffer         920     1,176   10   2     4 / 2 / 4
   Shared FFT, variants A and A5               7,931   4,686   22   24    1 / 0 / 1
   Shared FFT, variant B                       7,349   4,492   22   24    0 / 1 / 0
   ATDMA channel                               1,627   1,937   8    8     4 / 10 / 5
   ATDMA timebase, shared by the channels      813     1,115   0    0     1 / 1 / 1
   Capture select, variant A                   241     650     0    0     1 / 0 / 0
   Capture select, variant B                   270     648     0    0     0 / 1 / 0
   Capture select, variant A5                  234     676     0    0     0 / 0 / 1
   Core glue and reset copies, A and A5        369     148     0    0     1 / 0 / 1
   Core glue and reset copies, B               306     115     0    0     0 / 1 / 0
   Capture and SDRAM controller (shell)        2,393   2,839   0    0     1 / 1 / 1
   Rest of the shell                           10,691  7,976   16   0     1 / 1 / 1
   ==========================================  ======  ======  ===  ====  ===========

The channelizer copies differ by a few LUTs and the table gives the largest.
The ATDMA timebase of variant B comes to 809 LUT4 equivalents, and the core
glue of variant A holds 147 flip-flops. The FFT of variant B is smaller
because its request queue serves two channels. The capture select keeps a
cleared copy of every channel's output beside that channel, so its flip-flops
grow with the channels while its multiplexer LUTs are gone. The shell part of
the capture unit uses no block RAM, against the 16 EBR of the estimate,
because the write buffer of section 10.5 needs only 8 entries. The totals per
variant are given in the following table.

.. table:: Resources per variant, as built

   =======  ========  ======  ============  =============  ========  =========
   Variant  LUT4      FF      EBR (of 208)  Mult (of 156)  Core EBR  Core Mult
            equiv.
   =======  ========  ======  ============  =============  ========  =========
   A        51,075    51,813  178           136            162       136
   B        49,153    49,881  172           144            156       144
   A5       52,695    53,777  186           144            170       144
   =======  ========  ======  ============  =============  ========  =========

Variants A and A5 exceed their LUT estimates (45,300 and 47,100) by 13% and
12%, and variant B its estimate (46,900) by 5%. The figures of the packed and
placed designs are recorded with the full-size runs
(``runs/pnr/ab-relock/``).

11.3 Core Sites
---------------

The shell strips of the pinout document, section 4, contain no multiplier
site and take exactly as many EBR sites as the shell has block RAMs, at the
sites where the shell lock holds them. The device has 208 EBR and 156
multiplier sites. The link strip takes 14 EBR sites (rows 22 and 46, right
edge), the host strip 2 (row 82) and the top strip none, so the core keeps 192
EBR and all 156 multipliers. The need of each variant's core against those
sites is given in the following table, from ``make fit`` at ``ce59b7d``.

.. table:: Core need against the sites left to it

   =======  ===========  =========  ===========  ==========
   Variant  EBR needed   EBR spare  Mult needed  Mult spare
            (of 192)                (of 156)
   =======  ===========  =========  ===========  ==========
   A        162 (84%)    30         136 (87%)    20
   B        156 (81%)    36         144 (92%)    12
   A5       170 (89%)    22         144 (92%)    12
   =======  ===========  =========  ===========  ==========

Variant A5 therefore fits both its EBR and its multiplier sites. A block RAM
added to the shell goes to its strip and takes one EBR site from the core, so
A5 keeps fitting while the shell adds no more than 22. ``flow/floorplan.py``
fails on a linked netlist whose core needs more EBR or multiplier sites than
the strips leave, and ``flow/hard_blocks.py`` makes the same check before it
binds the core's blocks. The multipliers are the tighter resource in B and A5,
with 12 spare. The core's logic sites shrink to 58,552 with the top strip,
of which A5's core needs 39,431 LUT4 equivalents (67%) and 40,938 flip-flops
(70%) before packing.

12 Derived Budgets
==================

12.1 FFT Cycles
---------------

The shortest symbol is 1,048 samples, 40.9375 µs or 4,192 sample cycles, and
at times all four OFDMA symbols complete on one cycle. The FFT must then finish
all four within 4,192 cycles, so its budget is 1,048 cycles a symbol with all
overhead. The design target is 900.

Each pass takes 128 cycles plus its pipeline, about 12 cycles (two for the
buffer read, the butterfly, the complex multiply and the write), because a pass
cannot start before the previous one is written. Five passes take about 700
cycles, and the 480-cycle unload overlaps the next symbol. The fourth of four
coincident symbols is then unloaded about ``4 * 700 + 480 = 3,280`` cycles
after the requests, against 4,192. These are derived estimates. The measured
compute cycles per symbol (``FFT_CYCLES[15:0]``, target 900) and the worst
time from completion to unloaded (``FFT_CYCLES[31:16]``, limit 4,192) come
from the coincident-boundary case at prefix 24 on four channels. The
full-length run of that case at commit ``3942663`` measured 698 cycles a
symbol and a worst time of 2,919 cycles (top-level run record).

12.2 OFDMA Latency
------------------

The requirement allows 100 µs from the last sample of a symbol at the ADC pins
to its last bin at the link pins. The worst case is the fourth of four
coincident symbols in variant A5, whose link is the slowest for four channels.
The estimate is given in the following table.

.. table:: OFDMA latency, derived

   ============================================  ===========  ===========
   Step                                          At estimate  At budget
   ============================================  ===========  ===========
   Capture and channelizer group delay           1.3 µs       1.3 µs
   FFT queue and compute, fourth symbol          32.0 µs      40.9 µs
   Link drain behind earlier symbols             7.7 µs       7.1 µs
   Serializer and pins                           0.1 µs       0.1 µs
   Total                                         41 µs        49 µs
   ============================================  ===========  ===========

The group delay of the channelizer is 243 ADC samples (1.19 µs) by the model,
and the capture adds about 0.1 µs. In A5 the link drains a symbol in 7.04 µs against one
FFT result every 6.8 µs, so the queue grows by under one symbol across the
four. The measured figure comes from the checker's latency report on the
coincident-boundary case, which gave 34.6 µs in variant A at commit
``3942663`` (top-level run record). Variant A5 has not been run.

12.3 ATDMA Latency
------------------

The sample of tick ``T`` leaves in the slot of tick ``T + D`` with ``D = 10``
ticks (977 ns). With the filter's group delay of 208 samples (1.016 µs), a
signal at the ADC pins therefore reaches the link about 2.0 µs later, plus
the word offset of its channel, the same in every restart. Pair window ``p``
of the superframe that starts at tick ``S`` begins at the time of tick
``S + 2p`` and carries ticks ``S + 2p - D`` and ``S + 2p + 1 - D``. The later
of the two must therefore be in the ATDMA store within ``D - 1`` ticks
(879 ns) of its own tick, and a word offset inside the window only adds time.
``D`` must be even, because the store keeps the two ticks of one slot word at
one address of its even and odd halves. The framer must read a tick at least
one sample cycle (9.77 ns, 0.1 tick) after the store has set its tag, so that
the tag crossing C9 has settled. This is the read margin, and the top-level
checker fails every case in which the least time from a tag write to the read
of its slot falls below it.

The time from tick ``T`` at the master to the read of its slot is spent as the
following table shows. The filter and store figures are measured, and the
remainder is the read margin taken from the 879 ns.

.. table:: ATDMA read margin, D = 10

   ==============================================================  ========  ===========
   Step                                                            Measured  Worst case
   ==============================================================  ========  ===========
   Filter pipeline, input of count ``20T`` to the output of ``T``  488 ns    488 ns
   (50 sample cycles, ATDMA unit test)
   Store write of eight channel pairs and the tag (10 cycles)      98 ns     98 ns
   Capture, framer read lead, window rounding, superframe phase    44 ns     67 ns
   Count behind the master (dead band and snapshot, section 2.2)   0 ns      54 ns
   Read margin left of the 879 ns                                  249 ns    172 ns
   ==============================================================  ========  ===========

The worst case combines the count 11 samples behind the master (54 ns, the
dead band of 8 samples and the uncertainty of a snapshot) with a
superframe alignment up to 23 ns later, because the superframe toggle falls
anywhere in a 20 ns control cycle and crosses into the link domain with one
link cycle of uncertainty. The 23 ns is derived from the RTL, not measured.
With ``D = 8`` that case missed the read margin by about 33 ns, so ``D`` was
raised to the next even value. The checker measured the least margin on the
short cases at commit ``cc4b09f``, as the
following table shows.

.. table:: ATDMA read margin, measured at D = 10

   ====================================  ==========================  ===========
   Case                                  Count against the master    Least margin
   ====================================  ==========================  ===========
   ``coincident_short``, locked clocks   -1 to 0 samples             2.598 ticks
   ``adc_loss_0p1us``, after a restart   1 to 2 samples              2.698 ticks
   ``drift_short`` (B), 100 ppm fast     6 to 9 samples ahead        2.929 ticks
   ``drift_short_slow``, 100 ppm slow    6 to 9 samples behind       2.202 ticks
   ====================================  ==========================  ===========

Across channels the slot of one tick differs only by its word offset, at most
5 words (42 ns) in A, 11 words (92 ns) in B and 6 words (50 ns) in A5, all
under one output sample (97.66 ns). The offset of a channel is the same in
every variant because the frame headers sit at the same words.

12.4 SPI Clock
--------------

The SPI slave samples ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` with two
flip-flops each in the control domain (crossing C17) and acts one cycle after
the second flip-flop shows an edge. ``spi_miso`` leaves a fabric flip-flop
through an LVCMOS33 output at 8 mA drive. The pin plan sets no slew rate on it,
so it runs at the default slow slew. The inputs are LVCMOS33 with no further
attribute.

The budget runs from a falling edge of ``spi_sclk`` at the pin to the next bit
at the host. The FPGA figures belong to the ECP5 and ECP5-5G Family Data Sheet,
section DC and Switching Characteristics (the sysIO buffer timing adders and
the register timing). That section could not be read here. The buffer and
register figures are therefore taken from the speed-grade-8 timing model that
nextpnr-ecp5 uses (Project Trellis database) and rounded up, and they hold only
once the data sheet confirms them. That model has no slew-rate or load term, so
the slow-slew output figure is assumed, as are the routes, the clock skew and
the board. The steps are listed in the following table.

.. table:: SPI read bit, spi_sclk fall at the pin to spi_miso at the host

   ==================================================  ========  ==============================
   Step                                                Worst     Source
   ==================================================  ========  ==============================
   Input buffer, LVCMOS33                              1.0 ns    timing model 0.97 ns
   Route, pad to the first synchronizer flip-flop      3.0 ns    assumed
   Wait for the sampling edge (setup 0 in the model)   20.0 ns   one control cycle
   Second synchronizer stage, edge detect, load of     40.0 ns   two control cycles
   the ``spi_miso`` flip-flop
   Clock skew, synchronizer to ``spi_miso`` flip-flop  0.5 ns    assumed
   Clock to output of the ``spi_miso`` flip-flop       0.4 ns    timing model 0.39 ns
   Route, flip-flop to the output buffer               3.0 ns    assumed
   Output buffer, LVCMOS33, 8 mA, slow slew            6.0 ns    assumed, model 2.19 ns
   ``spi_sclk`` fall to ``spi_miso`` valid at pins     73.9 ns   published as 75 ns
   Board, ``spi_sclk`` in and ``spi_miso`` out         2.0 ns    assumed, 1.0 ns each way
   Host setup on ``spi_miso``                          10.0 ns   published limit on the host
   Low time needed                                     85.9 ns
   ==================================================  ========  ==============================

The low time of ``spi_sclk`` is set at 90 ns, which leaves 4.1 ns of margin,
or 3 ns against the published 75 ns. The earliest change of ``spi_miso`` after
a falling edge comes two control cycles after it reaches the first flip-flop,
so ``spi_miso`` holds its bit for at least 40 ns after the falling edge.

For a read, the register value reaches the shift register 4 control cycles
after the synchronizer shows the 16th rising edge. The first data bit leaves on
the next falling edge that the synchronizer shows. A falling edge shown in the
cycle of the load or earlier does not send bit 31, and the data then leave one
bit late. The falling edge must therefore reach the first flip-flop at least
80 ns after the rising edge, plus the flip-flop's sampling window (0.23 ns of
hold and no setup in the timing model) and a difference between the rise and
fall delays of the input path of up to 0.5 ns (assumed). That is 80.8 ns, and
the high time is set at 85 ns, which leaves 4.2 ns.

``spi_mosi`` is taken at the clock edge at which ``spi_sclk`` is first seen
high. The routed skew between the two inputs is bounded at 5 ns (C17), so the
10 ns setup leaves 4.8 ns after the 0.23 ns window. That edge can come up to
one control cycle after the rising edge reaches the flip-flop, so the 30 ns
hold covers 20 ns, the 5 ns skew and the window, also with 4.8 ns to spare.

At 5 MHz and a duty cycle of 45/55 (assumed) the shorter half period is 90 ns,
which meets both the low time and the high time. The limit is 5 MHz.

12.5 SDRAM
----------

The SDRAM is 16 bits wide at 125 MHz, 2.0 Gb/s on the pins. The controller
of section 10.4 sends write bursts of 8 words every 9 cycles within a row,
1.78 Gb/s. A refresh costs at most 25 cycles every 750 (3.3%) and a row
change 9 cycles every 64 bursts (1.6%), so about 1.69 Gb/s is usable for
writes. An OFDMA capture writes 0.82 Gb/s (25.6 MS/s at 32 bits), 49% of
that, and an ATDMA capture 0.33 Gb/s. The 32 MiB hold 0.328 s of OFDMA or
0.819 s of ATDMA samples. A readback at 5 MHz moves one 32-bit word per 48-bit
frame, about 100,000 words per second.

Every output to the SDRAM leaves through an ODDRX1F on ``clk_mem``, and
``sdram_clk`` leaves through another with D0 = 0 and D1 = 1, so the clock at
the pins is inverted and rises in the middle of every command, address and
write data bit. The figures of the pin budget are listed in the following
table. Every one of them is assumed. The FPGA figures belong to the ECP5 and
ECP5-5G Family Data Sheet, section DC and Switching Characteristics (External
Switching Characteristics and the sysIO timing adders). They have not been
read from it, so the budget holds only once they are confirmed there. The
SDRAM figures are those of the -75 speed grade of a common 256 Mbit x16 part.

.. table:: SDRAM interface figures (assumed)

   ================================================  ===========  ==============
   Figure                                            Symbol       Value
   ================================================  ===========  ==============
   ODDRX1F clock to pad, LVCMOS33, 8 mA, fast        tCO          3.0 to 4.0 ns
   Skew between SDRAM outputs                                     0.5 ns
   Arrival of ``clk_mem`` at the clock pin's I/O     tSK          -0.5 to 0.5 ns
   cell less its arrival at a data pin's cell
   Board trace, each way                             tB           0.4 to 0.6 ns
   Input buffer of a data pin                        tBUF         1.0 to 1.3 ns
   Route from the pad to the input register          tR           0 to 0.8 ns
   (crossing C30)
   Read delay line, 70 taps of 25 ps, spread 20%     tDEL         1.40 to 2.10 ns
   Input register (IDDRX1F) setup and hold                        0.5 ns each
   SDRAM setup (tAS, tCMS, tDS) and hold (tAH,                    1.5 ns, 0.8 ns
   tCMH, tDH)
   SDRAM access and output hold at CAS latency 3     tAC, tOH     5.4 ns, 3.0 ns
   ================================================  ===========  ==============

At the SDRAM every command, address and write data bit changes 4 ns before
the clock rises and 4 ns after it, less the output skew and the difference of
the traces (0.7 ns). Setup is 3.3 ns against 1.5 ns and hold 3.3 ns against
0.8 ns.

For a read, let E be the ``clk_mem`` edge on which the ODDRX1F launches the
READ, one cycle after the controller issues it. The SDRAM clock rises at the
SDRAM 4 ns + tCO + tB after E. At CAS latency 3, word k is driven tAC after
the second rising edge that follows the READ and held tOH after the third, so
at the SDRAM it is valid from 21.4 + 8k ns to 27.0 + 8k ns after the edge that
took the READ. At the input register it is valid from
``E + 25.4 + 8k + D`` to ``E + 31.0 + 8k + D``, where
``D = tSK + tCO + 2 tB + tBUF + tR + tDEL``.

The input register shares its I/O cell, and so its clock, with the ODDRX1F
that drives the same pin, so it can only sample on an edge of ``clk_mem``.
The READ is launched and the data are taken by I/O registers on the same
primary clock. Only the difference in its arrival at the two cells (tSK)
enters the budget, and it is taken as the whole output skew, which contains
it. The falling edge at E + 36 ns takes word 0.

The route tR is counted from zero up to an allowance R, which is the bound of
crossing C30. Without the delay line D is ``4.3`` to ``7.0 + R`` ns, and with
R = 0.8 ns word 0 is valid over that range only from E + 33.2 ns to
E + 35.3 ns, which ends before the edge. A delay line of nominal delay t with
a spread of 20% leaves a setup slack of ``3.1 - R - 1.2 t`` and a hold slack
of ``0.8 t - 1.2``. They are equal at ``t = 2.15 - R / 2``, where each is
``0.52 - 0.4 R``. R = 0.8 ns keeps the routed figure of variant B (0.60 ns,
``a2fb172``) 0.2 ns inside the allowance and leaves the same 0.2 ns on each
side, at t = 1.75 ns, or 70 taps. D is then 5.70 to 9.90 ns, and word 0 is
valid over the whole range from E + 35.30 ns to E + 36.70 ns. A route beyond
R takes its excess from the setup slack, so with 70 taps the capture fails
above 1.0 ns. The margins are given in the following table.

.. table:: Read capture margins

   ==========================================  ================================
   Quantity                                    Value
   ==========================================  ================================
   Setup slack, ``36 - 25.4 - D - 0.5``        0.20 ns at D = 9.90 ns
   Hold slack, ``31.0 + D - 36 - 0.5``         0.20 ns at D = 5.70 ns
   Setup slack at the routed 0.60 ns            0.40 ns at D = 9.70 ns
   Range of D that still captures               5.5 to 10.1 ns
   Word 0 in the controller                     7 cycles after the READ is issued
   ==========================================  ================================

The input register is taken to present the bit of a falling edge on the next
rising edge (assumed, as the behavioural model does), so word k reaches the
fabric at E + 40 + 8k ns.

The behavioural primitives of the simulation carry no delay of their own,
except the delay line, whose tap is a model setting. The input register model
takes a wrong bit when its input changes within 0.5 ns of the edge, so a run
fails once D leaves 5.5 to 10.1 ns. The top-level testbench places tCO on
every output and the input delay on the read data between the design's pins
and the SDRAM model, whose traces are 0.6 ns each way, and sets the tap. Its
settings are given in the following table. The fast setting folds the
shorter traces and a tSK of -0.5 ns into the input delay, and the slow
setting folds in the route allowance and a tSK of 0.5 ns, so both ends of D
are exercised. The nominal setting takes half the route allowance.

.. table:: Pad delays of the testbench

   ==========  ======  ===========  =====  =======
   Setting     tCO     Input delay  Tap    D
   ==========  ======  ===========  =====  =======
   fast        3.0 ns  0.1 ns       20 ps  5.70 ns
   nominal     3.5 ns  1.55 ns      25 ps  8.0 ns
   slow        4.0 ns  2.6 ns       30 ps  9.90 ns
   ==========  ======  ===========  =====  =======

12.6 ADC Input
--------------

The six data lanes and FCO each carry 409.6 Mb/s, a bit time of 2.441 ns,
and ``adc_dco`` (204.8 MHz) has an edge in the middle of every bit. Each lane
passes a DELAYG in ECLK_CENTERED mode with a value of 0 and an IDDRX2F on the
ADC edge clock, which ``adc_dco`` reaches from its PCLK input through
ECLKSYNCB. This is the data sheet's centred generic DDRX2 input mode
(GDDRX2_RX.ECLK.Centered). Its setup and hold are given at the pins and
contain the match of the input delay to the edge-clock insertion delay, so
the match is not a separate term here. The ADC part is not named in these
documents, so its figures are assumed for an LVDS ADC of this class. The
figures of the budget are listed in the following table.

.. table:: ADC input figures

   ================================================  ======  ========  ===============
   Figure                                            Symbol  Value     Source
   ================================================  ======  ========  ===============
   Bit time at 409.6 Mb/s                            UI      2.441 ns
   ADC data valid window at its pins, per bit        tDV     1.94 ns   assumed
   ADC data eye centre against either DCO edge       tSKA    ±0.30 ns  assumed
   Board skew between any lane and ``adc_dco``       tSKB    ±0.10 ns  assumed
   Setup at the pins, centred DDRX2 input            tSU     0.32 ns   technical note
   Hold at the pins, centred DDRX2 input             tHO     0.32 ns   technical note
   ================================================  ======  ========  ===============

The FPGA figures belong to the ECP5 and ECP5-5G Family Data Sheet, section DC
and Switching Characteristics (External Switching Characteristics). They could
not be read from it here. They are the values that the ECP5 and ECP5-5G
High-Speed I/O Interface technical note quotes from it in the worked examples
of its section on timing analysis of the high-speed DDR interfaces, for a
400 MHz edge clock. The note names no speed grade, so they are taken for speed
grade 8 (assumed) until they are confirmed in the data sheet. The register
alone needs 0.284 ns of setup and 0.098 ns of hold in the Project Trellis
timing database for speed grade 8 (IDDRX2F), so the 0.64 ns window at the pins
leaves 0.26 ns for the delay match and the clock distribution.

On each side of a DCO edge the ADC's data are valid for half of tDV, less the
ADC skew and the board skew. The margins at the gearbox are given in the
following table.

.. table:: ADC input margins at the gearbox

   ===================================  =========  =========
   Term                                 Setup      Hold
   ===================================  =========  =========
   Half the valid window, tDV / 2       0.97 ns    0.97 ns
   ADC skew, tSKA                       -0.30 ns   -0.30 ns
   Board skew, tSKB                     -0.10 ns   -0.10 ns
   FPGA setup or hold, tSU or tHO       -0.32 ns   -0.32 ns
   Margin                               0.25 ns    0.25 ns
   ===================================  =========  =========

The eye at the pins is at least 1.14 ns wide against the 0.64 ns that the
capture needs. The capture tolerates 0.90 ns of ADC and board terms on each
side of a DCO edge, so with the board at 0.10 ns an ADC part must keep
``(UI - tDV) / 2 + tSKA`` within 0.80 ns, against 0.55 ns assumed here. The
figures are symmetric about the DCO edge, so a delay value of 0 is the right
setting. An ADC part whose skew is off centre by more than 0.25 ns needs
another delay value, which changes the shell. No run checks this budget,
because the testbench drives every lane without skew and the behavioural
DELAYG passes its input unchanged in this mode.

12.7 Link Output
----------------

Every lane leaves through an ODDRX2F on the 240 MHz link edge clock at
480 Mb/s, a bit time of 2.083 ns. ``link_clk`` passes an identical ODDRX2F with
the bits 1, 0, 1, 0, so its edges leave with the data edges. This is the data
sheet's aligned generic DDRX2 output mode (GDDRX2_TX.ECLK.Aligned).
``link_clk``, ``link_frame`` and ``link_data[5:0]`` sit in bank 2 and
``link_data[11:6]`` in bank 3, and the edge clock reaches both banks through
ECLKBRIDGECS. The figures of the budget are listed in the following table.

.. table:: Link output figures

   ================================================  ======  ========  ===============
   Figure                                            Symbol  Value     Source
   ================================================  ======  ========  ===============
   Bit time at 480 Mb/s                              UI      2.083 ns
   Data invalid before a clock-lane edge, one bank   tDIB    0.16 ns   technical note
   Data invalid after a clock-lane edge, one bank    tDIA    0.16 ns   technical note
   Bridge skew, bank 3 edge clock against bank 2     tBR     ±0.20 ns  assumed
   Half-period error of the link edge clock          tDCD    ±0.10 ns  assumed
   ================================================  ======  ========  ===============

The technical note quotes tDIA and tDIB in the same section as the input
figures of section 12.6, from the same section of the data sheet, for a
400 MHz edge clock. They are taken for speed grade 8 and for lanes that share
one bank's edge clock (both assumed). No figure for the bridge or for the
duty cycle of the PLL output could be read here.

A lane in bank 2 changes within 0.16 ns of the clock-lane edge. A lane in
bank 3 changes within 0.36 ns of it, because the bridge moves all of bank 3
against the clock lane together. The lanes of one bank are therefore within
0.32 ns of each other, and any two lanes of the link within
``0.16 + 0.20 + 0.16 = 0.52 ns``. The figures at the pins that the MAC's
receiver can be designed against are given in the following table. The
margins are taken for a receiver that samples each bit half a bit (1.042 ns,
90° of the clock) after the clock-lane edge that starts it. They are what is
left of the bit time for the board, the receiver's own setup and hold, and
the error of its delay.

.. table:: Link timing at the pins

   ===============================================  ============  ============
   Quantity                                         Bank 2 lanes  Bank 3 lanes
   ===============================================  ============  ============
   Data edge against the clock-lane edge            ±0.16 ns      ±0.36 ns
   Valid window of each bit                         1.76 ns       1.36 ns
   Setup margin, ``UI / 2`` less the data edge      0.88 ns       0.68 ns
   Hold margin, ``UI / 2`` less tDCD and data edge  0.78 ns       0.58 ns
   ===============================================  ============  ============

The receiver has at least 0.58 ns on either side of the centre of each
2.083 ns bit, 28% of the bit time. These margins need no change to the edge
clock, the gearboxes or the I/O standard of the link. No run checks this
budget, because the behavioural ODDRX2F and ECLKBRIDGECS carry no delay.

13 EVM Budget
=============

Recovered 1024-QAM subcarriers must reach -45 dB EVM or better with a
neighboring channel 10 dB stronger. The figures below come from the EVM run on
the bit-exact model, recorded in the run record OFDMA EVM on the Bit-Exact
Model, sections 2 and 3. The ADC carries the composite at an RMS 15 dB below
its full-scale peak. The wanted channel has 960 subcarriers, the neighbor is
10 dB stronger per subcarrier with its nearest subcarrier 13.6 MHz from the
wanted centre, and one further channel sits at the wanted level. The gain of
each subcarrier is estimated from four QPSK probe symbols only, and EVM is
measured over the next 60 symbols.

Each term is the power of the difference between two runs that differ in one
source only. The terms of the least favorable scenario (``m = 1200``, prefix
24, roll-off 8, neighbor above) are given in the following table.

.. table:: EVM budget, term by term

   ============================================  ========
   Term                                          EVM (dB)
   ============================================  ========
   ADC quantization at 15 dB back-off            -57.7
   Neighbor alias and other channels             -60.0
   Filter ripple and ISI (HB3 tails)             -60.0
   NCO tables                                    -101.2
   Channelizer and window rounding               -78.0
   FFT rounding                                  -69.9
   16-bit output                                 -74.0
   Power sum, and measured total                 -54.1
   ============================================  ========

The terms add in power to the measured total, 9.1 dB inside the limit. The
neighbor's alias reaches -53 dB on the few subcarriers nearest the band edge
that faces away from it, where HB3 has its 62.7 dB minimum, and the band edges
are the worst subcarriers. The results of every scenario are given in the
following table.

.. table:: EVM per scenario

   ======  ======  ========  ===================  ========  ==============
   ``m``   Prefix  Roll-off  Neighbor             EVM (dB)  Worst subcarrier
                                                            (dB)
   ======  ======  ========  ===================  ========  ==============
   1200    24      8         above                -54.1     -48.0
   1200    24      8         below                -55.7     -48.8
   1200    160     56        above                -54.5     -48.8
   1200    160     56        below                -56.2     -49.2
   600     61      24        above                -54.4     -47.1
   2400    97      32        below                -54.6     -48.7
   2400    40      16        above                -54.5     -49.2
   3400    128     48        below                -54.4     -47.8
   1200    24      8         at 81.2 MHz (HB2)    -56.1     -49.4
   1200    24      8         at 72.4 MHz (HB1)    -56.0     -50.6
   ======  ======  ========  ===================  ========  ==============

Every scenario meets -45 dB on the mean and on the worst subcarrier alone. The
last two place a channel 10 dB stronger on the alias bands of HB2 and HB1,
whose terms are -71.7 dB and -70.6 dB. With the wanted channel alone at 12 dB
back-off the largest output bin is 21,583 of 32,767 and no stage saturates.

By estimate, an HB3 of 95 taps (about 55 dB) would let the neighbor's alias
alone reach -45.4 dB on the worst subcarriers and leave no room for the other
terms. The 111-tap filter is chosen for that reason.
