Protocol models
===============

Two Murphi models check the bank-state protocol and the partition pipeline that
tracks it, at the smallest size at which requests collide. ``model/bank_commands.m``
holds the DDR5 command rules of two banks in one rank and checks the tracker's table
against them. ``model/tracker_pipeline.m`` runs the tracker, burst-tag and delta-coder
pipeline cycle by cycle, with a host decoder that rebuilds each bank's previous burst
and open row from the records that arrive. Both are explicit-state models for rumur,
and every state that the inputs can reach is visited.

Running the models
------------------

``make model`` checks that rumur is installed, generates C from each model, compiles
it with ``cc -O2 -mcx16`` and runs it with four threads. Generated files and logs go
to ``build/model``. The target prints a line per million states and fails on any
error, on a run longer than 300 s, or when the verifier prints no summary. It installs
nothing. The run is outside CI.

=====================  ============  ==============  ========  ========
Model                  States        Rules fired     Time      Result
=====================  ============  ==============  ========  ========
``bank_commands``      2,637,508     15,788,748      53 s      no error
``tracker_pipeline``   3,430,942     74,713,194      298 s     no error
=====================  ============  ==============  ========  ========

The bank command model ran with four threads on three shared cores. The pipeline
model first ran past 300 s that way, and the figure above is from a second run with
two threads on two cores of their own, 2 s inside the limit. An earlier run of the
same pipeline model took 134 s with four threads, so its time follows the cores that
it gets more than the model.

Bank command model
------------------

The model holds two banks of one rank, both in bank group 0 with BA 0 and 1, so that a
same-bank command names one of them and an all-bank command names both. Rows are a
symmetric type of two values. Each bank has a DRAM side, which counts the CK that
remain before each rule is met, and a tracker side, which holds the times of the
interface document in a wrapping field. At every tick the model may issue any one
command, legal or not: ACT to either row, RD or WR with or without auto precharge,
PRE per bank and all bank, REF same bank and all bank, SRE, and a command that changes
no bank (MRW, MRR, MPC, RFU). WRP is timed as WR and is not issued separately.

A legal controller may issue a command when it breaks none of the rules below. Each
rule is named by the flag that the tracker raises for it.

===========  ========  ============================================================
Command      State     Legal when
===========  ========  ============================================================
ACT          idle      tRP after the last PRE or auto precharge and tRFC after the
                       last REF have passed (``TRP``)
ACT          active    never (``STATE``)
RD, WR       active    tRCD after the ACT has passed (``TRCD``)
RD, WR       idle      never (``STATE``)
PRE          active    tRAS after the ACT (``TRAS``), and tRTP after every RD and tWR
                       after every WR of this activation (``TRTP``), have passed
PRE          idle      always
REF, SRE     any       every named bank idle (``STATE``), and ``TRP`` as for ACT
===========  ========  ============================================================

Auto precharge starts once tRAS and the column limit are both met. A REF or SRE that
finds a bank open raises ``STATE`` only, as the interface document's table does.

At every command the model checks that the tracker's flags equal the rules that the
command breaks, that a legal command raises no flag, and that the tracked state and
open row equal the DRAM's. The tracker's table is written as one procedure per
command with a branch for each state, so every command in every state has exactly one
next state and flag set.

Time is scaled down. A tick is one CK, every limit is 1 to 3 ticks (``LIMIT_MAX``,
standing for 1,023 CK), and a time more than 3 ticks in the past is old. Times are kept
modulo 16 ticks. A sweep visits one bank per ``ch_clk`` cycle, so each bank every 4
ticks. It marks the ACT time old once it lies 4 ticks or more behind, and ``pre_ok``
and ``act_ok``, which only bound later commands, once they lie 1 tick or more behind,
as the tracker does at 129 CK. A live time then lies
between 7 ticks behind and 6 ticks ahead (auto precharge sets ``act_ok`` up to
2 x ``LIMIT_MAX`` ahead), which 16 values hold without ambiguity. The full-size field
needs the same margin. A future time reaches 2,046 CK, a time can stay live 1,152 CK
behind plus one sweep of 128 CK, and 3,327 CK fit in 12 bits, as the specification's
tracker section states. An 11-bit field does not (counterexample 6). Idle time is
unbounded in the model, because the tick rule can always fire and the field wraps
freely. To keep the state space small, the time field is shifted down by one sweep
period whenever the sweep phase returns to 0, so one state stands for all its
rotations around the field.

The model runs ten timing configurations. Two set every limit to 3 and to 2. Eight
take each pair (tRCD, tRAS), (tRTP, tWR) and (tRP, tRFC) as 1 and 3 in both orders.

Left out of the bank command model:

- The second rank, the ``CS`` flag, and all bank groups beyond one.
- Limits that the tracker does not check (tRRD, tFAW, tCCD, tWTR, tXS and the rest).
- The wait of a command in the command queue. The model applies a command at its own
  time, so its old mark lies exactly one tick beyond ``LIMIT_MAX``. The specification
  marks at 1,153 CK to cover a wait of up to 14 CK, which the model does not show.
- The other 719 of the 729 combinations of limits from 1 to 3.
- The tracker's REF, which writes now + tRFC without a compare. The model keeps the
  later time, which is the same whenever tRFC is at least tRP plus the largest of
  tRAS, tRTP and tWR. Most of the model's configurations are below that, so they check
  the rule that the specification states rather than the tracker's shortcut.

Pipeline model
--------------

The pipeline model follows one partition at two banks and two rows, with data of two
words of one bit each. Per cycle it takes up to two CA commands (the second is an
all-bank PRE) and one PHY burst start, and it chooses whether the packer drops each
record that it is offered. A ``ch_rst_n`` reset or a flush (``mrg_rst_n`` or host
flush as the partition sees it) can fall between any two cycles.

===========  ============================================================================
Cycle        Stage
===========  ============================================================================
c            CA samples and DQ beats are captured
c + 1        the command is decoded, and at the end of the cycle it enters the command
             queue (three entries) and its tag enters the tag queue (two entries)
c + 2 on     the tracker applies the queue head, one a cycle, and offers its record
f            a burst's first beat takes the head tag if it is due within one cycle
f + 3        last beat, the read of the bank's previous burst is issued
f + 4        change mask and compaction, write-back, data record offered
offer + 1    the packer accepts or drops each record, chooses the type of a column
             record from the row-reported bit, and updates the valid and row-reported
             bits
===========  ============================================================================

RD and MRR bursts are due 3 cycles after their command and WR bursts 2 cycles after.
A burst can start one cycle before or after its due cycle, so a WR burst can start
before its tag is visible. The DRAM side keeps a list of the bursts it owes, each with
the command that asked for it, and can leave any of them undelivered. Commands with
data are at least 4 cycles apart, as tCCD requires, so the windows of two tags never
overlap.

The command path (command queue, tracker, row-reported bits) and the data path
(tags, framer, coder, last-value store, valid bits) share only the decoded commands
and the reset and flush events, and every property reads only one of them. The model
therefore explores each path on its own from a start state of its own, with every
input sequence, which adds their state spaces where the whole pipeline would multiply
them. Data words, rows and banks are symmetric types, and rumur's symmetry reduction
merges states that differ only by a renaming of their values.

The host decoder holds each bank's previous burst and open row, or knows that it
has none. It clears both at a flush record. The model checks the following.

- Ownership: a burst takes only the tag of the command that it answers, and it takes
  that tag whenever the tag is queued, or whenever the burst starts two cycles or more
  after its command with no ``ch_rst_n`` in between.
- Framing: a burst's first beat is the first beat that the DRAM sent.
- Data: every data record that arrives decodes to the burst that the DRAM sent, and a
  delta record never arrives for a bank whose previous burst the host lacks.
- Rows: every column record to an open bank that arrives is attributed to the bank's
  open row.
- Order: the host decodes records in the order in which they arrive, so records of
  one bank out of order fail the data and row checks. A last-value read never meets
  the write-back of the same bank.
- Deadlock freedom: five cycles after the last command or burst start, every queue,
  tag and stage is empty.

Left out of the pipeline model:

- The fourth entry of the specification's command queue. With four entries the
  command path did not finish within 15 minutes. The fourth entry only lengthens a
  command's wait, which no checked property reads.
- PRE per bank, REF, WRP and auto precharge on the command path. The all-bank PRE
  stands for every command that closes a bank.
- Bursts that answer no command, commands with data closer than 4 cycles, and a full
  tag queue, which the model's spacing never reaches.
- The slot queue's occupancy, loss records and loss counts. Any record can be
  dropped, which covers every occupancy.
- The stream FIFO, merger and output FIFO. Records reach the host when the packer
  accepts them.
- The specification's flush window of 8 cycles. The model applies a flush at one
  cycle boundary and drops exactly the records captured before it, as drops.
- Configuration, disable, a stopped ``ch_clk``, timestamps and the missing-record
  order, which needs both paths at once.

Decisions
---------

The models needed these rules, which the specification first did not state or stated
differently. The specification and the interface document now state each of them,
and each is what the clean models check.

#. ``pre_ok`` and ``act_ok`` keep the later of their stored time and the new one. A RD
   after a WR, or a PRE after a REF, must not shorten a limit that is still running
   (counterexamples 1 and 4).
#. Auto precharge sets ``act_ok`` to the later of ``act`` + tRAS and ``pre_ok``, plus
   tRP (counterexample 2).
#. SRE is checked as an all-bank REF of its rank. It raises ``STATE`` when a bank of
   the rank is open and otherwise ``TRP`` when any ``act_ok`` lies ahead, and it
   changes no bank (counterexample 3).
#. PRE and auto precharge make ``pre_ok`` old. An ACT to an open bank keeps it
   (counterexample 5).
#. Tags are pushed when a command is decoded, ahead of the command queue, so a
   command's wait in the queue never delays its tag. This differs from the
   specification, where the tracker pushes tags. Pushed by the tracker, a tag can miss
   a burst that the interface says must see it (counterexample 9). Pushed at decode, a
   tag can retire before its command leaves the queue, against the interface's rule
   that a missing record follows its command record (counterexample 10). Both rules
   hold either way once RL and WL are at least 20 CK. A command then waits at most
   three cycles in the queue, reaches the tracker by cycle c + 6, and its burst window
   opens at cycle c + 9 or later. Every DDR5 speed grade has RL and WL of at least
   20 CK, so the specification can state this bound for the LAT register, or give the
   outcome below it.
#. A column record's type is chosen with the row-reported bit after every earlier
   drop has acted on it. The specification offers the record to the packer in the
   tracker's cycle, which meets this. A register stage between the tracker and the
   packer's accept decision breaks it unless the type is chosen in the packer
   (counterexample 7).
#. After ``ch_rst_n`` the burst framer waits for a cycle without ``phy_dq_valid``
   before it takes a first beat. While bursts follow back to back, none is recorded
   until DQ idles for a cycle (counterexample 8).
#. A record dropped because it was captured before a flush updates the valid and
   row-reported bits as any dropped record does, although it is not counted as lost.

The interface's rule that an accepted type-2 record marks its bank's row as reported
saves slots but is not needed for correct decoding. The pipeline model also passes
without it (3,430,942 states).

Counterexamples
---------------

Each counterexample below came from the clean model with one rule changed back to the
text that it tests. Ticks of the bank command model are CK. Cycles of the pipeline
model are ``ch_clk`` cycles at the model's latencies. Each names the file in
``tests/cases`` that replays it at full size with the default configuration, unless it
states another.

1. **PRE after WR and RD, earlier interface text** (``pre_ok`` is set, not kept). With
   tRCD 3, tRAS 1, tRTP 1 and tWR 3: ACT at tick 0, WR at 1, RD at 2, PRE at 3. The
   PRE breaks tWR, which ends at tick 4, but the RD has moved ``pre_ok`` to tick 3, so
   no ``TRTP`` is raised. The WR and RD also raise ``TRCD``, which plays no part. In
   ``murphi_wr_rd_pre.txt`` a legal WR and RD are followed by a PRE at CK 114, before
   tWR ends at CK 130.
2. **RD with auto precharge, earlier interface text**. With tRCD 1, tRP 1, tRAS 3 and
   tRTP 1: ACT at tick 0, RD with AP at 1, ACT at 3. Precharge cannot start before
   tick 3, so the ACT breaks tRP, but ``act_ok`` is tick 3 and nothing is raised.
   ``murphi_rda_tras.txt``.
3. **SRE with a bank open, earlier interface text**. ACT at tick 0, SRE at 1. The
   interface raises no flag. ``murphi_sre_open_bank.txt``.
4. **PRE after REF, earlier interface text**. With tRP 1, tRAS 3 and tRFC 3: ACT at tick
   0, same-bank REF at 1 (``STATE``), PRE at 2 (``TRAS``), ACT at 3. The REF's tRFC
   runs to tick 4, but the PRE has set ``act_ok`` to tick 3, so the ACT raises nothing.
   ``murphi_ref_pre_act.txt``.
5. **PRE after auto precharge and a new ACT, earlier interface text** (``pre_ok`` is
   kept). With tRP 1, tRAS 3 and tWR 3: ACT at tick 0, WR with AP at 1 (``pre_ok`` at
   tick 4), ACT at 2 (``TRP``), PRE at 3. The interface raises ``TRTP`` against a WR
   of the previous activation. ``murphi_wra_act_pre.txt``.
6. **Time field of half the span**. With a field of 8 ticks read from 3 ahead to 4
   behind, which stands for an 11-bit field, and tRP 3, tRAS 3, tRTP 1: ACT at tick 0,
   RD with AP at 1, which sets ``act_ok`` 5 ticks ahead, ACT at 2. The field reads
   ``act_ok`` as 4 ticks behind and raises no ``TRP``. ``murphi_field_width.txt`` sets
   tRP and tWR to 1,000 CK so that ``act_ok`` lies 2,000 CK ahead.
7. **Column record typed before a drop**. Command path: ACT to row A in cycle 0, ACT to
   row B of the same bank in cycle 1, RD in cycle 2. The ACT-B record is dropped in
   cycle 4, while the tracker, reading the bit as it stood at the start of the cycle,
   types the RD as type 1. The host attributes the RD to row A.
   ``murphi_dropped_act_row.txt`` repeats the pattern under overload.
8. **Framer after ch_rst_n**. Data path: WR in cycle 0, its burst from cycle 1,
   ``ch_rst_n`` between cycles 1 and 2. The framer takes the burst's second beat as a
   first beat and mixes two bursts. ``murphi_reset_mid_burst.txt`` releases the reset
   within a run of back-to-back bursts.
9. **Tag pushed behind the queue**. Data path with tags pushed one cycle after decode,
   as the tracker pushes them when one command is ahead: MRR in cycle 0, its burst
   from cycle 2. The burst starts two cycles after its command, but its tag is not yet
   queued, so the burst is recorded untagged. ``murphi_tag_visibility.txt`` (RL 8 CK,
   WL 6 CK).
10. **Missing record ahead of its command record**. Found before the model was split
    into its two paths, with tags pushed at decode: two all-bank PREs in each of
    cycles 0 and 1, WR in cycle 2, no burst. The WR's tag retires at the end of cycle
    5, and the WR leaves the queue in cycle 6. ``murphi_missing_order.txt`` (WL 4 CK).

Planted faults
~~~~~~~~~~~~~~

Each model was also run with a fault planted, to show that its checks can fail. Each
fault is a rule that an implementation could get wrong. The faults that give a new
sequence have a case of their own.

=====================================  ======================================  =======  ==========================
Fault                                  First failed check                      States   Case
=====================================  ======================================  =======  ==========================
Times never marked old                 legal command flagged (RD at tick 10    1.6 M    ``murphi_long_idle.txt``
                                       after its ACT reads the ACT as ahead)
Limits compared with ``<=``            legal command flagged (RD exactly        162     ``murphi_exact_limits.txt``
                                       tRCD after ACT)
Valid bit kept on a dropped data       host decodes a burst other than the     513 k    ``murphi_dropped_burst.txt``
record                                 one sent
Row-reported bit kept on a dropped     host attributes a column command to     354 k    ``murphi_dropped_act_row.txt``
command record                         the wrong row
Flush keeps the coded record in        delta record for a bank with no         224 k    ``murphi_flush_in_flight.txt``
flight                                 previous burst at the host
Tags never retired                     pipeline drains                         3,235    ``murphi_mrr_no_data.txt``
Drain limit of 4 cycles                pipeline drains                         5,135    none
Reset leaves pending bursts' tags      burst left untagged although its tag    1,153    none
counted as visible                     is visible
=====================================  ======================================  =======  ==========================

Test case format
----------------

Each ``murphi_*.txt`` file begins with comment lines. The first says that the file was
written from a Murphi counterexample, and names the generator, the model and the
counterexample. Lines starting ``# config`` give register fields that differ from
their defaults, lines starting ``# expect`` give the outcome to check, and lines
starting ``# note`` explain the sequence. Every other line is one ``ch_clk`` cycle.

=========  ========================================================================
Field      Content
=========  ========================================================================
1          Cycle number
2 to 6     Sample 0: command, rank, bank group, bank, argument
7 to 11    Sample 1: the same fields
12         1 when ``phy_dq_valid`` is high in this cycle
13         Event in this cycle: ``ch_rst_n`` (held low), ``flush`` or ``-``
=========  ========================================================================

A command is a mnemonic of the interface document's command table. ``DES`` is a
deselect, and ``CONT`` is the second sample of the two-sample command before it. The
argument is ``row=``, ``col=`` (with ``,ap`` for auto precharge), ``mra=``, the PRE or
REF scope ``pb``, ``sb`` or ``ab``, or ``-``. A field that does not apply is ``-``. The
data of each burst is left to the testbench, except where a note asks for a pattern.
Run ``python3 model/murphi_cases.py`` to write the files again.
