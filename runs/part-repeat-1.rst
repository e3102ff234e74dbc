Why release-4 did not repeat top-route-9: cell mirroring
=========================================================

release-4 rebuilt both levels from the same RTL and, at the top, from scripts whose
changes lay outside the final path, yet the top's clock tree, shift pass and cell area
came out different from top-route-9's. This record finds the first stage that differs
and the cause. It compares the partition of part-route-10 (the development build that
top-route-9 used) with release-4's partition, stage by stage, by the content of each
database and of the DEF written from it.

Where the builds part
---------------------

.. code-block:: text

   stage                 part-route-10   release-4   DEF
   1_synth.v             5d4283e2        5d4283e2
   2_floorplan ... 5_place  equal
   6_cts.odb             36955bd8        e69c3248    2 lines: hold11987, hold12974 S / FS
   6_2_shift.odb         4c2073d4        6f3c9712
   7_1_groute.odb        1ed8dfc3        1ed8dfc3    equal
   7_1_groute_shift.odb  81f47246        5cdd76ee    1 line: hold12974 S / FS
   7_2_droute.odb ... 9_final   differ (netlists equal)

The two databases at ``7_1_groute`` are equal, and the stage after it, whose only
difference is the orientation of one hold buffer, reports it from its log:

.. code-block:: text

   part-route-10   [INFO DPL-0020] Mirrored 21160 instances
   release-4       [INFO DPL-0020] Mirrored 21159 instances

``optimize_mirroring`` gave different results from equal databases in an 8-thread
session, so every later stage differed. The detailed placer puts cells back in their
row's orientation (of 53,518 cells at ``7_1_groute``, 584 keep a mirror), so only the
last mirroring before the route counts; that was the shift pass on the global routes.
The partition's routes, its extracted wires and its timing views followed it (its
slow view differs in the fifth significant figure), and the top read those views from
its first timing-driven placement on (``4_1_place_gp`` differs, ``3_scan`` is equal).

Fix
---

``flow/scripts/mirror.tcl`` (commit 67e6122) replaces every ``optimize_mirroring``: it
flips each placed cell about its vertical axis where that shortens the horizontal span
of its nets, one cell at a time in database order. Thread counts are now fixed in the
makefiles (commit 962744d). On part-route-10's ``7_1_groute.odb``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cells flipped
     - HPWL after (um)
     - Two sessions equal
   * - optimize_mirroring (in the stage)
     - 21,160 / 21,159
     - 302,632
     - no
   * - mirror_cells, then optimize_mirroring on its result
     - 18,735, then 3,778
     - 302,165, then 302,025
     - yes (DEF equal)

``mirror_cells`` took 14 to 17 s. The top's clock tree and shift passes are run twice
from one database in a later record.
