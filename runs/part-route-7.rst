Partition fourth pass: the scan clock's wires buffered before the shift balance, resets held in shift
=====================================================================================================

part-route-6 missed shift-mode hold by 85.9 ps and removal by 69.7 ps at SS, on the
ungated ``mrg_clk`` synchronizers. Reading its worst path on the extracted wires
against the shift stage's own estimate (the same path, same cells) showed where the
difference came from:

.. code-block:: text

   shift stage estimate                          extracted, part-route-6
   159.9 v _79006_/Y  (NAND2x1, scan mux)        77.1 v _79006_/Y
   298.1 ^ _79009_/Y  (NAND2x2, ch_clk mux)      101.4 v wire13516/Y  (BUFx4f)
                                                 ...  four wire buffers ...
                                                 215.1 ^ _79009_/Y
   540.9 ^ write_gray[4]_reg/CLK                 441.3 ^ write_gray[4]_reg/CLK
   623.2 ^ u_write_sync.stage1[4]_reg/CLK        605.0 ^ u_write_sync.stage1[4]_reg/CLK
   slack +1.5 ps                                 slack -85.9 ps

The scan clock's 150 um wire from the port to the ``ch_clk`` mux is a data net in
functional mode, and global route's functional repair buffered it (wire13513 to
wire13516). That took 83 ps off the ``ch_clk`` tree in shift, after the shift stage had
sized the ``mrg_clk`` delay line (17 buffers) against the unbuffered wire. The same
happened at the top (wire8666/8667 and wire8674-8676 in top-route-4).

Changes (commits 0a39fdc to 697d21f, and 4b94f55 for the supplies):

* The shift stage runs ``repair_clock_nets`` before the balance, so the long wire has
  its buffers first (3 buffers; estimate at the mux 213.7 ps, routed in part-route-6
  215.1 ps).
* Global route flags the scan clock's path from its port to the root buffers
  dont-touch (``scan_clock_keep``), so the functional repair leaves the balance alone.
  In this run the four NAND mux cells were flagged too; from 41a0089 on only the
  one-input cells are, after the top's global route stopped on a flagged mux
  (RSZ-3006).
* Both levels' shift constraints hold the resets inactive, as the plan's shift mode
  says (Architecture, clocks and modes), in place of timing them as scan_clk data.

Stages from ``6_2_shift`` on ran at 697d21f on eight pinned cores, on part-route-6's
clock tree database.

Shift stage, global route, detailed route
-----------------------------------------

.. code-block:: text

   [INFO RSZ-0048] Inserted 3 buffers in 1 nets.
   scan_clock: ch_clk sinks at 485.7 ps, mrg_clk sinks at 275.5 ps in shift
   scan_clock: 12 buffers before _79010_/A, gap -2.2 ps
   [INFO RSZ-0032] Inserted 791 hold buffers.
   scan_clock: 21 nets and 20 cells of scan_clk kept
   worst slack max 12.9
   worst slack min 1.7

The delay line is 12 buffers instead of 17, and the shift repair 791 hold buffers
instead of 1,138. Global route used 28.32% of the resources with no overflow. The
detailed router reached 0 markers at its eighth pass in 58 minutes:

.. code-block:: text

   pass       0      1      2    3   4   5   6   7
   markers 14,915  2,174  1,455  34   5   1   1   0

The ECO stage read setup +19.2 ps and hold +6.6 ps on the extracted wires and
swapped nothing.

First sign-off run
------------------

``signoff run --record`` on that final database:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 24 s
         fail pins: 30 supply pins are on no net of their kind (global_connect ties cells that were added late): wire12318/VDD, ...
   FAIL  slack        36 of 42 items passed, 246 s
         fail pending/removal/shift/SS: nothing fails under the pending row sienna_part:slack:removal/shift/SS: remove the row
         fail hold/shift/SS: -0.017451 ns (at least 0), u_strm_fifo.write_gray[1]_reg/QN to u_strm_fifo.u_write_sync.stage1[1]_reg/D; 11 of 16591 endpoints miss
         fail hold/shift/TT: -0.005361 ns (at least 0), scan_in[3] to u_cmd_decode.queue[0][45]_reg/SI; 3 of 16591 endpoints miss
         fail hold/shift/FF: -0.00555 ns (at least 0), scan_in[3] to u_cmd_decode.queue[0][45]_reg/SI; 1 of 16591 endpoints miss
   ERROR ir           0 of 1 items passed, 396 s
         error run: the current of wire12318, wire12319, wire12320 and 12 more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL sienna_part (not signed off): 25 passed; failed: grid, ir, slack

Removal now passes at every corner, and shift hold went from -85.9 to -17.5 ps at SS
(20 to 11 endpoints). The 15 buffers that the shift stage added had no supply
connection: global route flagged them dont-touch, and the final stage's
``global_connect`` passes dont-touch cells by. The shift stage now ties its cells'
supplies before writing, and the final stage lifts the flag around
``global_connect`` (4b94f55).

Every other check passed: setup +19.2 ps at SS, functional hold +21.2 ps at SS and
+6.6 ps at FF, electrical, routing, DRC (0 judged markers), LVS, equiv, rtl, gatesim,
crossings, power 44.9 mW (an estimate: the SRAM models are typical-only), coverage
99.6% of lines and 98.8% of branches, mutants 26/30 and 16/20. Areas: 51,040 placed
cells, 6,947.5 um2 of standard cells on a core of 120.96 x 157.14 um, 56.19%.

Shift-mode ECO, fourth attempt
------------------------------

``make shift-eco`` ran on this database at 4b94f55 (six threads, beside the top's
detailed route). It found 19 shift-hold endpoints at the two corners on the extracted
wires, inserted 17 hold buffers and rerouted 1,312 nets (1,279 of them beside a changed cell). The router's passes read
3,144 and 784 markers and then stopped, 32 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_packer.g_column\[7\].g_row\[3\].stored\[12\]_reg/D does not have access point
   Error: eco.tcl, 143 DRT-1231

This time on a data pin, not a scan input. The final stage therefore reads ``8_eco``
again, and the shift-mode hold misses (-17.5 ps at SS, -5.5 ps at FF) stay open in
``signoff/pending``. What is left to try is the tool notes' remedy: take the wires off
the named pin's net as well and route again, in a loop that reads the router's
messages; or close the remaining 11 paths at the shift stage with a larger margin.
