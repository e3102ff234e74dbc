Partition fifth pass: shift-mode hold repaired on the global routes
==================================================================

part-route-7 missed shift-mode hold by 17.5 ps at SS on 11 paths into the write
pointer's synchronizer, and by 5.5 ps at FF on one scan input. The shift stage repairs
on placement estimates; the shift ECO on the routed wires stopped with DRT-1231 four
times. This run adds a stage after global route that reads the shift constraints
again and repairs hold on the routed estimate, so that the detailed router sees its
buffers from the start (commit 00704a9, ``flow/scripts/groute_shift.tcl``).

Margins from the estimate's error
---------------------------------

Before the stage was written, part-route-7's shift-mode hold was timed per endpoint on
its global-route estimate and on its extracted wires (the same placement and cells).
The estimate put every register's shift clock 29.5 to 48.5 ps later than the
extracted wires (38.7 ps on average). Where both ends of a path hang from one tree,
that cancels; where they do not, it does not:

.. code-block:: text

   loss of hold slack at SS, extracted minus estimate     worst    mean   endpoints
   u_cmd_decode.queue[][]_reg/SI (first behind scan_in)   -33.8    -1.6   195
   u_strm_fifo.u_write_sync.stage1[]_reg/D                -20.9   -17.3     8
   u_flush_ctl.u_ack_sync.stage1_reg/D                    -18.8   -18.8     1
   u_strm_fifo.strm_valid_reg/D                           -18.7   -18.7     1
   u_packer.g_column[] (within ch_clk)                    -12.2    -1.6   376
   u_capture.cap_dq_valid_reg/D (from a PHY input)         -9.4    -9.4     1

So the stage asks 20 ps more of endpoints whose launch and capture registers hang
from different trees, 12 ps more of those fed by a data input, and 35 ps more of a
chain's first register behind its scan input, on top of the 10 ps margin. It gives
them that as hold uncertainty on their clock pins in its own session. A first trial
with 30 ps on every port-fed endpoint (before the endpoints across trees were found)
inserted 1,179 buffers; with these figures it inserted 457 on part-route-7's global
routes.

Run
---

``make final`` at 00704a9 on eight pinned cores (``PART_CPUS=0-7 PART_THREADS=8``). The
clock tree stage ran again, since the shared flow scripts had changed after
part-route-7. The shift stage's delay line came out at 12 buffers and its repair at
791 hold buffers, as in part-route-7; global route's repair added 88. The new stage:

.. code-block:: text

   groute_shift: shift hold WNS 0.5 ps on the routed estimate
   groute_shift: extra hold margin on 21 endpoints across trees (+20 ps) and 285 from ports (+12 ps, scan inputs +35 ps)
   groute_shift: shift hold WNS -19.5 ps with the extra margins
   [INFO RSZ-0032] Inserted 457 hold buffers.
   groute_shift: shift hold WNS 3.0 ps after the repair

Global route had no overflow (28.73% of the resources). The detailed router reached 0
markers at its sixth pass in 63 minutes (15,098, 2,173, 1,313, 61, 4, 0). The ECO read
setup +6.0 ps and hold +3.9 ps on the extracted wires and swapped nothing.

Sign-off
--------

``signoff run --record`` first failed only on the pending row for shift hold at FF,
which now passes. With the rows brought up to date it reads:

.. code-block:: text

   FAIL  slack        37 of 40 items passed
         fail hold/shift/SS: -0.014178 ns (at least 0), u_strm_fifo.write_gray[6]_reg/QN to u_strm_fifo.u_write_sync.stage1[6]_reg/D; 7 of 16591 endpoints miss, by 0.05472 ns in all
         fail hold/shift/TT: -0.003265 ns (at least 0), u_strm_fifo.write_gray[6]_reg/QN to u_strm_fifo.u_write_sync.stage1[6]_reg/D; 4 of 16591 endpoints miss, by 0.008647 ns in all
   SIGNOFF OPEN sienna_part (not signed off): 27 passed; open: slack

Shift hold went from -17.5 to -14.2 ps at SS (11 to 7 endpoints), from -5.4 to -3.3 ps
at TT, and passes at FF (+1.2 ps; the scan input now passes). Every other check
passes: setup +6.0 ps at SS, functional hold +20.0 ps at SS and +3.9 ps at FF, output
hold, slew, routing, DRC, LVS, equiv, rtl, gatesim 24/24, crossings 10/10, IR 1.33% on
VDD and 1.20% on VSS, power 44.9 mW (an estimate: the SRAM models are typical-only),
coverage 99.6% of lines and 98.8% of branches, mutants 26/30 and 16/20. Cells: 6,980.9
um2 of standard cells on the 120.96 x 157.14 um core; hold buffers 4,966 (362.0 um2,
5.19%).

Why seven paths still miss
--------------------------

The estimate gave the worst of them +11.3 ps with its 20 ps extra, +31.3 ps without.
On the extracted wires the launch clock came 67 ps earlier than the estimate and the
capture clock 28.5 ps earlier, a 38 ps loss where part-route-7's paths lost 11.5 ps:

.. code-block:: text

                                   estimate   part-route-8 extracted   part-route-7 extracted
   _79009_/Y (ch_clk test mux)        -              172.6 ps               196.8 ps
   write_gray[6]_reg/CLK            465.6 ps         398.7 ps            421.0 (write_gray[1])
   u_write_sync.stage1[6]_reg/CLK   541.6 ps         513.1 ps            515.4 (stage1[1])

The scan clock's 150 um wire to the ``ch_clk`` mux is a data net in functional mode,
and its three wire buffers' routes came out 24 ps faster here than in part-route-7.
The shift balance sizes the ``mrg_clk`` delay line against that wire, so each routing
moves the two trees apart by the wire's own variation. Routing the scan clock's path
to the muxes as a clock net (its layers and rule) or timing the shift stage on a
routed estimate of that path are what is left to try.
