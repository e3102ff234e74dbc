Top ninth pass: the partitions' scan clock balanced to the top's in shift
=========================================================================

Flat timing on top-route-8 missed shift-mode hold by 237.7 ps at SS and 217.4 ps at FF,
from the partitions' stream registers (scan clock at 482 ps at SS) into the top's landing
registers (860 ps). The partitions' views carry no ``scan_clk`` arcs, so no top stage saw
the partitions' side of the scan clock. Its own ``mrg_clk`` sinks spread 73.9 ps at SS,
the late end being ``u_landing0.landed_valid_reg`` behind a far-sink buffer, and the output
FIFO's third pair ended at -86.3 ps against its plan of -60.

Changes
-------

- 4ccf2c2: ``flow/top/scan_insertion.tcl`` writes the partition's mean ``scan_clk``
  insertion behind its pin in shift, one session a corner (383.0 ps at SS, 244.4 ps at
  FF on part-route-10). The new stage ``5_3_block_scan`` (``flow/top/block_scan_clock.tcl``)
  delays each partition's ``scan_clk`` pin by a buffer line until its registers come
  30 ps before the top's estimated shift mean. ``clock_far_sinks`` first moves a far pin
  to a nearer leaf under the same clock gate or mux.
- 70c7046: scheduled pins more than 5 ps off their offset at the end of the clock tree
  are hung again after a legalization (``clock_trunk_retap``); a far flop whose clock
  slew is within the leaf limit stays on its leaf.

Three clock tree runs on the way were stopped at the end of the stage and read:
the first moved ``landed_valid_reg`` to a pad buffer ahead of a clock gate (fixed: a
leaf must reach a register directly); the second hung the far pin's buffer from the net
above its leaf driver, which put the subtree under that net about 30 ps later on the
estimate (427.6 to 502.0 ps against 427.6 to 472.1 ps with the buffer on the leaf net),
and retapped before the legalization, after which the third pair moved from -64.7 to
-78.6 ps. The third is the run below.

Run
---

``make top-final`` at 70c7046 on seven pinned cores (``TOP_CPUS=0-6 TOP_THREADS=7``), on
part-route-10's views. Stage times: clock tree 1,099 s, shift stage 100 s, block scan
347 s, global route 282 s, shift pass 188 s, detailed route 4,073 s, extraction 29 s,
ECO 45 s, final 112 s.

.. code-block:: text

   clock_trunk: output_fifo_write_2_0 -16.9 ps from its offset at SS, hung again
   clock_trunk: output_fifo_write_2_1 -21.8 ps from its offset at SS, hung again
   clock_far_sinks: u_landing0.landed_valid_reg/CLK 94.7 um from clksplit_4_mrg_clk, now behind clkfar_1
   block_scan_clock: the top's registers at 907.9 ps in shift at SS; the partitions' aim at 877.9 ps, 383.0 ps of it behind their pins
   block_scan_clock: placed, u_part0/scan_clk at 465.5 ps, registers at 848.5 ps (aim 877.9 ps)
   block_scan_clock: placed, u_part3/scan_clk at 504.3 ps, registers at 887.3 ps (aim 877.9 ps)

The lines took 5, 13, 18 and 20 buffers. ``landed_valid_reg`` found no nearer leaf of its
head and its slew was over the limit, so it kept a buffer of its own. Global route had
no overflow (10.64%). The shift pass added 664 and 378 hold buffers in two rounds
(-47.3 ps with the extra margins, +2.0 ps after). Detailed route: 10,999, 1,939, 1,597,
36, 7, 7, 0 markers. The ECO read setup +27.9 ps and hold -0.9 ps, and one cell swapped
to a slower threshold voltage gave +2.0 ps.

Sign-off
--------

``signoff run signoff/sienna_top.toml -j 7 --record`` at 70c7046:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 159 s
   OPEN  sdc          26 of 27 items passed, 560 s
           fail input_delay/func: phy0_ca[0], phy0_ca[10], phy0_ca[11] and 641 more: [0.2652, 0.7152] ns against the mean clock arrival at SS (min at most 0, max at least 0.45) [open: tool: ...]
   SIGNOFF OPEN sienna_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Setup +27.9 ps at SS, +290.9 ps at TT, +403.5 ps at FF; hold +17.3, +6.8 and +2.0 ps in
both modes; shift setup +4.33 ns. 27,343 cells, 4,123.0 um2; 244.0 mW (an estimate:
typical-only SRAM models); IR 1.45%; DRC and routing clean.

Project checks (``make checks`` on part-route-10 and top-route-9)
-----------------------------------------------------------------

.. code-block:: text

   PASS schedule sienna_top SS output_fifo_write_0 on mrg_clk: planned -60 ps, achieved -75.7 ps (-15.7 from plan)
   PASS schedule sienna_top SS output_fifo_write_2 on mrg_clk: planned -60 ps, achieved -56.5 ps (+3.5 from plan)
   FAIL skew sienna_top SS mrg_clk top's own unscheduled sinks: 78.3 ps, limit 30 (3103 sinks, 378.3 to 456.6 ps)
   PASS skew sienna_top SS mrg_clk top's sinks 10.6 ps early against the blocks' sinks (means 422.9 and 433.4 ps), limit 0 to 20
   PASS skew sienna_top SS mrg_clk across the levels: 86.2 ps, limit 100 (4371 sinks, 378.3 to 464.5 ps)
   shift  SS     all           4264.8         0.0      -26.0       -75.8
   shift  FF     all           4577.1         0.0      -20.1     -1465.9
   PASS hold_area 4.87% (2754 buffers, 200.8 um2), limit 8%
   PASS slvt_share 9.87% of 27343 cells, limit 25%

Figures, before and after
-------------------------

- Flat shift hold: -237.7 to -26.0 ps at SS, -217.4 to -20.1 ps at FF. The SS miss
  moved to the PHY CA and valid inputs of the partitions (three endpoints): their
  minimum delay counts from the flat session's mean scan clock (782.5 ps), and the
  partitions' capture registers now take it at about 925 ps. The FF miss is the landing
  registers again (478.8 ps launch, 558.0 ps capture): the delay line is all cells and
  speeds up more at FF than the top's scan path with its long wires. The line needs an
  aim at both corners, and the top's shift repair needs to see these paths (a shift
  timing view of the partition); both are open.
- Scheduled offsets: all four top groups within 20 ps of plan at SS (-86.3 ps for the
  third pair before).
- The top's own sinks: 73.9 to 78.3 ps at SS. The late end is unchanged
  (``landed_valid_reg``, 456.6 ps); the early end moved to the assembler's registers at
  378.3 ps (391.6 before). Not met.
