The partition's shift views against flat timing
===============================================

The top's shift repair times the partitions on their shift views
(``sienna_part_slow_shift.lib`` and ``sienna_part_fast_shift.lib``, written by
``flow/top/scan_insertion.tcl``) and on ``flow/top/shift_stage.sdc``. This record
compares what the views read with flat timing on top-route-11, path by path, finds why
they differ and corrects the views and the repair's constraints.

Both sessions time top-route-11. The view session loads the top's
``7_4_eco_route.odb`` as the shift ECO does: the views that the run used (from
part-route-11's ``9_final.odb`` and ``8_4_eco_route.spef``), the stage's constraints,
then the run's own extraction ``7_4_eco_route.spef`` at both corners. The flat session
is ``check-flat-timing``'s, on sign-off's netlists and SPEF of both levels, with the
constraints of the run's commit. It reads shift hold WNS -33.3 ps at FF and -26.4 ps
at SS, as the check did. Note that the buffer ECO stage ``7_4_eco_route`` times its
shift session on the functional views, so only ``6_1_groute_shift`` and the shift ECO
read the shift views in that run. The sessions were run by hand on copies of these
files, outside the flow.

The sample is the worst path of each kind in flat timing at either corner, ten in all:
four configuration paths (the ``host_clk`` registers of ``u_cfg`` into
``u_cfg_shadow`` in the partitions), three stream paths into the landing registers and
three PHY inputs. For a configuration path or a PHY input the view ends at the
partition's pin, so its capture clock is the top's arrival at the partition's
``scan_clk`` pin and its required time holds the view's check. For a stream path the
view starts at that pin, so its launch clock is the pin's arrival. Flat timing gives
the registers' own clock arrivals. Every row is hold in the shift mode.

What the views read
-------------------

.. list-table:: Hold in the shift mode, views (V) against flat timing (F), ps
   :header-rows: 1

   * - Path
     - Corner
     - Launch clock V / F
     - Capture clock V / F
     - Data arrival V / F
     - Required V / F
     - Slack V, 20 ps margin
     - Slack V, no margin
     - Slack F
     - F less V
   * - C1 u_cfg.g_partition[0].latency[1] to u_part0 (pcfg_data[33])
     - FF
     - 367.1 / 367.1
     - 239.6 / 514.2
     - 404.4 / 494.9
     - 419.5 / 528.2
     - -15.1
     - -15.1
     - -33.3
     - -18.2
   * - C1 u_cfg.g_partition[0].latency[1] to u_part0 (pcfg_data[33])
     - SS
     - 555.7 / 555.7
     - 380.1 / 812.9
     - 626.8 / 814.0
     - 608.5 / 827.6
     - 18.3
     - 18.3
     - -13.6
     - -31.9
   * - C2 u_cfg.g_partition[2].latency[2] to u_part2 (pcfg_data[34])
     - FF
     - 369.6 / 369.6
     - 239.4 / 514.1
     - 407.3 / 497.9
     - 418.9 / 528.1
     - -11.6
     - -11.6
     - -30.2
     - -18.6
   * - C2 u_cfg.g_partition[2].latency[2] to u_part2 (pcfg_data[34])
     - SS
     - 565.7 / 565.7
     - 379.6 / 812.9
     - 637.8 / 824.2
     - 608.4 / 827.6
     - 29.4
     - 29.4
     - -3.4
     - -32.8
   * - C3 u_cfg.g_partition[1].latency[1] to u_part1 (pcfg_data[33])
     - FF
     - 375.6 / 375.6
     - 240.0 / 515.2
     - 416.0 / 506.9
     - 419.9 / 529.3
     - -3.9
     - -3.9
     - -22.4
     - -18.5
   * - C3 u_cfg.g_partition[1].latency[1] to u_part1 (pcfg_data[33])
     - SS
     - 567.4 / 567.4
     - 380.8 / 815.1
     - 645.7 / 833.7
     - 609.2 / 829.8
     - 36.5
     - 36.5
     - 3.9
     - -32.6
   * - C4 u_cfg.pcfg_gen[6] to u_part1 (pcfg_gen[2])
     - FF
     - 373.3 / 373.3
     - 240.0 / 523.1
     - 421.6 / 537.3
     - 406.3 / 541.6
     - 15.3
     - 15.3
     - -4.3
     - -19.6
   * - C4 u_cfg.pcfg_gen[6] to u_part1 (pcfg_gen[2])
     - SS
     - 574.1 / 574.1
     - 380.8 / 824.0
     - 668.9 / 889.6
     - 580.6 / 832.5
     - 88.2
     - 88.2
     - 57.0
     - -31.2
   * - L1 u_part1 strm_valid to u_landing1.landed_valid
     - FF
     - 210.9 / 454.0
     - 492.0 / 492.0
     - 562.4 / 544.6
     - 505.1 / 505.1
     - 57.4
     - 57.4
     - 39.6
     - -17.8
   * - L1 u_part1 strm_valid to u_landing1.landed_valid
     - SS
     - 332.0 / 748.8
     - 801.1 / 801.1
     - 969.0 / 931.0
     - 813.8 / 813.8
     - 155.2
     - 155.2
     - 117.2
     - -38.0
   * - L2 u_part0 strm_data[63] to u_landing0.landed_data[63]
     - FF
     - 210.5 / 454.5
     - 472.1 / 472.1
     - 545.9 / 528.8
     - 484.4 / 484.4
     - 61.5
     - 61.5
     - 44.4
     - -17.1
   * - L2 u_part0 strm_data[63] to u_landing0.landed_data[63]
     - SS
     - 331.3 / 745.2
     - 781.5 / 781.5
     - 927.3 / 891.8
     - 793.3 / 793.3
     - 134.0
     - 134.0
     - 98.5
     - -35.5
   * - L3 u_part1 strm_data[67] to u_landing1.landed_data[67]
     - FF
     - 210.9 / 452.8
     - 462.5 / 462.5
     - 533.9 / 518.2
     - 473.8 / 473.4
     - 40.0
     - 60.0
     - 44.8
     - -15.3
   * - L3 u_part1 strm_data[67] to u_landing1.landed_data[67]
     - SS
     - 332.0 / 744.6
     - 763.2 / 763.2
     - 904.3 / 872.1
     - 772.7 / 772.5
     - 111.6
     - 131.6
     - 99.6
     - -32.0
   * - P1 phy0_ca[4] to u_part0 cap_ca[4]
     - FF
     - 418.2 / 475.4
     - 239.6 / 508.3
     - 428.9 / 569.3
     - 420.5 / 522.4
     - 8.4
     - 8.4
     - 46.9
     - +38.5
   * - P1 phy0_ca[4] to u_part0 cap_ca[4]
     - SS
     - 668.7 / 753.2
     - 380.1 / 808.9
     - 689.6 / 940.7
     - 623.8 / 823.1
     - 65.9
     - 65.9
     - 117.7
     - +51.8
   * - P2 phy0_ca[1] to u_part0 cap_ca[1]
     - FF
     - 418.2 / 475.4
     - 239.6 / 506.2
     - 428.9 / 568.4
     - 418.8 / 519.7
     - 10.1
     - 10.1
     - 48.7
     - +38.7
   * - P2 phy0_ca[1] to u_part0 cap_ca[1]
     - SS
     - 668.7 / 753.2
     - 380.1 / 807.5
     - 689.6 / 933.9
     - 629.3 / 821.4
     - 60.3
     - 60.3
     - 112.5
     - +52.2
   * - P3 phy2_dq[76] to u_part2 cap_dq[76]
     - FF
     - 418.2 / 475.5
     - 239.4 / 510.7
     - 429.1 / 577.5
     - 415.1 / 525.6
     - 14.0
     - 14.0
     - 51.9
     - +37.9
   * - P3 phy2_dq[76] to u_part2 cap_dq[76]
     - SS
     - 668.7 / 753.5
     - 379.6 / 813.9
     - 688.1 / 944.8
     - 609.0 / 814.2
     - 79.1
     - 79.1
     - 130.6
     - +51.4

The top's own clock path up to a partition's pin is the same in both sessions (within
0.4 ps, as is the configuration paths' data arrival at the pin), and no sample path
gets reconvergence credit in either, since its two clocks share only the ``scan_clk``
port in this run. The differences lie in the views and in the PHY inputs'
constraints.

Causes
------

The configuration paths read 18.2 to 19.6 ps optimistic at FF and 31.2 to 32.8 ps at SS.
``write_timing_model`` moves the constraints' derates aside while it times the model,
so each check of the view is the nominal clock latency to the register, less the
nominal data delay from the pin, plus the library check. The top derates the view's
delay arcs, never its checks. The partition's 5% therefore acts on neither the capture
clock behind the pin (274.6 ps at FF and 432.8 ps at SS for C1 in flat timing) nor the
data inside. For ``u_part0/pcfg_data[33]`` at FF the view's check is 171.9 ps, where
flat timing gives 189.7 ps from the same pin arrival. The same gap sits in every input check of the
view, the PHY inputs' included.

The stream paths read 15.3 to 17.8 ps optimistic at FF and 32.0 to 38.0 ps at SS.
``write_timing_model`` keeps only the latest arrival at an output, and the top's hold
takes that arc as the early one. At FF the view puts ``u_part1/strm_valid`` at the
landing side at 526.8 ps, flat timing at 508.9 ps. The 20 ps margin of the shift
stage reaches only the 171 registers on a partition output's own net, so L3 has it
while L1 and L2, behind hold buffers, have none, and no configuration path has it,
since its capture register is inside the partition.

The PHY inputs read 37.9 to 38.7 ps pessimistic at FF and 51.4 to 52.2 ps at SS, which
is not the views' doing. The top's shift constraints count every input from the
register nearest the die's mean ``scan_clk`` arrival, which with the partitions as
views is a top register (``u_assembler.epoch_lane_reg``, 418.2 ps at FF, 668.7 ps at
SS). Flat timing counts the PHY inputs from the partition's capture registers (475.4
and 753.2 ps at ``u_part0``, where the mean over all its registers, which the flat
constraints take now, is 474.9 and 753.5 ps). The 57 and 85 ps between them hide the
views' 18 and 32 ps of check.

Two other causes were checked and are small. The partition's mean ``scan_clk``
insertion that the views give (248.4 ps at FF, 393.0 ps at SS, read from an ideal edge
at the pin) is within 5.1 ps at FF and 1.3 ps at SS of flat timing's mean behind the
pin's input buffer (243.3 to 243.8 ps and 391.7 to 392.9 ps). The view is written with
an ideal edge at its pins, and after the fix the check left between the views and flat
timing is 0.2 to 3.9 ps.

Fix
---

``flow/top/scan_insertion.tcl`` now times every check of the view again after
``write_timing_model``, with the derates, in the same way as the model does, and moves
each clock-to-output arc by the early less the late arrival, timed without derates or
port loads as the model times it. With the derates left out, the same code gives back
the model's 1,124 check values to 0.00 ps, so it takes the same quantity. A check of
the view for which it finds no path stops the session, as it did on its first try,
before ports without an input delay were counted from the clock edge:

.. code-block:: text

   scan_insertion: no hold path from scan_en on the rise edge, where the view has one

The new values against the old:

.. list-table:: Change of the view's values, ps
   :header-rows: 1

   * - Arcs
     - FF
     - SS
   * - hold checks (562)
     - +14.4 to +20.0
     - +24.7 to +36.5
   * - setup checks (562)
     - +15.9 to +94.1
     - +26.8 to +152.3
   * - clock to output (270)
     - -18.4 to -13.3
     - -38.3 to -27.6

.. code-block:: text

   scan_insertion: 1394 values of .../sienna_part_fast_shift.lib timed again with the derates and the early arrival

``flow/top/shift_stage.sdc`` counts each partition's PHY inputs from the top register
whose early arrival comes nearest, at both corners alike, to the partition's pin plus
its mean insertion from the views, with the rest added as a number (the smaller
corner's). The input delays keep a reference pin, as one number cannot serve both
corners:

.. code-block:: text

   shift_stage.sdc: PHY inputs of u_part0 count from u_out_fifo.write_gray[0]_reg/CLK plus 56.8 ps, 7.5 ps apart at the other corner

``TOP_BLOCK_SHIFT_EXTRA_PS`` goes from 20 to 5 ps, which covers the 3.7 ps that the
corrected views still read optimistic.

After the fix
-------------

The same session on the same database, with views written by the new
``scan_insertion.tcl`` from part-route-11 and the new ``shift_stage.sdc``:

.. list-table:: Hold slack in the shift mode before and after the fix, ps
   :header-rows: 1

   * - Path
     - Corner
     - Flat
     - Views before, 20 ps margin
     - Before, no margin
     - Flat less before
     - Views after, 5 ps margin
     - After, no margin
     - Flat less after
   * - C1
     - FF
     - -33.3
     - -15.1
     - -15.1
     - -18.2
     - -32.7
     - -32.7
     - -0.6
   * - C1
     - SS
     - -13.6
     - 18.3
     - 18.3
     - -31.9
     - -11.6
     - -11.6
     - -2.0
   * - C2
     - FF
     - -30.2
     - -11.6
     - -11.6
     - -18.6
     - -29.2
     - -29.2
     - -1.0
   * - C2
     - SS
     - -3.4
     - 29.4
     - 29.4
     - -32.8
     - -0.5
     - -0.5
     - -2.9
   * - C3
     - FF
     - -22.4
     - -3.9
     - -3.9
     - -18.5
     - -21.5
     - -21.5
     - -0.9
   * - C3
     - SS
     - 3.9
     - 36.5
     - 36.5
     - -32.6
     - 6.6
     - 6.6
     - -2.7
   * - C4
     - FF
     - -4.3
     - 15.3
     - 15.3
     - -19.6
     - -3.9
     - -3.9
     - -0.4
   * - C4
     - SS
     - 57.0
     - 88.2
     - 88.2
     - -31.2
     - 56.3
     - 56.3
     - +0.7
   * - L1
     - FF
     - 39.6
     - 57.4
     - 57.4
     - -17.8
     - 41.3
     - 41.3
     - -1.7
   * - L1
     - SS
     - 117.2
     - 155.2
     - 155.2
     - -38.0
     - 119.4
     - 119.4
     - -2.2
   * - L2
     - FF
     - 44.4
     - 61.5
     - 61.5
     - -17.1
     - 46.7
     - 46.7
     - -2.3
   * - L2
     - SS
     - 98.5
     - 134.0
     - 134.0
     - -35.5
     - 102.2
     - 102.2
     - -3.7
   * - L3
     - FF
     - 44.8
     - 40.0
     - 60.0
     - -15.3
     - 41.2
     - 46.2
     - -1.5
   * - L3
     - SS
     - 99.6
     - 111.6
     - 131.6
     - -32.0
     - 95.8
     - 100.8
     - -1.2
   * - P1
     - FF
     - 46.9
     - 8.4
     - 8.4
     - +38.5
     - 40.9
     - 40.9
     - +6.0
   * - P1
     - SS
     - 117.7
     - 65.9
     - 65.9
     - +51.8
     - 106.9
     - 106.9
     - +10.8
   * - P2
     - FF
     - 48.7
     - 10.1
     - 10.1
     - +38.7
     - 42.7
     - 42.7
     - +6.0
   * - P2
     - SS
     - 112.5
     - 60.3
     - 60.3
     - +52.2
     - 101.7
     - 101.7
     - +10.8
   * - P3
     - FF
     - 51.9
     - 14.0
     - 14.0
     - +37.9
     - 45.9
     - 45.9
     - +5.9
   * - P3
     - SS
     - 130.6
     - 79.1
     - 79.1
     - +51.4
     - 119.6
     - 119.6
     - +10.9

The configuration and stream paths now read within 3.7 ps of flat timing, all but one
on the optimistic side. The PHY inputs read 5.9 ps (FF) and 10.9 ps (SS) pessimistic,
because the shift ECO reads its constraints before the extracted wires and the
reference is chosen on arrivals without wires. Read again on the wires, as the shift stage on the
global routes does, the reference moves to ``u_assembler.reserved[5]_reg`` and P1 reads
46.7 ps at FF and 113.6 ps at SS against flat timing's 46.9 and 117.7 ps.

Endpoints across the partition's edge with negative hold slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Views before
     - Views after
     - Flat
   * - FF
     - 49, all configuration
     - 202, all configuration
     - 200, all configuration
   * - SS
     - 0
     - 4, all configuration
     - 5, all configuration

With the corrected views alone and the PHY inputs counted as before, 153 PHY inputs read
negative at FF (down to -9.4 ps at ``u_part1/phy_ca[30]``) where flat timing has none,
so the repair would have buffered them. The constraints' change is needed with the views'.

Not done
--------

- The shift repair stages were not run again with the new views, so their hold-buffer
  count and the flat figures after them are not known. On top-route-11 the corrected
  views show the 202 configuration endpoints at FF that flat timing misses.
- All figures come from one run, so the 5 ps margin rests on top-route-11 alone, with
  top-route-11's scan clock, which has since been rebuilt.
- The clock-to-output arcs now carry the early arrival, so the views read shift setup
  13 to 38 ps optimistic at the partitions' outputs. Shift setup has over 4 ns of
  slack (4170.8 ps at SS flat).
- ``scan_insertion.tcl`` takes about ten minutes a corner, where the model alone took
  under one.
- The functional views (``flow/top/views.tcl``) are written by the same command and
  should carry both errors in the functional mode, which would fit flat timing reading
  the stream paths 6.6 ps worse than those views on top-route-4. They were not measured
  or changed, since sign-off reads them.
- The views still take an ideal edge at their pins, which leaves up to 3.9 ps.
