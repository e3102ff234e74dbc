Clean-checkout ``make signoff``, third run
=========================================

``make signoff`` ran on a fresh clone of 10d80d2 with an empty ``build/``, as
``make signoff THREADS=7 PART_CPUS=7-14 PART_THREADS=8 TOP_CPUS=8-14 TOP_THREADS=7``,
beside the development run top-route-9 on the other cores. It was stopped twice and
started again with the same command after ``git pull``: in the partition's clock tree
stage, to take 4ccf2c2, and in the top's placement, to take 70c7046. Neither commit
changes a file that a partition stage reads; make found the partition's finished stages
up to date by content and redid the stopped stage. The clone has no lock folder beside
it, so ``signoff`` reported its lock check as not applicable.

Partition
---------

Rebuilt from synthesis to GDS. Stage times on eight threads: synthesis 45 s, placement
166 s, clock tree 818 s, shift stage 262 s, global route 176 s, shift pass 169 s,
detailed route 3,657 s, extraction 33 s, ECO 60 s, final 61 s. Both of its sign-off
runs (before and after the second restart) ended:

.. code-block:: text

   SIGNOFF PASS sienna_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal part-route-10's: setup +33.4 ps and hold +6.1 ps at the worst corner,
6,987.4 um2 of standard cells, 44.9 mW (an estimate).

Top
---

Rebuilt from synthesis on its own views of this partition. Stage times on seven threads:
clock tree 1,163 s, shift stage 101 s, block scan 380 s, global route 343 s, shift pass
201 s, detailed route 3,992 s (11,450, 2,117, 1,745, 106, 3, 0 markers), extraction
32 s, ECO 61 s (one cell to a slower threshold voltage, hold -0.4 to +3.1 ps), final
159 s. Its sign-off:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 850 s
           fail rules/Lef58EolKeepOut/M4: 1 in build/signoff/sienna_top/routing/violations.txt: VDD and net2937 at 275.943 178.449 um
           fail rules/Metal_Spacing/M4: 1 in build/signoff/sienna_top/routing/violations.txt: VDD and net2937 at 275.943 178.449 um
   FAIL  drc          3 of 4 items passed, 2577 s
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (275.94, 178.44) in sienna_top, (275.94, 178.46) in sienna_top; stock blocks have none
   SIGNOFF FAIL sienna_top (not signed off): 26 passed; failed: routing, drc; open: sdc; not applicable: lock, frozen, antenna, rebuilt, faults

Slack passed (39 of 39 items: setup +21.9 ps, hold +3.1 ps at the worst corner), with
27,343 cells and 4,123.0 um2 as in top-route-9. Detailed routing had ended with no
marker, and the ECO swapped one cell and rerouted its nets; the M4 spacing marker
between VDD and ``net2937`` came after that. Its cause was not read before the end of
the session, so this run gives the top no verdict beyond the failure above; top-route-9,
built from the same commit on a partition database routed apart, has no such marker.
``make checks`` did not run in this clone.
