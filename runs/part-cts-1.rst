Partition clock tree: clock root and clock gates
================================================

The first clock trees of ``sienna_part`` were built on the placed database of the
flow at a2f6f1d, with the clock tree stage that commit fb46f57 adds, in four runs
whose scripts changed between them. Each figure below is the mean ``ch_clk`` arrival
at the registers at the slow corner, on placement estimates, as ``schedule_report``
prints it.

The first run reached the registers at 507 ps, against the 350 ps that the plan allows
inside a partition. The expanded clock path showed where the time went:

.. code-block:: text

     1   15.5   28.1   24.6   35.6 ^ wire6696/Y (BUFx6f_ASAP7_75t_SL)
     1   13.6   27.8   47.5   83.0 ^ wire6695/Y (BUFx6f_ASAP7_75t_SL)
     1   18.1  133.0   69.1  152.2 v _71988_/Y (NAND2x1_ASAP7_75t_SL)
     2    6.5  120.6  103.1  255.3 ^ _71989_/Y (NAND2x1_ASAP7_75t_SL)
     1    2.4   13.3   33.4  288.7 ^ delaybuf_30_ch_clk/Y (BUFx12f_ASAP7_75t_L)

Placement had left the two NAND gates of the test clock mux in the middle of the
core, 75 um from the ``ch_clk`` pin and apart from each other. They then drove long
wires at 120 to 133 ps of slew, and 255 ps were spent before the tree began. Below
that, the tree builder delayed the ungated registers by six delay buffers, to match
the branches behind the clock gates.

Three changes followed, each judged on the next run:

* The mux gates are moved next to their port and sized to x2 before the tree is built
  (``flow/scripts/clock_root.tcl``). The tree builder then moved the root's driver
  back to the middle of the sinks, so the gates are now fixed in place, and a BUFx12f
  beside them drives the trunk.
* The two 512-bit clock gates of the delta coder (562 and 512 registers) and three
  smaller ones are cloned into one gate for each cluster of 64 registers by place
  (``flow/scripts/clock_gates.tcl``). Their own trees were three levels deeper than
  the rest.
* The scheduled macro clock pins get a BUFx12f each instead of one BUFx4 for a pair.
  The macros' clock pins load 25 fF each, and the shared BUFx4 spent 73 to 106 ps.

=========================================  ==============  ============
Run                                        Mean (ps, SS)   Setup (ps)
=========================================  ==============  ============
mux where placement left it                507.1           +5.5
mux at its port, root driver moved back    387.8           +4.3
mux fixed at its port with a root buffer   404.7           +2.0
and clock gates cloned (tracker change in) 361.4           +2.6
=========================================  ==============  ============

The root buffer alone made the mean later, because the trunk now starts at the pin
in the south-west corner. Cloning the gates took 43 ps back. The remaining excess is
the chain of six delay buffers (120 ps) that the tree builder still puts ahead of the
ungated registers. A run with ``-delay_buffer_derate 0.5`` gave the same tree and
the same arrivals, so the option was dropped again.

The schedule reached -89.3 ps (plan -100) for the last-value macros and -49.3 ps
(plan -60) for the stream FIFO's write clocks at the slow corner, both within the
plan's 20 ps, with one FIFO pin at -32.9 ps. Hold after repair was +8.1 ps at the
clock tree stage, against the 10 ps margin that the stage repairs to. These figures
are on placement estimates and on the typical-only SRAM models, so they are estimates
until the extracted run.
