Design review
=============

The architecture plan was reviewed against the requirements before design work began,
and again after a second reading. Each finding below was shown with a concrete failing
case. The specification carries every fix, and the last column names the bench run or
flow run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two subchannels carry a burst every four cycles with four changed words, stamped
       two cycles apart. With one timestamp per record the merger took one word per
       cycle against two offered, and both stream FIFOs overflowed.
     - High
     - Every FIFO word carries its own stream time, so busy subchannels merge in
       parallel. Time marks set floors in the landing stage and take no merger cycle.
     - ``workload``, ``fabric``
   * - R2
     - After a reset every bank's first burst has 16 changed words, 7 to 10 words
       against 4 write slots, with nothing to queue the excess.
     - High
     - Records in 32-bit slots, three to a word behind a header, behind a 48-slot
       queue with whole-record drops that are counted and reported. The envelope is
       stated per partition and for the block.
     - ``workload``, ``overload``
   * - R3
     - A dropped burst record leaves the host coding later bursts of that bank against
       a burst it never had. A dropped ACT leaves column records without a row.
     - High
     - A dropped data record clears the bank's valid bit and a dropped command record
       its row-reported bit. Flushes clear both for every bank.
     - ``overload``, ``mrg_reset``, ``host_reset``
   * - R4
     - A DIMM in self-refresh stops its ``ch_clk``. The merger waited for it and the
       other subchannels overflowed.
     - High
     - A clock-activity detector per partition. The partition leaves the merge after 8
       ``mrg_clk`` cycles without a toggle once its FIFO is empty.
     - ``clock_stop``
   * - R5
     - MRR bursts took the next RD's tag, WRP pushed a tag with no data, and a burst
       across a ``ch_rst_n`` took the first tag after it.
     - High
     - Tags with due cycles, matched within one cycle. Overdue tags retire as missing,
       untagged bursts are raw, MRR tags are raw, WRP pushes no tag.
     - ``protocol``, ``ch_reset``
   * - R6
     - The tracker timed commands with the synchronized timestamp, which can slip a
       count, and a ``mrg_rst_n`` restarted it under stored times.
     - High
     - A local ``ch_clk`` counter reset only by ``ch_rst_n``. Old times satisfy every
       check after wraps and long idle times.
     - ``protocol``, ``tracker``, ``mrg_reset``
   * - R7
     - A configuration request reached a partition during a one-cycle reset and was
       both abandoned and applied.
     - Medium
     - Registers live at the top. Each partition gets an image with a generation count
       and applies it on a change and after its own reset, with a config record.
     - ``ch_reset``, ``clock_stop``
   * - R8
     - The ``mrg_clk`` skew budget was not split between the levels, and the top's hold
       buffers were estimated at 9.7% against 8%.
     - Medium
     - The limit is the 100 ps spread of every unscheduled ``mrg_clk`` sink across
       both levels on flat extracted latency, with hold checked directly in every mode
       and corner. The 30 ps within the partition, 15 ps to the four pins and 30 ps
       for the top's sinks matched 0 to 20 ps early are an allocation that guides the
       tree design. Early write-clock groups on the FIFO macros.
     - ``check-skew``, ``check-schedule`` and ``check-hold-area`` on the extracted
       runs, and ``check-flat-timing`` for hold. On release-4 (c9731a2) the spread
       across the levels passes (84.7 ps at SS, 73.8 ps at FF, against 100), hold
       buffers pass at both levels (5.27% and 7.02%) and every write-clock group is
       within 20 ps of plan at SS. Of the allocation, the top's own sinks take 83.9 ps
       (30 allocated). Flat hold in the shift mode misses (-30.9 ps at SS)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - An ACT in sample 1 of cycle 100 and a RD in sample 0 of cycle 116 are 31 CK
       apart, inside a tRCD of 32, but whole-cycle times read 16 cycles and raised no
       flag.
     - High
     - Command times are kept in CK, with the sample number as the lowest bit, and
       limits are given in CK.
     - ``protocol``
   * - R10
     - After ``host_rst_n`` a one-word delta waiting in a stream FIFO reached the host,
       which had lost the burst it refers to.
     - High
     - A host flush clears every stage from the slot queue to the output FIFO, and each
       partition starts again with a flush record.
     - ``host_reset``
   * - R11
     - With ``ch_clk`` stopped, an ``mrg_rst_n`` reset left the write pointer at 50
       and 50 old words were sent again, and two configuration packets returned a
       one-bit toggle to its old value.
     - High
     - Flush requests stay pending until acknowledged on ``ch_clk`` and hold the read
       side empty. A watcher on ``mrg_clk`` sees every generation step and keeps a
       request to the ``ch_clk`` side, so any number of packets is applied once the
       clock returns.
     - ``clock_stop``
   * - R12
     - A reset cut a data record after two of its six words, and the host parsed the
       next records from the wrong slot.
     - High
     - Each lane header gives the slot where the first record in it starts. An
       unfinished record is discarded at a flush record or at an unexpected start.
     - ``ch_reset``
   * - R13
     - A 40 us fabric stall let idle subchannels' floors run 40,000 cycles ahead, which
       a 16-bit compare read as earlier.
     - Medium
     - Stream times of 24 bits, correct while held words lie within 8.4 ms of each
       other. The bound is stated for longer stalls.
     - ``stall``
   * - R14
     - Two subchannels at alternating stream times drained a backlog at one word per
       cycle, its arrival rate, so repeated stalls lost records.
     - High
     - The merger sees two words per subchannel and takes every word at or below the
       least bound, up to four a cycle.
     - ``fabric``

Clock distribution review
-------------------------

The clock distribution subsection of the specification was reviewed against the
requirements after the partitions' scan clock was moved from a delay line to a trunk
and the top's leaves were limited to 12 registers (C1 to C9), and again after the top's
whole scan clock was rebuilt as one distribution of one cell and the top's leaf buffers
were moved to their registers (C10 to C21). Findings
without a run are open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk aims the partitions' mean shift arrival at the top's, but hold across
       the edge is set by the two registers of each path, and the two levels share
       only the ``scan_clk`` port, so 5% derating acts on both insertions.
     - High
     - The shift stage on the global routes repairs shift hold across the edge on
       the partitions' shift views, with 20 ps more hold margin at the registers that
       capture a partition output, and the trunk aims the partitions 15 ps after the
       top, since most paths across the edge run into the top's landing registers.
       No scan chain crosses the edge: the top's ports reach the partitions' chains
       through buffers only, so no lockup latch is needed there.
     - ``check-flat-timing`` in the shift mode at SS and FF, top-route-11
   * - C2
     - The claim that the levels' shift clocks move together from SS to FF rested on no
       figure, and the top's own shift path was not like the trunk: it ran 600 um
       through 12 buffers to the ``mrg_clk`` mux.
     - Medium
     - The top's test clock muxes' scan-side gates are placed beside the muxes, and
       one distribution of one cell feeds them and the partitions' pins (C10). The
       stage ``5_1_scan_root`` prints every branch's arrival at SS and FF. Feeding
       the partitions' pins from behind the top's mux was not taken, since it puts a
       second mux on the partitions' functional ``mrg_clk``.
     - top-route-12, ``5_1_scan_root`` log, and the flat arrivals of
       ``check-flat-timing``
   * - C3
     - The trunk's targets need the partition's shift insertion, which a functional
       view does not carry, and the top's mean moves when leaves are split. The
       shift views that the repair across the edge times on read hold 15 to 38 ps
       optimistic against flat timing on top-route-11, because the model drops the
       partition's derates from its checks and keeps only the late arrival at its
       outputs, and the PHY inputs 57 to 85 ps pessimistic, counted from a top
       register.
     - High
     - The partition's mean ``scan_clk`` insertion comes from its routed database
       and shift constraints, one corner a session, within 5.1 ps of flat timing's.
       The same session times every check of the shift view again with the derates
       and moves each output arc to the early arrival. The repair counts each
       partition's PHY inputs from the mean arrival at its registers and keeps 5 ps
       at the registers on a partition output's net. The buffer ECO's shift session
       times on the shift views too. A partition change rebuilds the views and every
       top stage after them.
     - top-shift-views-2 on top-route-11 (ten paths within 3.7 ps at SS and FF, PHY
       inputs 6 to 11 ps pessimistic), and ``check-flat-timing`` in the shift mode on
       top-route-12 (-2.2 ps at FF on configuration paths)
   * - C4
     - Both ``mrg_clk`` trees share only the port, so the full insertion carries
       derating on the paths across the edge at 1 GHz.
     - Medium
     - No change. These paths are timed flat with 5% derating and the extracted
       wires of both levels.
     - ``check-flat-timing`` in the functional mode at SS and FF, top-route-11
   * - C5
     - The partitions' ``mrg_clk`` trunk, taken ahead of the top's mux, runs beside the
       ``scan_clk`` trunk and toggles in shift if ``mrg_clk`` runs.
     - Medium
     - The integration guide asks you to hold the functional clocks low in shift, as
       the shift constraints time them. Coupling between the trunks is not analysed:
       the flow has no signal-integrity analysis.
     - Open (coupling)
   * - C6
     - A plain-gate test clock mux glitches when ``scan_mode`` changes with a clock
       high, and a gated register would not shift unless its gate's test enable is
       held.
     - Medium
     - The integration guide's rule: change ``scan_mode`` only with both clocks low,
       or reset every domain after the change. Every clock gate's ``SE`` is on
       ``scan_en``. No simulation of the mode change with running clocks was made.
     - ``make scan-shift`` (every chain shifts); mode change open
   * - C7
     - The leaf limit of 12 registers rested on one leaf and on scaling both the
       resistance and the capacitance with the register count.
     - Medium
     - The specification gives the range from a compact tree to a detour-bound leaf
       (41 to 52 ps at SS for 12 registers).
     - sign-off ``clocks`` at TT on top-route-11
   * - C8
     - The partition keeps leaves of 20 registers, whose wires are also on M2 and M3.
     - Low
     - No change: its worst clock pin reads 34.3 ps at TT, and its scheduled groups are
       held to their offsets.
     - sign-off ``clocks`` and ``check-schedule`` on part-route-11
   * - C9
     - Every register of both levels takes the same ``scan_clk`` edge, and the IR
       analysis uses functional activity only.
     - Low
     - None.
     - Open
   * - C10
     - The top's ``host_clk`` mux took ``scan_clk`` through 320 um of bare wire, its
       ``mrg_clk`` mux through twelve ``BUFx2`` and the partitions through a
       ``BUFx12f`` trunk. Wire and cells scale differently from SS to FF, so paths
       from the top's ``host_clk`` registers into the partitions missed flat shift hold
       by 33.3 ps at FF (top-route-11).
     - High
     - One distribution from the port buffer to all six loads, of ``BUFx12f`` in
       stages of at most 45 um. A branch that must come later takes extra stages of
       the same cell and about the same length, not a delay cell.
     - top-route-12: ``5_1_scan_root`` log at SS and FF, and ``check-flat-timing`` in
       the shift mode (+19.7 ps at SS, -2.2 ps at FF, where top-route-11 read -13.6
       and -33.3 ps)
   * - C11
     - The branches are balanced at SS only. Below the muxes the top's functional
       trees and the partitions' own trees keep their own ratio of cell to wire delay,
       which the distribution cannot match.
     - Medium
     - The stage prints each branch's mean at FF as well. On the placement estimate
       of top-route-12 the ``mrg_clk`` and ``host_clk`` branches moved 17.0 ps apart
       from SS to FF, and the partitions 10.9 ps against ``mrg_clk`` and 6.1 ps against
       ``host_clk`` (C18).
     - top-route-12, ``5_1_scan_root`` log, and the flat arrivals of
       ``check-flat-timing``
   * - C12
     - The top's registers now take ``scan_clk`` about 700 ps after the port at SS, and
       the branches share only the port buffer, so 5% derating acts on the whole
       insertion of every path between branches.
     - Medium
     - The target is the latest branch's shortest build (the partitions'), and nothing
       is added above it. The hold repair on the global routes and the buffer ECO
       repair what derating leaves.
     - ``check-hold-area`` and ``check-flat-timing`` in the shift mode, top-route-12
   * - C13
     - The extra stages zigzag over up to 45 um beside the ``scan_clk`` port and above
       the partitions' tree root, and add routing demand there.
     - Low
     - None. The global route's overflow is checked before detailed routing.
     - top-route-12, global route
   * - C14
     - In the functional mode ``scan_clk`` is a data net, and repair could buffer the
       distribution and unbalance it.
     - Low
     - The global route stages mark its nets and one-input cells dont-touch, from the
       port to the muxes and the partitions' pins.
     - top-route-12, ``6_1_groute`` log
   * - C15
     - The 40 um span limit measures the registers alone, so a tight cluster far from
       its buffer keeps a long leaf wire (``u_cfg.packet_clk``: six registers in
       4.4 um, 41 um from their buffer, 33 ps extracted in top-route-11). The global
       router applies the clock layer range only to clock nets without register pins,
       so a leaf cannot be sent above M3 by that setting.
     - Medium
     - Leaf buffers move to their registers' centre before the leaf balance. The
       leaves are judged on the global routes with a calibrated estimate.
     - top-route-12, ``leaf_slew.tcl`` on the global routes and sign-off ``clocks``
   * - C16
     - The split copies and moved buffers kept their leaves' input nets, which behind
       the first leaf balance are ``BUFx2`` delay buffers. The second balance can take
       out only its own buffers, so the top's ``mrg_clk`` registers spread from 419.2
       to 457.2 ps to 425.8 to 525.6 ps at SS (top-route-12's clock tree), against a
       20 ps window and the plan's 30 ps allocation for the top's own sinks.
     - High
     - Open. Taking the first balance's delay buffers out before the split, so that
       the second balance pads the leaves again, was tried on the clock tree stage
       alone: ``host_clk`` ended at 339.5 to 384.6 ps, but ``mrg_clk`` at 426.3 to
       545.5 ps, since the 71 copies and 169 upsized drivers load the tree's upper
       nets, which the balance can only delay. The fix at the cause is a tree built
       with the leaf limits rather than split after it. On top-route-13 the registers
       spread from 435.0 to 504.6 ps at SS at the clock tree stage, and ``check-skew``
       read 100.1 ps at SS across the levels against 100 ps.
     - The clock tree stage's register range, and ``check-skew`` on top-route-13
   * - C17
     - The output FIFO's write clock groups were hung at -50.2 to -70.5 ps and hung
       again after the split at -23.5 to -44.8 ps, since the registers' mean had moved
       late, and their groups end at -35.2, -19.8, -32.6 and -22.8 ps at SS against
       -60 ps within 20 (top-route-12's clock tree).
     - High
     - Met on top-route-13 (-51.5 to -70.1 ps at SS); the cause stands with C16.
     - ``check-schedule`` on top-route-13
   * - C18
     - The distribution balances its branches at SS only. Below the muxes the
       ``host_clk`` and ``mrg_clk`` trees moved from 2.6 ps apart at SS to 19.6 ps at
       FF, and the partitions from +14.1 to +3.2 ps against the top's ``mrg_clk``
       registers and from +16.7 to +22.8 ps against its ``host_clk`` registers.
     - Medium
     - None yet. Choosing each branch's extra stages against both corners, as the
       functional trunk does, is open.
     - ``5_1_scan_root`` log and ``check-flat-timing`` in the shift mode at FF
   * - C19
     - The leaf judge on the global routes passed leaves within its margin of the
       limit, and its margin (6 ps) was under the calibration's worst miss (6.1 ps).
       Its fit comes from top-route-11's leaves, before the split and the moves.
     - Medium
     - ``make top-leaf-slew`` fails on a leaf over the limit or within 7 ps of it. Its
       refit on top-route-12's extraction is open.
     - top-route-12, ``leaf_slew.tcl`` against sign-off ``clocks``
   * - C20
     - The specification said a buffer with one load such as a FIFO macro's clock tap
       goes to its pin, but the scheduled macro pins are on nets of their own and have
       no arrival in the balance, so they stay.
     - Low
     - The text is corrected.
     - None needed
   * - C21
     - A scheduled pin that the clock tree stage hangs, first or again, may land on a
       tree net behind a clock gate, which gates the pin. Three of the output FIFO's
       write clocks went onto the landing registers' gated clocks, and sign-off's
       equivalence and gate-level simulation failed on top-route-12.
     - High
     - The hang tries only tree nets behind the pin's own head in the netlist (the
       first cell above it that is not a buffer or an inverter), at both levels, and
       the clock tree stage fails if a scheduled pin ends behind another head.
     - Sign-off ``equiv`` and ``gatesim`` pass on part-route-12 and top-route-13,
       whose clock tree stage logged all 12 scheduled pins behind their own heads
   * - C22
     - The buffer ECO repairs slew with ``repair_design``, which leaves clock nets alone,
       and the swap ECO's faster driver does not help where the wire makes the slew. On
       top-route-13 a leaf-split buffer 196 um from its driver read 355 ps at its input
       against sign-off's 320 ps.
     - High
     - The clock slew stage (``7_5_clock_slew``) puts a repeater in front of clock pins
       over 310 ps on the routed database and fails if a pin stays over. The split
       that places copies far from their driver stands with C16.
     - Sign-off ``electrical`` on top-route-13 after the stage

Review of the loss count at a flush and of the partition's area
---------------------------------------------------------------

The packer's accounting of loss records across a flush was reviewed again after a
partition driven alone lost part of its loss count at a flush, and the partition's
floorplan after the mends of the earlier reviews took it past its utilization (L1 to L4).
The layout of those mends, and a mutant drawn on the new RTL, added L5 to L8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With ``strm_ready`` low through 150 cycles of two commands a cycle, loss records
       reach the stream FIFO every few words. The packer kept the word and count of
       the last two only, added later counts to the newer entry, and took them as read
       once the read side passed that entry's word. A flush after 4 to 136 words left
       the port reported 59 to 209 of 214 drops.
     - High
     - The packer sums the counts that it writes and the read side sums the counts
       that the port hands over whole. A flush gives back the difference, however
       many records it covers.
     - ``overload`` (the bench's second partition, fifteen rounds)
   * - L2
     - A loss record that starts at slot 2 leaves the port with its count in one word
       and its second slot in the next. A flush between the two cuts it, so the host
       never decodes it: counting it when its first word left lost 2 drops in rounds
       of 56 words or more before a host flush.
     - High
     - The read side counts such a record when its second word leaves, and forgets
       it at a read-side flush or reset.
     - ``overload``, the rounds of 64 to 136 words
   * - L3
     - The read side's sum crosses to ``ch_clk`` as 24 bits with no synchronizer. A
       word can still leave in the cycle that the read side is cleared. Its path ran
       through a 24-bit subtraction and two additions, about 700 ps at SS, under the
       1,000 ps bound of every crossing, and in part-route-13 shift-mode hold repair,
       for which both ends are on ``scan_clk``, put five HB4xp67 cells on it: -174.8 ps.
     - Medium
     - The sum counts that word, since the top takes it. It is still from then on,
       because the read side stays empty until the ``ch_clk`` side has flushed. The
       packer copies it into a ``ch_clk`` register in every cycle without a flush and
       holds the copy while the flush lasts, so the crossing is a register-to-register
       path under the common bound and the arithmetic is timed on ``ch_clk``. It is
       listed as a qualified crossing, enabled by the flush, which follows the flush
       request's synchronizer. The copy's enable is an equivalent mutant (partition
       survivor 101): the sum does not change while a flush lasts, so always copying
       gives the same result.
     - ``overload``, the rounds with a merge reset; sign-off ``crossings`` (13 of 13)
       and ``slack`` on part-route-14, where the crossing keeps +507.8 ps on its bound
       through two shift-mode HB4xp67 cells and the subtraction +109.1 ps on ``ch_clk``
       (the flow's extraction)
   * - L4
     - On the frozen core the mended RTL reached 59.11% against 56% within 2 points.
       Two thirds of the hold buffers sat at scan inputs, on chain hops between clock
       nets, and the sparse placement buffered long nets.
     - Medium
     - Chains ordered clock net by clock net after the tree, placement density 0.70,
       the kit's HB delay cells for hold repair, and four more rows: the die of
       123.12 x 160.38 um (19,746 um2) stays inside the goal of 19,751 um2. The top's
       band above the partitions loses 1.08 um at its next layout.
     - ``scripts/utilization.py`` on part-route-14's final database (57.20%), and the
       floorplan check on its placement (57.8% projected)
   * - L5
     - Global route's setup repair resized 1,187 cells after its slew repair had left
       no miss, and the routed estimate then read 38 pins over the 320 ps limit, up to
       638.9 ps, on placement buffers' long nets; detailed routing kept 53 of them, and
       one of them lay on the partition's worst ``ch_clk`` path (part-route-13).
     - Medium
     - A second ``repair_design`` follows setup repair at global route.
     - The global route stage's slew report (no miss) and sign-off ``electrical`` on
       part-route-14 (no pin over the limit)
   * - L6
     - The global placer ignored the 40% partial blockages of the strips beside the
       macros' pins and left cells there at 50 to 70%. Beside the last-value RAM,
       whose 521 signal pins escape there, the first global route of part-route-14
       stopped on one edge at 40 times its capacity (GRT-0229), and part-route-13
       needed 81 extra overflow iterations.
     - High
     - The strips are full blockages in global placement, and the placement stage
       makes them soft for repair and hold buffers.
     - part-route-14's global route: no overflow and no extra iteration
   * - L7
     - A partition that kept its written loss sum across a flush would give back the
       same counts at every later flush. The counts of the flush itself stay right,
       and no top-level run flushed twice after loss records were discarded, so the
       top's twelve runs passed with that mutant in ``u_part3``.
     - Medium
     - The fabric run ends with a merge reset that has no drop behind it, 100 cycles
       after the flush of the stalled partitions' loss records.
     - ``fabric``: fails with the mutant in every partition (a loss record of 858
       drops where the config record after the flush record is due)
   * - L8
     - The clock tree stage's new chain order joins a chain's new last flop to the net
       of its scan output port, and its clean-up of the old hops' buffers then removes
       the port buffer, which drives nothing: sign-off of part-route-14 found
       ``scan_out[0]`` and ``scan_out[1]`` with no buffer.
     - Medium
     - The buffer ECO puts a buffer at each output port whose net has another driver
       than one buffer, or another load (92b27b3). The order itself still ends a chain
       on the port's net.
     - Open: the ECO's reroute of part-route-14 had not finished
