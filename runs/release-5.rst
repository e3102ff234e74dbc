Clean-checkout ``make signoff``, fifth run
==========================================

The release run is made in two parts with ``build/`` kept, as release-4 was. The
partition half ran on a fresh clone of d415714 with an empty ``build/`` (a folder under
/var/cache), as ``make signoff-part THREADS=8 PART_CPUS=0-7``. The clone was then pulled
to 90ed81f, which changes only top files, documents and project checks after d415714,
and ``make final`` there found every partition stage up to date by content (no stage
ran). The top half, ``make signoff`` with ``TOP_CPUS=8-14``, and the hand-off are not
run yet.

Partition
---------

Rebuilt from synthesis to GDS on eight threads. Stage times: synthesis 42 s, placement
67 s, clock tree 828 s, shift stage 286 s, global route 203 s, shift pass 141 s,
detailed route 4,797 s, extraction 30 s, ECO 74 s, swaps 149 s, buffer ECO 206 s (it
found nothing under its margins), final 75 s. Against the development build, which is
part-route-11's database with its GDS written again at f9db93b:

.. list-table::
   :header-rows: 1

   * - File
     - Release (first 16 hex digits of SHA-256)
     - Development build
   * - ``9_final.v``
     - ``b9d4f909bf63faf4``
     - equal
   * - ``9_final.def``
     - ``4214eba058935941``
     - equal
   * - ``9_final.odb``
     - ``aa356a7b7824fa71``
     - equal
   * - ``9_final.gds``
     - ``965fdced94697ea1``
     - equal
   * - ``8_4_eco_route.spef``
     - ``d9806d3dedbec72c``
     - differs in its ``*DATE`` line only

The partition therefore repeats part-route-11 exactly, and its GDS is the one that the
top's level check will read. Sign-off:

.. code-block:: text

   SIGNOFF PASS sienna_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=7023.3 ... power_mw=44.867 ... setup_slack_ns=0.00935 hold_slack_ns=0.005343 ...

The clone has no lock folder beside it, so ``signoff`` reported its lock check as not
applicable. ``signoff run --record`` and ``signoff run --release`` on the partition wait
for the top half, so that both levels are recorded from the same clone.
