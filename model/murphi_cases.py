#!/usr/bin/env python3
"""Murphi counterexample cases"""

import pathlib
import sys

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

RL = 40
WL = 38
TWO_SAMPLE = {"ACT", "RD", "WR", "MRR"}


class Case:
    def __init__(self, name, model, found, summary):
        self.name = name
        self.model = model
        self.found = found
        self.summary = summary
        self.samples = {}
        self.valid = set()
        self.events = {}
        self.config = []
        self.expect = []
        self.notes = []

    # Place a command at its first sample, in CK
    def command(self, ck, mnemonic, bank=(0, 0, 0), arg="-"):
        rank, group, index = bank
        self.samples[ck] = f"{mnemonic} {rank} {group} {index} {arg}"
        if mnemonic in TWO_SAMPLE:
            self.samples[ck + 1] = "CONT - - - -"

    # Drive a burst from the cycle its tag is due
    def burst(self, ck, latency, early=0):
        first = (ck + latency) // 2 - early
        self.valid.update(range(first, first + 4))
        return first

    def write(self, last_cycle):
        lines = [
            f"# Written from a Murphi counterexample by model/murphi_cases.py ({self.model}, {self.found})",
            f"# {self.summary}",
        ]
        lines += [f"# config {entry}" for entry in self.config]
        lines += [f"# expect {entry}" for entry in self.expect]
        lines += [f"# note {entry}" for entry in self.notes]
        lines.append("# cycle s0: cmd rank bg ba arg | s1: cmd rank bg ba arg | dq_valid | event")
        for cycle in range(last_cycle + 1):
            first = self.samples.get(2 * cycle, "DES - - - -")
            second = self.samples.get(2 * cycle + 1, "DES - - - -")
            valid = 1 if cycle in self.valid else 0
            event = self.events.get(cycle, "-")
            lines.append(f"{cycle} {first} {second} {valid} {event}")
        path = CASES / f"murphi_{self.name}.txt"
        path.write_text("\n".join(lines) + "\n")
        print(f"murphi_cases: wrote {path.name}, {last_cycle + 1} cycles")


BANK0 = (0, 0, 0)
BANK1 = (0, 0, 1)
RANK0 = (0, "-", "-")


def write_then_read():
    case = Case("wr_rd_pre", "bank_commands.m", "pre_ok overwritten by a later RD",
                "A RD after a WR must not shorten the WR's recovery before PRE.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(32, "WR", BANK0, "col=0x000")
    case.burst(32, WL)
    case.command(98, "RD", BANK0, "col=0x008")
    case.burst(98, RL)
    case.command(114, "PRE", BANK0, "pb")
    case.expect.append("cycle 57 s0 PRE flags TRTP (tWR from the WR at CK 32 ends at CK 130)")
    case.expect.append("no other command is flagged")
    case.write(80)


def read_auto_precharge():
    case = Case("rda_tras", "bank_commands.m", "auto precharge ignoring tRAS",
                "Auto precharge starts no earlier than tRAS after the ACT.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(32, "RD", BANK0, "col=0x000,ap")
    case.burst(32, RL)
    case.command(80, "ACT", BANK0, "row=0x00020")
    case.command(100, "ACT", BANK1, "row=0x00010")
    case.command(132, "RD", BANK1, "col=0x000,ap")
    case.burst(132, RL)
    case.command(196, "ACT", BANK1, "row=0x00020")
    case.expect.append("cycle 40 s0 ACT flags TRP (auto precharge starts at CK 64, so ACT is legal from CK 96)")
    case.expect.append("cycle 98 s0 ACT is not flagged (exactly tRAS + tRP after the ACT at CK 100)")
    case.write(104)


def self_refresh_open_bank():
    case = Case("sre_open_bank", "bank_commands.m", "SRE with an open bank not flagged",
                "Self-refresh entry with a bank open is illegal.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(100, "SRE", RANK0)
    case.expect.append("cycle 50 s0 SRE flags STATE")
    case.write(54)


def refresh_then_precharge():
    case = Case("ref_pre_act", "bank_commands.m", "act_ok shortened by PRE after REF",
                "A PRE after a REF must not shorten the REF's tRFC before the next ACT.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(70, "REF", RANK0, "ab")
    case.command(72, "PRE", BANK0, "pb")
    case.command(110, "ACT", BANK0, "row=0x00020")
    case.expect.append("cycle 35 s0 REF flags STATE (bank 0 is open)")
    case.expect.append("cycle 36 s0 PRE is not flagged")
    case.expect.append("cycle 55 s0 ACT flags TRP (tRFC from the REF at CK 70 ends at CK 660)")
    case.write(60)


def write_auto_precharge_reopen():
    case = Case("wra_act_pre", "bank_commands.m", "pre_ok kept across auto precharge",
                "A PRE is timed only against column commands of its own activation.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(32, "WR", BANK0, "col=0x000,ap")
    case.burst(32, WL)
    case.command(34, "ACT", BANK0, "row=0x00020")
    case.command(98, "PRE", BANK0, "pb")
    case.expect.append("cycle 17 s0 ACT flags TRP (tWR + tRP after the WR with AP)")
    case.expect.append("cycle 49 s0 PRE is not flagged (tRAS met, no column command since the ACT)")
    case.write(54)


def time_field_width():
    case = Case("field_width", "bank_commands.m", "act_ok read as past in a field of 1024 CK each way",
                "act_ok after a WR with AP can lie 2,046 CK ahead, beyond an 11-bit time field.")
    case.config.append("TROW tRCD=32 tRP=1000 tRAS=64")
    case.config.append("TCOL tRTP=15 tWR=1000 tRFC=590")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(4, "ACT", BANK1, "row=0x00010")
    case.command(32, "WR", BANK0, "col=0x000,ap")
    case.burst(32, WL)
    case.command(40, "WR", BANK1, "col=0x000,ap")
    case.burst(40, WL)
    case.command(1132, "ACT", BANK0, "row=0x00020")
    case.command(2040, "ACT", BANK1, "row=0x00020")
    case.expect.append("cycle 566 s0 ACT flags TRP (act_ok is CK 2032)")
    case.expect.append("cycle 1020 s0 ACT is not flagged (exactly at act_ok, CK 2040)")
    case.write(1024)


def long_idle():
    case = Case("long_idle", "bank_commands.m", "planted fault: times never marked old",
                "Checks after a long idle time and after the time field wraps.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(2060, "RD", BANK0, "col=0x000")
    case.burst(2060, RL)
    case.command(4128, "PRE", BANK0, "pb")
    case.expect.append("no command is flagged")
    case.notes.append("without aging, the RD at cycle 1030 reads the ACT as ahead (TRCD)")
    case.notes.append("and the PRE at cycle 2064 reads it as 32 CK old after a 4096 CK wrap (TRAS)")
    case.write(2068)


def exact_limits():
    case = Case("exact_limits", "bank_commands.m", "planted fault: limit compared with <=",
                "Commands exactly at tRCD, tRAS and tRP are legal.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(32, "RD", BANK0, "col=0x000")
    case.burst(32, RL)
    case.command(64, "PRE", BANK0, "pb")
    case.command(96, "ACT", BANK0, "row=0x00020")
    case.expect.append("no command is flagged")
    case.write(52)


def dropped_act_row():
    case = Case("dropped_act_row", "tracker_pipeline.m", "column record typed before a drop",
                "A column record after a lost ACT record carries the row.")
    for period in range(48):
        base = 8 * period
        case.command(base, "ACT", BANK0, f"row=0x{0x100 + 2 * period:05x}")
        case.command(base + 2, "ACT", BANK0, f"row=0x{0x101 + 2 * period:05x}")
        case.command(base + 4, "RD", BANK0, "col=0x000")
        case.burst(base + 4, RL)
    case.expect.append("records are dropped: every burst has 16 changed words and takes 18 slots")
    case.expect.append("the decoder attributes every RD of period p (cycles 4p to 4p+3) to row 0x101 + 2p")
    case.notes.append("each ACT to the open bank flags STATE and each RD flags TRCD")
    case.write(220)


def reset_mid_burst():
    case = Case("reset_mid_burst", "tracker_pipeline.m", "burst framed from its third beat after ch_rst_n",
                "After ch_rst_n the burst framer waits for a cycle without a valid beat.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    for cycle in range(16, 62, 4):
        # No command in the cycles after the release, whose first cycle is not exact at full size
        if cycle != 40:
            case.command(2 * cycle, "WR", BANK0, "col=0x000")
        case.burst(2 * cycle, WL)
    for cycle in (66, 70):
        case.command(2 * cycle, "WR", BANK0, "col=0x000")
        case.burst(2 * cycle, WL)
    case.events[36] = "ch_rst_n"
    case.events[37] = "ch_rst_n"
    case.expect.append("no data record mixes beats of two bursts")
    case.expect.append("no burst is recorded from cycle 38 to cycle 82, which have no invalid cycle between them")
    case.expect.append("the bursts at cycles 85 and 89 are recorded as WR to bank 0, whole")
    case.notes.append("ch_rst_n is low in the cycles marked, and the DRAM still drives the WR lost at cycle 36")
    case.notes.append("the burst at cycle 59 answers no command and keeps DQ busy")
    case.write(96)


def missing_order():
    case = Case("missing_order", "tracker_pipeline.m", "missing record ahead of its command record",
                "A tag can retire while its command still waits in the command queue.")
    case.config.append("LAT RL=40 WL=4")
    case.command(0, "PRE", RANK0, "ab")
    case.command(1, "PRE", RANK0, "ab")
    case.command(2, "PRE", RANK0, "ab")
    case.command(3, "PRE", RANK0, "ab")
    case.command(4, "WR", BANK0, "col=0x000")
    case.expect.append("the WR's missing record follows the WR's command record")
    case.notes.append("with tags pushed ahead of the command queue, the tag retires while the WR waits behind four PREs")
    case.write(12)


def tag_visibility():
    case = Case("tag_visibility", "tracker_pipeline.m", "tag pushed too late behind the command queue",
                "A burst two cycles or more after its command takes the command's tag.")
    case.config.append("LAT RL=8 WL=6")
    for ck in range(0, 6):
        case.command(ck, "PRE", RANK0, "ab")
    case.command(6, "MRR", RANK0, "mra=0x04")
    first = case.burst(6, 8, early=1)
    case.expect.append(f"the burst at cycle {first} is recorded as MRR, tagged and raw")
    case.notes.append("six PREs fill the command queue, so a tag pushed by the tracker arrives after the burst")
    case.write(14)


def dropped_burst():
    case = Case("dropped_burst", "tracker_pipeline.m", "planted fault: valid bit kept on a dropped data record",
                "The burst after a lost data record of its bank is sent whole.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    for cycle in range(16, 272, 4):
        case.command(2 * cycle, "RD", BANK0, "col=0x000")
        case.burst(2 * cycle, RL)
    case.expect.append("records are dropped while bursts change 16 words")
    case.expect.append("the decoder recovers every burst that arrives")
    case.notes.append("let each burst repeat half the words of the one before, so a stale reference shows")
    case.write(300)


def flush_in_flight():
    case = Case("flush_in_flight", "tracker_pipeline.m", "planted fault: flush keeps a coded record",
                "A record coded before a flush is dropped, and the next burst is whole.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(32, "RD", BANK0, "col=0x000")
    case.burst(32, RL)
    case.command(40, "RD", BANK0, "col=0x000")
    case.burst(40, RL)
    case.command(100, "RD", BANK0, "col=0x000")
    case.burst(100, RL)
    case.events[45] = "flush"
    case.expect.append("after the flush record, the first data record of bank 0 is whole")
    case.notes.append("flush is a host flush or a mrg_rst_n reset as the partition sees it")
    case.notes.append("repeat with the flush moved through cycles 40 to 48")
    case.write(80)


def mrr_without_data():
    case = Case("mrr_no_data", "tracker_pipeline.m", "planted fault: tags never retired",
                "An MRR without data retires as missing, and a WR burst one cycle early keeps its own tag.")
    case.command(0, "ACT", BANK0, "row=0x00010")
    case.command(32, "MRR", RANK0, "mra=0x04")
    case.command(40, "WR", BANK0, "col=0x000")
    case.burst(40, WL, early=1)
    case.expect.append("a missing record for the MRR, due at cycle 36")
    case.expect.append("the burst at cycle 38 is recorded as WR to bank 0")
    case.write(48)


def main():
    print(f"murphi_cases: writing to {CASES}")
    for build in (write_then_read, read_auto_precharge, self_refresh_open_bank,
                  refresh_then_precharge, write_auto_precharge_reopen, time_field_width,
                  long_idle, exact_limits, dropped_act_row, reset_mid_burst, missing_order,
                  tag_visibility,
                  dropped_burst, flush_in_flight, mrr_without_data):
        build()
    return 0


if __name__ == "__main__":
    sys.exit(main())
