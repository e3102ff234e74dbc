Top sixth pass: shift hold at global route, register-tree lag, far clock pins, 80 um wires
=========================================================================================

The top's flow at commit 0f5de21, on views of part-route-8, at eight
pinned threads (``make top-final``, ``TOP_CPUS=0-7``). It changes, against
top-route-5:

* the shift-mode hold pass after global route (``flow/scripts/groute_shift.tcl``),
  which at the top reads its constraints again on the routed estimate (0f5de21, see
  top-dev-2);
* the trunk's aim at the routed figure of the top's registers, the partition views'
  excess taken as 0 (171.3 ps in the view against 173.1 ps flat in top-route-5), and a
  delay ahead of the top's register tree where the trunk cannot come early enough;
* a buffer beside each register, latch or clock gate farther than 50 um from its
  leaf driver;
* global route's repair capping wires at 80 um instead of 120.

What was routed and signed off is the database of the shift pass's single repair
round at 0f5de21. That round left 38 ``cfg_data`` inputs at about -13 ps on the
routed estimate, so the run was restarted from the shift pass with repeated rounds
(9a8245b), but the first detailed route had not been stopped: its router process
outlived the stopped ``make`` and went on writing the same log and database. It
finished first (0 markers, after 91 minutes with the second router on the same
eight cores), and its database went through extraction, the ECO and the final stage
(at 9a8245b, which changes none of their scripts, on fourteen threads). The second
detailed route, of the three-round database, was stopped unfinished. The router's
log holds both runs' lines, so no pass-by-pass marker count is given here.

Clock tree and shift stages
---------------------------

With part-route-8's views the trunk's fastest chain came 24.1 ps after its aim at SS,
and one buffer of delay on the register tree was enough:

.. code-block:: text

   clock_trunk: mrg_clk slow, 2 x BUFx12f_ASAP7_75t_L, pins 280.4 279.8 279.2 278.6 ps, spread 1.7 ps, +24.1 ps from target
   clock_trunk: 0 lag buffers, slow lead 24.4 ps fast lead 20.2 ps (predicted on the routed wires)
   clock_trunk: 1 lag buffers, slow lead 8.6 ps fast lead 10.7 ps (predicted on the routed wires)
   clock_trunk: 2 lag buffers, slow lead -6.9 ps fast lead 1.3 ps (predicted on the routed wires)
   clock_trunk: mrg_clk register tree delayed by 1 buffers
   clock_far_sinks: 11 clock pins given a buffer of their own

In top-dev-2, on part-route-7's views (whose top was placed again from its
floorplan, as here), the same stage predicted 50.1 ps of lead without delay and kept
three buffers: the trunk's pins came out the same, so the top's estimated mean
register arrival differed by about 25 ps between the two runs. What moved it was not
read in this pass. The clock tree stage inserted 1,556 hold buffers (1,209 in
top-route-5), the shift stage's delay line came to 8 buffers with 441 hold buffers.

Global route
------------

The 80 um cap buffered 1,137 wires in 808 nets. Setup on the routed estimate went from
-1.2 to +34.0 ps, functional hold from -6.8 to -6.0 ps, with no overflow (10.58% of the
resources). The shift pass at 0f5de21, one repair round:

.. code-block:: text

   groute_shift: shift hold WNS -12.4 ps on the routed estimate
   groute_shift: extra hold margin on 22 endpoints across trees (+20 ps) and 39 from ports (+12 ps, scan inputs +35 ps)
   [INFO RSZ-0032] Inserted 398 hold buffers.
   groute_shift: shift hold WNS -25.0 ps after the repair

The -25.0 ps counts the 12 ps extra margin of the ``cfg_data`` inputs: the full global
route after the repair moved their wires. The restart at 9a8245b repeated the round
and reached +2.0 ps after three (398, 170 and 109 buffers), but was not routed to the
end. The routed top has 2,589 hold buffers (188.7 um2, 4.58% of 4,119.0 um2 of
cells).

ECO
---

.. code-block:: text

   eco: before, setup WNS 10.2 ps, hold WNS -0.9 ps
   eco: 0 cells swapped faster, 1 slower; setup WNS 10.2 ps, hold WNS 1.8 ps

Sign-off
--------

``signoff run --record`` on the final database:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/SS: nothing fails under the pending row sienna_top:electrical:slew/func/SS: remove the row
   OPEN  slack        36 of 39 items passed
         fail hold/shift/SS: -0.01623 ns (at least 0), cfg_data[10] to u_cfg.packet_value[10]_reg/D; 5 of 9214 endpoints miss
         fail hold/shift/FF: -0.021828 ns (at least 0), cfg_data[10] to u_cfg.packet_value[10]_reg/D; 37 of 9214 endpoints miss
   FAIL  clocks       10 of 12 items passed
         fail pending/slew/func/TT: nothing fails under the pending row sienna_top:clocks:slew/func/TT: remove the row
   OPEN  levels       sienna_part: build/signoff/sienna_part/report.json says OPEN
   SIGNOFF FAIL sienna_top (not signed off): 24 passed; failed: clocks, electrical; open: slack, sdc, levels

The slew misses are gone (worst 0.3128 ns against 0.32 ns) and the clock pins read
58.2 ps at TT (limit 60); the FAIL comes only from the four pending rows that
recorded them, which are now removed. Shift hold on ``cfg_data`` went from -45.5 to
-16.2 ps at SS. ``levels`` now links the partition's run and reads it OPEN; power is
244.2 mW for the whole block. Setup +10.2 ps at SS, functional hold +18.6 ps at SS and
+1.8 ps at FF, DRC, LVS, routing, IR (1.45% on VDD, 1.32% on VSS), equiv, rtl,
gatesim, coverage and mutants (26/30, 17/20) pass. 27,053 placed cells.

``make checks`` on part-route-8 and top-route-6:

.. code-block:: text

   PASS skew sienna_top SS mrg_clk at the block pins: 1.5 ps, limit 15
   FAIL skew sienna_top SS mrg_clk top's own unscheduled sinks: 81.7 ps, limit 30 (3103 sinks, 404.1 to 485.8 ps)
   PASS skew sienna_top SS mrg_clk top's sinks 9.8 ps early against the blocks' sinks (means 430.1 and 440.0 ps), limit 0 to 20
   PASS skew sienna_top SS mrg_clk across the levels: 81.7 ps, limit 100
   PASS skew sienna_top FF mrg_clk top's sinks 6.9 ps early against the blocks' sinks (means 276.3 and 283.2 ps), limit 0 to 20
   PASS hold_area 4.58% (2589 buffers, 188.7 um2), limit 8%
   PASS slvt_share 9.98% of 27053 cells, limit 25%
   FAIL flat_timing: 12 clock rows met, 6 failed (func FF mrg_clk hold -1.1 ps; shift -258.8 ps at SS)

The lag predicted a lead of 8.6 ps at SS and 10.7 ps at FF; the extracted wires gave
9.8 and 6.9 ps.
