Top on the clean partition: routed, GDS and sign-off run
========================================================

The top was rebuilt from synthesis on views written from part-route-4 (one session a
corner), with the flow of top-route-2 and two later changes: the shift stage balances
the ``mrg_clk`` and ``host_clk`` trees on ``scan_clk`` before it repairs hold, and the
ECO extracts in a stage of its own. Stages through ``7_eco`` ran at commits f0ef987 to
36948db, the final stage at 111d85b. Eight threads, cores pinned.

The first shift stage, without the balance, stopped at the repair's buffer limit:

.. code-block:: text

   worst slack min -343.4
   [INFO RSZ-0046] Found 616 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5854 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With six delay buffers on the ``host_clk`` mux's ``scan_clk`` input the two trees' means
met (182 ps apart before), and the repair went from -163.9 ps to +9.7 ps.

Global routing had no overflow, and its repair left -48.4 ps of setup and +1.9 ps of
hold on the estimate. The detailed route was capped after pass 3 to fit the session:

.. code-block:: text

   pass       0       1      2     3
   markers 11,315   2,052  1,659   59      (2,801 s)

The ECO stage read -94.3 ps of setup and -10.5 ps of hold on the extracted wires and
reported only. The final stage renamed five nets of the shift-clock delay line, whose
names ``insert_buffer`` had given to their buffers too; Yosys refused the netlist
otherwise (``Cannot add cell \scan_clock_delay7719``), and the delay line's nets now get
a name of their own.

``signoff run`` was run on every check but bench, coverage and mutants, which CI runs
(all pass on 36948db), and DRC, run on its own with four jobs (36 minutes): it passed
3 of 3 items on 240 of the die's 1,196 windows, with 66,826 markers in 17 rules that
stock blocks break too and that it does not judge. 13 checks pass: lock, placement, size,
structure, design, grid, crossings (8 of 8), corners, macros, gatesim (24 of 24),
power, constrained, exceptions. The misses, each in ``signoff/pending``:

.. code-block:: text

   OPEN  slack   setup/func/SS -0.094279 ns, u_landing3.landed_data[12]_reg/QN to u_merger.bounded[0]_reg/D; 51 endpoints
                 hold/func/FF -0.01053 ns; hold/shift/SS -0.045207 ns, scan_in[17] to u_cfg.tctrl_gen[1]_reg/SI
   FAIL  parasitics  652 of 26899 loaded nets have no or partial parasitics: ch_clk0, ch_clk1, ...
   FAIL  electrical  port_buffers: 648 ports meet logic with no buffer; slew 120 pins, worst
                     u_reset.u_mrg_on_host_sync.stage1_reg/SETN 5.633 ns
   FAIL  routing     44 rule markers, 12 shorts;  FAIL lvs  8 shorts
   FAIL  ir          drop/VSS 2.5839 % (at most 1.5) at u_part3; VDD 1.32% passes
   FAIL  clocks      slew/func/TT 133.98 ps (at most 60), u_ts_counter.count[6]_reg/CLK
   FAIL  sdc         input_delay/func: phy0_ca[0] and 643 more [0.3574, 0.8074] ns
   FAIL  equiv, rtl  4 of 2528 macro inputs differ: u_part0/mrg_clk ... u_part3/mrg_clk

Diagnosis:

* The 648 PHY and reset ports run straight onto the partitions' pins, which touch the
  ports at the die edge, so these nets have no wire, no port buffer and no parasitics,
  and their input budgets count against the top's clock mean instead of the
  partitions'. The partitions need to sit in from the edge, with a buffer at each
  port, or the plan's direct connection needs its own treatment in the budgets.
* The routing and LVS shorts are the 59 markers that the capped route left, in the
  merger and landing area between the partitions.
* The top's VSS drop peaks inside ``u_part3``, so the two levels' grids need a
  denser join there.
* The ``mrg_clk`` pins of the partitions differ from the netlists only through the
  top's clock tree, which drives them through its schedule buffers; this needs reading
  in the points lists.

The project's checks on this run and part-route-4:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Insertion, ``mrg_clk`` from the top's root to block sinks
     - 455.2 ps at SS, 299.9 ps at FF (limit 595)
     - pass
   * - Skew, ``mrg_clk`` at the four block pins
     - 35.8 ps at SS (limit 15)
     - fail
   * - Skew, the top's own unscheduled ``mrg_clk`` sinks
     - 82.8 ps at SS (limit 30)
     - fail
   * - The top's sinks early against the blocks'
     - 12.5 ps at SS (0 to 20)
     - pass
   * - Skew across the levels
     - 88.0 ps at SS (limit 100)
     - pass
   * - Output FIFO write groups (plan -60 ps)
     - -42.4 to -52.3 ps at SS
     - pass
   * - Hold buffers, top
     - 6.56% (3,489 buffers, limit 8%)
     - pass
   * - SLVT share, top
     - 0.00% of 25,488 cells
     - pass
   * - IR sum, VDD / VSS
     - 2.61% / 3.78% (limit 3%)
     - VSS fails
   * - Flat timing, func SS
     - setup -94.3 ps, hold -154.1 ps
     - fail
   * - Flat timing, shift SS / FF
     - hold -231.9 / -246.0 ps
     - fail

The flat hold misses at ``mrg_clk`` are each partition's write-pointer synchronizer
(``u_strm_fifo.write_gray`` on ``ch_clk`` into ``u_write_sync.stage1`` on
``mrg_clk``): the partition's own constraints put no hold check on that crossing, and
the flat session, which reads the top's constraints, keeps it. The flat session has to
carry the partition's crossing exceptions before its hold figures mean anything. The
shift misses start at ``host_rst_n`` and ``mrg_rst_n`` into ``u_reset``.

Figures: 25,488 placed cells at the top, 3,874.8 um2 of cells, 345,985 um of wire;
block power 245.1 mW with each partition at its own 45.3 mW (typical-only SRAM models,
an estimate).
