Top seventh pass: the repeated shift pass at global route, on part-route-9's views
================================================================================

The top's flow at commit 4928790 (repeated shift pass at global route, from 9a8245b),
built from synthesis on a new machine with an empty ``build/``, on seven pinned
threads (``TOP_CPUS=8-14``). Its partition views were written from part-route-9's
final database in a scratch folder (``TOP_BLOCK_DB=build/part_fallback/9_final.odb``
with its ``8_eco.spef`` and GDS, given on make's command line), while the partition's
shift ECO was still being tried; ``make final`` later wrote the same database
(identical ``.odb``) in ``build/sienna_part``. The shift ECO stage that 4928790 put
ahead of the final stage was stopped when it started (see below), and the final stage
ran at e377242, which reads ``7_eco`` again.

Stage times: placement 92 s, clock tree 819 s, shift stage 121 s, global route 291 s,
shift pass 150 s, detailed route 3,535 s, extraction 23 s, ECO 42 s, final 92 s.

Clock tree and routing
----------------------

The register tree was delayed by one buffer behind the trunk, and 17 far clock pins
got a buffer of their own. The shift stage's delay line came to 9 buffers with 303
hold buffers. Global route buffered 1,143 wires in 805 nets, had no overflow (10.72% of
the resources). Its repair took setup on the estimate from -25.1 to +12.0 ps, while hold
read -8.3 ps before and -9.7 ps after it. The shift pass:

.. code-block:: text

   groute_shift: shift hold WNS -4.9 ps on the routed estimate
   groute_shift: extra hold margin on 29 endpoints across trees (+20 ps) and 31 from ports (+12 ps, scan inputs +35 ps)
   groute_shift: shift hold WNS -21.4 ps with the extra margins
   [INFO RSZ-0032] Inserted 604 hold buffers.
   groute_shift: shift hold WNS 1.3 ps after repair round 1

One round was enough here. The detailed router reached 0 markers at its seventh pass
(11,995, 2,031, 1,635, 57, 1, 1, 0). The ECO:

.. code-block:: text

   eco: before, setup WNS 2.0 ps, hold WNS -4.6 ps
   eco: 0 cells swapped faster, 3 slower; setup WNS 2.0 ps, hold WNS 0.3 ps

Shift ECO
---------

On the extracted wires the shift mode read -17.3 ps of hold, and 523 endpoints lay
under the ECO's 5 ps margin. The stage inserted 526 hold buffers and was about to
reroute 5,864 nets (3,970 of them beside a changed cell). With the partition's ECO
not converging on 118 nets, this one was stopped before its router started.

Sign-off
--------

``signoff run --record`` on the final database, seven threads:

.. code-block:: text

   OPEN  slack        36 of 39 items passed
         fail hold/shift/SS: -0.015052 ns (at least 0), u_out_fifo.write_gray[1]_reg/QN to u_out_fifo.u_write_sync.stage1[1]_reg/D; 6 of 9214 endpoints miss, by 0.03569 ns in all
         fail hold/shift/TT: -0.012668 ns (at least 0), u_out_fifo.write_gray[1]_reg/QN to u_out_fifo.u_write_sync.stage1[1]_reg/D; 6 of 9214 endpoints miss, by 0.03221 ns in all
         fail hold/shift/FF: -0.011906 ns (at least 0), cfg_valid to u_cfg.packet_valid_reg/D; 12 of 9214 endpoints miss, by 0.03257 ns in all
   OPEN  sdc          26 of 27 items passed
         fail input_delay/func: phy0_ca[0], phy0_ca[10], phy0_ca[11] and 641 more: [0.2649, 0.7149] ns against the mean clock arrival at SS (min at most 0, max at least 0.45)

The ``cfg_data`` inputs now pass. Shift hold moved from -16.2 to -15.1 ps at SS and from
-21.8 to -11.9 ps at FF, and the worst endpoint at SS and TT is now the output FIFO's
write pointer synchronizer, a path across the trees, as it was in the partition before
part-route-9's 50 ps. The sdc row was tried again with this run and reads as before.

Functional setup reads +2.0 ps at SS, +236.6 ps at TT and +373.3 ps at FF; functional
hold +14.9 ps at SS and +0.3 ps at FF. Slew, clock slew (53.7 ps at TT), routing, DRC,
LVS, IR (1.45% on VDD, 1.32% on VSS), equiv, rtl, gatesim (24 of 24), coverage (99.5% of
lines, 98.6% of branches) and mutants (26 of 30, 17 of 20) pass. 27,746 placed cells,
4,169.2 um2; power 244.4 mW for the whole block (an estimate). The run read:

.. code-block:: text

   SIGNOFF OPEN sienna_top (not signed off): 26 passed; open: slack, sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

``make checks`` on part-route-9 and top-route-7 (four jobs):

.. code-block:: text

   FAIL skew sienna_top SS mrg_clk top's own unscheduled sinks: 101.4 ps, limit 30 (3103 sinks, 401.2 to 502.6 ps)
   PASS skew sienna_top SS mrg_clk top's sinks 0.6 ps early against the blocks' sinks (means 433.1 and 433.7 ps), limit 0 to 20
   FAIL skew sienna_top SS mrg_clk across the levels: 101.4 ps, limit 100 (4371 sinks, 401.2 to 502.6 ps)
   PASS skew sienna_top SS mrg_clk at the block pins: 4.1 ps, limit 15
   PASS hold_area 5.51% (3153 buffers, 229.9 um2), limit 8%
   PASS slvt_share 9.77% of 27746 cells, limit 25%
   PASS ir_sum VDD: 1.33% + 1.45% = 2.78%, limit 3%
   FAIL flat_timing: 12 clock rows met, 6 failed, over 4 sessions

Flat timing misses functional hold by 1.6 ps at FF from ``u_part1``'s stream register
into ``u_landing1.landed_data[55]_reg``, where the views read +0.3 ps, and shift hold by
263.6 ps at SS. The top's own spread grew from 81.7 ps (top-route-6) with 17 far pins
buffered instead of 11; ``runs/top-dev-3.rst`` gives the cause.
