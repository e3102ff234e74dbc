Clean-checkout ``make signoff``, fourth run
==========================================

``make signoff THREADS=7 PART_CPUS=7-14 PART_THREADS=8 TOP_CPUS=8-14 TOP_THREADS=7`` on a
fresh clone of 6aee8a7 with an empty ``build/``, first as ``make signoff-part`` for the
partition. The clone was then pulled to c9731a2, which changes only top files (the
partition's shift views at the top and the top's shift ECO, which the final stages do
not read), and ``make -j2 signoff`` with the same settings ran the rest: the partition's
sign-off again, beside the top's stages, then the top's sign-off and ``make checks``.
make found every partition stage up to date by content. The clone has no lock folder
beside it, so ``signoff`` reported its lock check as not applicable.

Partition
---------

Rebuilt from synthesis to GDS. Stage times on eight threads: synthesis 52 s, placement
177 s, shift stage 276 s, clock tree 850 s, global route 235 s, shift pass 201 s,
detailed route 4,294 s, extraction 35 s, ECO 97 s, final 67 s. Its final netlist is
equal by content to part-route-10's. Both sign-off runs ended:

.. code-block:: text

   SIGNOFF PASS sienna_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with part-route-10's figures: setup +33.4 ps and hold +6.1 ps at the worst corner,
6,987.4 um2 of standard cells, 44.9 mW (an estimate).

Top
---

Rebuilt from synthesis on its own views of this partition. Stage times on seven
threads: clock tree 1,358 s, shift stage 115 s, block scan 372 s, global route 322 s
(no overflow), shift pass 324 s (1,245 and 89 hold buffers, -54.8 ps with the extra
margins to +2.5 ps), detailed route 4,293 s (11,378, 2,040, 1,669, 52, 6, 3, 0
markers), extraction 30 s, ECO 52 s (one cell to a slower threshold voltage, hold -0.2
to +0.3 ps on the flow's extraction, setup +29.1 ps), final 117 s.

The top's clock tree did not repeat top-route-9's from the same inputs: its leaf balance
ended at 400.0 to 448.0 ps on the estimate (top-route-9: 400.6 to 445.7 ps), and the
block scan stage read the top's registers at 925.5 ps in shift (907.9 ps). The router's
checker, run afresh over the whole die on ``6_2_droute.odb``, found 456 markers at its
work tiles' edges and none against a supply net (release-3: two, the M4 marker of
``runs/top-route-check-1.rst``).

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 129 s
           fail slew/func/FF: 4 pins over; worst u_landing0.g_entry[0].stored_data[20]_reg/SE 0.323 ns (at most 0.32), u_landing2.g_entry[1].stored_data[20]_reg/SE 0.3225 ns (at most 0.32)
           fail slew/shift/FF: 4 pins over; worst u_landing0.g_entry[0].stored_data[20]_reg/SE 0.323 ns (at most 0.32), u_landing2.g_entry[1].stored_data[20]_reg/SE 0.3225 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed, 130 s
           fail hold/shift/SS: -0.001642 ns (at least 0), rec_ready to u_fabric_port.skid_valid_reg/D; 1 of 9214 endpoints miss, by 0.001642 ns in all
   PASS  routing      6 of 6 items passed, 449 s
   OPEN  sdc          26 of 27 items passed, 459 s
   PASS  drc          3 of 3 items passed, 2422 s
   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 4216.6, recorded as 4123 (within 82.5)
   SIGNOFF FAIL sienna_top (not signed off): 25 passed; failed: slack, electrical, record; open: sdc; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +29.1 ps at SS, +290.7 ps at TT, +403.5 ps at FF; functional hold +21.3, +10.3
and +0.3 ps; shift hold -1.6 ps at SS, +1.4 ps at TT, +0.3 ps at FF; shift setup
+4.36 ns. 28,617 cells, 4,216.6 um2 (top-route-9: 27,343 and 4,123.0); 244.1 mW (an
estimate: typical-only SRAM models); IR 1.45% on VDD, 1.32% on VSS. Routing, DRC and
LVS pass. The record check compares the cell area with top-route-9's recorded figure:
the top grew by 93.6 um2, 2.3%, mostly in hold buffers.

make signoff stopped at the top's sign-off, so ``make checks`` was run after it in the
clone, as ``make -j4 CHECK_CPUS=7-14 checks``:

.. code-block:: text

   FAIL skew sienna_top SS mrg_clk top's own unscheduled sinks: 83.9 ps, limit 30 (3103 sinks, 396.3 to 480.2 ps)
   PASS skew sienna_top SS mrg_clk top's sinks 13.0 ps early against the blocks' sinks (means 436.9 and 449.9 ps), limit 0 to 20
   PASS skew sienna_top SS mrg_clk across the levels: 84.7 ps, limit 100 (4371 sinks, 396.3 to 481.0 ps)
   PASS insertion sienna_top SS mrg_clk from the top's root to block sinks: 481.0 ps at most, limit 595
   PASS schedule sienna_top SS output_fifo_write_0 on mrg_clk: planned -60 ps, achieved -71.0 ps (-11.0 from plan)
   PASS hold_area 7.02% (4063 buffers, 296.2 um2), limit 8%
   PASS slvt_share 9.42% of 28617 cells, limit 25%
   shift SS all 4277.5 0.0 -30.9 -170.9
   shift FF all 4581.7 0.0 -19.0 -498.3

Every partition figure equals part-route-10's. At the top: utilization, insertion,
every scheduled group (-71.0, -74.7, -53.4 and -55.5 ps at SS against -60), hold area,
SLVT share, the IR sums (2.78% and 2.51%) and four-state pass; functional flat timing
passes (setup +29.1 ps and hold +19.0 ps at SS, hold +0.3 ps at FF). The top's own
sinks spread 83.9 ps at SS (top-route-9: 78.3), and flat shift hold reads -30.9 ps at
SS and -19.0 ps at FF (top-route-9: -26.0 and -20.1); both stay in ``signoff/pending``.

Diagnosis
---------

- The shift hold miss is a port input: ``rec_ready``'s minimum delay counts from the
  mean register (``u_landing0.floor_time[15]_reg``, 736.7 ps at SS), and the path to
  ``u_fabric_port.skid_valid_reg`` arrives 1.6 ps short of that register's hold. The
  shift pass on the global routes gives port inputs 12 ps more margin, which the routed
  wires used up; no stage after routing repairs the shift mode in the final path (the
  shift ECO is outside it).
- The slew misses are four scan-enable pins of the landing registers at FF, 0.3225 to
  0.323 ns against 0.32 ns; the functional ECO repairs neither slew nor the shift mode.
- Both are small, and both fall outside what the flow's last stages look at. They
  were found at the end of the session and are not fixed.
