The top's own mrg_clk sinks on top-route-9, by clock driver
==========================================================

``check-skew`` on part-route-10 and top-route-9 found the top's own unscheduled
``mrg_clk`` sinks 78.3 ps apart at SS (limit 30). This record reads where the spread
comes from. It changed nothing in the flow.

How it was read
---------------

An OpenSTA session on top-route-9's ``7_eco.odb`` and ``7_eco.spef`` (both corners,
propagated clocks, the functional constraints) took the rising ``mrg_clk`` arrival at
SS of every top register's clock pin, the mean of its early and late arrivals as the
sign-off helper's ``at_vertex`` gives it, and grouped the 3,103 pins by the cell that
drives their clock net. The extremes match ``check-skew`` on the sign-off run's
parasitics (378.3 and 456.6 ps).

What it shows
-------------

.. code-block:: text

   mean   earliest latest sinks driver
   378.3  378.3    378.4   3    clksplit_8_mrg_clk BUFx24_ASAP7_75t_L
   397.1  396.9    397.3   9    clkbuf_3_6__f_u_landing2.landed_clk_clone_1 BUFx12f_ASAP7_75t_L
   397.9  393.5    402.3   2    clkbuf_leaf_12_mrg_clk_root_regs BUFx24_ASAP7_75t_L
   ...
   442.7  442.6    442.7   8    clkbuf_2_1__f_u_assembler.g_lane\[1\].lane_clk BUFx12f_ASAP7_75t_L
   443.1  440.4    445.2   17   clkbuf_2_2__f_u_landing2.g_entry\[2\].entry_clk BUFx12f_ASAP7_75t_L
   456.6  456.6    456.6   1    clkfar_1 BUFx4_ASAP7_75t_L

- 321 drivers (271 BUFx12f, 21 BUFx24, 17 BUFx8, 9 BUFx16f, 2 BUFx10, 1 BUFx4). The
  registers of one driver lie within 13.8 ps of each other, most within a few ps: the
  spread is between drivers.
- The early end is three assembler registers (``reset_high[3]``, ``wrap_high[3]``,
  ``wrap_high[4]``) on a split buffer of the leaf balance (``clksplit_8``, a BUFx24 with
  three registers). The leaf balance's last pass estimated every register at 400.6 ps
  or later, so this net reads at least 22 ps earlier on the extracted wires than on the
  estimate.
- The late end is ``u_landing0.landed_valid_reg`` behind its own far-sink buffer.
- Without these two drivers the spread is 51.7 ps (393.5 to 445.2 ps); 148 registers
  lie below 408 ps and 59 above 438 ps.

What it means for a fix
-----------------------

A threshold-voltage swap keeps the routed wires but moves a clock buffer by a few
picoseconds, which cannot bring 22 ps or more. The spread needs the tree's own
balance to be judged on wires closer to the routed ones, with steps finer than one
buffer (about 17 ps at SS), and the split buffers to carry a leaf's delay. Not done in
this session.
