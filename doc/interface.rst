Sienna-MCC interface
====================

This document gives every port of both levels, the word and record formats on the
fabric port, the configuration registers and the outcome wherever two requests can
meet on one resource. A testbench can be written from it alone. Times in CK are DRAM
clock periods, two to a ``ch_clk`` cycle. Bit fields are written ``[msb:lsb]``.

Ports of ``sienna_part``
------------------------

South edge, on ``ch_clk``.

=================  =====  ======  ====================================================
Port               Dir    Width   Function
=================  =====  ======  ====================================================
``ch_clk``         in     1       Subchannel clock from the PHY, DRAM CK/2, 1.0 GHz
``ch_rst_n``       in     1       Subchannel reset, active low, asynchronous assertion
``phy_dq``         in     128     Four data beats, beat ``i`` in ``[32*i+31:32*i]``
``phy_dq_valid``   in     1       The four beats belong to a burst
``phy_ca``         in     32      Two CA samples, sample ``s`` in ``[16*s+15:16*s]``
=================  =====  ======  ====================================================

North edge. ``strm_*`` and ``stat_*`` are on ``mrg_clk``. ``ts_gray`` and ``pcfg_*``
are asynchronous to both clocks of the partition.

=================  =====  ======  ====================================================
Port               Dir    Width   Function
=================  =====  ======  ====================================================
``mrg_clk``        in     1       Merge clock, read side of the stream FIFO
``mrg_rst_n``      in     1       Merge reset, active low, asynchronous assertion
``strm_data``      out    128     Head word of the stream FIFO, from flops
``strm_valid``     out    1       ``strm_data`` holds a word, from a flop
``strm_ready``     in     1       The top takes the word in this cycle
``ts_gray``        in     32      Timestamp, Gray coded, changes one bit a cycle
``pcfg_data``      in     128     Configuration image of this partition, quasi-static
``pcfg_gen``       in     4       Generation of ``pcfg_data``, Gray coded
``host_flush``     in     1       Flush request, synchronous to ``mrg_clk``
``stat_live``      out    1       The partition takes part in the merge
``stat_flushing``  out    1       A reset or flush is pending inside the partition
``scan_clk``       in     1       Test clock, shift mode only
``scan_mode``      in     1       Test clock muxes select ``scan_clk``, resets held off
``scan_en``        in     1       Scan shift enable
``scan_in``        in     4       Scan chain inputs
``scan_out``       out    4       Scan chain outputs
=================  =====  ======  ====================================================

Outside a reset, ``stat_live`` is 1 while ``ch_clk`` runs or the stream FIFO holds
words. A disabled partition keeps it at 1, and the top takes it out of the merge by its
enable bit.

A word leaves the partition in every ``mrg_clk`` cycle in which ``strm_valid`` and
``strm_ready`` are both 1. ``strm_valid`` never falls without a transfer, except at a
reset or flush, when the word is discarded.

Ports of ``sienna_top``
-----------------------

=====================  =====  ======  ==============================================
Port                   Dir    Width   Function
=====================  =====  ======  ==============================================
``ch_clkN``            in     1       Subchannel clock of partition N (N = 0 to 3)
``ch_rst_nN``          in     1       Subchannel reset of partition N
``phyN_dq``            in     128     Data beats of subchannel N
``phyN_dq_valid``      in     1       Data valid of subchannel N
``phyN_ca``            in     32      CA samples of subchannel N
``mrg_clk``            in     1       Merge clock, 1.0 GHz
``mrg_rst_n``          in     1       Merge reset, active low
``host_clk``           in     1       Fabric clock, 500 MHz
``host_rst_n``         in     1       Fabric reset, active low
``rec_data``           out    512     Record word to the fabric
``rec_valid``          out    1       ``rec_data`` holds a word
``rec_ready``          in     1       The fabric takes the word in this cycle
``cfg_data``           in     64      Configuration packet
``cfg_valid``          in     1       ``cfg_data`` holds a packet
``cfg_ready``          out    1       The top takes the packet in this cycle
``scan_clk``           in     1       Test clock
``scan_mode``          in     1       Test mode
``scan_en``            in     1       Scan shift enable
``scan_in``            in     20      Bits ``[4N+3:4N]`` feed partition N, ``[19:16]`` the top
``scan_out``           out    20      Same order as ``scan_in``
=====================  =====  ======  ==============================================

``rec_*`` and ``cfg_*`` are on ``host_clk``. A transfer happens on a rising edge of
``host_clk`` with valid and ready both 1. ``rec_valid`` and ``rec_data`` are stable
until the transfer, also across a ``mrg_rst_n`` reset. ``cfg_ready`` and ``rec_valid``
are 0 while ``host_rst_n`` is asserted and while the top's own view of that reset lasts
(two ``host_clk`` cycles after release). A packet offered while ``cfg_ready`` is 0 is
not taken, and the source must hold it.

CA sample and command decode
----------------------------

Each CA sample holds ``CA[13:0]`` in ``[13:0]``, ``CS0_n`` in ``[14]`` and ``CS1_n``
in ``[15]``. A command starts on a sample with a chip select low. ``CS0_n`` low
selects rank 0, ``CS1_n`` low rank 1, and both low selects rank 0 and sets the flag
``CS``. A sample with both high is a deselect. A two-cycle command takes the next
sample as its second half whatever its chip selects, and that sample can lie in the
next ``ch_clk`` cycle. ``CA1`` low marks a two-cycle command.

=========  ===========================  ========  =====================================
Command    First sample ``CA[4:0]``     Samples   Fields
=========  ===========================  ========  =====================================
ACT        ``xxx00``                    2         row ``R[17:0]``, bank
WR         ``01101``                    2         bank, column, AP
RD         ``11101``                    2         bank, column, AP
MRW        ``00101``                    2         MRA, OP
MRR        ``10101``                    2         MRA
WRP        ``11001``                    2         bank, column, AP
RFU2       other, ``CA1`` low            2         none
REF        ``10011``                    1         all bank or same bank
PRE        ``11011``                    1         per bank
PREM       ``01011``                    1         same bank or all bank
MPC        ``01111``                    1         opcode
SRE        ``10111``                    1         none
NOP        ``11111``                    1         not recorded
RFU1       other, ``CA1`` high           1         none
=========  ===========================  ========  =====================================

The bit string is ``CA4 CA3 CA2 CA1 CA0``. Fields:

- Bank: ``BA[1:0] = CA[7:6]``, ``BG[2:0] = CA[10:8]`` of the first sample. The bank
  number is ``{rank, BG, BA}``, 0 to 63.
- ACT row: ``R[3:0] = CA[5:2]`` of the first sample, ``R[17:4] = CA[13:0]`` of the
  second.
- Column: ``C[10:2] = CA[8:0]`` of the second sample. ``CA[10]`` of the second
  sample low requests auto precharge (AP).
- MRW and MRR: ``MRA[7:0] = CA[12:5]`` of the first sample, ``OP[7:0] = CA[7:0]`` of
  the second.
- REF: ``CA[10]`` low is all bank, high same bank (bank ``BA`` in every bank group of
  the rank).
- PRE: bank as above. PREM: ``CA[10]`` low is all bank, high same bank (bank ``BA``
  in every bank group of the rank). Both are recorded with the PRE code and a scope.
- MPC: opcode ``CA[12:5]``.

Command codes in records:

====  =====  ====  =====  ====  =====  ====  =====
Code  Cmd    Code  Cmd    Code  Cmd    Code  Cmd
====  =====  ====  =====  ====  =====  ====  =====
0     ACT    4     MRR    8     PRE    12    RFU2
1     WR     5     WRP    9     MPC    13    RFU1
2     RD     6     REF    10    SRE
3     MRW    7     -      11    -
====  =====  ====  =====  ====  =====  ====  =====

Bank-state tracking
-------------------

Every bank holds a state (idle or active), its open row, the time of its last ACT
(``act``), the earliest time a PRE may follow (``pre_ok``) and the earliest time an ACT
may follow (``act_ok``). Times are local CK counts: twice the local cycle count plus
the CA sample number of the command's first sample. The local cycle counter runs on
``ch_clk`` and is cleared only by ``ch_rst_n``. Commands are applied one per cycle in
the order of their first samples. All-bank and same-bank commands apply to every bank
they name in one step. After ``ch_rst_n`` every bank is idle and every time is old.

A time more than 1,023 CK in the past is old. An old time satisfies every check,
however long the bank has been idle and however often the time field has wrapped.

===========  ==============  =======================================  ====================
Command      State           Flags raised                             Next state
===========  ==============  =======================================  ====================
ACT          idle            ``TRP`` if now < ``act_ok``               active, row, ``act`` = now
ACT          active          ``STATE``                                active, new row, ``act`` = now
RD, WR, WRP  active          ``TRCD`` if now - ``act`` < tRCD          see below
RD, WR, WRP  idle            ``STATE``                                idle
PRE (bank)   active          ``TRAS`` if now - ``act`` < tRAS,        idle, ``act_ok`` = later of
                             ``TRTP`` if now < ``pre_ok``              ``act_ok`` and now + tRP
PRE (bank)   idle            none                                     unchanged
REF          all idle        ``TRP`` if now < ``act_ok`` of any bank   ``act_ok`` = now + tRFC
REF          any active      ``STATE`` only                           as above, rows kept
SRE          all idle        ``TRP`` if now < ``act_ok`` of any bank   unchanged
                             of its rank
SRE          any active      ``STATE`` only                           unchanged
===========  ==============  =======================================  ====================

A RD or WR to an active bank sets ``pre_ok`` to the later of ``pre_ok`` and now +
tRTP (RD) or now + tWR (WR and WRP), so a RD never shortens the write recovery of an
earlier WR. With AP the bank becomes idle. Its precharge starts once both tRAS and
``pre_ok`` are met, so ``act_ok`` is set to the later of ``act_ok`` and the later of
``act`` + tRAS and ``pre_ok``, plus tRP. A PRE or AP makes ``pre_ok`` old, so a PRE
after the next ACT is timed only against column commands of that activation. An ACT to
an active bank keeps ``pre_ok``. SRE is checked as an all-bank REF of its rank. A flag
of an all-bank or same-bank command is the OR over its banks. MRW, MRR, MPC, SRE, RFU1
and RFU2 change no bank. ``CS`` is raised on a command whose sample had both chip
selects low. tRCD, tRP, tRAS, tRTP, tWR and tRFC come from the configuration and are
at most 1,023 CK each.

The REF row sets ``act_ok`` without a compare. Every stored ``act_ok`` is then earlier
as long as tRFC is at least tRP plus the largest of tRAS, tRTP and tWR. With a setting
below that, a command that is checked for ``TRP`` after a REF can miss the flag while
a limit of an earlier command is still running.

Burst tags
----------

RD, WR and MRR push a tag with a due cycle: the local cycle number
``(t + L) >> 1``, where ``t`` is the command's CK time and ``L`` is RL (RD and MRR)
or WL (WR) in CK. WRP and every other command push no tag. A tag is pushed two cycles
after the command's first sample. The tag queue holds 8 tags. A tag that finds the
queue full is lost and counted as a dropped record.

A burst is four ``phy_dq_valid`` cycles. Its first beat is the first valid cycle after
the previous burst. After ``ch_rst_n`` the first burst starts on the first valid cycle
that follows a cycle with ``phy_dq_valid`` low, and valid cycles before it are not
recorded. The burst takes the head tag, the oldest in the queue, when its due cycle
lies within one cycle of the burst's first cycle ``f``. A head tag due after ``f + 1``
stays, and the burst is untagged. Every tag that no burst has taken by the end of
cycle ``due + 1`` is retired as missing data in that cycle, wherever it stands in the
queue, so a tag behind a tag due later still retires on time. A tag pushed after its
cycle ``due + 1``, at a latency below 2 CK, is retired in its push cycle. Missing
records come in the order in which their tags were retired. A tag is visible to bursts
from the cycle of its push, so a burst due sooner is untagged and its tag is recorded
missing.

Fabric words
------------

``rec_data`` carries four lanes of 128 bits, lane ``j`` in ``[128*j+127:128*j]``.
Lanes are filled in order 0 to 3, and the merge order runs across lanes and then across
words. Every lane has a 32-bit header in ``[31:0]`` and three 32-bit slots, slot ``k``
in ``[32*k+63:32*k+32]``. A stream FIFO word of a partition has the same layout.

Lane header:

=========  ========================================================================
Bits       Field
=========  ========================================================================
[31:30]    Subchannel (written by the top)
[29:28]    Slot where the first record starting in this lane starts, 3 when none does
[27:26]    Kind: 0 records, 1 time mark, 2 epoch, 3 empty lane
[25:24]    0
[23:0]     Stream time: bits [23:0] of the timestamp when the partition wrote the word
=========  ========================================================================

A time mark never reaches ``rec_data``. An empty lane has every other bit 0. An
epoch lane carries timestamp bits [39:32] in slot 0, bits [31:0] in slot 1, and
subchannel 0, the first-record field 3 and stream time 0. The top sends one epoch lane
after every ``mrg_rst_n`` and ``host_rst_n`` reset, before any other lane, and one at
each wrap of timestamp bits [31:0], after every lane with stream-time bit 23 set and
before the lanes with it clear. Only a word that ``rec_valid`` already offers when
``mrg_rst_n`` is asserted leaves ahead of that reset's epoch lane.

Records
-------

A record is one or more slots, and may continue into the next lane of its subchannel.
Its first slot has a nonzero type in ``[31:28]``. A slot of all zeros where a record
would start is padding and is skipped. Every record carries bits [15:0] of its capture
timestamp (``ts16``), which you extend from the stream time of the lane where the
record starts: the capture time is the latest time at or before the stream time with
those low bits. That stream time is less than 32,768 after the capture, because the
partition drops and counts a record that would start later.

Command record, type 1 (two slots), type 2 (three slots, with the row):

=========  ========  =========================================================
Slot       Bits      Field
=========  ========  =========================================================
0          [31:28]   Type
0          [27:24]   Command code
0          [23]      CA sample of the first half (0 or 1)
0          [22:17]   Bank ``{rank, BG, BA}``; for all-bank commands ``{rank, 5'b0}``;
                     for other commands ``{rank, CA[10:8], CA[7:6]}`` of the first
                     sample
0          [16:11]   Flags ``{CS, TRTP, TRAS, TRCD, TRP, STATE}``
0          [10:0]    Argument, by command (below)
1          [31:16]   ``ts16`` of the first sample's cycle
1          [15:0]    Second argument, by command (below)
2          [17:0]    Open row of the bank (type 2 only)
=========  ========  =========================================================

With ``BANKS`` 32 the two ranks share tracker entries, so the open row of a type-2
record is exact only for a single-rank DIMM.

=========  ==================================  ================================
Command    Argument ``[10:0]``                  Second argument ``[15:0]``
=========  ==================================  ================================
ACT        ``R[17:16]`` in ``[1:0]``            ``R[15:0]``
RD WR WRP  ``C[10:2]`` in ``[9:1]``, AP in 0    0
MRW        MRA in ``[7:0]``                     OP in ``[7:0]``
MRR        MRA in ``[7:0]``                     0
REF        scope in ``[1:0]``                   0
PRE        scope in ``[1:0]``                   0
MPC        opcode in ``[7:0]``                  0
others     ``CA[13:3]`` of the first sample     0
=========  ==================================  ================================

Scope is 0 per bank, 1 same bank, 2 all bank. Each bank has a row-reported bit. A RD,
WR or WRP record to an active bank is of type 2 when its bank's bit is clear. A column
command to an idle bank has no row to report and is of type 1, with the flag
``STATE``. The bit is set when an ACT
record or a type-2 record of the bank is accepted. It is cleared when a command record
that names the bank is dropped, at every flush and while the partition is disabled.
A command dropped at the full command queue leaves the row-reported bits as they are.

Data record, type 3, two header slots and one slot for each word in the mask:

=========  ========  =========================================================
Slot       Bits      Field
=========  ========  =========================================================
0          [31:28]   Type
0          [27:26]   Kind: 0 RD, 1 WR, 2 MRR (raw), 3 untagged (raw)
0          [25]      Whole: a tagged RD or WR burst whose bank had no valid
                     previous burst (0 on raw kinds)
0          [24:19]   Bank (0 for untagged; MRR: the MRR's bank field)
0          [18:10]   ``C[10:2]`` (0 for MRR and untagged)
0          [9:0]     0
1          [31:16]   ``ts16`` of the burst's first cycle
1          [15:0]    Mask: bit ``i`` set when beat ``i`` follows
2 ...                Beat values, lowest beat first
=========  ========  =========================================================

A raw or whole record has mask ``16'hFFFF``. Otherwise beat ``i`` is in the mask when
it differs from beat ``i`` of the bank's previous recorded burst, which you hold. The
slots carry the new beat values. A tagged RD or WR burst becomes the bank's previous
burst. MRR and untagged bursts leave the last-value store alone.

Other records, two slots each, ``ts16`` in ``[31:16]`` of slot 1:

======  ========  ================================================================
Type    Name      Fields
======  ========  ================================================================
4       Missing   Slot 0: kind ``[27:26]``, bank ``[24:19]`` (MRR: the MRR's bank
                  field), column ``[18:10]``. ``ts16`` of the cycle in which the tag
                  is retired
5       Loss      Slot 0 ``[15:0]``: records dropped since the last loss record,
                  saturating at 65,535
6       Config    Slot 0 ``[3:0]``: generation applied, as a binary count of packets
                  modulo 16, ``[4]``: applied after a reset or host flush
7       Flush     Slot 0 ``[1:0]``: cause, 0 ``ch_rst_n``, 1 ``mrg_rst_n``, 2 host,
                  3 enable
======  ========  ================================================================

Order of records
----------------

Within one subchannel, command records appear in command order, data records in burst
order, and loss, config and flush records in the order of their events. The order
between these three groups is free. A missing record follows the command record that
pushed its tag, and, with RL and WL of at least 8 CK, precedes every command record
captured 8 or more cycles after the tag was retired. Missing records of tags retired in
one cycle come in queue order. A flush record is the first record of its subchannel
after every reset or flush, and precedes every record of that subchannel captured after
it. Two flushes close together can give one flush record, because the second discards
the first's flush record while it is still queued. A loss record follows every record
that it counts and is queued ahead of the records that reach the packer after the
drops, directly behind a flush record that waits with it. Drops while the partition is
disabled or flushing are not counted. The loss count survives a ``mrg_rst_n`` or host
flush, with the count of a loss record that the flush discards from the slot queue or
the stream FIFO, and is cleared by ``ch_rst_n``. A loss record that the top has already
read from the stream FIFO when a merge reset or host flush clears the top's stages is
lost with its count. When a flush overlaps a ``ch_rst_n`` reset, the flush record
carries the flush's cause.

Across subchannels, lanes leave in order of stream time, with ties in any order. The
words that a subchannel sends after it joins the merge can carry stream times up to 16
cycles below the largest stream time already sent. Command records of one cycle keep
sample order.

A partition's clock stops normally only in self-refresh. After an SRE command is
recorded the packer stops waiting for full words and writes out what is queued, so
with no more than one word of records queued behind the SRE and room in the stream
FIFO, the slot queue is empty 8 cycles after the SRE. A DDR5 controller precharges
every bank before SRE, so the queue is short then, and a clock stop that starts 16
cycles or more after an SRE leaves no record behind. Records still queued when ``ch_clk`` stops without an SRE are written
after the clock returns, and because the timestamp synchronizer then still holds the
time of the stop for up to three cycles, their lanes can leave behind later lanes of
other subchannels. If the stop moves the timestamp by 32,768 or more, the records
captured before it that are still queued or on their way to the packer are dropped and
counted instead. A stop after an SRE, with nothing left behind, drops nothing and keeps
every bank's valid and row-reported bits.

Configuration
-------------

A packet on ``cfg_data`` writes one 32-bit register.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[63:61]    Target: 0 to 3 partition, 4 every partition, 7 the top
[60:58]    0
[57:56]    Register
[55:32]    0
[31:0]     Value
=========  ===================================================================

A packet to a reserved target is taken and ignored. Partition registers, with their
values after ``host_rst_n``:

====  ========  ===========================================================  ==============
Reg   Name      Fields                                                        Default
====  ========  ===========================================================  ==============
0     CTRL      ``[0]`` enable: capture and merge                             ``0x00000001``
1     LAT       ``[7:0]`` RL in CK, ``[15:8]`` WL in CK                       RL 40, WL 38
2     TROW      ``[9:0]`` tRCD, ``[19:10]`` tRP, ``[29:20]`` tRAS in CK       32, 32, 64
3     TCOL      ``[9:0]`` tRTP, ``[19:10]`` tWR, ``[29:20]`` tRFC in CK       15, 98, 590
====  ========  ===========================================================  ==============

tWR here runs from the WR command to the earliest PRE, and so includes WL and the
burst. Top register 0 (``TCTRL``) holds the assembler's idle limit in ``[7:0]``
(default 8 ``mrg_clk`` cycles). Other top registers are reserved.

``pcfg_data`` is ``{TCOL, TROW, LAT, CTRL}`` of that partition. Each packet to a
partition advances that partition's ``pcfg_gen`` by one Gray step, and ``host_rst_n``
restarts every generation count at 0. ``cfg_ready`` stays low for 8 ``host_clk`` cycles
after a packet to a partition or to ``TCTRL``, and not after a packet that is ignored,
so the image is stable for 16 ns after each change. The partition applies an image when
its synchronized generation changes and once after each ``ch_rst_n`` reset, whether or
not a flush is in progress, and writes a config record with the generation that it
applied. A config record that would fall inside a flush is not written. The partition
applies the image again when the flush ends instead, so a config record follows every
flush record. A config record that the next image replaces before the partition has
queued it, while the slot queue is full, is counted as a dropped record. Until the
first image is applied, about three cycles after a reset, the defaults are in effect. A
disabled partition still tracks its banks and writes config records, but records
nothing else, and leaves the merge once its stream FIFO is empty. Its valid and
row-reported bits are cleared while it is disabled, and its first record after it is
enabled again is a flush record with cause 3. An enable discards nothing that was
queued before it. The config record behind its flush record carries the enabling
packet's generation, with bit 4 clear. A disabled partition writes no flush record for
a merge reset or host flush, and its next flush record comes at the enable, with cause
3. A host reset of a disabled partition gives one flush record, with cause 3.

Changes made while a partition is stopped or in reset take effect when it runs again,
whatever their number. Only the last image counts, and it is in effect within 16
cycles of the clock's return (about three after a reset ends), with one config record
of its generation. The exception is a packet that was still settling when ``ch_clk``
stopped, between the third and the fifth edge after its generation moved. Its image
takes effect at the first edge after the clock returns, with its own config record,
before the last image.

The cycle in which an image takes effect is fixed. The top moves ``pcfg_gen`` at the
``host_clk`` edge after the one that takes the packet. The partition applies the image
at the fifth ``ch_clk`` edge after that: two synchronizer edges, the copy, and two
cycles in which the generation must hold. While the command queue is empty, the first
command checked against the new image is the one whose first sample is taken at the
fourth of these edges. Tags use the new RL and WL from the command whose first sample
is taken at the fifth edge. A synchronizer that resolves late can add one edge.

Outcomes where requests meet
----------------------------

===========================================  ==========================================
Case                                         Outcome
===========================================  ==========================================
Two commands to one bank in one cycle        Applied in sample order. The second sees
                                             the state that the first left.
All-bank command behind a queued             The single-bank command is applied first,
single-bank command                          then every bank of the rank.
Two commands in one cycle, queue full        The later command is dropped and counted.
Burst that starts less than two cycles       Untagged, and the tag is recorded
after its command's first sample             missing.
Burst to a bank while its previous burst     The previous burst is written first, so
is still being written back                  the new burst is coded against it.
Record while the slot queue lacks room       The record is dropped whole and counted.
                                             Its bank's valid bit (data) or
                                             row-reported bit (command) is cleared.
Config packet during a partition's reset     Applied once the reset ends, with a
or stopped ``ch_clk``                        config record of its generation.
Two config packets while ``ch_clk`` stops    Only the last image is applied.
``mrg_rst_n`` or host flush while            Held pending. The stream FIFO reads empty
``ch_clk`` is stopped                        until the partition has flushed on its
                                             own clock.
``ch_rst_n`` between a RD and its burst      The tag is lost with the reset. The
                                             burst is recorded untagged.
``ch_rst_n`` released inside a run of        No burst is recorded until
bursts                                       ``phy_dq_valid`` has been low for a
                                             cycle. Tags pushed meanwhile retire as
                                             missing.
Tag pushed into a full queue in the cycle    The retired or taken tag makes room, so
another tag retires or is taken              the new tag is kept.
Equal stream times in two subchannels        Either order.
===========================================  ==========================================
