Clean-checkout ``make signoff``, second run
==========================================

``make signoff`` ran on a fresh clone of 174331f, with an empty ``build/``, as
``make signoff THREADS=7 PART_CPUS=7-14 PART_THREADS=8 TOP_CPUS=8-14 TOP_THREADS=7``,
beside the development runs part-route-10 and top-route-8 on the other cores. The clone
has no lock folder beside it, so ``signoff`` reported its lock check as not applicable.

Partition
---------

The partition was rebuilt from synthesis to GDS. Stage times on eight threads:
synthesis 40 s, placement 187 s, clock tree 697 s, shift stage 225 s, global route
147 s, shift pass 113 s, detailed route 3,736 s, extraction 30 s, ECO 79 s, final 76 s.
Its final netlist is identical to part-route-10's (same checksum); its routing is not
(352,170 um of wire against 352,160 um), and its slack differs by under 1 ps:

.. code-block:: text

   figures: ... setup_slack_ns=0.033044 hold_slack_ns=0.006156 ...   (part-route-10: 0.033383 and 0.006138)

At 174331f ``signoff/pending`` still held the two partition shift rows, and the run
ended on them as part-route-10's first sign-off did:

.. code-block:: text

   FAIL  slack        39 of 41 items passed, 270 s
         fail pending/hold/shift/SS: nothing fails under the pending row sienna_part:slack:hold/shift/SS: remove the row
         fail pending/hold/shift/TT: nothing fails under the pending row sienna_part:slack:hold/shift/TT: remove the row
   SIGNOFF FAIL sienna_part (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone was then brought to c1b522c (``git pull``), which changes no file that a
partition stage reads, and ``make signoff`` was started again with the same settings.
Make found every partition stage up to date by content and ran the sign-off:

.. code-block:: text

   SIGNOFF PASS sienna_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

The second start went on to the top's views and its flow from synthesis. The clone was
brought to c4a153d while the top's flow ran (a change to ``signoff/pending`` only). Stage
times on seven threads: placement 128 s, clock tree 1,045 s, shift stage 120 s, global
route 436 s, shift pass 211 s (one round, 580 hold buffers, +4.4 ps on the estimate),
detailed route 4,483 s, extraction 31 s, ECO 46 s, final 126 s. Its detailed route
differed from top-route-8's from the first pass (11,325, 1,945, 1,688, 57, 5, 5, 0
markers against 11,319, 1,996, 1,581, 48, 7, 7, 0), as its views come from a partition
database routed apart. The ECO read setup +14.8 ps and hold +2.9 ps (top-route-8: +31.4
and +0.7 ps) and changed nothing.

The top's ``signoff run`` was still in its DRC and mutant checks when this record was
written, and the session ended before they reported; 24 checks had passed, among them
slack (39 of 39 items, both modes at SS, TT and FF), electrical, LVS, equiv, rtl,
routing, gatesim and IR, and sdc was open on the 'tool:' row as in top-route-8. So this
run gives no top verdict, and ``make checks`` did not run in it.
