The top's clock tree and shift passes, run twice from one database
=================================================================

release-4's top did not repeat top-route-9: its leaf balance ended at 400.0 to
448.0 ps against 400.6 to 445.7 ps, and its shift pass on the global routes put in
1,334 hold buffers where top-route-9's put in 1,042. Both runs used seven threads
(``TOP_THREADS=7`` on make's command line), so the thread count was not the cause.
The partition's mirroring was (runs/part-repeat-1.rst): it gave the two runs different
partition views, and the top differed from its first timing-driven placement on.

With the mirroring pass that repeats (commit 67e6122) and the thread counts fixed in
the makefiles (commit 962744d), the top's stages from the clock tree to the shift pass
on the global routes were run twice from one placed database. The first run is
top-route-10's own build (``make top-final`` at 962744d, on part-route-10's
database); the second started from a copy of its ``4_3_place_dp.odb`` in another
folder, on other cores (three cores instead of seven, the same seven threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - First run (.odb MD5)
     - Second run (.odb MD5)
     - DEF and netlist
   * - 5_cts (clock tree, 1,683 hold buffers)
     - 4884667f96eb
     - 4884667f96eb
     - equal
   * - 5_2_shift (shift pass)
     - 7f6a9ca819a6
     - 7f6a9ca819a6
     - equal by database
   * - 5_3_block_scan (partitions' scan clock)
     - 5dadf2053f42
     - 5dadf2053f42
     - equal by database
   * - 6_1_groute (global route and repair)
     - de3df4495499
     - de3df4495499
     - equal by database
   * - 6_1_groute_shift (shift pass on the global routes, 889 hold buffers)
     - 280305c554d5
     - 280305c554d5
     - equal, guides equal

The DEF and Verilog were written from each database in a session of their own and
compared without their header lines. The stages took 1,158 s and 1,366 s for the clock
tree on seven and three cores. The partition's own stages were not run twice in this
session; its first difference was found and removed as described in
runs/part-repeat-1.rst.
