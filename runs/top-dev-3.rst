Top development run: where the top's own mrg_clk spread comes from
===================================================================

The top's own unscheduled ``mrg_clk`` sinks spread 81.7 ps at SS in top-route-6
(limit 30 ps). This run took the top's flow at 4928790 to the extracted wires in a
folder of its own (``TOP_BUILD=build/top_dev``), on views written from the partition's
clock tree database on placement estimates (``TOP_BLOCK_DB=build/sienna_part/6_cts.odb``,
``TOP_BLOCK_SPEF`` empty), on six pinned threads. It was run to read the tree, not to
be signed off, so it stopped after the ECO stage.

Arrivals of the 3,103 sinks at SS, on the clock tree stage's placement estimate and on
the extracted wires after detailed routing, read in a scratch session that lists each
register's clock arrival and leaf driver:

.. code-block:: text

                         min     p1      p5      p50     p95     p99     max   (ps)
   clock tree, estimate  459.4   461.7   464.6   473.3   507.1   512.2   564.0
   routed, extracted     398.8   433.1   435.1   446.9   474.3   478.3   525.3

The routed arrivals came 13 to 63 ps earlier than the estimate (27 ps at the median).
The extremes are two small groups made by the flow's own clock steps:

* The 11 pins that ``clock_far_sinks`` gave a BUFx4 of their own arrive 487 to 525 ps,
  that buffer's 33 to 40 ps after their leaf.
* The 8 registers on the split leaf ``clksplit_0_mrg_clk`` arrive at 399 ps, 23 ps
  before the next, because the split copy hangs at an earlier point of its parent net.

Without those 19 pins the sinks spread 59 ps (422.3 to 481 ps). The leaf balance at
the clock tree stage took the estimated spread from 61.1 ps (403.6 to 464.7) to 80.2 ps
(405.4 to 485.6) over its eight passes: the late leaves hang from one overloaded branch
(``clkbuf_1_0_0_mrg_clk_root_regs``, 17 loads and 58 fF, whose 267 registers average
502.8 ps against 475.4 ps on the gated tree), where an upsized or split leaf adds load
to that branch and delays its neighbours.

One change was tried on the clock tree database in a scratch session: feeding each far
pin's buffer from its leaf driver's input instead of its output. It moved the 95th
percentile from 507.1 to 531.0 ps on the estimate, since the extra wire loads the same
overloaded branch, so it was not taken into the flow.

The shift pass at global route ended at +0.5 ps after one round (425 hold buffers). On
the extracted wires the ``cfg_data`` inputs pass shift hold (worst shift endpoint +6.9
ps at SS) and six ``rec_data`` outputs miss by up to 2.2 ps at FF, which the new shift
ECO stage is there to repair. Functional setup read +20.8 ps and hold +0.9 ps at the
ECO.

What is left for the spread: balance the ungated register branch against the gated
tree before the leaves are balanced (its delay chain is trimmed only against the
earliest register, not the mean), give far pins their own leaf rather than a buffer
behind it, and hang split copies where their parent's other loads are.
