Flat shift hold on release-4, by path class and clock arrival
==============================================================

``check-flat-timing`` on release-4 failed the shift mode: hold -30.9 ps at SS and
-19.0 ps at FF. This record lists every failing endpoint and the scan clock's arrival
at each group of registers. It changed nothing in the flow.

How it was read
---------------

The check's own OpenSTA session (``scripts/timing_session.tcl``, shift constraints,
sign-off's extracted parasitics at each corner, both levels' netlists flat) was run
again in a scratch folder, with a report of every endpoint under zero slack and the
clock arrival of every register (the mean of its early and late arrival). Each
partition register was given its functional clock from the functional session's
arrival file.

Failing endpoints
-----------------

.. code-block:: text

   corner  endpoints  worst (ps)  from -> to
   SS      18         -30.9       phyN_ca -> u_partN/u_capture.cap_ca
   SS      3          -13.4       phyN_dq_valid -> u_partN/u_capture.cap_dq_valid
   SS      4          -7.8        u_cfg.g_partition[N].latency -> u_partN/u_cfg_shadow.staged
   FF      34         -19.0       phyN_ca -> u_partN/u_capture.cap_ca
   FF      3          -13.1       phyN_dq_valid -> u_partN/u_capture.cap_dq_valid
   FF      89         -10.1       phyN_dq -> u_partN/u_capture.cap_dq
   FF      13         -4.8        u_cfg.g_partition[N].latency -> u_partN/u_cfg_shadow.staged
   FF      11         -2.5        u_partN stream registers -> u_landing0.landed_data

Scan clock arrival by group (ps)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean at SS
     - Mean at FF
   * - partition, ch_clk tree
     - 30,484
     - 867.3
     - 520.3
   * - partition, mrg_clk tree
     - 1,268
     - 910.8
     - 527.1
   * - partition, capture registers
     - 1,072
     - 862.4
     - 519.5
   * - top, mrg_clk tree
     - 3,111
     - 796.3
     - 523.0
   * - top, host_clk tree
     - 1,448
     - 775.4
     - 484.8
   * - all registers
     - 36,311
     - 859.0
     - 519.3

What it shows
-------------

- At FF the partitions' registers and the top's ``mrg_clk`` registers arrive together
  (520 and 523 ps). At SS the partitions arrive 71 ps after the top's ``mrg_clk``
  registers and 92 ps after its ``host_clk`` registers. The partitions' scan clock
  passes the top's delay line of BUFx2 cells, which slows more from FF to SS than the
  top's own scan path with its long wires and SLVT buffers, so a delay line aimed at
  SS cannot hold both corners.
- Every PHY input counts its minimum delay from one register, the one nearest the mean
  scan clock of the whole die (early arrival 796.4 ps at SS, 484.2 ps at FF). The
  capture registers hang from another branch of the tree, so 5% derating applies to
  both clock paths in full: at FF the capture register ``cap_ca[11]`` reads 560.6 ps
  late against a mean near 535 ps. About two thirds of the FF gap is derating on
  paths that share only the port, and one third is skew.
- The ``u_cfg`` paths run from the top's ``host_clk`` tree, the earliest group at both
  corners, into the partitions' ``ch_clk`` tree; the stream paths run from the
  partitions into the top's latest registers at FF.

What a fix needs
----------------

A scan clock whose partition branches are built like the top's own branch (the same
cells and similar wire), so that the two track across corners, and then hold buffers
for the residue on the top's nets. The 126 PHY inputs that fail at FF need up to 20 ps
each, and 21 of them up to 31 ps at SS. Two BUFx2 cells on each would add about
18 um2 (0.4 points of the top's hold-buffer share, 7.02% of its 8% in release-4) and
delay the same inputs in the functional mode, whose budget was not read here. The
top's own stages do not see these paths, since the partitions' functional views carry
no scan clock arcs. Neither change was made in this session.
