Sienna-MCC specification
========================

Sienna-MCC is the capture path of a DDR5 protocol analyzer. It takes four 32-bit
DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the state of
every bank, delta-codes each data burst against the previous burst of the same bank,
and merges the four record streams in timestamp order onto a 512-bit fabric port. The
design is built in ASAP7 at a 1.0 GHz core clock.

Ports, word and record formats, registers and the outcomes where requests meet are
given in the Sienna-MCC interface document. This document describes how the design
produces them.

Levels
------

The design has two levels. ``sienna_part`` is one subchannel partition. It is
hardened once and placed four times as ``u_part0`` to ``u_part3``. ``sienna_top``
holds the four partitions, the landing stages, the merger, the assembler, the output
FIFO, the timestamp counter and the configuration decoder.

============  =================  ==================================================  ==========
Level         Cells (plan)       Macros                                              Layers
============  =================  ==================================================  ==========
sienna_part   26,000             2 ``fakeram7_64x256``, 2 ``fakeregfile_128x64``      M1 to M6
sienna_top    13,000 of its own  8 ``fakeregfile_128x64``                            M1 to M7
whole block   about 117,000      24
============  =================  ==================================================  ==========

The partition parameter ``BANKS`` sets the number of tracked banks, from 32 to 64. The
first synthesis at 64 gave about 41,500 cells per partition against the plan's 26,000,
so ``BANKS`` is set to 32, which comes nearest. With fewer than 64, a bank's entry is its
bank number modulo ``BANKS``. With 32 the two ranks share entries, so the tracker's
flags and the open rows of type-2 records are exact only for a single-rank DIMM. Records still carry the full bank number, and
the last-value store, the valid bits and the row-reported bits keep all 64 banks.

Clocks and resets
-----------------

==================  ==========  =======================================================
Clock               Period      Sinks
==================  ==========  =======================================================
``ch_clk``          1.0 ns      Capture, decode, tracker, tags, delta coder, packer,
                                stream FIFO write side
``mrg_clk``         1.0 ns      Stream FIFO read side, flush and activity control in
                                the partition; landing, merger, assembler, output FIFO
                                write side and timestamp counter at the top
``host_clk``        2.0 ns      Output FIFO read side, fabric port, configuration
``scan_clk``        10.0 ns     Every scan flop, in shift mode only
==================  ==========  =======================================================

The four ``ch_clk`` inputs, ``mrg_clk`` and ``host_clk`` are asynchronous to each
other. A test clock mux in front of each functional clock root selects ``scan_clk``
when ``scan_mode`` is 1. The partition muxes its own ``ch_clk`` and ``mrg_clk``, and
the top muxes ``mrg_clk`` and ``host_clk`` for its own sinks only.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each level builds its register trees with leaves of at most 20 registers within
40 um. At the top, ``mrg_clk`` reaches the four partitions' ``mrg_clk`` pins through a
trunk of its own: a chain of buffers from the port to a balanced tree along the row
above the pins, taken ahead of the top's test clock mux. The chain's length and drive
are chosen so that the partitions' registers, at the pin's arrival plus the partition's
mean insertion, come 10 ps after the mean of the top's own ``mrg_clk`` registers at
both SS and FF. The trunk's wire takes the same delay at every corner while the trees
scale with their cells, so the chain is chosen against both corners at once.

In shift every register of both levels hangs from ``scan_clk``. One distribution
carries it from the port buffer to six loads: the scan-side gates of the top's test
clock muxes at the ``mrg_clk`` and ``host_clk`` ports, and the four partitions'
``scan_clk`` pins. It is built of one cell (``BUFx12f``) in stages of at most 45 um,
with no bare long wire and no delay cell of another kind. Each branch starts beside the
port buffer. The ``host_clk`` branch runs 337 um along the die's top edge with a
repeater every stage, and the partitions' branch runs to a balanced tree along the row
above their pins. A branch that must arrive later takes extra stages of the same cell
in a zigzag near its start, all shortened together to land on its target. Every branch
thus has about the same share of cell and wire delay and keeps its place from SS to
FF. The branches are balanced at SS on the placement estimate, the top's two muxes on
the mean arrival at their registers, and the partitions on their pins' arrival plus
the partition's mean shift insertion, which is aimed 15 ps after the top's, because
most paths across the edge in shift run from the partitions' stream registers into the
top's landing registers. The stage prints each branch's mean at SS and FF.

Built piecewise, the same clock had taken the ``host_clk`` mux through 320 um of bare
wire and padded the ``mrg_clk`` mux with twelve ``BUFx2``, and the two scaled
differently from SS to FF. Configuration paths from the top's ``host_clk`` registers
into the partitions then missed flat shift hold by 33.3 ps at FF (top-route-11).

The global router takes any clock net that reaches a register's clock pin as a signal
net, so the leaves are routed on M2 and M3 (80% of the top's leaf wire and 87% of the
partition's in top-route-10 and part-route-11), and in packed regions they detour. The
placement estimate sees neither. The top's worst leaves, 19 registers in a 24 by 12 um
box behind a ``BUFx12f``, read 39.3 ps at the far register at SS on the estimate and
72.5 ps extracted (68.4 ps at TT against the 60 ps limit). The slew added along the
wire (65 ps of the 72.5 ps, as the root of the difference of squares with the driver's
31.5 ps) grows with the far register's wire resistance times the wire and pin
capacitance. The capacitance scales with the register count of a packed leaf. The
resistance on the way to the far register scales with it too where the leaf is one
snaking route, only with its square root where the leaf is a compact tree, and hardly
at all where a detour around a congested spot sets it. A leaf of 12 registers therefore
adds between 26 and 41 ps, and its far register reads between 41 and 52 ps at SS, or
39 to 49 ps at TT against the limit of 60. The top splits every buffered leaf of more
than 12 registers, or of registers spread over more than 40 um (half-perimeter), after
the tree is built. A leaf of ten registers over 76 um had read 74.2 ps at TT
(top-route-11). It then moves every leaf buffer that lies more than 5 um from the
centre of its registers' box to that centre, and a buffer with one register beside
it, and balances the leaves again. The scheduled macro clock pins are on nets of their
own and are not moved. The tree
builder had left 20 of the 30 worst leaves' buffers 14 to 28 um off their registers,
and fed the worst leaf from one end. The builder's 40 um diameter stays, and so does
the balance's slew target of 50 ps on the estimate, which upsizes or splits a leaf whose
driver is weak but cannot see the wire's share.

The leaves are judged on the global routes, where the estimate reads their slew within
2.2 ps (one sigma) of the extracted figure at SS, slightly high on M2 and M3 and low
above. ``flow/top/leaf_slew.tcl`` scales the estimate by 1.042 less 0.109 times the
share of the leaf's wire on M2 and M3, and reports a leaf within 6 ps of the limit as
near, since the calibration read one leaf 6.1 ps low (211 leaves of top-route-11 over
20 ps). The partition keeps the builder's
leaves, whose worst clock pin reads 44.3 ps at SS, 34.3 ps at TT and 29.7 ps at FF
(part-route-11).

Every domain has an active-low reset input that is asserted asynchronously and
released through a two-flop reset synchronizer on its own clock. The synchronizers'
flops are the only flops with an asynchronous reset. Every other flop uses the
synchronized reset synchronously, so a domain must see at least two clock edges
inside its reset. During scan shift the synchronizers' outputs are held inactive.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``ch_rst_n`` of one partition clears its tracker (every bank idle, every time old),
its local cycle counter, its command and tag queues, its valid and row-reported bits,
its slot queue and its loss count, and flushes its stream FIFO from both sides. The
burst framer then ignores ``phy_dq_valid`` until it has been low for a cycle, because a
reset can end inside a run of bursts where a valid beat need not be a first beat. The
read side sees the reset through a synchronizer on ``mrg_clk`` and reads empty until
the write side has released. The partition leaves the merge once the words in its
landing stage have left, stays out while it is in reset, and joins again when it next
writes. When the reset ends it applies the top's copy of its
configuration again, and its first records are a flush record with cause 0 and a
config record.

``mrg_rst_n`` restarts the timestamp counter at 0, clears the landing stages, the
merger and the assembler, and flushes the output FIFO and all four stream FIFOs. A word
that the fabric port already offers on ``rec_valid`` stays until the fabric takes it.
Each partition holds a flush request on ``mrg_clk`` from the reset until its ``ch_clk``
side has flushed and acknowledged. While the request stands, the stream FIFO reads
empty. A reset during a flush withdraws the request, and the partition raises it again
only once it sees its ``ch_clk`` side with neither flush nor acknowledge, so the flush
after every reset runs its full length and is ended by its own acknowledge. The
``ch_clk`` side flushes by clearing its slot queue, its FIFO write pointer,
its valid and row-reported bits and any record in flight, so no record stamped before
the restart reaches the merger and the next burst of every bank is whole. The
``ch_clk`` side holds the flush for at least 8 cycles before it acknowledges, which
covers the pipeline from capture to the packer. Records that reach the packer in that
window are discarded and not counted. Its first
record afterwards is a flush record with cause 1, followed by a config record, because
the partition applies its configuration image again after every flush. The tracker, the tags and the local
cycle counter are not touched, so timing checks stay correct across the reset.

``host_rst_n`` returns the configuration to its defaults and flushes the output FIFO,
the assembler, the merger and the landing stages, and raises ``host_flush`` to every
partition for as long as the top sees the reset on ``mrg_clk``. A partition handles
``host_flush`` exactly as its part of ``mrg_rst_n``, with cause 2. ``cfg_ready`` and
``rec_valid`` are 0 while the reset lasts. Because every stage from the slot queue to
the output FIFO is flushed, no record coded against a burst that the host lost can
arrive after the reset.

A request that reaches a partition while its ``ch_clk`` is stopped stays pending until
the clock runs again. The stream FIFO reads empty meanwhile, so no old word is sent
again. A reset or flush never stops another subchannel.

Stopped ch_clk
~~~~~~~~~~~~~~

A stopped ``ch_clk`` is normal while the DRAM is in self-refresh. Each partition
toggles a flop on ``ch_clk`` and watches it through a synchronizer on ``mrg_clk``.
After 8 ``mrg_clk`` cycles without a toggle, the partition leaves the merge once its
stream FIFO is empty, and ``stat_live`` falls. It joins again when its stream FIFO next
holds a word. Leaving and joining change only which subchannels bound the merge, never
the words.

Port budgets
~~~~~~~~~~~~

The budgets of the top's ports, in functional and in shift mode, are given in the
Sienna-MCC integration guide, section Port budgets. Each budget counts from the mean
arrival of its clock at the registers of the port's own interface, which are the
registers that the interface's inputs reach or that launch its outputs. The interfaces
are the PHY bus of each partition (``phyN_*``), the fabric inputs (``cfg_data``,
``cfg_valid``, ``rec_ready``) and the fabric outputs (``rec_data``, ``rec_valid``,
``cfg_ready``), and in shift mode also each bit of ``scan_in`` and ``scan_out`` on its
own, since each reaches or leaves one chain. The clock is the port's own in functional
mode and ``scan_clk`` in shift mode.

The hand-off's timing views count the ports in the same way, because their arcs run
from the clock pin through the insertion of the registers behind each port. The
sign-off SDC counts from the register nearest the mean of all of a level's registers of
the clock. In functional mode the two lie close, since sign-off holds the registers on
port paths near their clock's mean: the PHY interfaces' means lie 2.0 ps from partition
N's ``ch_clk`` mean and the fabric's within 9.3 ps of the ``host_clk`` mean at SS
(top-route-11). In shift mode the top's fabric registers take ``scan_clk`` through the
``host_clk`` tree, ahead of the top's other registers. When you time the top flat with
its partitions, you give each budget its interface's mean as a number, with the network
latency included. A reference pin at a register gets no clock reconvergence credit in
OpenSTA, so the 5% derating would act on that pin's clock path in full.

Counted from the register nearest the mean of the whole die, which in shift mode is a
partition's, the fabric outputs missed flat shift hold by up to 26.4 ps at SS and
23.3 ps at FF, 506 of them at FF. Counted from their own registers they pass with
+53.6 ps at SS and +16.0 ps at FF (top-route-11).

Partition pipeline
------------------

Stage numbers count ``ch_clk`` cycles from the cycle in which the PHY bus is sampled.

Capture
~~~~~~~

Port registers on the south edge take ``phy_dq``, ``phy_dq_valid`` and ``phy_ca``. In
the same cycle the partition samples its timestamp, which is ``ts_gray`` after a
two-flop synchronizer, converted to binary. Because ``ts_gray`` changes one bit at a
time, the synchronized value is always a count that the counter held, at most three
counts behind. A local cycle counter of 11 bits, cleared only by ``ch_rst_n``, gives
the tracker's time base. Times kept for commands are in CK: twice the local cycle count
plus the sample number, 12 bits wide.

Command decode and queue
~~~~~~~~~~~~~~~~~~~~~~~~

The two CA samples of a cycle are decoded in sample order. A two-cycle command whose
first half is sample 1 takes sample 0 of the next cycle as its second half. A cycle
can therefore complete two commands, for example a one-cycle command in sample 0
followed by another in sample 1, or the end of a straddling command and a one-cycle
command. Completed commands enter a queue of four entries, the earlier sample first,
and the tracker takes one per cycle. A command that finds the queue full is dropped and
counted as a lost record. The entry that the tracker takes in a cycle is free for that
cycle's commands. A NOP takes no entry. With legal DDR5 traffic the queue never fills,
because two one-cycle commands in a cycle are followed by at most one in the next.

Bank-state tracker
~~~~~~~~~~~~~~~~~~

The tracker holds the state of ``BANKS`` banks in flops and applies one command per
cycle: it selects the addressed entry, runs every check of the table in the interface
document, writes the entry back and presents the command record to the packer in the
same cycle. This cannot be split over two cycles, because the next command, one cycle
later, may address the same bank and must see the update. All-bank and same-bank
commands update every named entry in the same cycle. Each entry has its own clock gate,
enabled when the entry is written. An entry's fields that are written together
(row and ACT time, ``pre_ok``, ``act_ok``) share one gate.

Times are compared modulo 4,096 CK. A sweep visits one entry per cycle and marks its
times old. The ACT time is marked once it lies between 1,153 and 2,047 CK behind the
current cycle. Commands reach the tracker up to 14 CK after their own time, so a mark
at 1,153 never hides a flag of a limit of 1,023. ``pre_ok`` and ``act_ok`` only bound
later commands from below, so they are marked from 129 CK behind. The sweep reaches
every entry within 64 cycles (128 CK), before an unmarked time could be mistaken for a
future one. Because every limit is at most 1,023 CK and a future time lies at most
2,046 CK ahead, an old time always satisfies its check, and a time field that has
wrapped never raises a flag.

A column command and a PRE keep the later of the stored time and their own. Each entry
compares its ``pre_ok`` with the column command's new time and its ``act_ok`` with the
PRE's new time, using the comparators that other commands use against the current
time, and the entry is written only when the new time is later. Because ``pre_ok`` and
``act_ok`` are marked old early, a live time lies at most about 400 CK behind, and
these compares stay within half the time field.

An auto precharge needs the ACT time, ``pre_ok`` and ``act_ok`` of its bank, which
would not fit in the tracker's cycle after the entry select. They are read in the
cycle before, while the command waits in the tracker's input register. The command
ahead is still being applied then, so its ACT time, its new ``pre_ok`` and its new
``act_ok`` are taken from its own registers when it names the same entry. Terms at or
before the current time are dropped, since now + tRTP or tWR + tRP is already later.
The tracker's cycle then takes the latest of four terms and writes it.

REF writes ``act_ok`` = now + tRFC without a compare. With tRFC at least tRP plus the
largest of tRAS, tRTP and tWR, as every DDR5 speed grade has, no stored ``act_ok`` can
be later, so this equals keeping the later time. SRE selects every entry of its rank as
an all-bank REF does, for its checks only.

The tracker pushes burst tags for RD, WR and MRR (see Burst tags in the interface
document) and gives the packer the open row of the addressed bank for every column
command.

Burst staging and tags
~~~~~~~~~~~~~~~~~~~~~~

Beats are staged into a 512-bit register over the four valid cycles of a burst. After
``ch_rst_n`` the framer takes no beat until ``phy_dq_valid`` has been low for a cycle,
so bursts that run back to back through a reset are not recorded, and their tags retire
as missing. On the first valid cycle the head tag is matched against the burst's first
cycle. The matched tag gives the bank, the column and the kind. On the last valid cycle
the read of the bank's previous burst is issued to both last-value macros, which hold
beats 0 to 7 and 8 to 15 of each bank at the bank's address.

The tag queue has nine entries in queue order. An entry holds a queued tag, a retired
tag whose missing record has not yet left, or the place of a taken tag. A queued tag
keeps its due cycle minus the current cycle, counted down every cycle, so each entry
compares its own offset with -1, 0 and 1 and tests its sign without a subtraction.
The burst path runs one cycle behind capture, so a tag pushed in cycle ``c`` is
written at the same edge as the entries that leave in cycle ``c - 1`` and is queued
during cycle ``c``. When all nine entries hold queued tags, the ninth is the tag
pushed into a full queue, and it is dropped at the end of cycle ``c`` unless one of
the other eight is taken or retires.

In each cycle the first beat of a burst takes the head, the first queued tag, when its
offset is -1, 0 or 1. Every other queued tag with a negative offset retires in that
cycle wherever it stands, and its entry takes the cycle's ``ts16``. A head due before
``f - 1`` can only be a tag pushed after its cycle ``due + 1``, at a latency below
2 CK, and it retires in its push cycle.

One entry leaves the queue per cycle: a retired tag first, then the taken head, then
the place of an earlier taken head. Retired tags leave in the order of their
retirement cycles, and tags retired in one cycle in queue order. Each retired tag
keeps a rank, the number of earlier retirement cycles whose tags are still queued. The
first tag of rank 0 leaves, or the first tag retired in the current cycle when none is
waiting. An entry leaves in every cycle in which the queue holds anything but queued
tags or holds nine of them, so with one push per cycle an entry is always free for the
next push. A retired tag and every tag that leaves before it are all in the nine
entries in its retirement cycle, so it leaves at most eight cycles after it retired.
With RL and WL of at least 8 CK no tag retires in its push cycle, the ninth entry is
then never among them, and the bound is seven cycles.

Tags are pushed at decode, two cycles after the command's first sample, which keeps
the visibility rule of the interface document at any latency. A command record can
wait in the command queue for up to eight cycles after its first sample, so with RL or
WL below 10 CK a tag can retire before its command record has left. The missing record
is then held back until it reaches the packer no earlier than 8 cycles after that first
sample, and records that leave the queue behind it wait in order in a stage of four
entries.

A missing record reaches the packer two cycles after its retirement cycle at the
earliest. With RL and WL of at least 8 CK a hold ends at most one cycle after its tag
retired, so a missing record reaches the packer at most 10 cycles after its retirement
cycle. A command record takes at least 4 cycles from its first sample to the packer,
and the packer takes a command record ahead of a missing record of the same cycle, so
every command captured 8 or more cycles after the retirement follows the missing
record. Below 8 CK a hold of up to four cycles also delays the records behind it, and a
missing record can take up to 14 cycles. A command captured 8 cycles after the
retirement can then come first, when short-latency tags are held while other tags
retire one per cycle (eight WRs at a WL of 80 CK retiring on consecutive cycles while
RDs at a RL of 2 CK retire as they are pushed).

Delta coder
~~~~~~~~~~~

In the cycle after the last beat, the macros' outputs are compared with the staged
burst word by word, a 16-bit change mask is formed, and the staged burst is written
back to the macros at the same address. A bank whose valid bit is clear gets a mask of
all ones, and so does a raw burst (MRR or untagged), which neither reads nor writes the
macros. The changed words are then compacted, lowest beat first, and the data record is
offered to the packer. A burst to the same bank that follows immediately reads the
macros four cycles after the write, so it is coded against the burst before it. The
valid bit of a bank is set when its tagged burst is recorded and cleared when its data
record is dropped, on a flush and while the partition is disabled.

Packer
~~~~~~

Records are built from 32-bit slots as the interface document gives. The slot queue
holds 48 slots, enough for one data record of 18 slots, 13 command records behind it
and a loss record. A
record is accepted only when the queue has room for all of its slots in the cycle it
is offered; otherwise it is dropped whole and counted. The records of one cycle are
taken in the order control, command, missing, data, and the control, command and
missing records of one cycle fill at most seven slots, so a missing record beyond them
is dropped and counted. A loss record is queued in the first cycle that has room for
it after one or more drops, ahead of any other new record. A waiting flush record goes
first, and the loss record follows it directly, in the same cycle when both fit. A
flush or config record that finds no room waits for it, and carries the time at which
it is queued. A config record that a newer one replaces before it is queued is counted
as dropped. A flush that discards a loss record from the slot queue or the stream FIFO
adds its count back, so the next loss record reports it with any new drops. For the
stream FIFO the packer keeps the sum of the counts of the loss records that it has
written, and the read side keeps the sum of the counts of the loss records that the
port has handed over whole. At a flush the packer gives back the difference, however
many loss records it covers, and sets its own sum to the read side's. A loss record
that the flush cuts after its first slot left the port counts as not handed over.
Both sums are 24 bits wide and are cleared only by ``ch_rst_n``. The read side's sum
crosses to ``ch_clk`` without a synchronizer: it stops changing once the flush request
holds the read side empty, at least two ``ch_clk`` cycles before the synchronized
request raises the flush. The packer copies it into a register of its own on every
``ch_clk`` cycle without a flush and holds the copy while the flush lasts, so the
subtraction is timed on ``ch_clk`` alone and the crossing is a register-to-register
path.

The packer writes at most one FIFO word per cycle. It writes a word when the queue
holds three slots or more, or when the oldest queued slot has waited four cycles, in
which case the unused slots are zero padding. The word header carries the index of the
first slot in the word where a record starts, so a host that lost part of a record can
find the next one. A partition that has written no word for 16 cycles writes a time
mark, whose slot 0 holds timestamp bits [31:0]. A record that arrives while the FIFO is
full waits in the slot queue, and the capture never stalls. After an SRE command the
packer writes partial words at once until the queue is empty, because the DRAM may
stop its clock shortly after self-refresh entry and a record left in the queue would
wait for the whole stop.

A record must start in a word before the timestamp reaches the second multiple of
16,384 after its capture, so that the stream time of the lane where it starts is less
than 32,768 after its capture. The packer counts the queued records that have not
started by the 16,384-cycle period of their capture. When a period begins while one of
them is two periods old, which takes a stall of more than 16,384 cycles, or a record
two periods old is queued, every record in the queue that has not started is purged:
dropped and counted, except that a loss record adds its count back and a flush record
is queued again. The packer takes a step of the timestamp of more than two counts only
when the next cycle confirms it, and a word written meanwhile carries the time before
the step. A confirmed step of 32,768 or more, because ``ch_clk`` stopped or the
counter restarted, is not taken for the word of that cycle either, and the writes are
then held for 16 cycles, and for as long as the timestamp stays below 64. If the queue
holds records when the step is confirmed, or a record captured before the step reaches
the packer in that cycle, the queue is purged in the next cycle, with the records that
reach the packer in it, and control records wait for the cycle after. While the writes
are held, a record whose ts16 is at most 63 counts below the last timestamp before the
step was captured before the stop and is dropped and counted, because the capture
pipeline is shorter than that. A stop that ends within about 80 counts short of a
multiple of 65,536 drops the first records captured after it in the same way. A flush
within the held cycles discards the queue and the drops counted meanwhile. A stop with
nothing queued and nothing in the pipeline, as after an SRE, drops nothing. A purge
clears every row-reported bit, except that a purge after a step does so only when it
discards a command record with a bank or a tagged data record. After a purge that
clears them, and until the packer has cleared the valid bit of every bank, one bank a
cycle, and for three cycles more, it drops every tagged data record that is not whole,
because a purged record may be the base of its delta.

Stream FIFO
~~~~~~~~~~~

Two ``fakeregfile_128x64`` macros side by side hold 128 words of 128 bits, written on
``ch_clk`` and read on ``mrg_clk``. Pointers are 8-bit Gray counts and cross through
two-flop synchronizers. The read side fetches the head word into a register that
drives ``strm_data`` and ``strm_valid``. The read side also sums the loss counts of
the words that leave the port. It finds a loss record where the word header's first
record starts, and at slot 2 when a record of two slots starts at slot 0, and counts a
record that starts at slot 2 when the next word leaves.

Resynchronization
~~~~~~~~~~~~~~~~~

The host can decode every record that it receives. A dropped data record clears its
bank's valid bit, so the bank's next burst is sent whole. A dropped command record
clears its bank's row-reported bit (all banks' for an all-bank command), so the bank's
next column record carries the open row. A flush clears both for every bank. A host
that receives a flush record clears its own copy of every bank's previous burst and
open row for that subchannel.

Configuration shadow
~~~~~~~~~~~~~~~~~~~~

The partition synchronizes ``pcfg_gen`` on ``ch_clk``. When the synchronized
generation differs from the one applied, it copies ``pcfg_data`` into a staging
register, and it applies the staging register if the synchronized generation has not
changed over the next two cycles; otherwise it copies again. A change of ``pcfg_data``
comes with a change of ``pcfg_gen`` and is at least 16 ns from the next, so the staged
image is never one that was changing when it was copied. The qualified crossing needs
no handshake and nothing at the top waits for it. A flush does not hold the image
back. The config record of an image applied during a flush is left out, and the
image is applied and reported again when the flush ends.

The generation returns to the same code after 16 packets, so a ``ch_clk`` stopped
through a multiple of 16 packets would see no change. The partition therefore also
watches ``pcfg_gen`` on ``mrg_clk``, which keeps running, and raises a request to the
``ch_clk`` side for each step that it sees, as a toggle with an acknowledge. Steps
that arrive while a request stands raise one more request once it is acknowledged.
Each request carries the generation count at which it was raised, and a flag when
three or more steps have been seen since the ``ch_clk`` side last copied, which the
watcher learns from a two-bit Gray count of copies. The ``ch_clk`` side copies the
image again when its latest copy is older than the request's count, or, for a flagged
request, when it has copied nothing since the previous request. A request for a step
that the running partition has already copied through its own synchronizer is dropped
this way, and after a stop the last image is copied once, whatever the number of
packets.

The watcher is reset by ``ch_rst_n``, through its synchronizer on ``mrg_clk``, and
not by ``mrg_rst_n``, because the state that it follows belongs to the ``ch_clk``
side. A merge reset during a stop therefore neither loses nor invents a step, and the
flush that the merge reset leaves pending applies the image again once the clock
returns. Requests seen while the ``ch_clk`` side is in reset are acknowledged at once,
because the copy after the reset answers them. The bounds of the count comparison
rest on packets 16 ns apart and both clocks near 1 GHz. Metastable resolution can
reorder the copy count and the acknowledge by a cycle, so the watcher raises a request
one cycle after it sees the acknowledge.

Top
---

Timestamp counter
~~~~~~~~~~~~~~~~~

A 40-bit counter on ``mrg_clk`` counts from 0 after ``mrg_rst_n``. Its low 32 bits
are Gray coded in a register and sent to every partition as ``ts_gray``. Stream times
are bits [23:0].

Landing stages
~~~~~~~~~~~~~~

Each partition has a landing stage on ``mrg_clk`` just north of its ``strm_*`` pins. A
first register takes the partition's word as it leaves the pin and holds it while the
stage is full, and the stage then holds up to three words of that subchannel. The merger sees the two oldest, so it sees
the head word and the one behind it, and the third entry covers the round trip of the
registered ``strm_ready``. A time mark is not stored in an entry: it sets that
subchannel's floor, the stream time below which the subchannel can send no more words.
A word stored in an entry also raises the floor to its stream time.

Merger
~~~~~~

A subchannel takes part in the merge while its landing stage holds a word, and
otherwise while its ``stat_live`` is 1, its ``stat_flushing`` is 0, and it is enabled
or offers a word. A subchannel that is disabled, reset or stopped therefore keeps
bounding the merge until the words that it holds have left. For each such subchannel
the bound is its floor, the stream time of the last word or time mark that reached its
landing stage. A time mark that arrives while all three entries are held waits in the
first register until an entry is free, so the bound never passes the third entry,
which the merger cannot see.
Every held word whose stream time is at or below the least bound can leave, because no
word that can still arrive is earlier. Each cycle the merger takes up to as many of
these words as the assembler has free lanes, in order of stream time, with ties in any
order. Stream times are compared as 24-bit differences, which is correct while
the words held at once lie within 2^23 cycles (8.4 ms) of each other. A host that holds
``rec_ready`` low for longer can see the order between subchannels broken for the
words that waited. Each record still carries its own capture time.

With two words visible per subchannel the merger can take words of different stream
times in one cycle, so a backlog from a stall drains at the fabric's rate even when
the subchannels' stream times never coincide.

Assembler and output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The assembler fills the four lanes of a 512-bit word in merge order and writes the
word to the output FIFO when it is full, or after ``TCTRL`` idle cycles with at least
one lane filled, when the empty lanes are marked. Eight ``fakeregfile_128x64`` macros
side by side hold 128 words of 512 bits, written on ``mrg_clk`` and read on
``host_clk``. A registered skid stage drives ``rec_data`` and ``rec_valid``, so a word
leaves in every ``host_clk`` cycle while ``rec_ready`` is 1 and the FIFO holds data.
When the output FIFO is full the merger takes nothing, the stream FIFOs fill, and then
records are dropped in the partitions.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

Packets are decoded on ``host_clk`` into one register set per partition and one for
the top. Each partition's set drives its ``pcfg_data`` and a Gray generation count
``pcfg_gen``. After a packet that reaches a partition, ``cfg_ready`` stays low for 8
cycles. ``TCTRL`` crosses to ``mrg_clk`` the same way, with its own generation count.

Bandwidth and the loss-free envelope
------------------------------------

A partition writes at most one word, three record slots, per cycle. The fabric takes
one 512-bit word, four lanes, every 2 ns, which is two lanes per nanosecond for the
whole block.

- One command per cycle takes two slots per cycle.
- A burst every four cycles with its column command takes 4 + k slots in four cycles
  for k changed words, the column command's two slots included.
- A partition is loss-free while its records average at most three slots per cycle.
  A burst every four cycles fits alone up to k = 8, since 4 + 8 = 12 slots in four
  cycles. Together with a command in each of the other three cycles it fits up to
  k = 2, since 4 + 2 + 3 x 2 = 12.
- A burst of 16 changed words every four cycles needs 20 slots where 12 are available.
  No record format can carry it, because incompressible data alone fills the 128-bit
  write port at four beats a cycle.
- The block is loss-free while the four partitions together average at most two lanes
  per nanosecond, six slots. Partial words written after four idle cycles count as
  whole lanes.

The slot queue, the 128-word stream FIFOs and the 128-word output FIFO absorb bursts
above these rates. The output FIFO alone absorbs a fabric stall of 256 ns at the
fabric's rate, and each stream FIFO a further 128 words.

The capture timestamp of a record lags the stream time of its lane by the time it
waits in the slot queue, at most 16 cycles at the full rate. While the stream FIFO is
full a record waits longer, and the packer drops it before the lag reaches 32,768
cycles, so the 16-bit ``ts16`` always extends correctly.

Main sizes
----------

================================  ==========  ================================================
Item                              Size        Derivation
================================  ==========  ================================================
Tracker entry                     58 bits     state 1, row 18, three times of 12, three old
                                              bits
Tracker state, 32 banks           1,856       flops, in three clock-gated groups per entry
Command queue                     4           two commands a cycle against one taken
Tag queue                         8           RL of 40 CK is 20 cycles, at most 5 bursts;
                                              a ninth entry takes a push into a full queue
Slot queue                        48 slots    18 + 13 x 2 + 2 + 2 (data, commands, loss,
                                              padding)
Stream FIFO                       128 x 128   two ``fakeregfile_128x64``
Last-value store                  64 x 512    two ``fakeram7_64x256`` by bank
Output FIFO                       128 x 512   eight ``fakeregfile_128x64``
Timestamp counter                 40 bits     bits [31:0] cross, epoch lanes carry the rest
================================  ==========  ================================================

Top floorplan and power grid
----------------------------

The top is 511.92 um wide and 231.66 um tall. The four partitions sit along its south
edge in subchannel order, ``u_part0`` in the west, all in R0. Their origins step by
129.6 um, the smallest multiple of 8.64 um that leaves a channel of at least 3 um, so
the channels are 6.48 um wide and the partitions' pins and straps fall on the top's
tracks. The partitions sit 2.16 um in from the south edge. Each of their 163 south pins
has its port on the south edge directly below it, on the pin's layer (M5), and the
strip below the partitions holds six rows for the buffer between each port and its
pin (a ``BUFx2`` for data and reset, a ``BUFx4`` for ``ch_clk``). The strip leaves a
row free at the die edge and below the partitions.

The top's own logic fills a band from a macro halo (2.0 um) above the partitions to
two rows below the north edge. The landing registers of each partition sit at the
bottom of the band above its ``strm_*`` pins, the merger and assembler near the middle,
and the eight output FIFO register files in facing pairs near the north edge, with the
fabric ports above them. Every other port is on the north edge.

The band and the strip have M1 and M2 rails and M5 and M6 straps every 5.4 um. M7
straps in VSS and VDD pairs every 10.8 um run over the whole die and are the top's
supply pins. They join each partition's M6 supply pins with vias at every crossing,
and one pair runs over the middle of each partition, 0.8 um apart, since the top's IR
analysis draws a partition's current there. Of the 3% static IR limit, 1.5% is the
partition's, fed at its M6 pins, and 1.5% the top's, fed at its M7 pins.

Scan chains
-----------

Every flop except the synchronizer stages is a scan flop (``SDFHx1``), and the scan
flops of each level are stitched into chains after global placement. To shift, you set
``scan_mode`` and ``scan_en`` to 1, hold the resets released and clock ``scan_clk`` at
up to 100 MHz. Each chain takes a bit from its ``scan_in`` bit at every rising edge of
``scan_clk`` and shows its last flop on its ``scan_out`` bit, so a bit leaves a chain
of length L after L edges.

The scan flop has only an inverted output, which feeds the next flop's scan input.
A chain of odd length therefore shifts its pattern out inverted, and one of even length
unchanged. At the top, ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` reach partition N's
chains through buffers only, so those chains keep the partition's length and polarity.

A level's chains are cut to equal lengths from one order of its scan flops, the flops
of each clock tree in serpentine stripes from north to south, the smaller tree first.
One chain per level therefore passes from one clock tree to the other. A lockup latch
(``DLLx1``) on the first tree's clock holds the bit there for half a ``scan_clk``
cycle, so skew between the trees cannot break the shift. Falling-edge flops would lead
their chain, but neither level has any.

In the partition, the clock tree stage orders each chain again once the tree is built,
between its ports and its lockup latch: the flops of one clock net after another, the
nearest net first and the nearest flop first within it. Neighbours on one clock net
shift with no hold repair, while a hop between clock nets often needs hold buffers at
its scan input. The chains keep their flops, lockup latch and lengths, so the length
and polarity below stand, but ``reports/scan_chains.rpt`` gives the first and last
flops of the placed order and the clock tree stage's log the new one.

===========  ==================  ======  =======  ======================================  =========
Level        Ports               Chains  Length   Lockup latch                            Output
===========  ==================  ======  =======  ======================================  =========
sienna_part  ``[3:0]``           4       1,937    chain 0, ``mrg_clk`` to ``ch_clk``      inverted
sienna_top   ``[19:16]``         4       1,122    chain 17, ``host_clk`` to ``mrg_clk``   unchanged
===========  ==================  ======  =======  ======================================  =========

A partition holds 7,748 scan flops and the top 4,488 of its own. The longest chain sets
one load at 1,937 cycles, 19.4 us at 10 ns. These figures come from ``make place`` at
commit 543484c and ``make top-place`` at commit 5c2e47f. The flow writes each level's
chains, with their first and last flops, to ``reports/scan_chains.rpt`` in its build
folder.

The floorplan checks trace every chain in the placed database from ``scan_in`` to
``scan_out`` and hold it to that listing. ``make scan-shift`` writes each level's
placed netlist, simulates it in Icarus with the kit's cell models and the macro models,
shifts a random pattern through every chain and compares what leaves each chain with
what entered it, one chain length earlier and with the chain's polarity. At the top
the four partitions are simulated as their own placed netlist. Both levels passed on
the databases above, the top with all 20 chains. Shift is simulated with no delays, so
hold on the shift paths is left to the timing sign-off in shift mode.

Open protocol decisions
-----------------------

The bank command model (see Protocol models) keeps the later ``act_ok`` on REF as on
every other command. The tracker writes now + tRFC instead, which is the same only
while tRFC is at least tRP plus the largest of tRAS, tRTP and tWR. With a TROW and
TCOL setting below that, an ACT or REF after a REF can miss a ``TRP`` flag. No DDR5
speed grade has such a setting, and the registers do not refuse it.

Verification
------------

A Python reference model written from this document and the interface document
computes the records that the testbench expects from each stimulus. The self-checking
testbench drives the top with stimulus from ``tests/cases``, decodes the fabric words
as a host would, and checks each subchannel's records against the model and the global
order of stream times.
