Top level routed on the partition's views: second pass
======================================================

The top was rebuilt from synthesis on the views written from the partition's final
database of run part-route-3, on four cores. The views give the same mean insertion as
in top-route-1 (``ch_clk`` 364.1 ps, ``mrg_clk`` 220.1 ps at the slow corner). Four
changes were made on the way, each committed with its figures.

Global-route repair
-------------------

In top-route-1 the repair inside ``global_route -start_incremental`` stopped at its
first move:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (393, 289) usage=65535 limit=3400

The usage of 65,535 is an edge's counter driven below zero by the incremental reroute,
not a demand: the first route had no overflow. On the top-route-1 clock-tree database the
failure came back at the first move with every non-default rule taken off the clock
nets, so the rules are not the cause. With the repair outside an incremental session and the whole design
routed again after it, the repair ran through. The top now does that
(``TOP_REPAIR_REROUTE := full``), and the partition keeps its incremental reroute.

Scan outputs
------------

The worst path of top-route-1 was the functional bound on ``scan_out[3]``, which starts
746 ps into the partition's view at ``u_part0/scan_out[3]``. The port sat at the east
end of the north edge, so the top added about 400 um of wire (390 ps) and the path read
-138.2 ps. The bound stands, because it is the plan's one-cycle bound and the limits
allow no longer maximum delay. Each partition's eight scan ports are now placed on the
north edge above its scan pins, or just clear of the record ports where those hold the
edge. The worst scan output after the clock tree is then +153.3 ps (``scan_out[7]``
from ``u_part1``).

Test inputs and the shift mode
------------------------------

``scan_mode``, ``scan_clk`` and ``scan_in`` are freed with ``scan_en`` after the
constraint check, as in the partition's flow, and a stage ``5_2_shift`` repairs hold on
the shift constraints. Nearly every register of the top is behind a clock gate, and
OpenSTA passes no clock through a gate whose ``SE`` is held at 1, so with ``scan_en``
under case analysis the stage saw 8,117 unconstrained endpoints. The top's stage frees
``scan_en`` after its check and keeps only the loop, generated-clock and multiple-clock
checks, because the partitions' views carry no ``scan_clk`` arc. It found 138 hold
misses (worst -371.9 ps, reset ports into their synchronizers against the host tree's
1.12 ns latency on ``scan_clk``) and inserted 1,456 buffers.

The shift mode times every register on the one ``scan_clk``, so a crossing between the
``mrg_clk`` and ``host_clk`` trees becomes a same-clock path with the trees' skew, and
with ``scan_en`` free the stage also repairs the data inputs of scan flops. It put 31
buffers on bit 5 of the output FIFO's write pointer into its ``host_clk`` synchronizer.
Functional setup at the start of the global route read -702.7 ps
(``u_cfg.hold[0]_reg``), where it was +5.6 ps after the tree. The repair removed 175
buffers, and the write pointer's 1 ns bound still read -7.0 ps after it. The shift
mode's hold after the removal was not measured.

Figures by stage
----------------

Slack is at the slow corner for setup and at either corner for hold, on the flow's own
estimate: ideal clocks at placement, placement parasitics after the tree, global-route
parasitics at global route. Hold-buffer area is from ``scripts/hold_area.py``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Other
   * - 4_3_place_dp
     - 125 + 2 + 17 + 11
     - +4.8 (``mrg_clk``), +425.7 (bounds)
     - 0
     -
     -
   * - 5_cts
     - 732
     - +5.6
     - 0
     - +4.8
     - hold buffers 146.0 um2, 3.89%
   * - 5_2_shift
     - 45
     -
     -
     - -371.9 to +10.0 (shift)
     - hold buffers 252.2 um2, 6.53%
   * - 6_1_groute
     - 222
     - -702.7 before repair, -25.0 after
     - -132.5
     - +0.8 before repair, -5.2 after
     - overflow 0 before and after repair

Earlier stages took 32 s (synthesis), 7 s (floorplan), 89 s (power grid) and 1 s (scan
insertion), and the four views 4 to 65 s each.

The worst setup path after global route is the merger's
``u_landing3.landed_data[7]_reg`` to ``u_merger.bounded[10]_reg`` (-25.0 ps): the
scan flop drives 15.3 fF with a 201 ps slew, because every scan flop is kept at
``SDFHx1`` (``SDF*`` is barred from mapping and stays barred in repair).

Detailed routing
----------------

Uncapped, the router took 24 minutes for pass 0, 31 for pass 1 and 22 for pass 2:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Wire length (um)
   * - 0
     - 11,601
     - 345,157
   * - 1
     - 2,193
     - 344,439
   * - 2
     - 1,900
     - 344,394

Pass 2 took off 13%, and 241 of the markers after it are M1 spacing (255 after pass 1).
Those markers are 1 nm tall, at two fixed heights in their rows, between pins of
neighbouring cells, and signals start on M2, so routing cannot remove them and placement
has to. At over 20 minutes a pass the route could not reach zero in the time of this
pass, so it was stopped in pass 3.

GDS from the capped route
-------------------------

For a database to extract, the route was run again with ``TOP_DROUTE_END_ITER=1`` and
``TOP_ECO_REPAIR=0`` on make's command line (the committed flow stays uncapped and
repairs). It took 3,559 s and left 2,193 markers, as before. The ECO stage then only
extracted and reported (45 s), and the final stage placed filler and merged the GDS
(94 s). The extracted figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Extracted, after pass 1
   * - setup WNS, SS
     - -38.9 ps (``mrg_clk``, ``u_assembler.position[8]_reg`` to a lane clock gate's enable)
   * - setup TNS, SS
     - -498.0 ps
   * - bounds (scan outputs, crossings)
     - +15.3 ps (write pointer into its synchronizer)
   * - ``host_clk`` setup
     - +44.3 ps
   * - hold WNS
     - -1.7 ps at FF (``u_merger.below[8]_reg`` to ``u_merger.order[21]_reg``), +6.2 ps at SS

The worst setup paths end on the clock gates' enables, whose clock arrives about
120 ps before the registers' (299.9 ps against 418.1 ps at the launch), and run through
BUFx2 repair buffers with 27.7 fF and 227 ps of slew.

Sign-off's slack check
----------------------

``signoff run signoff/sienna_top.toml --only slack`` on the final database (87 s, its
own extraction, the partition by its views) passed 40 of 45 items and agreed with the
ECO stage on functional setup:

.. code-block:: text

   fail setup/func/SS: -0.038949 ns (at least 0), u_assembler.position[8]_reg/QN to u_assembler.g_lane[0].u_gate.u_icg_clone_1/ENA; 28 of 10849 endpoints miss, by 0.498 ns in all
   fail hold/func/FF: -0.001683 ns (at least 0), u_merger.below[8]_reg/QN to u_merger.order[21]_reg/SI; 2 of 10365 endpoints miss, by 0.002951 ns in all
   fail hold/shift/SS: -0.026178 ns (at least 0), cfg_data[62] to u_cfg.packet_target[1]_reg/D; 3 of 9746 endpoints miss, by 0.05848 ns in all
   fail hold/shift/TT: -0.046999 ns (at least 0), cfg_data[62] to u_cfg.packet_target[1]_reg/D; 4 of 9746 endpoints miss, by 0.1369 ns in all
   fail hold/shift/FF: -0.058966 ns (at least 0), cfg_data[62] to u_cfg.packet_target[1]_reg/D; 8 of 9746 endpoints miss, by 0.2343 ns in all

The shift-mode misses are on the configuration inputs, where the global route's setup
repair took back the shift stage's buffers. Shift-mode removal and output hold, and
every other item, pass.

What was not run
----------------

The ECO's repair, since its reroute would have run on a database with 2,193 markers.
Sign-off was not run whole, and no check but slack was run on this database. The top's
own clock, SLVT and IR checks and flat timing were not run.
