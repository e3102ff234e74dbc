Scheduled clock pins behind their own heads
============================================

The hang of a scheduled clock pin (``schedule_attach`` in ``flow/scripts/schedule.tcl``)
ranked the input and output nets of every tree buffer of the clock, including the trees
that the clock tree stage builds behind clock gates. Only the top's second hang
compared the head of the chosen net, so a first hang at either level could still put a
macro's clock pin behind a clock gate. In top-route-12 the second hang put three output
FIFO write clocks behind a landing register's gate before that guard existed, and
sign-off's equivalence and gate-level simulation failed on their ``wclk`` pins.

From db844d2 the head of each scheduled pin's net is noted when the pin is detached
(the first cell above it that is not a buffer or an inverter). Both hangs skip every
net behind another head, and ``schedule_check_heads`` fails the clock tree stage after
the tree is legalized and again at its end if any scheduled pin is clocked behind
another head than in the netlist.

Run
---

The partition was built from synthesis through its clock tree stage at db844d2 (the
RTL of 108c53a) in a scratch build, on eight threads. The stage took 958 s and printed
at both points:

.. code-block:: text

   schedule: 4 scheduled clock pins behind their own heads

The four pins all lie behind the partition's ``ch_clk`` test mux (``_79009_`` in that
netlist), and the hangs chose the same kind of nets as before (achieved -90.5 and
-110.9 ps for the last-value macros against -100, -48.3 and -57.3 ps for the stream
FIFO's write clocks against -60, at SS on the placement estimate).

The check was then seen to fail on a bad input. A scratch script read the heads off
the placed database, loaded the clock tree database, passed the check, moved the buffer
of one stream FIFO write clock onto the gated clock of the delta coder, and ran the
check again:

.. code-block:: text

   schedule: 4 scheduled clock pins behind their own heads
   moving schedule_stream_fifo_write_0_buffer from delaynet_2_ch_clk to u_delta.coded_clk
   check failed as it should: schedule: u_strm_fifo.u_store_high.u_rf/wclk is clocked
   behind u_delta.u_coded_gate.u_icg, and the netlist clocks it behind _79009_

Not run: the top's clock tree stage with this change, which needs the partition's
views of the mended RTL. Sign-off's ``equiv`` and ``gatesim`` at the top cover it on
the next top run.
