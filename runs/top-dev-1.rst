Top level on early partition views: band congestion
===================================================

To try the top's clock tree and routing stages before the partition was routed, the
top was built in a separate folder on views of a partition database taken after its
clock tree (commit 82fb3cc, ``TOP_BLOCK_DB`` pointed at that database). These views
have blanket obstructions on M1 to M6 and the partition's clock insertion of that
stage, so none of the figures stands for the final top.

With the 50 um band that the plan gives, global routing did not converge: it ran 50
extra iterations, then another series with the clock nets' non-default rules dropped,

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: mrg_clk_root_regs

and was stopped after 40 minutes. The band holds 20,766 cells against the 13,000 that
the plan expected, with the 512-bit buses from the assembler to the eight output FIFO
macros and from them to the fabric port running along it. The band was raised to
70 um (commit 82fb3cc), which adds 10,200 um2 to the die. Global routing then finished
in 208 s with no overflow:

.. code-block:: text

   M2             1018957        165292           16.22%             0 /  0 /  0
   M4              984826        154850           15.72%             0 /  0 /  0
   M6              637686        102520           16.08%             0 /  0 /  0

Setup was -75.5 ps after placement and -52.7 ps at global route before repair, hold
+3.1 ps. The clock tree stage hung each partition's ``mrg_clk`` pin at -207 to -214 ps
from the top's register mean (plan -213 ps, from the views' 223 ps of insertion), but
the west partition only at -137 ps. Detailed routing of this top was stopped in its
first pass, to free its cores for the partition.
