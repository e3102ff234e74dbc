Partition sixth pass: 50 ps across the trees at global route, and a shift ECO that did not converge
=================================================================================================

part-route-8 missed shift-mode hold by 14.2 ps at SS on seven paths into the write
pointer's synchronizer, whose launch and capture registers hang from different trees.
Between the routed estimate and the extracted wires those paths lost 45.5 ps (21 ps in
part-route-7). This run asks 50 ps more of such endpoints at global route instead of
20 ps, and adds a shift-mode hold ECO on the extracted wires, with a retry for the
router's DRT-1231 stops (commit 4928790).

Run
---

The machine was new, so the partition was built from synthesis with an empty
``build/``: ``make final`` at 4928790 on eight pinned cores (``PART_CPUS=0-7
PART_THREADS=8``). The shift stage came out as in part-route-8 (a delay line of 12
buffers and 791 hold buffers). Stage times: synthesis 66 s,
placement 187 s, clock tree 843 s, shift stage 247 s, global route 189 s, shift pass
187 s, detailed route 4,006 s, extraction 30 s, ECO 70 s.

.. code-block:: text

   groute_shift: shift hold WNS 0.5 ps on the routed estimate
   groute_shift: extra hold margin on 21 endpoints across trees (+50 ps) and 285 from ports (+12 ps, scan inputs +35 ps)
   groute_shift: shift hold WNS -49.5 ps with the extra margins
   [INFO RSZ-0032] Inserted 509 hold buffers.
   groute_shift: shift hold WNS 3.0 ps after repair round 1

Global route had no overflow. The detailed router reached 0 markers at its eighth pass
(14,732, 2,013, 1,384, 41, 3, 1, 1, 0). On the extracted wires setup first read
-12.0 ps, and the ECO's threshold-voltage swaps took it to +31.3 ps:

.. code-block:: text

   eco: before, setup WNS -12.0 ps, hold WNS 5.2 ps
   eco: 26 cells swapped faster, 0 slower; setup WNS 31.3 ps, hold WNS 5.2 ps

Shift hold on the extracted wires
---------------------------------

The write pointer's synchronizers now pass (the worst of the endpoints across the trees
reads +4.2 ps at SS). Three endpoints fed from ``strm_ready``, a data input, miss at SS,
and FF passes (+1.7 ps):

.. code-block:: text

   u_strm_fifo.macro_valid_reg/D   -15.0 ps
   u_strm_fifo.skid_valid_reg/D     -3.1 ps
   u_flush_ctl.pending_reg/D        -2.5 ps

The input's budget counts from the register nearest the mean shift arrival, which sits
on the ``ch_clk`` tree at 393.3 ps, while these registers hang from the ``mrg_clk``
tree at 508.1 ps. On the placement estimate the shift stage had balanced the two trees'
means (gap -2.2 ps after 12 delay buffers); on the extracted wires the ``ch_clk`` side
came out about 45 ps earlier and the ``mrg_clk`` side about 20 ps later. So a data
input into the ``mrg_clk`` tree behaves like a path across the trees, while the pass at
global route gave it only the 12 ps of a port.

Shift ECO
---------

The new stage (``8_2_shift_eco``) found 5 endpoints under its 5 ps margin, inserted 2
hold buffers, and rerouted 118 nets, 114 of them on cells within 2 um of a changed one.
Each attempt started again from ``8_eco``:

.. code-block:: text

   attempt 1  [ERROR DRT-1231] Pin u_burst.g_staging\[3\].beats\[77\]_reg/SE does not have access point   (first pass)
   attempt 2  [ERROR DRT-1231] Pin u_cmd_decode.queue\[0\]\[36\]_reg/SE does not have access point        (first pass)
   attempt 3  801, 709 markers, then [ERROR DRT-1231] Pin u_packer.g_column\[1\].g_row\[1\].stored\[32\]_reg/SI ...
   attempt 4  793, 703, 697, 693 markers after four passes; stopped by hand after 48 minutes

The pins that stopped the router lie 90 um or more from the changed cells, on nets that
the ECO had kept. The fourth attempt was not converging, so it was stopped. A second
try (commit c249675) rerouted only the nets of the changed cells (11 nets) and started
with the three pins above already named. Its first pass left 758 markers and its
second had not ended after 15 minutes, so it was stopped too. The final stage reads
``8_eco`` (the shift ECO stays a target of its own, ``make shift-eco``). The final
database was first written from ``8_eco`` in a scratch folder for the top's views,
then by ``make final``; the two ``.odb`` files and netlists are identical.

Sign-off
--------

``signoff run --record`` on the final database (signoff 1.6d, eight threads):

.. code-block:: text

   OPEN  slack        37 of 39 items passed, 121 s
         fail hold/shift/SS: -0.009599 ns (at least 0), strm_ready to u_strm_fifo.macro_valid_reg/D; 1 of 16591 endpoints miss, by 0.009599 ns in all
         fail hold/shift/TT: -0.003153 ns (at least 0), strm_ready to u_strm_fifo.macro_valid_reg/D; 1 of 16591 endpoints miss, by 0.003153 ns in all
   SIGNOFF OPEN sienna_part (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-8
     - part-route-9
   * - Setup, func, SS / TT / FF (ps)
     - +6.0 / +234.0 / +347.1
     - +31.3 / +260.3 / +347.6
   * - Hold, func, SS / TT / FF (ps)
     - +20.0 / - / +3.9
     - +20.0 / +12.1 / +5.2
   * - Hold, shift, SS / TT / FF (ps)
     - -14.2 (7 endpoints) / -3.3 / +1.2
     - -9.6 (1 endpoint) / -3.2 / +1.6
   * - Placed cells, cell area (um2)
     - 51,497, 6,980.9
     - 51,549, 6,984.7
   * - Utilization
     - 56.36%
     - 56.38%
   * - Power (mW, typical-only SRAM models: an estimate)
     - 44.9
     - 44.9
   * - IR drop
     - 1.33%
     - 1.33%

Routing, DRC (0 markers), LVS, equiv, rtl, gatesim, crossings, coverage (99.6% of lines,
98.8% of branches) and mutants (26 of 30, 16 of 20) pass. The record check wrote its
17 figures to ``runs/signoff.csv``.

``make checks`` on this run and top-route-7: utilization 56.38% (6,984.7 um2 of cells,
58.3 um2 of taps, 3,674.0 um2 of macros on the 120.96 x 157.14 um core; 56% needs
121.37 x 157.68 um at the same aspect), insertion 299.0 ps (``ch_clk``) and 193.9 ps
(``mrg_clk``) at SS, skew 43.4 ps and 21.9 ps, the scheduled groups at -88.7 ps and
-46.8 ps (plans -100 and -60), hold buffers 5.24% (5,018 buffers, 365.8 um2) and SLVT
6.19% of 51,549 cells all pass.

What is left
------------

* Give a data input whose capture register hangs from the ``mrg_clk`` tree the margin
  of a path across the trees at global route, or read the trees' balance on the routed
  estimate there.
* Route the ECO's changes without the neighbours' long nets, or with every net's
  guides, so that the router does not rip up kept nets far from the change.
