Partition second full pass: clean route and sign-off run
========================================================

The partition was rebuilt from synthesis at commits d9821aa to fd0a294 and signed off
whole (``signoff run --record`` on eight cores, 16 minutes). Five changes went in
after part-route-3:

* Synthesis maps arrays to registers word by word (``memory -nowiden``), so the burst
  tag queue keeps its RTL names. ``signoff --only rtl`` on the new synthesis netlist
  passed 7 of 7 before the run started.
* The M5 and M6 straps repeat every 10.8 um instead of 5.4 um.
* ``scan_mode``, ``scan_clk`` and ``scan_in`` are freed with ``scan_en`` after the
  constraint check, so that the port buffers and repair reach them.
* A stage ``6_2_shift`` repairs hold under the shift constraints, with SEQ libraries
  whose clock-gate arc carries no enable condition.
* Detailed routing runs to the router's own end, and the ECO extracts in a stage of
  its own.

The shift stage first stopped at its constraint check, with 5,747 endpoints behind
clock gates left unclocked while ``scan_en`` held SE at 1. With the edited SEQ
libraries it found:

.. code-block:: text

   worst slack min -315.2
   [INFO RSZ-0046] Found 479 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3309 hold buffers.
   worst slack min 9.9

Global routing had no overflow (28.6% of the resources used), and the detailed router
converged in seven passes:

.. code-block:: text

   pass       0       1      2    3   4   5   6
   markers 15,905   2,100  1,558  83   5   5   0

The ECO found -59.2 ps of setup on the extracted wires. Its first reroute ran over old
wires (722,430 markers at a third of its first pass), because OpenRCX had reordered
the database's wires in the same session. With extraction moved to ``8_1_extract``
and the untouched nets' guides removed, a reroute of the 18 touched nets still ran
the router's full passes over the partition (615 markers at 60% of its first pass,
about 16 minutes a pass), so this pass reports the slack and leaves the repair off.

Sign-off's verdict was ``SIGNOFF FAIL`` with 22 checks passing. Routing (0
violations, 0 shorts, 0 opens), DRC (0 judged markers), LVS and ``rtl`` now pass;
their earlier pending rows were the only items left failing, and they were removed.
The misses that remain:

.. code-block:: text

   fail setup/func/SS: -0.059192 ns (at least 0), u_packer.tail[1]_reg/QN to
        u_packer.g_column[7].g_row[1].stored[12]_reg/D; 38 of 16589 endpoints miss
   fail slew/func/SS: 30 pins over; worst _49031_/A1 0.3551 ns (at most 0.32)
   fail slew/func/FF: 44 pins over; worst _46799_/A 0.3425 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0]

The setup miss is a path in the packer's slot storage that fans out through two
BUFx10 nets of 59 and 75 loads (191 ps on the second) and meets 85 ps of clock skew
between the ungated ``u_packer.tail`` register and a gated slot column. The slew
misses are long nets that the router lengthened past the global-route estimate, and
need the ECO's ``repair_design``. The two bare scan ports come from chain stitching,
which runs after ``buffer_ports``.

The shift repair's buffers sit on the stream outputs too: the shift constraints
count them against the mean arrival of all sinks on ``scan_clk``, and in shift the
``ch_clk`` sinks come about 300 ps after the ``mrg_clk`` ones, because the
``ch_clk`` test mux is at the far edge from the ``scan_clk`` port. The stream
outputs kept +9.1 ps of functional setup (+332.7 ps in part-route-3).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - part-route-3
     - part-route-4
   * - Router markers at the end
     - 2,528 (capped after pass 1)
     - 0 (pass 6)
   * - Setup, func
     - -17.2 ps, 8 endpoints
     - -59.2 ps, 38 endpoints
   * - Hold, func, SS / FF
     - +9.3 / -9.7 ps
     - +22.8 / +5.6 ps
   * - Hold, shift, SS / FF
     - -232.3 / -154.1 ps
     - +22.8 / +5.6 ps
   * - Slew misses, func
     - 63 (worst 0.711 ns)
     - 30 (worst 0.355 ns)
   * - LVS shorts
     - 105
     - 0
   * - ``rtl`` registers that differ
     - 314
     - 0
   * - Static IR drop, VDD
     - 0.59%
     - 1.29%
   * - Power (typical-only SRAM models, an estimate)
     - 45.2 mW
     - 45.3 mW
   * - Placed cells, cell area
     - 50,292, 6,889.6 um2
     - 54,339, 7,182.5 um2
   * - Utilization (project check)
     - 56.22%
     - 57.42%
   * - Hold buffers (project check)
     - 4.79%
     - 7.93% (7,816 buffers)
   * - Latest ``ch_clk`` sink, extracted (project check)
     - 380.4 ps
     - 342.4 ps
   * - Unscheduled skew, ``ch_clk`` / ``mrg_clk``
     - 90.9 / 42.5 ps
     - 73.2 / 47.5 ps

Next: balance the two trees on ``scan_clk`` before the shift repair, take the clock
tree changes of part-cts-2, buffer the scan ports in the stitching stage, and make the
ECO's reroute local before turning its repair on.
