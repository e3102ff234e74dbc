# Sienna-MCC reference model

from dataclasses import dataclass, field

# Command codes in records
ACT, WR, RD, MRW, MRR, WRP, REF = 0, 1, 2, 3, 4, 5, 6
PRE, MPC, SRE, RFU2, RFU1 = 8, 9, 10, 12, 13
NOP = -1

CODE_NAMES = {
    ACT: "ACT", WR: "WR", RD: "RD", MRW: "MRW", MRR: "MRR", WRP: "WRP",
    REF: "REF", PRE: "PRE", MPC: "MPC", SRE: "SRE", RFU2: "RFU2", RFU1: "RFU1",
    NOP: "NOP",
}

# First-sample CA[4:0] of the decoded commands
TWO_CYCLE_CODES = {0b01101: WR, 0b11101: RD, 0b00101: MRW, 0b10101: MRR, 0b11001: WRP}
PREM_BITS = 0b01011
ONE_CYCLE_CODES = {0b10011: REF, 0b11011: PRE, PREM_BITS: PRE, 0b01111: MPC, 0b10111: SRE,
                   0b11111: NOP}
CA_LOW_BITS = {WR: 0b01101, RD: 0b11101, MRW: 0b00101, MRR: 0b10101, WRP: 0b11001,
               REF: 0b10011, PRE: 0b11011, MPC: 0b01111, SRE: 0b10111, NOP: 0b11111,
               RFU2: 0b00001, RFU1: 0b00010, ACT: 0b00000}

# Tracked banks of the partition; a bank's entry is its number modulo this
BANKS = 32
ALL_BANKS = 64

# Flags {CS, TRTP, TRAS, TRCD, TRP, STATE}
F_STATE, F_TRP, F_TRCD, F_TRAS, F_TRTP, F_CS = 1, 2, 4, 8, 16, 32

SCOPE_BANK, SCOPE_SAME, SCOPE_ALL = 0, 1, 2

KIND_RD, KIND_WR, KIND_MRR, KIND_RAW = 0, 1, 2, 3

T_CMD, T_CMD_ROW, T_DATA, T_MISSING, T_LOSS, T_CONFIG, T_FLUSH = 1, 2, 3, 4, 5, 6, 7

CAUSE_CH, CAUSE_MRG, CAUSE_HOST, CAUSE_ENABLE = 0, 1, 2, 3

LANE_RECORDS, LANE_TIME_MARK, LANE_EPOCH, LANE_EMPTY = 0, 1, 2, 3

DESELECT = 0xC000
NEUTRAL_CODES = (MRW, MPC, NOP)


class ModelError(Exception):
    pass


def popcount(value):
    return bin(value).count("1")


@dataclass
class Config:
    enable: int = 1
    rl: int = 40
    wl: int = 38
    trcd: int = 32
    trp: int = 32
    tras: int = 64
    trtp: int = 15
    twr: int = 98
    trfc: int = 590

    def write(self, register, value):
        if register == 0:
            self.enable = value & 1
        elif register == 1:
            self.rl = value & 0xFF
            self.wl = (value >> 8) & 0xFF
        elif register == 2:
            self.trcd = value & 0x3FF
            self.trp = (value >> 10) & 0x3FF
            self.tras = (value >> 20) & 0x3FF
        else:
            self.trtp = value & 0x3FF
            self.twr = (value >> 10) & 0x3FF
            self.trfc = (value >> 20) & 0x3FF

    def copy(self):
        return Config(**self.__dict__)


def config_packet(target, register, value):
    return (target << 61) | (register << 56) | (value & 0xFFFFFFFF)


# Command decode

@dataclass
class Command:
    code: int
    cycle: int
    sample: int
    rank: int
    cs_both: bool
    first: int
    second: int = 0

    @property
    def time(self):
        return 2 * self.cycle + self.sample

    @property
    def bank(self):
        return (self.rank << 5) | (((self.first >> 8) & 7) << 2) | ((self.first >> 6) & 3)

    @property
    def scope(self):
        many = self.code == REF or (self.code == PRE and self.first & 0x1F == PREM_BITS)
        if not many:
            return SCOPE_BANK
        return SCOPE_SAME if (self.first >> 10) & 1 else SCOPE_ALL

    @property
    def named_banks(self):
        """Full bank numbers that the command names, none for commands without a bank."""
        rank = self.rank << 5
        if self.code not in (ACT, RD, WR, WRP, PRE, REF):
            return []
        if self.scope == SCOPE_ALL:
            return [rank | index for index in range(32)]
        if self.scope == SCOPE_SAME:
            return [rank | (group << 2) | ((self.first >> 6) & 3) for group in range(8)]
        return [self.bank]

    @property
    def row(self):
        return ((self.first >> 2) & 0xF) | ((self.second & 0x3FFF) << 4)

    @property
    def column(self):
        return self.second & 0x1FF

    @property
    def auto_precharge(self):
        return not (self.second >> 10) & 1

    @property
    def record_bank(self):
        if self.scope == SCOPE_ALL:
            return self.rank << 5
        return self.bank

    @property
    def argument(self):
        if self.code == ACT:
            return (self.row >> 16) & 3
        if self.code in (RD, WR, WRP):
            return (self.column << 1) | int(self.auto_precharge)
        if self.code in (MRW, MRR, MPC):
            return (self.first >> 5) & 0xFF
        if self.code in (REF, PRE):
            return self.scope
        return (self.first >> 3) & 0x7FF

    @property
    def argument2(self):
        if self.code == ACT:
            return self.row & 0xFFFF
        if self.code == MRW:
            return self.second & 0xFF
        return 0

    @property
    def name(self):
        return CODE_NAMES[self.code]


def start_code(sample):
    """Code and length of a command that starts on this sample, None on a deselect."""
    if (sample >> 14) & 3 == 3:
        return None
    low = sample & 0x1F
    if not (low >> 1) & 1:
        if not low & 1:
            return ACT, True
        return TWO_CYCLE_CODES.get(low, RFU2), True
    return ONE_CYCLE_CODES.get(low, RFU1), False


class Decoder:
    """Assembles commands from the two CA samples of each cycle."""

    def __init__(self):
        self.pending = None

    def reset(self):
        self.pending = None

    def cycle(self, cycle, ca32):
        done = []
        for sample in (0, 1):
            value = (ca32 >> (16 * sample)) & 0xFFFF
            if self.pending is not None:
                command = self.pending
                command.second = value & 0x3FFF
                self.pending = None
                done.append(command)
                continue
            started = start_code(value)
            if started is None:
                continue
            code, two_cycle = started
            cs0 = (value >> 14) & 1
            command = Command(code=code, cycle=cycle, sample=sample,
                              rank=0 if cs0 == 0 else 1,
                              cs_both=(value >> 14) & 3 == 0,
                              first=value & 0x3FFF)
            if two_cycle:
                self.pending = command
            else:
                done.append(command)
        return done


# Bank-state tracker

class Tracker:
    def __init__(self, banks=BANKS):
        self.banks = banks
        self.reset()

    def reset(self):
        count = self.banks
        self.active = [False] * count
        self.row = [0] * count
        self.act = [None] * count
        self.pre_ok = [None] * count
        self.act_ok = [None] * count
        self.owner = [None] * count

    def entry(self, bank):
        return bank % self.banks

    def targets(self, command):
        return sorted({self.entry(bank) for bank in command.named_banks})

    @staticmethod
    def earlier(now, limit):
        return limit is not None and now < limit

    @staticmethod
    def within(now, start, span):
        return start is not None and now - start < span

    @staticmethod
    def later(stored, new):
        return new if stored is None or new > stored else stored

    def apply(self, command, cfg):
        """Apply one command and return its flags."""
        now = command.time
        flags = F_CS if command.cs_both else 0
        code = command.code
        if code == ACT:
            entry = self.entry(command.bank)
            if self.active[entry]:
                flags |= F_STATE
            elif self.earlier(now, self.act_ok[entry]):
                flags |= F_TRP
            self.active[entry] = True
            self.row[entry] = command.row
            self.owner[entry] = command.bank
            self.act[entry] = now
        elif code in (RD, WR, WRP):
            entry = self.entry(command.bank)
            if not self.active[entry]:
                return flags | F_STATE
            if self.within(now, self.act[entry], cfg.trcd):
                flags |= F_TRCD
            pre_ok = self.later(self.pre_ok[entry], now + (cfg.trtp if code == RD else cfg.twr))
            self.pre_ok[entry] = pre_ok
            if command.auto_precharge:
                # Precharge starts once both tRAS and the column limit are met
                start = max(pre_ok, self.act[entry] + cfg.tras)
                self.active[entry] = False
                self.act_ok[entry] = self.later(self.act_ok[entry], start + cfg.trp)
                self.pre_ok[entry] = None
        elif code == PRE:
            for entry in self.targets(command):
                if not self.active[entry]:
                    continue
                if self.within(now, self.act[entry], cfg.tras):
                    flags |= F_TRAS
                if self.earlier(now, self.pre_ok[entry]):
                    flags |= F_TRTP
                self.active[entry] = False
                self.act_ok[entry] = self.later(self.act_ok[entry], now + cfg.trp)
                self.pre_ok[entry] = None
        elif code in (REF, SRE):
            # SRE is checked as an all-bank REF of its rank and changes no bank
            if code == SRE:
                entries = sorted({self.entry((command.rank << 5) | index) for index in range(32)})
            else:
                entries = self.targets(command)
            if any(self.active[entry] for entry in entries):
                flags |= F_STATE
            elif any(self.earlier(now, self.act_ok[entry]) for entry in entries):
                flags |= F_TRP
            if code == REF:
                for entry in entries:
                    self.act_ok[entry] = self.later(self.act_ok[entry], now + cfg.trfc)
        return flags


# Records

@dataclass
class Record:
    group: str
    slots: list
    cycle: int = 0
    segment: int = 0
    ident: int = 0
    optional: bool = False
    free: bool = False
    row: int = None
    ref: int = 0
    burst: list = None
    figure: bool = False
    check_ts: bool = True
    startup: bool = False
    droppable: bool = False
    drops_behind: int = 0



def command_slots(command, flags, with_row, row):
    kind = T_CMD_ROW if with_row else T_CMD
    slot0 = (kind << 28) | (command.code << 24) | (command.sample << 23)
    slot0 |= (command.record_bank << 17) | (flags << 11) | command.argument
    slots = [slot0, command.argument2]
    if with_row:
        slots.append(row & 0x3FFFF)
    return slots


def data_slots(kind, whole, bank, column, mask, words):
    slot0 = (T_DATA << 28) | (kind << 26) | (int(whole) << 25) | (bank << 19) | (column << 10)
    return [slot0, mask] + [words[beat] for beat in range(16) if (mask >> beat) & 1]


def missing_slots(kind, bank, column):
    return [(T_MISSING << 28) | (kind << 26) | (bank << 19) | (column << 10), 0]


def loss_slots(count):
    return [(T_LOSS << 28) | min(count, 0xFFFF), 0]


def config_slots(generation, after_reset):
    return [(T_CONFIG << 28) | (int(after_reset) << 4) | (generation & 0xF), 0]


def flush_slots(cause):
    return [(T_FLUSH << 28) | cause, 0]


def record_length(slots):
    """Slots of a record from its first two slots, None while the mask is unknown."""
    kind = slots[0] >> 28
    if kind == T_CMD_ROW:
        return 3
    if kind == T_DATA:
        if len(slots) < 2:
            return None
        return 2 + popcount(slots[1] & 0xFFFF)
    if kind in (T_CMD, T_MISSING, T_LOSS, T_CONFIG, T_FLUSH):
        return 2
    raise ModelError("slot %08x starts no record" % slots[0])


@dataclass
class Tag:
    kind: int
    bank: int
    column: int
    due: int
    first: int
    ident: int
    pushed: bool = False

    @property
    def push(self):
        """Cycle in which the tag enters the queue, two cycles after its command's first sample."""
        return self.first + 2


# One partition

class Partition:
    """Record content of one subchannel, in three order groups, without timestamps."""

    TAG_DEPTH = 8
    QUEUE_DEPTH = 4

    def __init__(self, banks=BANKS, cfg=None, lossy=False):
        self.banks = banks
        self.cfg = cfg.copy() if cfg else Config()
        self.lossy = lossy
        self.decoder = Decoder()
        self.tracker = Tracker(banks)
        self.records = []
        self.segment = 0
        self.next_ident = {"cmd": 0, "data": 0, "misc": 0}
        self.optional = False
        self.window = None
        self.startup = False
        self.figure = False
        self.enabled = True
        self.loss = 0
        self.queue_level = 0
        self.dropper = None
        self.generation = 0
        self.droppable = False
        self.flushable = False
        self.drops_behind = 0
        self.holding = False
        self.clear_state()

    def clear_state(self):
        self.tags = []
        self.beats = []
        self.burst_first = None
        self.framed = True
        self.clear_banks()
        self.free_banks = set()

    def clear_banks(self):
        self.last = [None] * ALL_BANKS
        self.reported = [False] * ALL_BANKS

    # emission

    def ident(self, group):
        key = "cmd" if group in ("cmd", "miss") else group
        value = self.next_ident[key]
        self.next_ident[key] += 1
        return value

    def emit(self, group, slots, cycle, **extra):
        if not self.enabled and group != "misc":
            return None
        # Power-up records are optional: the order of the three resets at power-up is not specified
        record = Record(group=group, slots=slots, cycle=cycle, segment=self.segment,
                        ident=self.ident(group),
                        optional=self.optional or self.startup or (self.flushable and group != "misc"),
                        figure=self.figure, startup=self.startup, droppable=self.droppable, **extra)
        if self.dropper is not None and group != "misc" and self.dropper(record):
            self.loss += 1
            return None
        if self.window is not None:
            # The flush point lies somewhere in the window, so the record can fall on either side of it
            record.optional = True
            if group == "data":
                record.free = True
            before = Record(**{**record.__dict__, "segment": self.window})
            self.records.append(before)
        self.records.append(record)
        return record

    # events

    def ch_reset(self, cause=CAUSE_CH):
        """A flush that overlaps the reset gives its own cause to the flush record."""
        self.segment += 1
        self.decoder.reset()
        self.tracker.reset()
        self.clear_state()
        # Beats may run through the reset, so the framer waits for a cycle without one
        self.framed = False
        self.loss = 0
        self.queue_level = 0
        self.enabled = bool(self.cfg.enable)
        self.emit("misc", flush_slots(cause), 0, check_ts=False)

    def config_after_reset(self, cfg, generation, flushing=False):
        self.cfg = cfg.copy()
        self.generation = generation
        self.enabled = bool(self.cfg.enable)
        self.emit("misc", config_slots(generation, True), 0, check_ts=False)
        if flushing:
            # The image applied at the release and its application again after the flush can give one record or two
            self.emit_misc_plain(config_slots(generation, True), optional=True)

    def flush(self, cause, generation=None):
        """A flush whose point is not known to the cycle: call end_window once it has surely passed.

        A generation given here is that of a packet applied while the flush runs. Its own record may be
        discarded in the flush or follow the flush record, and the image applied after the flush carries it.
        """
        self.window = self.segment
        self.segment += 1
        self.clear_banks()
        behind = self.flush_record(cause)
        if generation is not None:
            self.emit_misc_plain(config_slots(generation, False), optional=True)
        else:
            generation = self.generation
        # The image is applied again after every flush
        self.emit_misc_plain(config_slots(generation, True))
        if behind:
            self.free_loss()

    def end_window(self):
        self.window = None

    def emit_misc_plain(self, slots, optional=False):
        window = self.window
        self.window = None
        record = self.emit("misc", slots, 0, check_ts=False)
        if record is not None and optional:
            record.optional = True
        self.window = window
        return record

    def flush_record(self, cause):
        """The flush record; with drops counted before it, their loss record follows ahead of any other new record."""
        record = self.emit_misc_plain(flush_slots(cause))
        behind = self.drops_behind
        self.drops_behind = 0
        if record is None:
            return False
        record.droppable = False
        if not behind:
            return False
        record.drops_behind = behind
        self.free_loss()
        return True

    def free_loss(self):
        """A loss record whose count the model leaves open, where the partition may write one."""
        record = self.emit_misc_plain(loss_slots(0))
        if record is not None:
            record.optional = True
            record.free = True
            record.droppable = False

    def apply_config(self, cfg, generation, optional=False):
        was_enabled = self.enabled
        self.cfg = cfg.copy()
        self.generation = generation
        now_enabled = bool(self.cfg.enable)
        if was_enabled and not now_enabled:
            self.emit_misc_plain(config_slots(generation, False), optional=optional)
            self.enabled = False
            return
        if not was_enabled and now_enabled:
            self.enabled = True
            self.segment += 1
            self.clear_banks()
            behind = self.flush_record(CAUSE_ENABLE)
            self.emit_misc_plain(config_slots(generation, False))
            # The enabling image and its application after the enable flush can give one record or two
            self.emit_misc_plain(config_slots(generation, False), optional=True)
            if behind:
                self.free_loss()
            return
        self.emit_misc_plain(config_slots(generation, False), optional=optional)

    # per cycle

    def cycle(self, cycle, ca32, valid=0, beats=(0, 0, 0, 0)):
        commands = [c for c in self.decoder.cycle(cycle, ca32) if c.code != NOP]
        self.check_queue(cycle, commands)
        for command in commands:
            self.command(command)
        if not valid:
            self.framed = True
        elif self.framed:
            self.beat_cycle(cycle, beats)
        self.retire_due(cycle)
        self.push_tags(cycle)
        # Drops while the writes are held after a stop are reported once the hold ends
        if self.loss and self.enabled and not self.holding and (not self.lossy or self.dropper is not None):
            self.emit("misc", loss_slots(self.loss), cycle, check_ts=False)
            self.loss = 0
        if not self.enabled:
            self.clear_banks()

    def check_queue(self, cycle, commands):
        # The tracker takes the head in the cycle that commands arrive, so four entries fill the queue without a drop
        level = self.queue_level + len(commands)
        if level > self.QUEUE_DEPTH:
            # A dropped command would change the banks, unless it changes none
            if not self.lossy or any(c.code not in NEUTRAL_CODES for c in commands):
                raise ModelError("cycle %d: the command queue may fill" % cycle)
        self.queue_level = max(0, min(level, self.QUEUE_DEPTH) - 1)

    def command(self, command):
        cfg = self.cfg
        tracker = self.tracker
        entry = tracker.entry(command.bank)
        column_to_active = command.code in (RD, WR, WRP) and tracker.active[entry]
        # The host knows the row only while the entry was opened by this bank, not its twin of the other rank
        own_row = column_to_active and tracker.owner[entry] == command.bank
        flags = tracker.apply(command, cfg)
        # An idle bank has no row to report, so its column record is of type 1
        with_row = column_to_active and not self.reported[command.bank]
        row = tracker.row[entry]
        record = self.emit("cmd", command_slots(command, flags, with_row, row), command.cycle,
                           row=row if own_row else None)
        if record is not None:
            if command.code == ACT or with_row:
                self.reported[command.bank] = True
        else:
            for bank in command.named_banks:
                self.reported[bank] = False
        if command.code in (RD, WR, MRR):
            latency = cfg.wl if command.code == WR else cfg.rl
            kind = {RD: KIND_RD, WR: KIND_WR, MRR: KIND_MRR}[command.code]
            column = command.column if command.code != MRR else 0
            tag = Tag(kind=kind, bank=command.bank, column=column,
                      due=(command.time + latency) >> 1, first=command.cycle,
                      ident=record.ident if record is not None else 0)
            # The queue decides at the push, after the takes and retirements of that cycle
            self.tags.append(tag)

    def beat_cycle(self, cycle, beats):
        if not self.beats:
            self.burst_first = cycle
            self.match_tag(cycle)
        self.beats.extend(beats)
        if len(self.beats) == 16:
            self.finish_burst()

    def match_tag(self, first):
        while self.tags and self.tags[0].due < first - 1:
            self.retire(self.tags.pop(0), first)
        self.burst_tag = None
        if self.tags:
            head = self.tags[0]
            if head.due <= first + 1 and first >= head.first + 2:
                self.burst_tag = self.tags.pop(0)

    def retire(self, tag, cycle):
        self.emit("miss", missing_slots(tag.kind, tag.bank, tag.column), cycle, ref=tag.ident)

    def retire_due(self, cycle):
        """Retire every queued tag that no burst has taken by the end of cycle due + 1, in queue order."""
        for tag in [t for t in self.tags if t.pushed and t.due + 1 <= cycle]:
            self.tags.remove(tag)
            self.retire(tag, cycle)

    def push_tags(self, cycle):
        """Push the tags of this cycle into the room left after its takes and retirements."""
        for tag in [t for t in self.tags if not t.pushed and t.push <= cycle]:
            if sum(t.pushed for t in self.tags) >= self.TAG_DEPTH:
                self.tags.remove(tag)
                if self.enabled:
                    self.loss += 1
            else:
                tag.pushed = True
        self.retire_due(cycle)

    def finish_burst(self):
        words = list(self.beats)
        self.beats = []
        tag = self.burst_tag
        first = self.burst_first
        if tag is None or tag.kind == KIND_MRR:
            kind = KIND_RAW if tag is None else KIND_MRR
            bank = 0 if tag is None else tag.bank
            self.emit("data", data_slots(kind, False, bank, 0, 0xFFFF, words), first, burst=words)
            return
        bank = tag.bank
        previous = self.last[bank]
        whole = previous is None
        mask = 0xFFFF if whole else sum(1 << i for i in range(16) if words[i] != previous[i])
        free = bank in self.free_banks
        self.free_banks.discard(bank)
        record = self.emit("data", data_slots(tag.kind, whole, tag.bank, tag.column, mask, words),
                           first, burst=words)
        if record is not None:
            record.free = record.free or free
            if self.window is not None:
                self.free_banks.add(bank)
            self.last[bank] = words
        else:
            self.last[bank] = None


# Host side

def lane_header(subchannel, first, kind, stream_time):
    return (subchannel << 30) | (first << 28) | (kind << 26) | (stream_time & 0xFFFFFF)


def extend_time(stream_time, ts16):
    """Capture time: the latest time at or before the stream time with these low bits."""
    return (stream_time - ((stream_time - ts16) & 0xFFFF)) & 0xFFFFFF


class StreamPacker:
    """Packs the records of one subchannel into 128-bit words the way a partition may."""

    def __init__(self, subchannel=0):
        self.subchannel = subchannel
        self.queue = []

    def push(self, slots):
        self.queue.append(("start", slots[0]))
        self.queue.extend(("more", slot) for slot in slots[1:])

    def word(self, stream_time, pad=False):
        if not self.queue or (len(self.queue) < 3 and not pad):
            return None
        taken = self.queue[:3]
        self.queue = self.queue[3:]
        slots = [slot for _, slot in taken] + [0] * (3 - len(taken))
        starts = [i for i, (what, _) in enumerate(taken) if what == "start"]
        first = starts[0] if starts else 3
        value = lane_header(self.subchannel, first, LANE_RECORDS, stream_time)
        for index, slot in enumerate(slots):
            value |= slot << (32 * index + 32)
        return value


def fabric_word(lanes):
    value = 0
    for index in range(4):
        lane = lanes[index] if index < len(lanes) else lane_header(0, 0, LANE_EMPTY, 0)
        value |= lane << (128 * index)
    return value


@dataclass
class HostRecord:
    subchannel: int
    slots: list
    stream_time: int
    capture: int
    burst: list = None
    row: int = None


@dataclass
class HostState:
    pending: list = field(default_factory=list)
    stream_time: int = 0
    last: dict = field(default_factory=dict)
    rows: dict = field(default_factory=dict)
    expect_flush: bool = False


class HostDecoder:
    """Parses fabric words into records and rebuilds bursts, as a host does."""

    def __init__(self):
        self.subchannels = [HostState() for _ in range(4)]
        self.cut = 0
        self.epochs = []

    def word(self, value):
        records = []
        for index in range(4):
            records.extend(self.lane((value >> (128 * index)) & ((1 << 128) - 1)))
        return records

    def lane(self, lane):
        header = lane & 0xFFFFFFFF
        slots = [(lane >> (32 * k + 32)) & 0xFFFFFFFF for k in range(3)]
        kind = (header >> 26) & 3
        if kind == LANE_EMPTY:
            if lane & ~(3 << 26):
                raise ModelError("empty lane with other bits set")
            return []
        if kind == LANE_TIME_MARK:
            raise ModelError("time mark on the fabric port")
        if kind == LANE_EPOCH:
            self.epochs.append((slots[0] << 32) | slots[1])
            return []
        subchannel = header >> 30
        first = (header >> 28) & 3
        state = self.subchannels[subchannel]
        records = []
        continuation = 3 if first == 3 else first
        position = 0
        while position < continuation and state.pending:
            state.pending.append(slots[position])
            position += 1
            if self.remaining(state.pending) == 0:
                records.append(self.finish(subchannel, state.pending, state.stream_time))
                state.pending = []
        if state.pending and first < 3:
            # A new record starts before this one is complete, so a reset cut it
            self.cut += 1
            state.pending = []
            state.expect_flush = True
        while position < continuation:
            if slots[position]:
                raise ModelError("slot %d continues no record" % position)
            position += 1
        while position < 3:
            slot = slots[position]
            position += 1
            if not state.pending:
                if slot == 0:
                    continue
                state.pending = [slot]
                state.stream_time = header & 0xFFFFFF
            else:
                state.pending.append(slot)
            if self.remaining(state.pending) == 0:
                records.append(self.finish(subchannel, state.pending, state.stream_time))
                state.pending = []
        return records

    @staticmethod
    def remaining(pending):
        length = record_length(pending)
        if length is None:
            return None
        return length - len(pending)

    def finish(self, subchannel, slots, stream_time):
        state = self.subchannels[subchannel]
        kind = slots[0] >> 28
        if state.expect_flush and kind != T_FLUSH:
            raise ModelError("a cut record is not followed by a flush record")
        state.expect_flush = False
        ts16 = slots[1] >> 16
        record = HostRecord(subchannel, list(slots), stream_time, extend_time(stream_time, ts16))
        if kind == T_FLUSH:
            state.last = {}
            state.rows = {}
        elif kind == T_DATA:
            record.burst = self.rebuild(state, slots)
        elif kind in (T_CMD, T_CMD_ROW):
            code = (slots[0] >> 24) & 0xF
            bank = (slots[0] >> 17) & 0x3F
            if code == ACT:
                state.rows[bank] = ((slots[0] & 3) << 16) | (slots[1] & 0xFFFF)
            if kind == T_CMD_ROW:
                state.rows[bank] = slots[2] & 0x3FFFF
            if code in (RD, WR, WRP):
                record.row = state.rows.get(bank)
        return record

    @staticmethod
    def rebuild(state, slots):
        kind = (slots[0] >> 26) & 3
        whole = (slots[0] >> 25) & 1
        bank = (slots[0] >> 19) & 0x3F
        mask = slots[1] & 0xFFFF
        values = iter(slots[2:])
        if kind in (KIND_MRR, KIND_RAW) or whole:
            if mask != 0xFFFF:
                raise ModelError("raw or whole record without a full mask")
            burst = list(values)
        else:
            previous = state.last.get(bank)
            if previous is None:
                raise ModelError("delta record for bank %d with no previous burst" % bank)
            burst = [next(values) if (mask >> beat) & 1 else previous[beat] for beat in range(16)]
        if kind in (KIND_RD, KIND_WR):
            state.last[bank] = burst
        return burst
