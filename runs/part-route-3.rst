Partition first full pass: sign-off run
=======================================

The partition was taken to GDS at commit 484357e: detailed routing capped after its
pass 1, the ECO stage reporting only, filler and the GDS merge. ``signoff run`` was
then run whole on it (``make signoff-part``; 17 minutes on eight cores).

The ECO stage's own extraction read -17.2 ps of setup and -9.7 ps of hold. Its first
try at a repair touched 221 nets, whose reroute on a database with 2,528 markers
reported thousands of broken nets and crashed:

.. code-block:: text

   Error: checkConnectivity break, net strm_valid
   /bin/bash: line 1: 12003 Segmentation fault      env INPUT=7_2_droute OUTPUT=8_eco ...

so this pass keeps the ECO to its report (``PART_ECO_REPAIR := 0``).

Sign-off's verdict was ``SIGNOFF FAIL``, with 22 checks passing: placement, size,
structure, grid, design, parasitics, equiv, corners, crossings, macros, constrained,
exceptions, clocks, sdc, power, bench, coverage, ir, gatesim, mutants, goals and lock.
These failed:

.. code-block:: text

   FAIL  slack        33 of 45 items passed
           fail setup/func/SS: -0.017237 ns (at least 0), u_packer.head[5]_reg/QN to u_packer.wr_data[55]_reg/D; 8 of 16594 endpoints miss
           fail hold/func/FF: -0.009719 ns (at least 0), u_delta.drec_words[43]_reg/QN to u_delta.drec_words[331]_reg/SI; 26 of 16536 endpoints miss
           fail hold/shift/SS: -0.23226 ns (at least 0), u_flush_ctl.request_cause[1]_reg/QN to u_flush_ctl.u_cause_sync.stage1[1]_reg/D; 127 of 16596 endpoints miss
           fail output_hold/shift/SS: -0.12487 ns (at least 0), u_strm_fifo.strm_data[6]_reg/QN to strm_data[6]; 131 of 135 endpoints miss
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 63 pins over; worst _66070_/A1 0.7112 ns (at most 0.32)
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_clk, scan_in[0], ...
   FAIL  lvs          fail shorts: 105 shorts
   FAIL  routing      4 of 29 items passed (Corner_Spacing/M3: 3578, Lef58EolKeepOut/M2: 1059, ...)
   FAIL  drc          2 of 10 items passed (V1.M2.EN.2: 11096, M3.S.6: 885, ...)
   FAIL  rtl          fail registers: 314 of 7756 registers' next states differ from the RTL: u_burst.tags[1][0], ...

Diagnosis and next fixes:

* Routing, DRC and LVS follow from the capped detailed route; the 105 shorts and most
  spacing markers are its unfinished work. The power grid's pitch comes first.
* Shift-mode hold: the flow repairs hold in the functional mode only, so the scan
  paths into synchronizers and the shift-mode output budgets are unrepaired. The flow
  needs the shift mode's constraints as a second scene for hold repair.
* Functional setup (-17.2 ps, 8 endpoints) and hold (-9.7 ps at FF) are for the ECO
  once it can reroute on a clean database.
* The slew misses and the unbuffered test inputs are in the scan path (the 19-deep
  scan_en chains and test inputs that ``buffer_ports`` skips under case analysis).
* ``rtl`` differs on 314 registers of the burst tag queue while ``equiv`` (final
  against synthesis) and ``gatesim`` (the bench on both netlists) pass, so synthesis and
  the RTL differ in states that the bench does not reach. This needs its points list
  (``rtl/points.txt`` of the run) read before the RTL can be called correct.

Figures of the run (SS unless named): setup -17.2 ps, hold +9.3 ps at SS and -9.7 ps at
FF in the functional mode; mean clock arrival 327.9 ps for ``ch_clk`` and 218.5 ps for
``mrg_clk``; clock slew 34.3 ps at typical; power 45.2 mW with 34.7 mW in the macros
(typical-only models, so an estimate); static IR drop 0.59% (4.1 mV); 50,292 placed
cells, 6,889.6 um2 of cells, 58.1 um2 of taps and 3,674.0 um2 of macros on a core of
120.64 x 156.60 um, 56.2% utilization; wire length 351,320 um. A core of
120.88 x 156.91 um at the same aspect gives exactly 56%.
