Top eighth pass: 50 ps across the trees in shift, far-sink buffers only beyond 85 um
===================================================================================

top-route-7 missed shift-mode hold by 15.1 ps at SS on the output FIFO's write-pointer
synchronizer, a path across the ``mrg_clk`` and ``host_clk`` trees for which the pass at
global route asked only 20 ps, and by 11.9 ps at FF on ``cfg_valid``, whose budget
counts from a ``mrg_clk`` register while its capture register hangs from the
``host_clk`` tree. Its own ``mrg_clk`` sinks spread 101.4 ps at SS, of which the 12
registers and gates that ``clock_far_sinks`` had given a buffer of their own (50 um and
more from their leaf) made the late end: without them the rest spread 52.5 ps.

Changes: the shared shift pass gives a data input captured on another tree than its
budget's reference register the cross-tree margin (1cdf535, see part-route-10), the top
asks 50 ps across the trees instead of 20, and a clock pin gets a buffer of its own only
beyond 85 um from its leaf driver (174331f).

Run
---

``make top-final`` at 174331f on seven pinned cores (``TOP_CPUS=0-6 TOP_THREADS=7``),
on views written from part-route-10's final database, one corner a session. Stage
times: placement 200 s, clock tree 1,183 s, shift stage 126 s, global route 336 s,
shift pass 265 s, detailed route 4,265 s, extraction 32 s, ECO 45 s, final 137 s.

The register tree was delayed by one buffer behind the trunk. Two clock pins got a buffer
of their own: the scan lockup latch (88.5 um, on ``host_clk``) and
``u_landing0.landed_valid_reg`` (94.7 um, on ``mrg_clk``). Global route had no overflow
(10.65% of the resources) and buffered 1,129 wires in 796 nets. The shift pass:

.. code-block:: text

   groute_shift: shift hold WNS -10.4 ps on the routed estimate
   groute_shift: port budgets count from u_landing2.live_seen_reg/CLK on the mrg_clk tree
   groute_shift: extra hold margin on 31 endpoints across trees (+50 ps) and 3 from ports (+12 ps, scan inputs +35 ps, +50 ps for 1 of them on another tree than their budget's reference)
   groute_shift: shift hold WNS -51.9 ps with the extra margins
   [INFO RSZ-0032] Inserted 788 hold buffers.
   groute_shift: shift hold WNS -1.5 ps after repair round 1
   [INFO RSZ-0032] Inserted 45 hold buffers.
   groute_shift: shift hold WNS 3.4 ps after repair round 2

The detailed router reached 0 markers at its seventh pass (11,319, 1,996, 1,581, 48, 7,
7, 0). The ECO found nothing to swap:

.. code-block:: text

   eco: before, setup WNS 31.4 ps, hold WNS 0.7 ps
   eco: 0 cells swapped faster, 0 slower; setup WNS 31.4 ps, hold WNS 0.7 ps

Sign-off
--------

The first ``signoff run`` met every slack item and failed only on the three shift rows
of ``signoff/pending`` that the run had made stale; it was stopped once the sdc item
had reported. With those rows and the ``levels`` row removed (commit c4a153d, the
partition being signed off in part-route-10), ``signoff run --record``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 150 s
   OPEN  sdc          26 of 27 items passed, 765 s
         fail input_delay/func: phy0_ca[0], phy0_ca[10], phy0_ca[11] and 641 more: [0.2652, 0.7152] ns against the mean clock arrival at SS (min at most 0, max at least 0.45) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN sienna_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-route-8
   * - Setup, func, SS / TT / FF (ps)
     - +2.0 / +236.6 / +373.3
     - +31.4 / +287.8 / +403.5
   * - Hold, func, SS / TT / FF (ps)
     - +14.9 / +5.4 / +0.3
     - +20.3 / +9.3 / +0.7
   * - Hold, shift, SS / TT / FF (ps)
     - -15.1 / -12.7 / -11.9
     - +11.3 / +9.3 / +0.7
   * - Placed cells, cell area (um2)
     - 27,746, 4,169.2
     - 27,528, 4,135.4
   * - Power for the whole block (mW, typical-only SRAM models: an estimate)
     - 244.4
     - 244.0
   * - IR drop, VDD
     - 1.45%
     - 1.45%

The sdc row is the 'tool:' row of the PHY budgets, read as before with signoff 1.6d.
Slew, clock slew, routing (0 router markers), DRC, LVS, equiv, rtl, gatesim (24 of
24), crossings, coverage (99.5% of lines, 98.6% of branches), mutants (26 of 30, 17 of
20) and levels pass.

Project checks
--------------

``make checks`` on part-route-10 and top-route-8 (four jobs, at 4a51710, so flat timing
reads each net across the partition edge with its driver's parasitics and joins the
partitions' input wires to the top's):

.. code-block:: text

   FAIL skew sienna_top SS mrg_clk top's own unscheduled sinks: 73.9 ps, limit 30 (3103 sinks, 391.6 to 465.5 ps)
   PASS skew sienna_top SS mrg_clk top's sinks 19.3 ps early against the blocks' sinks (means 423.5 and 442.8 ps), limit 0 to 20
   PASS skew sienna_top SS mrg_clk across the levels: 82.7 ps, limit 100 (4371 sinks, 391.6 to 474.3 ps)
   PASS skew sienna_top SS mrg_clk at the block pins: 5.0 ps, limit 15 (u_part0 269.8, u_part1 268.6, u_part2 273.6, u_part3 269.5 ps)
   FAIL schedule sienna_top SS output_fifo_write_2 on mrg_clk: planned -60 ps, achieved -86.3 ps (-26.3 from plan), within 20 of plan and 150 of nominal; register mean 423.5 ps
   FAIL flat_timing: 14 clock rows met, 4 failed, over 4 sessions

The top's own spread fell from 101.4 to 73.9 ps at SS. Its late end is now the one
register still behind a far-sink buffer, ``u_landing0.landed_valid_reg`` (94.7 um from
its leaf, 465.5 ps); without it the sinks spread 48.5 ps (391.6 to 440.1 ps; 1st to 99th
percentile 403.9 to 438.7 ps), with the assembler's registers at the early end. The
spread across the levels passes. One output FIFO write group came out 26.3 ps earlier
than planned at SS, against 20 allowed; top-route-7 had all four within 20.

Flat timing passes in the functional mode at SS (setup +31.4 ps, hold +19.0 ps) and FF
(hold +0.7 ps). In shift mode it reads -237.7 ps at SS and -217.4 ps at FF from the
partitions' stream registers into the landing registers' data inputs. Utilization
(56.40%), insertion (partition 299.0 ps, top to block sinks 474.3 ps), hold buffers
(5.27% and 5.30%), SLVT (6.18% and 9.80%), IR sums (2.78% and 2.51%) and four-state pass.
