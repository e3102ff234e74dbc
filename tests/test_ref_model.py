# Reference model tests

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import sienna_ref as ref  # noqa: E402

RANK0 = 0b10 << 14
RANK1 = 0b01 << 14
IDLE = 0xC000


def cycle_ca(low=IDLE, high=IDLE):
    return high << 16 | low


def chip(bank):
    return RANK1 if bank >> 5 & 1 else RANK0


def act(bank, row):
    first = chip(bank) | (row & 0xF) << 2 | (bank & 3) << 6 | (bank >> 2 & 7) << 8
    return first, IDLE | (row >> 4 & 0x3FFF)


def column(code_bits, bank, col, ap=False):
    first = chip(bank) | code_bits | (bank & 3) << 6 | (bank >> 2 & 7) << 8
    return first, IDLE & 0xC000 | col | (0 if ap else 1) << 10


def rd(bank, col, ap=False):
    return column(0b11101, bank, col, ap)


def pre(bank):
    return chip(bank) | 0b11011 | (bank & 3) << 6 | (bank >> 2 & 7) << 8


def prem(rank_chip, same_bank=None):
    """PREM: all bank with CA10 low, same bank BA with CA10 high."""
    if same_bank is None:
        return rank_chip | 0b01011
    return rank_chip | 0b01011 | 1 << 10 | (same_bank & 3) << 6


def ref_all(rank_chip=RANK0):
    return rank_chip | 0b10011


class Stream:
    """Cycle-by-cycle CA and DQ for one partition model."""

    def __init__(self, cycles=400):
        self.samples = [[IDLE, IDLE] for _ in range(cycles)]
        self.valid = [0] * cycles
        self.beats = [[0] * 4 for _ in range(cycles)]

    def two(self, cycle, sample, halves):
        first, second = halves
        self.samples[cycle][sample] = first
        if sample == 0:
            self.samples[cycle][1] = second
        else:
            self.samples[cycle + 1][0] = second

    def one(self, cycle, sample, value):
        self.samples[cycle][sample] = value

    def burst(self, cycle, words):
        for step in range(4):
            self.valid[cycle + step] = 1
            self.beats[cycle + step] = words[4 * step:4 * step + 4]

    def run(self, partition=None, cfg=None):
        partition = partition or ref.Partition(cfg=cfg)
        for cycle, (low, high) in enumerate(self.samples):
            partition.cycle(cycle, cycle_ca(low, high), self.valid[cycle], self.beats[cycle])
        return partition


def group(partition, name):
    return [r for r in partition.records if r.group == name]


def flags_of(record):
    return (record.slots[0] >> 11) & 0x3F


# Command decode

def test_act_straddles_and_fields():
    stream = Stream(8)
    stream.two(2, 1, act(bank=13, row=0x2ABCD))
    records = group(stream.run(), "cmd")
    assert len(records) == 1
    record = records[0]
    # type 1, ACT, sample 1, bank 13, no flags, R[17:16] = 2; second slot R[15:0]
    assert record.slots[0] == 0x1 << 28 | 0 << 24 | 1 << 23 | 13 << 17 | 0x2
    assert record.slots[1] == 0xABCD
    assert record.cycle == 2


def test_both_chip_selects_and_nop():
    stream = Stream(6)
    first, second = act(bank=1, row=5)
    stream.two(1, 0, (first & 0x3FFF, second))
    stream.one(3, 0, RANK0 | 0b11111)
    stream.one(3, 1, RANK0 | 0b10111)
    records = group(stream.run(), "cmd")
    assert [r.slots[0] >> 24 & 0xF for r in records] == [ref.ACT, ref.SRE]
    assert flags_of(records[0]) == ref.F_CS
    # SRE argument is CA[13:3] of its sample
    assert records[1].slots[0] & 0x7FF == 0b10


def test_second_half_taken_whatever_its_chip_selects():
    stream = Stream(6)
    mrw_first = RANK0 | 0b00101 | 0x42 << 5
    stream.two(1, 1, (mrw_first, 0x0099))
    records = group(stream.run(), "cmd")
    assert len(records) == 1
    assert records[0].slots[0] & 0x7FF == 0x42
    assert records[0].slots[1] == 0x99


# Tracker

def test_half_cycle_act_to_rd_flags_trcd():
    stream = Stream(200)
    stream.two(100, 1, act(bank=3, row=7))
    stream.two(116, 0, rd(bank=3, col=5))
    stream.two(120, 1, act(bank=4, row=7))
    stream.two(136, 1, rd(bank=4, col=5))
    records = group(stream.run(), "cmd")
    assert flags_of(records[1]) == ref.F_TRCD
    assert flags_of(records[3]) == 0


def test_precharge_limits():
    stream = Stream(200)
    stream.two(0, 0, act(bank=1, row=1))
    stream.one(31, 1, pre(1))
    stream.two(2, 0, act(bank=2, row=1))
    stream.one(34, 0, pre(2))
    stream.two(60, 0, rd(bank=3, col=0))
    stream.two(10, 0, act(bank=3, row=1))
    stream.one(67, 0, pre(3))
    records = group(stream.run(), "cmd")
    by_bank = {}
    for record in records:
        by_bank.setdefault(record.slots[0] >> 17 & 0x3F, []).append(record)
    assert flags_of(by_bank[1][1]) == ref.F_TRAS
    assert flags_of(by_bank[2][1]) == 0
    # RD at CK 120, PRE at CK 134: one CK inside tRTP of 15
    assert flags_of(by_bank[3][2]) == ref.F_TRTP


def test_state_flags_and_auto_precharge():
    stream = Stream(200)
    stream.two(0, 0, rd(bank=5, col=1))
    stream.two(2, 0, act(bank=5, row=9))
    stream.two(4, 0, act(bank=5, row=10))
    stream.two(40, 0, rd(bank=5, col=2, ap=True))
    stream.two(63, 1, act(bank=5, row=11))
    stream.two(66, 0, act(bank=6, row=11))
    stream.one(100, 0, pre(6))
    stream.two(103, 1, act(bank=6, row=11))
    records = group(stream.run(), "cmd")
    assert [flags_of(r) for r in records] == [ref.F_STATE, 0, ref.F_STATE, 0, 0, 0, 0, ref.F_TRP]


def test_old_times_after_the_time_field_wraps():
    stream = Stream(2200)
    stream.two(10, 0, act(bank=1, row=1))
    stream.two(10 + 2053, 0, rd(bank=1, col=0))
    stream.two(12, 0, act(bank=2, row=1))
    stream.one(12 + 2058, 0, pre(2))
    records = group(stream.run(), "cmd")
    assert [flags_of(r) for r in records] == [0, 0, 0, 0]


def test_ref_with_an_active_bank_raises_state_only():
    stream = Stream(80)
    stream.two(0, 0, act(bank=1, row=1))
    stream.two(1, 0, act(bank=2, row=1))
    stream.one(40, 0, pre(2))
    # bank 2 is still inside tRP, bank 1 is active
    stream.one(42, 0, ref_all())
    stream.one(60, 0, pre(1))
    records = group(stream.run(), "cmd")
    assert flags_of(records[3]) == ref.F_STATE
    # rows are kept: bank 1 is still active and its PRE is checked against tRAS
    assert flags_of(records[4]) == 0


def test_ref_with_every_bank_idle_flags_trp():
    stream = Stream(80)
    stream.two(1, 0, act(bank=2, row=1))
    stream.one(40, 0, pre(2))
    stream.one(42, 0, ref_all())
    stream.one(60, 0, ref_all(RANK1))
    records = group(stream.run(), "cmd")
    assert flags_of(records[2]) == ref.F_TRP
    # rank 1 shares the entries, so its REF sees the tRFC of rank 0's
    assert flags_of(records[3]) == ref.F_TRP


# PRE and PREM

def test_per_bank_pre_reaches_every_bank_group():
    stream = Stream(120)
    stream.two(0, 0, act(bank=29, row=3))
    stream.one(40, 1, pre(29))
    stream.two(60, 0, act(bank=29, row=4))
    records = group(stream.run(), "cmd")
    assert records[1].slots[0] == 0x1 << 28 | ref.PRE << 24 | 1 << 23 | 29 << 17 | ref.SCOPE_BANK
    assert [flags_of(r) for r in records] == [0, 0, 0]


def test_prem_scopes():
    stream = Stream(200)
    for index, bank in enumerate((1, 5, 9, 6)):
        stream.two(2 * index, 0, act(bank=bank, row=index))
    stream.one(60, 0, prem(RANK0, same_bank=1))
    stream.two(80, 0, act(bank=13, row=7))
    stream.one(100, 0, prem(RANK0))
    stream.two(140, 0, act(bank=6, row=1))
    records = group(stream.run(), "cmd")
    same, after, every, last = records[4], records[5], records[6], records[7]
    # same bank: BA 1 in every group; the recorded bank holds CA[10:8] of the sample
    assert same.slots[0] == 0x1 << 28 | ref.PRE << 24 | (0b100 << 2 | 1) << 17 | ref.SCOPE_SAME
    assert flags_of(after) == 0
    assert every.slots[0] & ~(0x3F << 11) == 0x1 << 28 | ref.PRE << 24 | 0 << 17 | ref.SCOPE_ALL
    # bank 6 was closed by the all-bank PREM, bank 13 inside tRAS
    assert flags_of(every) == ref.F_TRAS
    assert flags_of(last) == 0


# Tracked entries

def test_ranks_share_tracker_entries():
    stream = Stream(120)
    stream.two(0, 0, act(bank=5, row=0x111))
    stream.two(2, 0, act(bank=37, row=0x222))
    stream.two(40, 0, rd(bank=37, col=3))
    stream.two(44, 0, rd(bank=5, col=4))
    partition = stream.run()
    records = group(partition, "cmd")
    assert records[1].slots[0] >> 17 & 0x3F == 37
    assert flags_of(records[1]) == ref.F_STATE
    # the bank of rank 0 reads the row that rank 1 opened in the shared entry
    assert records[2].row == 0x222
    assert records[3].row is None
    assert records[3].slots[0] >> 28 == 1


def test_last_values_keep_both_ranks():
    stream = Stream(160)
    stream.two(0, 0, act(bank=2, row=1))
    stream.two(20, 0, rd(bank=2, col=7))
    stream.burst(40, WORDS_A)
    stream.two(30, 0, rd(bank=34, col=7))
    stream.burst(50, WORDS_B)
    stream.two(40, 0, rd(bank=2, col=8))
    stream.burst(60, WORDS_B)
    data = group(stream.run(), "data")
    assert [d.slots[0] >> 25 & 1 for d in data] == [1, 1, 0]
    assert data[1].slots[0] >> 19 & 0x3F == 34
    assert data[2].slots[1] == 1 << 3 | 1 << 9


# Burst tags and the delta coder

WORDS_A = [0x1000 + i for i in range(16)]
WORDS_B = list(WORDS_A)
WORDS_B[3] = 0xDEAD
WORDS_B[9] = 0xBEEF


def test_first_burst_whole_then_delta():
    stream = Stream(120)
    stream.two(0, 0, act(bank=2, row=1))
    stream.two(20, 0, rd(bank=2, col=7))
    stream.burst(40, WORDS_A)
    stream.two(30, 0, rd(bank=2, col=8))
    stream.burst(51, WORDS_B)
    data = group(stream.run(), "data")
    assert data[0].slots[:2] == [0x3 << 28 | 1 << 25 | 2 << 19 | 7 << 10, 0xFFFF]
    assert data[0].slots[2:] == WORDS_A
    assert data[1].slots == [0x3 << 28 | 2 << 19 | 8 << 10, 1 << 3 | 1 << 9, 0xDEAD, 0xBEEF]


def test_mrr_is_raw_and_leaves_the_last_value():
    stream = Stream(140)
    stream.two(0, 0, act(bank=2, row=1))
    stream.two(20, 0, rd(bank=2, col=1))
    stream.burst(40, WORDS_A)
    stream.two(30, 0, (RANK0 | 0b10101 | 4 << 5, IDLE))
    stream.burst(50, WORDS_B)
    stream.two(40, 0, rd(bank=2, col=2))
    stream.burst(60, WORDS_B)
    data = group(stream.run(), "data")
    assert (data[1].slots[0] >> 26) & 3 == ref.KIND_MRR
    assert data[1].slots[0] >> 25 & 1 == 0
    assert data[1].slots[1] == 0xFFFF
    assert data[2].slots[1] == 1 << 3 | 1 << 9


def test_burst_in_the_cycle_its_tag_is_pushed():
    cfg = ref.Config(rl=2, wl=2)
    stream = Stream(40)
    stream.two(10, 0, rd(bank=1, col=1))
    stream.burst(10, WORDS_A)
    partition = stream.run(cfg=cfg)
    data = group(partition, "data")
    missing = group(partition, "miss")
    assert (data[0].slots[0] >> 26) & 3 == ref.KIND_RAW
    assert data[0].slots[0] >> 25 & 1 == 0
    assert missing[0].slots[0] == 0x4 << 28 | 1 << 19 | 1 << 10
    assert missing[0].cycle == 12


def test_tag_due_within_one_cycle():
    for offset, tagged in ((-2, False), (-1, True), (0, True), (1, True), (2, False)):
        stream = Stream(80)
        stream.two(0, 0, act(bank=1, row=1))
        stream.two(20, 0, rd(bank=1, col=1))
        stream.burst(40 + offset, WORDS_A)
        partition = stream.run()
        kind = group(partition, "data")[0].slots[0] >> 26 & 3
        assert (kind == ref.KIND_RD) == tagged, offset
        assert len(group(partition, "miss")) == (0 if tagged else 1)


def test_ninth_tag_is_counted_lost():
    stream = Stream(80)
    for k in range(9):
        stream.two(k, 0, rd(bank=k, col=0))
    misc = group(stream.run(), "misc")
    assert [r.slots[0] for r in misc] == [0x5 << 28 | 1]


def full_queue(ninth, head_burst):
    """Eight reads at RL 200 CK and a ninth to bank 31, column 0x1ff, with its burst on its due cycle."""
    stream = Stream(320)
    for k in range(8):
        stream.two(k, 0, rd(bank=k, col=k))
    if head_burst:
        stream.burst(100, WORDS_A)
    stream.two(ninth, 0, rd(bank=31, col=0x1FF))
    stream.burst(ninth + 100, WORDS_B)
    return stream.run(cfg=ref.Config(rl=200, wl=200))


def test_ninth_tag_kept_when_the_head_is_taken_in_its_push_cycle():
    partition = full_queue(98, head_burst=True)
    data = group(partition, "data")
    assert group(partition, "misc") == []
    assert data[1].slots[0] == 0x3 << 28 | 1 << 25 | 31 << 19 | 0x1FF << 10
    assert [r.cycle for r in group(partition, "miss")] == list(range(102, 109))


def test_ninth_tag_kept_when_the_head_retires_in_its_push_cycle():
    partition = full_queue(99, head_burst=False)
    assert group(partition, "misc") == []
    assert group(partition, "data")[0].slots[0] >> 19 == 0x3 << 9 | 1 << 6 | 31
    assert [r.cycle for r in group(partition, "miss")] == list(range(101, 109))


def test_ninth_tag_lost_while_the_head_stays():
    partition = full_queue(97, head_burst=True)
    assert [r.slots[0] for r in group(partition, "misc")] == [0x5 << 28 | 1]
    assert group(partition, "data")[1].slots[0] >> 26 & 3 == ref.KIND_RAW


def test_overdue_tags_behind_the_head_retire_on_their_own_due_cycles():
    stream = Stream(120)
    stream.two(10, 0, wr(bank=0, col=1))
    for k in range(1, 4):
        stream.two(10 + k, 0, rd(bank=k, col=k))
    stream.two(38, 0, rd(bank=5, col=5))
    stream.two(40, 0, rd(bank=4, col=4))
    stream.burst(44, WORDS_A)
    partition = stream.run(cfg=ref.Config(rl=8, wl=64))
    missing = group(partition, "miss")
    assert [r.cycle for r in missing] == [16, 17, 18, 43, 43]
    assert [r.slots[0] >> 19 & 0x3F for r in missing] == [1, 2, 3, 0, 5]
    assert group(partition, "data")[0].slots[0] >> 19 == 0x3 << 9 | 1 << 6 | 4


def test_column_record_carries_the_row_after_a_flush():
    partition = ref.Partition()
    stream = Stream(30)
    stream.two(0, 0, act(bank=2, row=0x155))
    stream.two(20, 0, rd(bank=2, col=1))
    stream.two(24, 0, rd(bank=2, col=2))
    for cycle in range(10):
        partition.cycle(cycle, cycle_ca(*stream.samples[cycle]))
    partition.flush(ref.CAUSE_MRG)
    partition.end_window()
    for cycle in range(10, 30):
        partition.cycle(cycle, cycle_ca(*stream.samples[cycle]))
    commands = group(partition, "cmd")
    assert commands[1].slots == [0x2 << 28 | ref.RD << 24 | 2 << 17 | 1 << 1, 0, 0x155]
    assert commands[2].slots[0] >> 28 == 1


def test_config_record_follows_every_flush():
    partition = ref.Partition()
    partition.apply_config(ref.Config(rl=30), 3)
    partition.flush(ref.CAUSE_HOST)
    partition.end_window()
    partition.apply_config(ref.Config(enable=0), 4)
    partition.apply_config(ref.Config(), 5)
    misc = [r for r in group(partition, "misc") if not r.optional]
    assert [r.slots[0] for r in misc] == [
        0x6 << 28 | 3, 0x7 << 28 | ref.CAUSE_HOST, 0x6 << 28 | 1 << 4 | 3,
        0x6 << 28 | 4, 0x7 << 28 | ref.CAUSE_ENABLE, 0x6 << 28 | 5]


def test_packet_applied_inside_a_flush_is_reported_after_it():
    partition = ref.Partition()
    partition.apply_config(ref.Config(), 3)
    partition.flush(ref.CAUSE_MRG, generation=4)
    partition.end_window()
    misc = group(partition, "misc")
    assert [(r.slots[0], r.optional) for r in misc[1:]] == [
        (0x7 << 28 | ref.CAUSE_MRG, False), (0x6 << 28 | 4, True), (0x6 << 28 | 1 << 4 | 4, False)]


def test_reset_inside_a_flush_takes_the_flush_cause():
    partition = ref.Partition()
    partition.ch_reset(ref.CAUSE_HOST)
    partition.config_after_reset(ref.Config(rl=24), 2, flushing=True)
    misc = group(partition, "misc")
    assert [(r.slots[0], r.optional) for r in misc] == [
        (0x7 << 28 | ref.CAUSE_HOST, False), (0x6 << 28 | 1 << 4 | 2, False), (0x6 << 28 | 1 << 4 | 2, True)]
    assert partition.cfg.rl == 24


def test_column_record_to_an_idle_bank_has_no_row():
    partition = ref.Partition()
    stream = Stream(60)
    stream.two(2, 0, act(bank=9, row=0x77))
    stream.two(6, 0, rd(bank=4, col=1))
    stream.two(30, 0, rd(bank=9, col=3))
    for cycle in range(4):
        partition.cycle(cycle, cycle_ca(*stream.samples[cycle]))
    partition.flush(ref.CAUSE_MRG)
    partition.end_window()
    for cycle in range(4, 60):
        partition.cycle(cycle, cycle_ca(*stream.samples[cycle]))
    records = group(partition, "cmd")
    assert [r.slots[0] >> 28 for r in records] == [1, 1, 2]
    assert flags_of(records[1]) == ref.F_STATE
    assert records[2].slots[2] == 0x77


def test_dropped_prem_clears_the_named_banks():
    stream = Stream(120)
    for index, bank in enumerate((1, 5, 2)):
        stream.two(2 * index, 0, act(bank=bank, row=index))
    stream.one(40, 0, prem(RANK0, same_bank=1))
    stream.two(60, 0, act(bank=1, row=9))
    stream.two(62, 0, act(bank=5, row=9))
    stream.two(80, 0, rd(bank=1, col=0))
    stream.two(82, 0, rd(bank=5, col=0))
    stream.two(84, 0, rd(bank=2, col=0))
    partition = ref.Partition()
    partition.dropper = lambda record: record.cycle in (40, 62)
    stream.run(partition)
    records = group(partition, "cmd")
    # bank 5 lost its ACT record; bank 1 got its row from the ACT after the drop
    assert [r.slots[0] >> 28 for r in records[-3:]] == [1, 2, 1]
    assert [r.slots[0] for r in group(partition, "misc")] == [0x5 << 28 | 1, 0x5 << 28 | 1]


def test_loss_count_survives_a_flush_and_not_a_channel_reset():
    partition = ref.Partition()
    partition.loss = 3
    partition.flush(ref.CAUSE_MRG)
    partition.end_window()
    partition.cycle(0, cycle_ca())
    partition.loss = 2
    partition.ch_reset()
    partition.cycle(1, cycle_ca())
    assert [r.slots[0] for r in group(partition, "misc")] == [
        0x7 << 28 | ref.CAUSE_MRG, 0x6 << 28 | 1 << 4, 0x5 << 28 | 3, 0x7 << 28 | ref.CAUSE_CH]


def test_drops_while_disabled_are_not_counted():
    partition = ref.Partition()
    partition.apply_config(ref.Config(enable=0), 1)
    stream = Stream(20)
    for k in range(9):
        stream.two(k, 0, rd(bank=k, col=0))
    stream.run(partition)
    assert partition.loss == 0
    assert group(partition, "cmd") == []


# Host decoder

def lanes_for(records, subchannel=0, start=100, pad_every=2):
    packer = ref.StreamPacker(subchannel)
    lanes = []
    for index, slots in enumerate(records):
        packer.push(slots)
        while True:
            lane = packer.word(start + len(lanes), pad=(index % pad_every == 0))
            if lane is None:
                break
            lanes.append(lane)
    while True:
        lane = packer.word(start + len(lanes), pad=True)
        if lane is None:
            break
        lanes.append(lane)
    return lanes


def with_ts(slots, ts16):
    return [slots[0], slots[1] | ts16 << 16] + slots[2:]


def test_host_rebuilds_records_across_lanes():
    records = [
        with_ts(ref.flush_slots(0), 90),
        with_ts(ref.command_slots(ref.Command(ref.ACT, 1, 0, 0, False, 0x1C0, 0x20), 0, False, 0), 95),
        with_ts(ref.data_slots(0, True, 7, 3, 0xFFFF, WORDS_A), 96),
        with_ts(ref.data_slots(0, False, 7, 4, 1 << 3 | 1 << 9, WORDS_B), 97),
        with_ts(ref.command_slots(ref.Command(ref.RD, 2, 0, 0, False, 0x1DD, 0x404), 0, True, 0x1234), 98),
    ]
    host = ref.HostDecoder()
    got = []
    for lane in lanes_for(records):
        got.extend(host.word(ref.fabric_word([lane])))
    assert [r.slots[0] for r in got] == [r[0] for r in records]
    assert got[2].burst == WORDS_A
    assert got[3].burst == WORDS_B
    assert got[4].slots[2] == 0x1234
    assert got[1].capture == 95


def test_host_finds_the_next_record_after_a_cut():
    whole = with_ts(ref.data_slots(0, True, 7, 3, 0xFFFF, WORDS_A), 96)
    lanes = lanes_for([whole])
    after = lanes_for([with_ts(ref.flush_slots(0), 120)], start=200)
    host = ref.HostDecoder()
    got = []
    for lane in lanes[:2] + after:
        got.extend(host.word(ref.fabric_word([lane])))
    assert host.cut == 1
    assert [r.slots[0] >> 28 for r in got] == [ref.T_FLUSH]


def test_host_refuses_a_delta_without_its_previous_burst():
    delta = with_ts(ref.data_slots(0, False, 7, 4, 1 << 3, WORDS_B), 97)
    host = ref.HostDecoder()
    with pytest.raises(ref.ModelError):
        for lane in lanes_for([delta]):
            host.word(ref.fabric_word([lane]))


def test_capture_time_extends_below_the_stream_time():
    assert ref.extend_time(0x123456, 0x3450) == 0x123450
    assert ref.extend_time(0x123456, 0x3460) == 0x113460


# Planted error: the tests above must catch a tracker that compares with <=

def test_a_planted_error_is_caught(monkeypatch):
    monkeypatch.setattr(ref.Tracker, "within", staticmethod(lambda now, start, span: start is not None
                                                            and now - start <= span))
    with pytest.raises(AssertionError):
        test_half_cycle_act_to_rd_flags_trcd()
    with pytest.raises(AssertionError):
        test_precharge_limits()


# Planted error: a decoder that reads PREM as a per-bank PRE must be caught too

def test_a_planted_prem_error_is_caught(monkeypatch):
    monkeypatch.setattr(ref.Command, "scope", property(lambda self: ref.SCOPE_ALL if self.code == ref.REF
                                                       and not (self.first >> 10) & 1 else ref.SCOPE_BANK))
    with pytest.raises(AssertionError):
        test_prem_scopes()


# Limits kept across commands

def wr(bank, col, ap=False):
    return column(0b01101, bank, col, ap)


def test_read_keeps_the_write_recovery():
    stream = Stream(120)
    stream.two(0, 0, act(bank=1, row=1))
    stream.two(16, 0, wr(bank=1, col=0))
    stream.two(49, 0, rd(bank=1, col=8))
    # PRE at CK 114, tWR from the WR at CK 32 ends at CK 130
    stream.one(57, 0, pre(1))
    records = group(stream.run(), "cmd")
    assert [flags_of(r) for r in records] == [0, 0, 0, ref.F_TRTP]


def test_auto_precharge_waits_for_tras():
    stream = Stream(120)
    stream.two(0, 0, act(bank=1, row=1))
    stream.two(16, 0, rd(bank=1, col=0, ap=True))
    # Precharge starts at CK 64, so the ACT is legal from CK 96
    stream.two(40, 0, act(bank=1, row=2))
    stream.two(50, 0, act(bank=2, row=1))
    stream.two(66, 0, rd(bank=2, col=0, ap=True))
    stream.two(98, 0, act(bank=2, row=2))
    records = group(stream.run(), "cmd")
    assert [flags_of(r) for r in records] == [0, 0, ref.F_TRP, 0, 0, 0]


def test_self_refresh_is_checked_as_an_all_bank_refresh():
    stream = Stream(80)
    stream.two(0, 0, act(bank=1, row=1))
    stream.one(50, 0, RANK0 | 0b10111)
    stream.one(60, 0, pre(1))
    stream.one(62, 0, RANK0 | 0b10111)
    stream.one(78, 0, RANK0 | 0b10111)
    records = group(stream.run(), "cmd")
    # Open bank, then inside tRP of the PRE at CK 120, then after it
    assert [flags_of(r) for r in records] == [0, ref.F_STATE, 0, ref.F_TRP, 0]


def test_precharge_keeps_the_refresh_time():
    stream = Stream(80)
    stream.two(0, 0, act(bank=1, row=1))
    stream.one(35, 0, ref_all())
    stream.one(36, 0, pre(1))
    # tRFC from the REF at CK 70 ends at CK 660
    stream.two(55, 0, act(bank=1, row=2))
    records = group(stream.run(), "cmd")
    assert [flags_of(r) for r in records] == [0, ref.F_STATE, 0, ref.F_TRP]


def test_precharge_retires_pre_ok():
    stream = Stream(80)
    stream.two(0, 0, act(bank=1, row=1))
    stream.two(16, 0, wr(bank=1, col=0, ap=True))
    stream.two(17, 0, act(bank=1, row=2))
    # tRAS is met and no column command has been issued since the ACT
    stream.one(49, 0, pre(1))
    records = group(stream.run(), "cmd")
    assert [flags_of(r) for r in records] == [0, 0, ref.F_TRP, 0]


def test_framer_waits_for_an_idle_cycle_after_a_reset():
    partition = ref.Partition()
    words = list(range(0x100, 0x110))
    for cycle in range(8):
        partition.cycle(cycle, cycle_ca(), 1, words[4 * (cycle % 4):4 * (cycle % 4) + 4])
    partition.ch_reset()
    for cycle in range(8, 14):
        partition.cycle(cycle, cycle_ca(), 1, words[4 * (cycle % 4):4 * (cycle % 4) + 4])
    assert len(group(partition, "data")) == 2
    partition.cycle(14, cycle_ca(), 0)
    for cycle in range(15, 19):
        partition.cycle(cycle, cycle_ca(), 1, words[4 * (cycle - 15):4 * (cycle - 15) + 4])
    data = group(partition, "data")
    assert len(data) == 3
    assert data[-1].burst == words
