Partition seventh pass: a data input captured on another tree gets the cross-tree margin; SIGNOFF PASS
==================================================================================================

part-route-9 missed shift-mode hold by 9.6 ps at SS and 3.2 ps at TT on one path,
``strm_ready`` into ``u_strm_fifo.macro_valid_reg``. The input's budget counts from the
register nearest the mean shift arrival, which the constraints chose on the ``ch_clk``
tree (398.6 ps at SS), while the capture register hangs from the ``mrg_clk`` tree
(508.1 ps). The pass at global route had given it the 12 ps of a port and read +8.1 ps
on the routed estimate.

Change (commit 1cdf535): the shift pass at global route reads the reference register
that the constraints chose, and a data input whose capture register hangs from another
tree gets the 50 ps of a path across the trees. Where the constraints are read again,
the earlier choice is dropped first.

Run
---

``make final`` on eight pinned cores (``PART_CPUS=0-7 PART_THREADS=8``), in the
``build/`` of part-route-9: make found every stage up to global route unchanged by
content and started at the shift pass. Stage times: shift pass 129 s, detailed route
3,400 s, extraction 28 s, ECO 65 s, final 58 s.

.. code-block:: text

   groute_shift: shift hold WNS 0.5 ps on the routed estimate
   groute_shift: port budgets count from u_tracker.g_entry[17].act_ok[0]_reg/CLK on the ch_clk tree
   groute_shift: extra hold margin on 21 endpoints across trees (+50 ps) and 285 from ports (+12 ps, scan inputs +35 ps, +50 ps for 8 of them on another tree than their budget's reference)
   groute_shift: shift hold WNS -49.5 ps with the extra margins
   [INFO RSZ-0032] Inserted 547 hold buffers.
   groute_shift: shift hold WNS 3.0 ps after repair round 1

The pass inserted 547 hold buffers (509 in part-route-9). Global route had no overflow.
The detailed router reached 0 markers at its seventh pass (14,555, 1,981, 1,381, 30,
1, 1, 0). The ECO:

.. code-block:: text

   eco: before, setup WNS -8.7 ps, hold WNS 6.1 ps
   eco: 26 cells swapped faster, 0 slower; setup WNS 33.4 ps, hold WNS 6.1 ps

Sign-off
--------

The first ``signoff run`` (six threads) failed only on the two pending rows that this
run made stale:

.. code-block:: text

   FAIL  slack        39 of 41 items passed, 252 s
         fail pending/hold/shift/SS: nothing fails under the pending row sienna_part:slack:hold/shift/SS: remove the row
         fail pending/hold/shift/TT: nothing fails under the pending row sienna_part:slack:hold/shift/TT: remove the row

With the rows removed (commit 845545d), ``signoff run --record`` on the same database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 142 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sienna_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-9
     - part-route-10
   * - Setup, func, SS / TT / FF (ps)
     - +31.3 / +260.3 / +347.6
     - +33.4 / +239.9 / +325.1
   * - Hold, func, SS / TT / FF (ps)
     - +20.0 / +12.1 / +5.2
     - +19.0 / +12.1 / +6.1
   * - Hold, shift, SS / TT / FF (ps)
     - -9.6 (1 endpoint) / -3.2 / +1.6
     - +19.0 / +12.1 / +6.1
   * - Placed cells, cell area (um2)
     - 51,549, 6,984.7
     - 51,587, 6,987.4
   * - Utilization (signoff's figure)
     - 56.38%
     - 56.40%
   * - Power (mW, typical-only SRAM models: an estimate)
     - 44.9
     - 44.9
   * - IR drop
     - 1.33%
     - 1.33%

In shift mode the worst hold paths at each corner are now the same register-to-register
paths as in the functional mode (within one tree); ``strm_ready`` is no longer among the
five worst at SS. Routing (0 router markers, 352,160 um of wire), DRC (0), LVS, equiv,
rtl, gatesim (24 of 24), crossings (10 of 10), coverage (99.6% of lines, 98.8% of
branches) and mutants (26 of 30, 16 of 20) pass.

What is left
------------

Nothing at this level in ``signoff``. The shift ECO stage (``make shift-eco``) is not
needed by this run and stays as it was: its reroute did not converge in part-route-9.
