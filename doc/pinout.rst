..
   =============================================================================
   pinout.rst
   Bank plan, clock and reset plan, floorplan
   =============================================================================

====================================================================
Upstream Receiver Front End: Pinout, Clocks and Floorplan
====================================================================

1 Bank Plan
===========

The device is the LFE5U-85F in the CABGA381 package. LVDS sits on the left and
right banks at 2.5 V, and the memory, reference and host pins sit on 3.3 V
banks at the top and bottom. True LVDS outputs exist only on the A/B pairs of
the left and right banks, so both LVDS interfaces use A/B pairs only. The use
of each bank is given in the following table, generated from the pin plan.
The ball of every port is listed in the interface specification, section 1.

.. include:: bank_table.rst

The pin plan is made and checked by the pin-plan script from the Trellis
database of the device. It rejects a plan in which a ball is used twice
(complements included), an LVDS port is not the true ball of an A/B pair in a
left or right bank, a port is outside its interface's bank, ``adc_dco`` is not
a PCLK input, ``ref_clk`` is not a PLL input, a host pin is a boot-flash pin,
a host input is driven during configuration, or a bank would need two VCCIO
values. The same script checks a packed or placed design written by nextpnr
and fails if any port sits on a ball other than its planned one, has another
I/O standard, or is missing from the plan or the netlist.

The choices in each bank are as follows.

* ADC (bank 7). The bank has exactly eight A/B pairs. ``adc_dco`` takes the
  pair whose true ball is PCLKT7_1 (G3), so it reaches the bank's edge clock
  on dedicated routing. ``adc_fco`` and the six data lanes take the other
  pairs in order of distance from it. The ULC PLL input pair (A4, A5) carries
  ``adc_data[5]``, because that PLL input is not needed. Bank 6 holds eight
  more A/B pairs and is the fallback for the ADC.
* Link (banks 2 and 3). The two banks hold 17 A/B pairs. The URC PLL input
  pair (C18, D17) is kept free, and the 14 pairs nearest the boundary of the
  two banks are used, with ``link_frame`` and ``link_clk`` at the boundary
  and six data lanes on each side of them. One bridged edge clock serves both
  banks.
* SDRAM (banks 0 and 1). The 16 data, 2 mask, 2 bank and 5 command pins fill
  the 25 non-PLL balls of bank 0, and the clock and 13 address pins take the
  bank 1 balls nearest to bank 0. The ULC PLL input pair of bank 0 (A6, B6)
  is kept free.
* MAC reference (bank 1). ``ref_clk`` takes URC_GPLL1T_IN (A19), the dedicated
  input of the upper right PLL. ``ts_sync`` takes the ball beside it (A18), and
  the complement of the PLL input (B20) is left unused.
* Host SPI (bank 8). Bank 8 shares its pins with the configuration port. The
  balls of the quad-SPI boot flash (CSSPIN, MOSI, MISO, D2, D3), the second
  flash data pair (MOSI2, MISO2) and the slave-SPI select (SN) are not used.
  The three inputs take D7, D6 and CS1N, which configuration never drives.
  ``spi_miso`` takes WRITEN and ``spi_irq_n`` takes DOUT/CSON, which
  configuration may drive high, the idle level of the interrupt.

2 Clock Plan
============

The clock domains, their frequencies and the PLL settings are given in the
specification, section 7. Their physical sources and resources are listed in
the following table.

.. table:: Clock resources

   ================  ==========================  =======================================
   Clock             Source                      Resources
   ================  ==========================  =======================================
   ADC edge          ``adc_dco`` (G3, PCLKT7_1)  ECLKSYNCB of bank 7, bank 7 edge clock
   sample            ADC edge                    CLKDIVF of the left side, primary clock
   link edge         link PLL CLKOP              ECLKBRIDGECS, ECLKSYNCB, edge clocks of
                                                 banks 2 and 3
   link              link edge                   one CLKDIVF of the right side, primary
                                                 clock
   memory            memory PLL CLKOP            primary clock, also ``sdram_clk``
   control           memory PLL CLKOS2           primary clock
   reference         ``ref_clk`` (A19)           dedicated input of the upper right PLL,
                                                 primary clock to the other PLL and to
                                                 the soft-reset timer
   ================  ==========================  =======================================

One PLL takes the reference from the dedicated input of the upper right site,
and the other takes it over the primary clock network. The link PLL must sit
at one of the two right-hand sites, so that its output reaches the right-side
edge clocks and the bridge on dedicated routing. The PLL sites chosen by the first placed build are locked with the shell.
Every fabric clock runs on its own primary clock, five of them with the
capture unit. The SDRAM read data are captured in their I/O cells on the
memory clock, so the memory PLL drives no second 125 MHz output.

3 Reset Plan
============

Each of the four domains has one reset, asserted asynchronously and released
through a synchronizer in its own clock. The control domain has two:
``rst_ctrl_core``, for everything that must survive the control soft reset, and
``rst_ctrl``, for the SPI slave. The power-on reset is a counter of 64
reference cycles whose flip-flops start from their configuration values, so
it needs no reset input. The sources of every reset, the soft resets and the
effect of each domain's reset on the others are given in the specification,
section 8.

The reset releases follow one another at start-up as shown below.

.. table:: Start-up order

   ====  ==============================================================
   Step  Event
   ====  ==============================================================
   1     power-on counter ends, 2.56 µs after configuration
   2     memory PLL locks, ``rst_ctrl_core``, ``rst_ctrl`` and
         ``rst_mem`` are released
   3     link PLL locks, 16 reference cycles later the link edge clock
         is restarted on one edge and ``rst_link`` is released
   4     ADC clock steady for 10 µs, its edge clock is restarted and
         ``rst_sample`` is released
   ====  ==============================================================

Steps 3 and 4 do not depend on each other or on step 2 beyond the control
clock that step 4 needs.

4 Floorplan
===========

4.1 Shell Strips
----------------

The shell sits in four strips along the die edges next to its banks, and the
core fills the centre with its multiplier and EBR rows. On this device the
multiplier sites lie in rows 10, 34 and 58 and the EBR sites in rows 22, 46, 70
and 82 of the nextpnr grid (columns 0 to 126, rows 0 to 95). A strip is the
set of logic and EBR sites inside its rectangles. It contains no multiplier
site, even where a rectangle crosses a multiplier row, so every multiplier
stays with the core. The strips are given in the following table with their
site counts, taken from the device database.

.. table:: Shell strips

   ======  ====================  ============================  =========  =====  ==========  =========  ========
   Strip   Shell units           Rectangles (columns, rows)    LUT sites  EBR    Shell LUTs  Shell EBR  LUT fill
                                                                          sites
   ======  ====================  ============================  =========  =====  ==========  =========  ========
   left    ADC capture           1-10, 11-45                   2,376      4      1,500       2          63%
   right   framer, output        105-125, 12-72                8,960      24     3,500       22         39%
           buffer, link
   top     capture, SDRAM        11-104, 1-7 and 40-77, 8-23   8,768      16     3,200       16         36%
           controller
   bottom  host bus, counters,   11-104, 85-94 and             7,320      11     4,500       10         61%
           clock monitor,        40-62, 81-84
           timestamp, trackers
   total                                                       27,424     55     12,700      50         46%
   ======  ====================  ============================  =========  =====  ==========  =========  ========

The rectangles of the left, right and top strips cross 36 multiplier sites in
rows 10, 34 and 58, and none of them belongs to a strip. The core keeps the
rest of the device, as given in the following table per variant.

.. table:: Sites left to the core

   =======  =========  ================  ====  =========  ===========
   Variant  LUT sites  Core LUTs (est.)  Fill  EBR sites  Multipliers
   =======  =========  ================  ====  =========  ===========
   A        56,216     32,600            58%   153 (70)   156 (136)
   B        56,216     34,200            61%   153 (62)   156 (144)
   A5       56,216     34,400            61%   153 (72)   156 (144)
   =======  =========  ================  ====  =========  ===========

The figures in parentheses are the core's needs as estimated. Every variant
keeps all 156 multipliers and well over 80 EBR for the core. The strips as
built are given in section 4.2, and the core's needs as built in the
specification, section 11.3. The shell takes EBRs only in
rows 22 and 82 and at the right end of rows 46 and 70, so the middle of rows 46
and 70, between the multiplier rows, stays with the FFT and the symbol
buffers.

4.2 Strips as Built
-------------------

``flow/floorplan.py`` derives the strips that the placement hook applies. It
grows each strip from its edge until its logic is at most as full as the
strip's fill target: 70% for the ADC strip, 55% for the link strip, 62% for
the host strip and 80% for the top strip. The host strip is a block in the
bottom-left corner, columns 2 to 72, rather than ten rows along the whole
bottom edge, and the link strip grows to 15 columns. At 70% and along the
whole edge the router found no way through or past the two strips
(``runs/pnr/a-hard-block-map/``). Once the capture unit took the top rows, a
host strip at 55% left the core too little room and both variants stalled in
routing; at 62% they route (``runs/pnr/ab-capture/``). The top strip is a
block of columns 14 to 77 over the SDRAM pins rather than rows along the whole
top edge, because along the edge the capture unit's handshake flags crossed
123 columns (``runs/pnr/b-capture-block/``). It has a floor of eight rows:
seven rows at 79% fill left the static placer's final legalisation running
for over 15 minutes (``runs/pnr/ab-one-lock/``). The top strip meets the core
only along its lower edge, so its high fill costs no route through it.

A strip takes exactly as many EBR sites as its shell has block RAMs. Once the
shell lock exists, those are the sites where the lock holds them, so a locked
block RAM never lands outside its strip. Without a lock they are the free
sites nearest the strip's edge. The fill target applies to logic only. The
strips applied by the full-size rule at commit ``cd61ce8``, under the lock of
``6757c0a``, are given in the
following table. They are the same for every variant.

.. table:: Strips applied by the placement hook

   ======  ===================================  ===============  ===============  =========
   Strip   Rectangles (columns, rows)           Shell LUTs       Shell FFs        Shell EBR
   ======  ===================================  ===============  ===============  =========
   adc     2-9, 11-33                           734 / 1,408      412 / 1,408      0
   link    110-124, 11-57                       2,869 / 5,280    2,189 / 5,280    14 / 14
   top     14-77, 2-9                           2,393 / 4,096    2,843 / 4,096    0
   host    2-72, 72-93                          7,088 / 11,928   5,368 / 11,928   2 / 2
   ======  ===================================  ===============  ===============  =========

The rectangles leave out the multiplier and EBR rows they cross. The core then
has 60,928 LUT and flip-flop sites, 192 EBR and all 156 multipliers. The
memory and link reset synchronizers sit in the top and link strips beside
their loads. The sample reset synchronizer is the one shell unit without a
strip. It is kept to the 7 by 7 tiles at the middle of the area between the
strips, because the placer otherwise leaves it beside its asynchronous request
in the host strip, and each strip holds the sample reset copies of its own
units (specification, section 8.1). ``flow/floorplan.py`` fails when a
variant's core needs more EBR or multiplier sites than this, and ``make fit``
runs it on the netlist of every variant in CI.

4.3 Core Multipliers and Block RAMs
-----------------------------------

``flow/hard_blocks.py`` binds every multiplier and block RAM of the core to a
site before placement, by a map of the multiplier rows (10, 34, 58) and EBR
rows (22, 46, 70, 82). Each unit takes neighbouring sites in one multiplier row
and the EBR row next to it, in lane order, and the placer gathers the unit's
fabric between them. Left to itself the placer scattered each unit's blocks
over several rows, so nearly half of all wire lay in nets longer than 20
tiles.

The row maps of the three variants are given in the following table.

.. table:: Row maps

   ===========================  ===================  ===================  ===================
   Units                        Variant A            Variant B            Variant A5
   ===========================  ===================  ===================  ===================
   OFDMA mixers, oscillators    rows 10 and 22,      rows 10 and 22,      as A
                                left                 left
   ATDMA channels 0-3           rows 10 and 22,      rows 10 and 22,      as A
                                right                right
   Final half-bands             0, 1 in rows 34      0, 1 in rows 58      as A
                                and 46; 2, 3 in      and 70, left
                                rows 58 and 70
   Window taper multipliers     row 34               row 34               row 34
   Window stores and banks      rows 70 and 82       rows 70 and 82       as A
   FFT                          rows 58, 46 and 70,  rows 58, 46 and 70,  as A
                                right                right
   ATDMA channel 4              --                   rows 34 and 46       rows 34 and 82
   ATDMA channels 5, 6          --                   rows 34 and 46       --
   ATDMA channels 7, 8          --                   row 34, RAMs row 82  --
   ATDMA channel 9              --                   rows 10 and 22       --
   ===========================  ===================  ===================  ===================

The window banks sit bank by bank with the channels side by side, so the read
data of the channels meet where the banks are. The fabric of each unit is
gathered by the placer between its multiplier row and its RAM row. Before
binding, the script checks that the core's multipliers and block RAMs, mapped
or not, do not outnumber the sites left to the core, and it fails on a
channel count that has no map.

4.4 Shell Freeze
----------------

Region constraints keep every core cell out of the strips and every shell cell
inside them, except the sample reset synchronizer, which has a small region of
its own in the core and is then held by the lock like any other shell cell. A committed script writes the location of every shell cell of a
routed build to a lock file, and every later build of every variant applies
it. The lock also records, for every shell flip-flop, whether the packer fed
it from the LUT of its own slice or through general routing, and the
full-size rule gives every variant's netlist those choices before packing,
because the packer otherwise pairs a LUT that drives two flip-flops with a
different one of them in another variant (``runs/pnr/ab-shell-lock/``). At
the release a script compares the shell cell locations of both routed variants
and fails on any difference.

The lock (``constraints/shell_lock.json``, written by ``make shell-lock``)
holds 24,947 shell cells and the data ports of 10,815 shell flip-flops. It was
written from the routed variant A of seed 3 at commit ``f3d3608``, placed
under the previous lock (written at ``04bc96f`` from an unlocked placement of
``7a3c827``), with the cells of the framer, the SDRAM controller and the
tracker engine released, because synthesis had renamed them. Those three units
were placed afresh inside their strips and every other shell cell kept its
site. Of the four seeds of that placement only seed 3 met the link, memory and
control clocks, and none of its failing sample-clock endpoints lay in the
shell. The lock is rewritten whenever the shell changes, in the same way: the
changed units are named in ``LOCK_RELEASE`` for a placement under the current
lock, and the new lock is written from it. The runs under it and the
comparison of the two variants are recorded in ``runs/pnr/ab-relock/``.
