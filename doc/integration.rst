Sienna-MCC integration guide
============================

Sienna-MCC is delivered as one hard block, ``sienna_top``, which holds four copies of
the hardened subchannel partition ``sienna_part`` along its south edge. The PHY buses
of the four subchannels enter from the south, and the fabric port, the merge and host
clocks and the test ports from the north.

Figures name the run and commit that produced them. Most come from release-4, the
clean-checkout ``make signoff`` at commit c9731a2, either from its run record or read
from its databases, reports and logs. In release-4 the partition ends SIGNOFF PASS and
the top ends SIGNOFF FAIL, so the block is not signed off (see Open items).

Placing the block
-----------------

The top is 511.92 um wide and 231.66 um tall (release-4, c9731a2). Its signals route on
M2 to M7 and its supply pins are on M7. It has no wire above M7 (release-4, c9731a2),
so your routing can pass over it on M8 and M9. You place it with its south edge towards
the four PHYs and its north edge towards the fabric and the clock sources. If you mirror
or rotate it, every pin order below reverses or turns with it.

The four partitions sit in subchannel order from west to east, all in R0, so that
each partition's PHY pins face south towards its own PHY. Their origins step by
129.6 um, which leaves channels of 6.48 um between them in release-4 (c9731a2),
against a limit of 12 um. They sit
2.16 um in from the south edge, above a strip of rows that holds one buffer between
each PHY port and its partition pin. ``u_part0`` is flush with the west edge of the
top and ``u_part3`` with the east edge. The partitions block M1 to M6, and the top
crosses them on M7 only.

The following were read from release-4's top database (c9731a2).

==========  ==========  ===========  ======================  ==================
Instance    Subchannel  Orientation  Origin (um)             Outline (um)
==========  ==========  ===========  ======================  ==================
u_part0     0           R0           0.000, 2.160            123.12 x 159.30
u_part1     1           R0           129.600, 2.160          123.12 x 159.30
u_part2     2           R0           259.200, 2.160          123.12 x 159.30
u_part3     3           R0           388.800, 2.160          123.12 x 159.30
==========  ==========  ===========  ======================  ==================

The top's own logic fills a band from 163.62 um to 231.12 um (release-4, c9731a2).
The eight output FIFO register files stand in facing pairs near the north edge, and
the fabric pins lie above them.

Pin order
---------

Every signal pin lies on the south or north edge. The tables give each interface's side
and layer, its order from the first pin to the last along the edge (west to east), the
centres of its first and last pins from the south-west corner of the outline, and its
pitch. ``make doc-pins`` writes the same orders, read from each level's floorplan
database, as one CSV file per level in the ``pins`` folder beside this guide. The tables
below come from release-4's floorplan databases (c9731a2). No later stage moves a pin,
as the final databases of release-4 give the same orders.

Pins of ``sienna_top``. The PHY ports of subchannel N repeat the pattern of
subchannel 0, moved east by 129.6 um for each N. Each PHY port lies directly below its
partition pin.

=================  ===  ====  =====  =====  ========  ==================  ==============
Interface          Dir  Pins  Side   Layer  Order     First to last (um)  Pitch (um)
=================  ===  ====  =====  =====  ========  ==================  ==============
``phyN_ca``        in   32    south  M5     0 to 31   4.812 to 22.668     0.576
``ch_rst_nN``      in   1     south  M5               23.244
``ch_clkN``        in   1     south  M5               23.820
``phyN_dq_valid``  in   1     south  M5               24.396
``phyN_dq``        in   128   south  M5     0 to 127  24.972 to 98.124    0.576
``cfg_data``       in   64    north  M5     0 to 63   12.108 to 84.684    1.152
``cfg_ready``      out  1     north  M5               85.836
``cfg_valid``      in   1     north  M5               86.988
``host_clk``       in   1     north  M5               88.140
``host_rst_n``     in   1     north  M5               89.292
``rec_ready``      in   1     north  M5               90.444
``rec_valid``      out  1     north  M5               91.596
``scan_in``        in   4     north  M5     0 to 3    103.500 to 106.956  1.152
``scan_out``       out  4     north  M5     0 to 3    108.108 to 111.564  1.152
``scan_in``        in   4     north  M5     4 to 7    164.076 to 167.532  1.152
``scan_out``       out  4     north  M5     4 to 7    168.684 to 172.140  1.152
``rec_data``       out  512   north  M5     0 to 511  174.252 to 330.588  0.288 to 0.336
``scan_in``        in   4     north  M5     8 to 11   362.700 to 366.156  1.152
``scan_out``       out  4     north  M5     8 to 11   367.308 to 370.764  1.152
``mrg_clk``        in   1     north  M5               424.620
``mrg_rst_n``      in   1     north  M5               425.772
``scan_clk``       in   1     north  M5               426.924
``scan_en``        in   1     north  M5               428.076
``scan_in``        in   4     north  M5     16 to 19  429.228 to 432.684  1.152
``scan_mode``      in   1     north  M5               433.836
``scan_out``       out  4     north  M5     16 to 19  434.988 to 438.444  1.152
``scan_in``        in   4     north  M5     12 to 15  492.300 to 495.756  1.152
``scan_out``       out  4     north  M5     12 to 15  496.908 to 500.364  1.152
=================  ===  ====  =====  =====  ========  ==================  ==============

The record pins follow the output FIFO register files that hold their bits, and each
partition's scan ports lie above its own scan pins, clear of the record pins. The
pitch of ``rec_data`` alternates between two M5 track steps.

Pins of ``sienna_part``, for reference. You connect none of them yourself, but they
fix where each PHY port of the top lies.

=================  ===  ====  =====  =====  =========  ==================  ==========
Interface          Dir  Pins  Side   Layer  Order      First to last (um)  Pitch (um)
=================  ===  ====  =====  =====  =========  ==================  ==========
``phy_ca``         in   32    south  M5     0 to 31    4.812 to 22.668     0.576
``ch_rst_n``       in   1     south  M5                23.244
``ch_clk``         in   1     south  M5                23.820
``phy_dq_valid``   in   1     south  M5                24.396
``phy_dq``         in   128   south  M5     0 to 127   24.972 to 98.124    0.576
``pcfg_data``      in   64    north  M5     64 to 127  4.908 to 26.076     0.336
``pcfg_gen``       in   4     north  M5     0 to 3     26.412 to 27.420    0.336
``ts_gray``        in   32    north  M5     0 to 31    27.756 to 38.172    0.336
``host_flush``     in   1     north  M5                38.508
``mrg_rst_n``      in   1     north  M5                38.844
``mrg_clk``        in   1     north  M5                39.180
``strm_ready``     in   1     north  M5                39.516
``strm_valid``     out  1     north  M5                39.852
``strm_data``      out  128   north  M5     0 to 127   40.188 to 82.860    0.336
``stat_flushing``  out  1     north  M5                83.196
``stat_live``      out  1     north  M5                83.532
``pcfg_data``      in   64    north  M5     0 to 63    83.868 to 105.036   0.336
``scan_clk``       in   1     north  M5                105.372
``scan_en``        in   1     north  M5                105.708
``scan_mode``      in   1     north  M5                106.044
``scan_in``        in   4     north  M5     0 to 3     106.380 to 108.396  0.672
``scan_out``       out  4     north  M5     0 to 3     106.716 to 108.732  0.672
=================  ===  ====  =====  =====  =========  ==================  ==========

The partition's ``scan_in`` and ``scan_out`` pins alternate, bit by bit.

Power supply
------------

The block has one supply, VDD and VSS. The partition has M1 rails, doubled on M2, and
M5 and M6 straps every 10.8 um. Its supply pins are its M6 straps, 15 for VDD and 15
for VSS, 0.288 um wide across the whole core width (release-4, c9731a2). The top has the
same rails and M5 and M6 straps every 5.4 um in its band and in the port strip. Above
them, M7 straps 0.544 um wide run over the whole height of the die in VSS and VDD pairs
every 10.8 um, the VDD strap 0.8 um east of its VSS strap. One pair runs over the middle
of each partition, and the M7 straps join the partitions' M6 pins with vias at every
crossing. The M7 straps are the top's only supply pins, 47 for VDD and 47 for VSS
(release-4, c9731a2), each pinned over its whole length.

You feed the block from your grid on M8 and above, with vias down to the M7 straps. The
top's IR figure holds every M7 pin at the ideal supply, so your grid must reach every
strap. A strap that you feed only at one end will see more drop than the figure allows
for.

The 3% static IR limit on each rail counts from the top's M7 pins and is shared between
the two levels, since their drops add. Your own grid's drop up to the M7 pins comes on
top of it. The drops are estimates, because the macro power behind them is what the
typical-only SRAM models and the planned 6 mW for each ``fakeram7_64x256`` and 3 mW
for each ``fakeregfile_128x64`` give. Percentages are of the 0.70 V supply.

==============  ==========  ===================  ===================  ================
Level           Share       VDD                  VSS                  Fed at
==============  ==========  ===================  ===================  ================
sienna_part     1.5%        1.33% (9.3 mV)       1.20% (8.4 mV)       its M6 pins
sienna_top      1.5%        1.45% (10.2 mV)      1.32% (9.2 mV)       its M7 pins
Both, added     3%          2.78%                2.51%
==============  ==========  ===================  ===================  ================

These come from release-4's sign-off runs and ``check-ir`` (c9731a2). The partition's worst drop is at its north-west corner, and the top's at
the fifth output FIFO register file. The whole block draws 244.1 mW at TT on the bench
workload, 44.9 mW of it in each partition (release-4, c9731a2, an estimate).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``ch_clkN``
     - PHY N, CK/2
     - 1.0 ns
     - partition N, except its stream FIFO read side
   * - ``mrg_clk``
     - chip PLL
     - 1.0 ns
     - stream FIFO read side, flush and activity control in each partition, and landing stages, merger, assembler, output FIFO write side and timestamp counter at the top
   * - ``host_clk``
     - fabric PLL
     - 2.0 ns
     - output FIFO read side, fabric port, configuration decoder
   * - ``scan_clk``
     - test controller
     - 10.0 ns
     - every scan flop, in shift mode only

All the functional clocks are asynchronous to each other, the four ``ch_clkN``
included. Each enters at its pin in the table of ``sienna_top`` pins.

``ch_clkN`` passes through one ``BUFx4`` in the port strip to partition N's
``ch_clk`` pin. Inside the partition, ``ch_clk`` and ``mrg_clk`` each pass a test clock
mux beside their pin, and a ``BUFx12f`` root buffer drives each tree. ``mrg_clk`` has two roots at the top. A trunk
of buffers runs from the port to a balanced tree above the four partitions' ``mrg_clk``
pins, taken from the port ahead of the top's test clock mux. The top's own sinks hang on
a second tree behind that mux. ``host_clk`` drives the top's own tree through its test
clock mux. ``scan_clk`` reaches the top's two test clock muxes and, through a trunk built
like ``mrg_clk``'s from the ``scan_clk`` port, each partition's ``scan_clk`` pin.

Test clock muxes
~~~~~~~~~~~~~~~~

``scan_mode`` selects ``scan_clk`` at the partition's ``ch_clk`` and ``mrg_clk`` muxes
and at the top's ``mrg_clk`` and ``host_clk`` muxes, which serve the top's own sinks
only. The partitions' ``mrg_clk`` pins carry the functional clock in both modes, and
each partition selects its own ``scan_clk``. The muxes are plain logic gates and are
not glitch-free. You therefore change ``scan_mode`` only while the
clocks on both inputs are low, or reset every domain after the change.

Insertion and skew
~~~~~~~~~~~~~~~~~~

These are extracted figures from release-4's checks and sign-off runs (c9731a2), at SS
and FF. Arrivals count from the clock's pin at the level named.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Measure
     - SS
     - FF
     - Limit
   * - ``ch_clk``, partition, latest sink
     - 299.0 ps
     - 181.9 ps
     - 350 ps
   * - ``ch_clk``, partition, mean register
     - 274.5 ps
     - 171.1 ps
     - 
   * - ``ch_clk``, partition, unscheduled spread
     - 43.1 ps
     - 24.9 ps
     - 80 ps
   * - ``mrg_clk``, partition, latest sink
     - 193.6 ps
     - 116.4 ps
     - 350 ps
   * - ``mrg_clk``, partition, spread
     - 21.6 ps
     - 13.9 ps
     - 30 ps
   * - ``mrg_clk``, top's port to latest partition sink
     - 481.0 ps
     - 314.6 ps
     - 595 ps
   * - ``mrg_clk`` at the four partition pins
     - 275.6 to 280.1 ps (4.5 ps apart)
     - 184.9 to 188.5 ps (3.6 ps apart)
     - 15 ps apart
   * - ``mrg_clk``, top's own sinks, spread
     - 83.9 ps
     - 73.8 ps
     - 30 ps
   * - ``mrg_clk``, top's sinks against the partitions' (means 436.9 and 449.9 ps at SS)
     - 13.0 ps early
     - 11.9 ps early
     - 0 to 20 ps early
   * - ``mrg_clk``, spread across both levels
     - 84.7 ps
     - 73.8 ps
     - 100 ps
   * - ``scan_clk`` in shift, top's registers, mean
     - 789.8 ps
     - 510.9 ps
     - 
   * - ``scan_clk`` behind a partition's pin, mean (partition's timing views)
     - 383.0 ps
     - 244.4 ps
     - 

The top's own ``mrg_clk`` sinks miss their allocation (see Open items). The limit for
the whole block is the spread across both levels, which passes. The arrivals that the
PHY and fabric budgets count from are given under Port budgets.

Skew schedule
~~~~~~~~~~~~~

Some clock pins run early on purpose. Offsets count from the mean arrival at the
level's registers of that clock. These are release-4's extracted figures (c9731a2).

===========================================  ==========  ============  ===========
Group                                        Plan        SS            FF
===========================================  ==========  ============  ===========
Partition, last-value macros (``ch_clk``)    -100 ps     -88.9 ps      -53.7 ps
Partition, stream FIFO write (``ch_clk``)    -60 ps      -47.2 ps      -26.1 ps
Top, output FIFO write, pair 0               -60 ps      -71.0 ps      -39.8 ps
Top, output FIFO write, pair 1               -60 ps      -74.7 ps      -43.4 ps
Top, output FIFO write, pair 2               -60 ps      -53.4 ps      -31.3 ps
Top, output FIFO write, pair 3               -60 ps      -55.5 ps      -33.5 ps
===========================================  ==========  ============  ===========

Every group lies within 20 ps of its plan at SS and within 150 ps of nominal at both
corners. The partitions' ``mrg_clk`` pins form a further group at the top. Its offset
is the partition's own ``mrg_clk`` insertion less 10 ps, taken early, so that the top's
registers come 0 to 20 ps before the partitions'. In release-4 (c9731a2) that was
-161 ps, from an insertion of 170.7 ps at SS. The tracker's command register is not
scheduled. The schedule is internal to the block and asks nothing of your clocks.

Scan chains
-----------

To shift, you set ``scan_mode`` and ``scan_en`` to 1, hold every reset high and clock
``scan_clk`` at up to 100 MHz. You also hold every functional clock low while you
shift. The test clock muxes deselect them, but the partitions' ``mrg_clk`` pins take
``mrg_clk`` ahead of the top's mux, beside the ``scan_clk`` trunk, and the shift
constraints time every functional clock held low. Outside test you hold
``scan_clk``, ``scan_in``, ``scan_mode`` and ``scan_en`` low. Each chain takes a bit
from its ``scan_in`` bit at every rising edge of ``scan_clk`` and shows its last flop on
its ``scan_out`` bit. Bits 4N to 4N+3 of ``scan_in`` and ``scan_out`` reach partition
N's four chains through buffers only, and bits 16 to 19 are the top's own chains.

The scan flop has only an inverted output, so a chain of odd length shifts its pattern
out inverted. Each level orders its scan flops tree by tree, the smaller clock tree
first and each tree in serpentine stripes from north to south, and cuts that order into
chains of equal length. One chain of each level therefore passes from one tree to the
other, and a lockup latch (``DLLx1``) on the first tree's clock sits at that crossing.
Once its clock tree is built, the partition orders each chain again clock net by clock
net, keeping each chain's flops and length.
The chains below were traced in release-4's final databases (c9731a2), from each
``scan_in`` to its ``scan_out``.

==========  =====  ======  =================================  ========  ================================================
Ports       Level  Length  Clock trees                        Output    First flop
==========  =====  ======  =================================  ========  ================================================
``[4N]``    part   1,952   ``mrg_clk``, lockup, ``ch_clk``    same      ``u_strm_fifo.strm_data[120]_reg``
``[4N+1]``  part   1,953   ``ch_clk``                         inverted  ``u_packer.g_column[1].g_row[2].stored[12]_reg``
``[4N+2]``  part   1,953   ``ch_clk``                         inverted  ``u_burst.beat_data[29]_reg``
``[4N+3]``  part   1,953   ``ch_clk``                         inverted  ``u_cmd_decode.queue[0][45]_reg``
``[16]``    top    1,122   ``host_clk``                       same      ``u_fabric_port.rec_data[8]_reg``
``[17]``    top    1,122   ``host_clk``, lockup, ``mrg_clk``  same      ``u_cfg.g_partition[1].column_timing[26]_reg``
``[18]``    top    1,122   ``mrg_clk``                        same      ``u_landing0.g_entry[0].stored_data[28]_reg``
``[19]``    top    1,122   ``mrg_clk``                        same      ``u_landing3.g_entry[0].stored_data[39]_reg``
==========  =====  ======  =================================  ========  ================================================

A partition holds 7,811 scan flops and the top 4,488 of its own (release-4, c9731a2).
The longest chain sets one load at 1,953 cycles, 19.53 us at 10 ns. Synchronizer stages
are not scanned. The flow lists each level's chains, with their first and last flops,
among the reports in its build folder, and in release-4 that listing gives the same
lengths.

Resets
------

Each clock domain has its own active-low reset: ``ch_rst_nN`` for partition N,
``mrg_rst_n`` and ``host_rst_n``. A reset is asserted asynchronously and released
through a two-flop synchronizer on its own clock. A domain must see at least two edges
of its clock while its reset is low.

Each reset alone has a defined outcome, and no reset stops another subchannel. The
Sienna-MCC specification gives the detail in its section Reset of one domain alone.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - What the fabric sees
   * - ``ch_rst_nN``
     - partition N's tracker, local cycle counter, queues, valid and row-reported bits, slot queue and loss count, and its stream FIFO
     - subchannel N leaves the merge until it writes again, then a flush record (cause 0) and a config record
   * - ``mrg_rst_n``
     - timestamp counter (restarts at 0), landing stages, merger, assembler, output FIFO and every stream FIFO
     - the word already offered on ``rec_valid``, if any, then an epoch lane, then in each enabled subchannel a flush record (cause 1) and a config record
   * - ``host_rst_n``
     - configuration (back to defaults), output FIFO, assembler, merger and landing stages, and through ``host_flush`` every partition's slot queue, stream FIFO and valid bits
     - ``cfg_ready`` and ``rec_valid`` low until two ``host_clk`` cycles after release, then an epoch lane and in each enabled subchannel a flush record (cause 2)

A partition flushes on its own ``ch_clk``. While that clock is stopped, a flush from
``mrg_rst_n`` or ``host_rst_n`` stays pending and the partition's stream reads empty,
so the other subchannels carry on.

Reset sequence
~~~~~~~~~~~~~~

At power-up you follow these steps. Because every reset alone is defined, the order of
release between domains is free, and the steps below only make sure that capture starts
with your configuration.

1. Hold ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` low.
2. Assert every reset. Start ``mrg_clk`` and ``host_clk`` and give each reset at least
   two edges of its own clock. The bench holds ``mrg_rst_n`` and ``host_rst_n`` low for
   30 ns.
3. Release ``host_rst_n`` and ``mrg_rst_n``. Wait for ``cfg_ready`` and write each
   partition's LAT, TROW and TCOL registers and its CTRL enable. The registers and
   their defaults are in the Sienna-MCC interface document, section Configuration.
4. Release each ``ch_rst_nN`` once its PHY's ``ch_clkN`` runs and has given two edges
   in reset. The bench holds it for 80 cycles. The partition applies the top's copy of
   its configuration when its reset ends, and its first records are a flush record and a
   config record with that generation.

A packet written before the last ``host_rst_n`` is lost, since that reset returns the
configuration to its defaults. Leave the default CTRL enable of 1 in place if you want
capture to start at release without writing a packet. After a scan test the flops hold
the shifted pattern, so you repeat the whole sequence before functional use.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the registers of the port's
own interface, which are the registers that the interface's inputs reach or that launch
its outputs (Sienna-MCC specification, section Port budgets). Reference arrivals below
gives that mean for each interface and mode. Minimum delays are 0 on every budgeted
port. The budgets of the top's own ports are what your PHY, fabric and tester must meet.
Those at the partition's north edge are internal to the block.

.. list-table::
   :header-rows: 1
   :widths: 34 12 28 26

   * - Boundary and ports
     - Clock
     - Budget
     - Counted from
   * - PHY to top: ``phyN_dq``, ``phyN_dq_valid``, ``phyN_ca``
     - ``ch_clkN``
     - input 450 ps after the edge, minimum 0
     - partition N's capture registers
   * - Fabric to top: ``cfg_data``, ``cfg_valid``, ``rec_ready``
     - ``host_clk``
     - input 0.9 ns after the edge, minimum 0
     - the top's registers that capture them
   * - Top to fabric: ``rec_data``, ``rec_valid``, ``cfg_ready``
     - ``host_clk``
     - output 1.0 ns before the next edge, minimum 0
     - the top's registers that launch them
   * - Resets: ``ch_rst_nN``, ``mrg_rst_n``, ``host_rst_n``
     - none
     - 1 ns of wire to the synchronizers, no hold
     - 
   * - Data and scan ports in shift mode
     - ``scan_clk``
     - 5 ns in and out, minimum 0
     - the same interfaces' registers, and for each ``scan_in`` or ``scan_out`` bit the
       first or last register of its chain
   * - ``scan_out`` outside test
     - none
     - 1 ns, no hold
     - 
   * - Top to partition: ``strm_*``, ``host_flush``, ``stat_*``
     - ``mrg_clk``
     - 400 ps in and out of the partition, which keeps 600 ps
     - the partition's ``mrg_clk`` registers
   * - Top to partition: ``ts_gray``, ``pcfg_gen``
     - none
     - 600 ps to the synchronizers, no hold
     - 
   * - Top to partition: ``pcfg_data``
     - none
     - 1 ns, no hold
     - 

Reference arrivals
~~~~~~~~~~~~~~~~~~

The table gives each interface's mean clock arrival, counted from the clock's pin at the
top, with the SDC's 5% derates and midway between the early and the late arrival. You
add it to your clock at the pin to place the edge that a budget counts from. The figures
come from flat timing of top-route-12 (commit d6f3df8) with part-route-11 (962744d), on
sign-off's extracted parasitics. Typical-corner figures were not measured.

===================================  ============  =================  =================
Interface                            Clock         SS                 FF
===================================  ============  =================  =================
PHY bus of partition N (``phyN_*``)  ``ch_clkN``   299.7 ps           185.6 ps
Fabric inputs                        ``host_clk``  330.1 ps           206.0 ps
Fabric outputs                       ``host_clk``  316.1 ps           196.1 ps
PHY bus of partition N, in shift     ``scan_clk``  718.6 to 720.7 ps  454.5 to 454.9 ps
Fabric inputs, in shift              ``scan_clk``  613.0 ps           386.7 ps
Fabric outputs, in shift             ``scan_clk``  598.8 ps           376.8 ps
``scan_in`` bits 0 to 15             ``scan_clk``  711.8 to 771.2 ps  448.8 to 465.7 ps
``scan_out`` bits 0 to 15            ``scan_clk``  705.1 to 723.4 ps  449.0 to 457.6 ps
``scan_in`` bits 16 to 19            ``scan_clk``  593.7 to 637.5 ps  376.1 to 410.3 ps
``scan_out`` bits 16 to 19           ``scan_clk``  593.6 to 634.7 ps  376.1 to 420.9 ps
===================================  ============  =================  =================

In shift the fabric registers take ``scan_clk`` through the top's ``host_clk`` tree,
105 to 122 ps at SS and 68 to 78 ps at FF ahead of the PHY capture registers. The top's
own sign-off SDC counts every shift budget from its register nearest the mean of all the
top's registers, so these figures, and not that register, give the edge of each
interface.

PHY budget
~~~~~~~~~~

The PHY's data must arrive at the top's ``phyN`` pins within 450 ps after the
``ch_clkN`` edge reaches partition N's capture registers, and must not change before
that edge. The capture registers lie within 16.2 ps of the partition's mean at SS
(release-4, c9731a2). Seen from the top's ``ch_clkN`` pin, that edge comes after the
reference arrival in the table above, so at the top's pins the data window runs from
about 300 ps to 750 ps after the ``ch_clkN`` edge at SS, and opens at about 186 ps at
FF. Note that the data must not change before the window opens, so a PHY that launches
data and clock together must delay its data by about that much.

The capture registers lie inside the partition, behind its timing view. The top's
constraints therefore move both the maximum and the minimum input delay by the
partition's mean ``ch_clk`` insertion taken from its timing views: 265.2 ps at SS,
202.2 ps at TT and 167.0 ps at FF in release-4 (c9731a2). Timed flat, with the
partitions' netlists and parasitics in place, the insertion is in the netlist and the
budget counts from the registers directly.

``signoff``'s constraint check reads the budget against the mean arrival at the top's
own registers of ``ch_clkN``, and the top has none, since every ``ch_clkN`` sink lies in
a partition. It therefore reads the budget from the port, as [0.2652, 0.7152] ns where
it asks for a minimum of at most 0 and a maximum of at least 0.45 ns (release-4,
c9731a2). Written from the port with a minimum of 0, the same budgets left 1,670 hold
misses at the partitions' PHY pins, the worst -145.4 ps (top-floorplan-1, commits
4ae75a2 to 22ac5ea). The row therefore stays open in the sign-off configuration's
pending list as a 'tool:' row, and flat timing of the whole block stands in for it. In
release-4 (c9731a2), flat timing of each ``ch_clkN``, which includes every PHY input,
gives setup +33.4 ps and hold +19.0 ps at SS, and setup at least +354.5 ps and hold
+6.1 ps at FF. The Project checks document, section Flat timing, describes the session.

Fabric budget
~~~~~~~~~~~~~

``host_clk`` reaches the fabric port's registers after the reference arrivals in the
table above, which differ by 14 ps at SS between the inputs' and the outputs' registers.
You balance the fabric's clock against them. The top keeps 1.1 ns of the 2 ns cycle for
inputs and 1.0 ns for outputs, and the fabric the rest. Flat timing of ``host_clk``
gives setup +527.7 ps and hold +24.1 ps at SS, and hold +1.3 ps at FF (release-4,
c9731a2).

Bandwidth envelope
------------------

A partition writes at most one 128-bit word, three record slots, per ``ch_clk`` cycle,
and the fabric takes one 512-bit word, four partition words, per ``host_clk`` cycle.
Inside the envelope below no record is lost. The Sienna-MCC specification derives it
in its section Bandwidth and the loss-free envelope.

A subchannel is loss-free while its records take at most 3 slots per cycle on average,
12 in four cycles. A command record takes 2 slots, and a data record 2 slots and one for
each changed word.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Traffic on one subchannel
     - Slots in four cycles
     - Loss-free
   * - One command per cycle
     - 8
     - yes
   * - A burst every four cycles with its column command, k changed words
     - 4 + k
     - k at most 8
   * - The same, with a command in each of the other three cycles
     - 10 + k
     - k at most 2
   * - A burst of 16 changed words every four cycles
     - 20
     - never

The whole block is loss-free while the four subchannels together write at most two
partition words per ns and ``rec_ready`` stays high.

The 128-bit write port cannot carry the last case in any record format. The slot
queue, the 128-word stream FIFOs and the 128-word output FIFO absorb bursts above these
rates. The output FIFO alone covers a fabric stall of 256 ns at the fabric's
rate. Beyond the envelope records are dropped whole, counted and reported in loss
records, and the host can still decode what it receives.

The bench's workload ran at the envelope in release-4's sign-off runs (c9731a2): 1000
commands and 250 bursts per 1000 ``ch_clk`` cycles, 1000 fabric words per 1000
``host_clk`` cycles while the output FIFO held data, and no lost record.

Estimates
---------

The SRAM macros (``fakeram7_64x256`` in the partition, ``fakeregfile_128x64`` at both
levels) have typical models only, and their timing takes a doubled derate at every
corner. The following figures rest on those models and are estimates:

- Power and every IR drop figure, which also rest on the planned macro power.
- Setup and hold slack on paths into and out of the macros, among them the last-value
  read into the packer and the FIFO write and read paths at both levels.
- The margin that the scheduled macro clock pins buy, since the paths that need them
  are macro paths.

Open items
----------

The block is not signed off. Release-4's top sign-off (c9731a2) failed. These items
stand in the sign-off configuration's pending list with their figures:

- The PHY budgets' constraint row at the top is open as a 'tool:' row, with flat
  timing standing in (see PHY budget). In top-route-9 (70c7046) it was the top's only
  open ``signoff`` item.
- Shift-mode hold at the top missed by 1.6 ps at SS, from ``rec_ready`` into
  ``u_fabric_port.skid_valid_reg`` (release-4, c9731a2). Top-route-9 (70c7046) passed
  with +17.3 ps. No stage after routing repairs the shift mode.
- Four scan-enable pins of the landing registers have a slew of 0.3225 to 0.323 ns at
  FF against 0.32 ns (release-4, c9731a2).
- The top's cell area was 4,216.6 um2 against 4,123 um2 recorded from top-route-9, as
  its clock tree and shift pass did not repeat exactly (release-4, c9731a2).
- The top's own ``mrg_clk`` sinks spread more than their allocation of 30 ps at SS and
  FF (see Insertion and skew). The spread across both levels passes.
- Flat timing in shift mode misses hold by 30.9 ps at SS and 19.0 ps at FF (release-4,
  c9731a2), from PHY inputs into the partitions' capture registers at SS and from the
  partitions' stream registers into the landing registers at FF. No scan chain crosses
  the levels, and these inputs are not selected while ``scan_en`` is high, but the check
  counts them. Functional flat timing passes at SS and FF.

Two more points concern you as the integrator:

- The tracker sets a bank's earliest ACT after REF without comparing it with the stored
  time. This is exact only while tRFC is at least tRP plus the largest of tRAS, tRTP and
  tWR, which every DDR5 speed grade meets but the TROW and TCOL registers do not enforce
  (Sienna-MCC specification, Open protocol decisions).
- At release-4's commit (c9731a2) the flow writes the top's layout, netlist and
  extracted parasitics, and the top's constraints are its functional and shift SDC. It
  writes no abstract or timing model of the top.
