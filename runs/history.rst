Status and results history
==========================

This page keeps what the README said about the runs before top-route-11 and the long
form of its open items. The README holds the latest figure of every target, and each
run has its own record beside this page.

Status at top-route-11
----------------------

The partition is signed off. Run part-route-11 (commit 962744d) ends SIGNOFF PASS with
28 checks, among them setup and hold in both modes at SS, TT and FF, routing, DRC, LVS,
the RTL comparison, gate-level simulation, coverage, mutants, IR and the die-area goal
of the frozen outline. The partition's flow at the commits after it rebuilds the same
database, netlist, DEF and SPEF by content (its shift passes and the new buffer ECO
stage ran again), but writes a GDS with a new time stamp.

The top is not signed off. Its latest run, top-route-11 (b3ba148, on part-route-11),
adds a leaf limit at the clock tree, a trunk for the partitions' scan clock, the test
muxes' scan-side gates at their ports and a buffer-and-reroute ECO stage (see the
records top-route-11 and top-eco-route-1). It ends SIGNOFF FAIL for these reasons:

- The ECO stage wrote its database after extraction and lost the router's patches, so
  routing, DRC and LVS fail. This is fixed in 71f6815 and has not been run again.
- The partition's GDS carries a new time stamp, which fails the ``levels`` check.
- The clock-pin slew at TT is 74.2 ps against 60 on a leaf of ten registers over 76 um.
  The span limit of 71f6815 is not yet routed.
- The PHY budgets' sdc row reads as a 'tool:' row.

The project's flat timing passes the functional mode and misses the shift mode
(-26.4 ps at SS, -33.3 ps at FF). The latest clean-checkout ``make signoff``, release-4
(c9731a2), predates this flow. Every miss stands in ``signoff/pending`` with its figure
or in the run records.

Earlier figures of the results table
------------------------------------

The README's table gives the latest figure of each target. These are the figures that
it gave beside them, from the earlier runs named.

.. list-table::
   :header-rows: 1

   * - Target
     - Earlier figure
     - Run
   * - Setup, partition
     - +33.4 ps at SS
     - part-route-10
   * - Hold, partition
     - +1.4 ps before the eight hold swaps in the ECO
     - part-route-11
   * - Setup, top
     - +40.7 ps at SS on extracted wires (its TT, FF and shift-mode figures stay in the
       README)
     - top-route-10
   * - Hold, top
     - shift -9.3 ps at SS after the swaps, before the 54 shift hold buffers of the
       buffer ECO stage
     - top-route-11
   * - Hold, top
     - +29.0 ps at SS and +4.7 ps at FF in both modes
     - top-route-10
   * - ``mrg_clk`` skew across both levels
     - 78.5 ps at SS and 68.4 ps at FF
     - top-route-10
   * - Hold-buffer area, top
     - 6.35%
     - top-route-10
   * - Hold-buffer area, top
     - 8.87% in a pass that repaired shift hold both in the block scan stage and on the
       global routes
     - an earlier pass in the top-route-11 record
   * - Partition utilization
     - 56.40%
     - part-route-10
   * - Routing, DRC, LVS at the top
     - pass
     - top-route-10
   * - Clock-pin slew, top
     - 68.4 ps at TT (72.5 ps at SS, 68.1 ps at FF) on leaves of 19 registers, which the
       12-register limit now splits
     - top-route-10
   * - Flat shift hold
     - -29.1 ps at SS and -17.8 ps at FF, and -4.4 ps and -7.4 ps with the PHY inputs
       counted from their capture registers' mean
     - top-route-10 with part-route-10

Cell counts at synthesis
------------------------

The first synthesis with 64 tracked banks gave about 41,500 cells per partition. With
``BANKS`` at 32, the nearest setting to the plan's 26,000, the partition still had
41,312 cells (38,273 without buffers and ties), so it stayed over the plan.

Open items in detail
--------------------

No release run has been made at the current flow. release-4 (c9731a2) is the latest
clean-checkout ``make signoff``, and the figures of this flow come from the development
runs part-route-11 and top-route-11.

The sign-off command's sdc check reads the top's PHY budgets against the ``ch_clk``
port, since the top has no ``ch_clk`` register of its own. The budgets carry the
partition's mean insertion as the plan asks. The pending row starts with 'tool:'
(signoff 1.6d, the same reading in top-route-11), and flat timing
(``check-flat-timing``) times these inputs from the partitions' registers instead.

The top's clock-pin slew at TT was 74.2 ps against 60 in top-route-11, on a leaf of ten
registers over 76 um. Leaves are routed as signal nets on M2 and M3, where the clock
tree's estimate misses the wire's share of the slew. The top now splits leaves above 12
registers or a 40 um span, and the span limit has not been routed yet.

Flat timing in the shift mode read -26.4 ps at SS and -33.3 ps at FF in top-route-11.
The PHY inputs and the stream paths now pass. The top's ``host_clk`` registers take
``scan_clk`` through 320 um of wire while its ``mrg_clk`` side is balanced to them with
cells, so configuration paths into the partitions fail at FF. The fabric port's output
budgets count from the die's mean register, which in flat timing is now a partition
register.

The buffer ECO stage (``8_4_eco_route``, ``7_4_eco_route``) routed 54 shift hold
buffers on top-route-11 to zero router markers, but wrote its database after
extraction, so sign-off's routing, DRC and LVS failed on missing patches. This is fixed
in 71f6815 and not yet run again.

``flow/scripts/gds.sh`` wrote a time stamp into the GDS, so a partition's final stage
run again gave a GDS that its sign-off had not judged (``levels`` at the top).

release-3's top failed routing and DRC on one M4 spacing marker that its detailed route
left (record top-route-check-1). Later runs have none.

RTL freeze
----------

Commit 13db364 is the last change to ``rtl/``, and it settled the tracker's protocol
decisions. The clock tree and routing runs since then have called for no RTL change.

Release 1.0 before the mends
----------------------------

Release 1.0 was to be made in two halves with ``build/`` kept. Its partition half,
release-5, ran on a fresh clone of d415714, rebuilt the partition equal by content to
part-route-11 with its GDS written with zero dates, and ended SIGNOFF PASS. The top half
waited for a top run that passed routing, DRC, LVS, levels and slack; top-route-12
(d6f3df8) passed those, but its final netlist failed equivalence and gate-level
simulation on three write clocks hung behind clock gates. The mends of the RTL that
followed (from 8b4a19b) make release-5's partition half stale.
