Partition placement: synthesis script
=====================================

The first placement of ``sienna_part`` on the full RTL used the ABC speed script
from the installed flow. It placed with ``ch_clk`` at -177.5 ps at the slow corner.
The worst path ran from ``ts_gray`` through the Gray-to-binary conversion of the
timestamp, which the speed script had mapped to an AND-OR chain 26 cells deep instead
of a tree of XOR gates.

Synthesis was switched to the area script, which keeps the XOR tree shallow. The
next placement (commit 5e1a41e, ``make ci-flow``) met setup in every group:

===========================  ===========  ===========
Group                        Before (ps)  After (ps)
===========================  ===========  ===========
``ch_clk`` WNS               -177.5       +90.1
``mrg_clk`` WNS              not kept     +346.2
bounded crossings            not kept     +555.9
===========================  ===========  ===========

The worst ``ch_clk`` path after the change is inside the packer, from
``u_packer.place_data_reg`` to a slot-queue register, 14 cells deep with one buffer.
Macro paths keep 433 to 646 ps of setup slack and 25 to 57 ps of hold slack at the
macro inputs, on the typical-only macro models, so these two figures are estimates.

Other figures of the run: 39,603 synthesized cells (36,703 without buffers and
ties), 7,552 scan flops and 120 synchronizer flops left plain, 5,734.7 um2 of placed
cells, 3,674.0 um2 of macros and 56.2 um2 of taps on a core of 117.18 x 152.28 um,
53.0% placed utilization and 56.3% projected with 10% growth for the clock tree and
hold buffers, SLVT 4.8% of cells. Nothing was routed, and clocks are ideal.
