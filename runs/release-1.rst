Clean-checkout ``make signoff`` at c0d0bfb
==========================================

``make signoff`` ran on a fresh clone of commit c0d0bfb, with an empty ``build/``, as
``THREADS=6 PART_CPUS=9-14 TOP_CPUS=9-14 make signoff``. It rebuilt the partition from
synthesis to GDS, wrote its views, rebuilt the top from synthesis to GDS, and ran
``signoff run`` on each level. It took 3 h 49 min (08:18 to 12:07) while other runs
shared the machine. The project's checks (``make checks``) did not run, because the
top's sign-off ended in SIGNOFF FAIL and make stopped there.

Stage times on six threads, partition: synthesis 38 s, placement 136 s, clock tree
680 s, shift stage 283 s, global route 180 s, detailed route 4,405 s, extraction
29 s, ECO 60 s, final 51 s. Top: placement 97 s, clock tree 627 s, shift stage 43 s,
global route 100 s, detailed route 3,652 s, ECO 33 s, final 83 s, views 136 s.

Partition
---------

The rebuilt partition matches part-route-6 figure for figure although that run used
eight threads and this one six: 51,424 placed cells, 6,974.75 um2 of standard cells,
56.33% utilization, 0 router markers, setup +21.1 ps at SS, shift hold -85.9 ps at
SS, 44.9 mW. The verdict was the same:

.. code-block:: text

   OPEN  slack        39 of 45 items passed, 163 s
   SIGNOFF OPEN sienna_part (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

The top came out close to top-route-4 but not equal (25,859 placed cells against
25,822; setup +1.1 ps at SS in both):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 91 s
         fail slew/func/FF: 1 pins over; worst u_cfg.g_partition[3].column_timing[23]_reg/D 0.3216 ns (at most 0.32)
         fail slew/func/SS: 9 pins over; worst place3853/Y 0.3939 ns (at most 0.32), ...
   FAIL  slack        42 of 46 items passed, 92 s
         fail pending/hold/shift/FF: nothing fails under the pending row sienna_top:slack:hold/shift/FF: remove the row
         fail output_hold/shift/SS: -0.031539 ns (at least 0), u_fabric_port.rec_data[354]_reg/QN to rec_data[354]; 486 of 518 endpoints miss
   OPEN  clocks       8 of 10 items passed, 387 s
         fail slew/func/TT: 84.595 ps (at most 60), u_merger.order[48]_reg/CLK; 7 of 4543 pins over
   OPEN  drc          3 of 4 items passed, 2029 s
         fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (194.89, 0.24) ...
   FAIL  record       18 of 19 items passed, 0 s
         fail hold_slack_ns: -0.032341, recorded as -0.060749 (within 0.02)
   SIGNOFF FAIL sienna_top (not signed off): 22 passed; failed: slack, electrical, record; open: drc, clocks, sdc, levels; ...

Diagnosis
---------

* The partition's flow repeats exactly from committed files, across a change of
  thread count.
* The top's routed result depends on the thread count, so items near their limit
  (one slew at FF, 0.3216 ns against 0.32 ns; shift hold at FF) came out on the
  other side, and the recorded hold figure differs by more than the record check's
  20 ps. The pending rows of top-route-4 name figures of that run only.
* ``make signoff`` stops at the first level whose verdict is FAIL, so ``make checks``
  needs its own call after a failing top. That is make's usual behaviour and was left
  as it is.

The misses themselves are those of top-route-4, and the next runs (part-route-7,
top-route-5) address them.
