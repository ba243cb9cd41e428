#!/usr/bin/env python3
# Tourmalet-LSU reference model

import argparse
import sys
import traceback
from collections import deque
from dataclasses import dataclass, replace

COLUMNS = 8
BANKS = 8
SB_DEPTH = 39
LH_DEPTH = 32
LIVE_LOADS = 32
CREDITS = 8
LOAD_LATENCY = 8
STATUS_DELAY = 4

WAITING = "waiting"
COMMITTED = "committed"
DRAINING = "draining"

PORT_WIDTHS = {
    "col_ld_valid": 1,
    "col_ld_addr": 11,
    "col_ld_be": 8,
    "col_ld_iter": 8,
    "col_st_valid": 1,
    "col_st_addr": 11,
    "col_st_be": 8,
    "col_st_data": 64,
    "col_st_iter": 8,
}


# tag order
def is_older(tag, than):
    return 1 <= (than - tag) % 256 <= 127


def not_younger(tag, commit):
    return (commit - tag) % 256 <= 127


def not_older(tag, squash):
    return (tag - squash) % 256 <= 127


def byte_of(data, index):
    return (data >> (8 * index)) & 0xFF


@dataclass
class Load:
    column: int
    cycle: int
    addr: int
    be: int
    iter: int
    forward: list = None
    bank: list = None
    lost: bool = False
    squashed: bool = False


@dataclass
class Store:
    cycle: int
    addr: int
    be: int
    data: int
    iter: int
    stamp: int
    state: str = WAITING


class Tile:

    def __init__(self, depth):
        self.depth = depth
        self.load_input = None
        self.store_input = None
        self.entries = []
        self.history = []
        self.last_committed = None
        self.credits = CREDITS
        self.credit_input = False
        self.ack_input = False
        self.drain = None
        self.hit = None
        self.report = None

    def match(self, load, released):
        forward = [None] * 8

        # take each byte from the youngest older entry
        for entry in self.entries:
            if entry is released or entry.addr != load.addr:
                continue
            if entry.state == WAITING and not is_older(entry.iter, load.iter):
                continue
            for index in range(8):
                if entry.be >> index & 1:
                    forward[index] = byte_of(entry.data, index)
        return forward

    def check(self, store, load, squash):
        candidates = [entry for entry in self.history if squash is None or not not_older(entry.iter, squash)]
        if load is not None:
            candidates.append(load)

        # keep the nearest younger overlapping load
        distances = []
        for candidate in candidates:
            distance = (candidate.iter - store.iter) % 256
            if candidate.addr == store.addr and candidate.be & store.be and 1 <= distance <= 127:
                distances.append(distance)
        if not distances:
            return None
        return (store.iter + min(distances)) % 256

    # Advance the tile by one edge. Commit and squash come from the top's registers and act now.
    def clock(self, commit, squash, mis_enable, credit, ack, load, store):
        events = []
        load_now = self.load_input
        store_now = self.store_input

        # find the entry released this cycle
        released = None
        if self.ack_input:
            released = next((entry for entry in self.entries if entry.state == DRAINING), None)

        # match the load in the input register
        if load_now is not None:
            load_now.forward = self.match(load_now, released)

        # drop squashed accesses from the input registers
        if squash is not None:
            if load_now is not None and not_older(load_now.iter, squash):
                load_now = None
            if store_now is not None and not_older(store_now.iter, squash):
                store_now = None

        # check the store and move last cycle's hit to the report
        self.report = self.hit
        self.hit = None
        if store_now is not None and mis_enable:
            self.hit = self.check(store_now, load_now, squash)

        # pick the oldest committed entry for the drain register
        drain = None
        if self.credits > 0:
            drain = next((entry for entry in self.entries if entry.state == COMMITTED), None)
        self.credits += int(self.credit_input) - int(drain is not None)

        # count the slots taken at this edge
        occupied = len(self.entries) - int(released is not None)

        # update entry states
        if released is not None:
            self.entries.remove(released)
        if drain is not None:
            drain.state = DRAINING
        if commit is not None:
            for entry in self.entries:
                if entry.state == WAITING and not_younger(entry.iter, commit):
                    entry.state = COMMITTED
        if squash is not None:
            self.entries = [entry for entry in self.entries if entry.state != WAITING or not not_older(entry.iter, squash)]

        # write the store at the tail
        if store_now is not None:
            if occupied < self.depth:
                late = self.last_committed is not None and not_younger(store_now.iter, self.last_committed)
                covered = commit is not None and not_younger(store_now.iter, commit)
                if late or covered:
                    store_now.state = COMMITTED
                self.entries.append(store_now)
            else:
                events.append(("store", store_now.cycle))
        if commit is not None:
            self.last_committed = commit

        # retire, delete and enter history entries
        survivors = []
        for entry in self.history:
            if commit is not None and not_younger(entry.iter, commit):
                continue
            if squash is not None and not_older(entry.iter, squash):
                continue
            survivors.append(entry)
        if load_now is not None:
            if len(survivors) < LH_DEPTH:
                survivors.append(load_now)
            else:
                events.append(("load", load_now.cycle))
        self.history = survivors

        # load the registers
        self.drain = replace(drain) if drain is not None else None
        self.credit_input = credit
        self.ack_input = ack
        self.load_input = load
        self.store_input = store
        return events


# The model runs the eight tiles, the drain switch and the banks edge by edge, with BIST
# idle. APB, BIST and the reset pipelines are left out. CTRL is set through tile_enable and
# mis_enable, STATUS is read from the outputs and cleared with clear_status, and reset()
# acts at once. A STATUS bit shows from cycle t+4 for a request of cycle t, the latest
# cycle the interface allows. Bytes that the interface leaves undefined are cleared in
# col_rd_defined, and the model assumes that the controller rules hold.
class LsuModel:

    def __init__(self, sb_depth=SB_DEPTH):
        self.sb_depth = sb_depth
        self.memory = {}
        self.writes = [None] * BANKS
        self.cycle = 0
        self.reset()

    def reset(self):
        # A write granted before the reset may or may not land, so its bytes become undefined.
        for write in self.writes:
            if write is not None:
                word = self.memory.setdefault(write.addr, [None] * 8)
                for index in range(8):
                    if write.be >> index & 1:
                        word[index] = None

        # clear every register but the macros
        self.tiles = [Tile(self.sb_depth) for _ in range(COLUMNS)]
        self.tile_enable = [True] * COLUMNS
        self.mis_enable = True
        self.status = 0
        self.pending = []
        self.commit = None
        self.squash = None
        self.drain_inputs = [None] * COLUMNS
        self.queues = [deque() for _ in range(COLUMNS)]
        self.credit_pulses = [False] * COLUMNS
        self.ack_pulses = [False] * COLUMNS
        self.pointers = [0] * BANKS
        self.writes = [None] * BANKS
        self.reads = [[] for _ in range(BANKS)]
        self.loads = []
        self.read_outputs = [None] * COLUMNS

    def clear_status(self, bits):
        self.status &= ~bits

    def step(self, inputs):
        outputs = self.outputs()
        self.clock(inputs)
        self.cycle += 1
        return outputs

    def outputs(self):
        # fold in the status events due by now
        due = [bit for cycle, bit in self.pending if cycle <= self.cycle]
        self.pending = [(cycle, bit) for cycle, bit in self.pending if cycle > self.cycle]
        for bit in due:
            self.status |= 1 << bit

        reads = self.read_outputs
        return {
            "col_rd_valid": [int(read is not None) for read in reads],
            "col_rd_data": [read[0] if read else 0 for read in reads],
            "col_rd_defined": [read[1] if read else 0 for read in reads],
            "ctl_mis_valid": [int(tile.report is not None) for tile in self.tiles],
            "ctl_mis_iter": [tile.report or 0 for tile in self.tiles],
            "status": self.status,
        }

    @staticmethod
    def column_values(inputs, name):
        value = inputs.get(name, 0)
        if isinstance(value, int):
            mask = (1 << PORT_WIDTHS[name]) - 1
            return [(value >> (column * PORT_WIDTHS[name])) & mask for column in range(COLUMNS)]
        return list(value)

    def clock(self, inputs):
        now = self.cycle
        pins = {name: self.column_values(inputs, name) for name in PORT_WIDTHS}
        commit_pin = inputs.get("ctl_cmt_iter", 0) if inputs.get("ctl_cmt_valid", 0) else None
        squash_pin = inputs.get("ctl_sq_iter", 0) if inputs.get("ctl_sq_valid", 0) else None

        # capture the accesses presented now
        new_loads = [None] * COLUMNS
        new_stores = [None] * COLUMNS
        for column in range(COLUMNS):
            if not self.tile_enable[column]:
                continue
            if pins["col_ld_valid"][column]:
                load = Load(column, now, pins["col_ld_addr"][column], pins["col_ld_be"][column], pins["col_ld_iter"][column])
                new_loads[column] = load
                self.loads.append(load)
            if pins["col_st_valid"][column]:
                new_stores[column] = Store(now, pins["col_st_addr"][column], pins["col_st_be"][column],
                                           pins["col_st_data"][column], pins["col_st_iter"][column], now % 64)

        # Mark loads that a squash at the pins covers before they return. Their data has no meaning.
        if squash_pin is not None:
            for load in self.loads:
                if not_older(load.iter, squash_pin):
                    load.squashed = True

        # read the macros before this edge's writes
        for bank in range(BANKS):
            if self.reads[bank]:
                word = self.memory.get(self.reads[bank][0].addr, [None] * 8)
                for load in self.reads[bank]:
                    load.bank = list(word)

        # write the macros
        for write in self.writes:
            if write is not None:
                word = self.memory.setdefault(write.addr, [None] * 8)
                for index in range(8):
                    if write.be >> index & 1:
                        word[index] = byte_of(write.data, index)

        # route requests to the bank read registers, lowest column first
        reads = [[] for _ in range(BANKS)]
        for load in sorted((load for load in self.loads if load.cycle == now - 2), key=lambda load: load.column):
            bank = load.addr & 7
            if reads[bank]:
                load.lost = True
                if len(reads[bank]) == 1:
                    self.pending.append((load.cycle + STATUS_DELAY, 16 + bank))
            reads[bank].append(load)
        self.reads = reads

        # grant one queue head per bank
        writes = [None] * BANKS
        credit_pulses = [False] * COLUMNS
        for bank in range(BANKS):
            requests = [column for column in range(COLUMNS) if self.queues[column] and self.queues[column][0].addr & 7 == bank]
            if not requests:
                continue
            eligible = []
            for column in requests:
                stamp = self.queues[column][0].stamp
                beaten = any(1 <= (stamp - self.queues[other][0].stamp) % 64 <= 31 for other in requests)
                if not beaten:
                    eligible.append(column)
            eligible = eligible or requests
            winner = next((column for column in eligible if column >= self.pointers[bank]), eligible[0])
            self.pointers[bank] = (winner + 1) % COLUMNS
            writes[bank] = self.queues[winner].popleft()
            credit_pulses[winner] = True

        # queue last cycle's drains and pass the pulses on
        for column in range(COLUMNS):
            if self.drain_inputs[column] is not None:
                self.queues[column].append(self.drain_inputs[column])
        tile_credits = self.credit_pulses
        tile_acks = self.ack_pulses
        self.ack_pulses = self.credit_pulses
        self.credit_pulses = credit_pulses
        self.drain_inputs = [tile.drain for tile in self.tiles]
        self.writes = writes

        # clock the tiles
        for column, tile in enumerate(self.tiles):
            events = tile.clock(self.commit, self.squash, self.mis_enable, tile_credits[column], tile_acks[column],
                                new_loads[column], new_stores[column])
            for kind, cycle in events:
                bit = column if kind == "store" else 8 + column
                self.pending.append((cycle + STATUS_DELAY, bit))
        self.commit = commit_pin
        self.squash = squash_pin

        # lay forwarded bytes over bank bytes in the west output registers
        self.read_outputs = [None] * COLUMNS
        for load in [load for load in self.loads if load.cycle == now + 1 - LOAD_LATENCY]:
            data = 0
            defined = 0
            for index in range(8):
                value = load.forward[index]
                if value is None:
                    value = load.bank[index]
                if value is not None:
                    data |= value << (8 * index)
                    defined |= 1 << index
            if load.lost or load.squashed:
                defined = 0
            self.read_outputs[load.column] = (data, defined)
            self.loads.remove(load)


class Run:

    def __init__(self, sb_depth=SB_DEPTH):
        self.model = LsuModel(sb_depth)
        self.plan = {}
        self.trace = []

    def pins(self, cycle):
        if cycle not in self.plan:
            self.plan[cycle] = {name: [0] * COLUMNS for name in PORT_WIDTHS}
        return self.plan[cycle]

    def load(self, cycle, column, addr, tag, be=0xFF):
        pins = self.pins(cycle)
        pins["col_ld_valid"][column] = 1
        pins["col_ld_addr"][column] = addr
        pins["col_ld_be"][column] = be
        pins["col_ld_iter"][column] = tag

    def store(self, cycle, column, addr, tag, data, be=0xFF):
        pins = self.pins(cycle)
        pins["col_st_valid"][column] = 1
        pins["col_st_addr"][column] = addr
        pins["col_st_be"][column] = be
        pins["col_st_data"][column] = data
        pins["col_st_iter"][column] = tag

    def commit(self, cycle, tag):
        pins = self.pins(cycle)
        pins["ctl_cmt_valid"] = 1
        pins["ctl_cmt_iter"] = tag

    def squash(self, cycle, tag):
        pins = self.pins(cycle)
        pins["ctl_sq_valid"] = 1
        pins["ctl_sq_iter"] = tag

    def run_to(self, cycle):
        while len(self.trace) <= cycle:
            self.trace.append(self.model.step(self.plan.get(len(self.trace), {})))

    def read(self, cycle, column):
        self.run_to(cycle + LOAD_LATENCY)
        out = self.trace[cycle + LOAD_LATENCY]
        return out["col_rd_valid"][column], out["col_rd_data"][column], out["col_rd_defined"][column]

    def reports(self, column, first, last):
        self.run_to(last)
        return [(cycle, self.trace[cycle]["ctl_mis_iter"][column]) for cycle in range(first, last + 1)
                if self.trace[cycle]["ctl_mis_valid"][column]]

    def status(self, cycle):
        self.run_to(cycle)
        return self.trace[cycle]["status"]


class Checker:

    def __init__(self):
        self.failures = []

    def expect(self, label, got, want):
        if got != want:
            self.failures.append(f"{label}: got {got!r}, expected {want!r}")

    def expect_read(self, label, run, cycle, column, data, defined=0xFF):
        valid, got, got_defined = run.read(cycle, column)
        self.expect(f"{label} valid", valid, 1)
        self.expect(f"{label} defined bytes", hex(got_defined), hex(defined))
        mask = sum(0xFF << (8 * index) for index in range(8) if defined >> index & 1)
        self.expect(f"{label} data", hex(got & mask), hex(data & mask))


# Write background words from column 0 with tag 0 and commit them, done by cycle 30.
def background(run, words):
    for index, (addr, data) in enumerate(words.items()):
        run.store(index, 0, addr, 0, data)
    run.commit(len(words) + 4, 0)


WORD_A = 0x010
WORD_B = 0x021
WORD_C = 0x032
WORD_D = 0x043
BACKGROUND = {
    WORD_A: 0x0706050403020100,
    WORD_B: 0x1716151413121110,
    WORD_C: 0x2726252423222120,
    WORD_D: 0x3736353433323130,
}


def case_store_distance(check):
    for distance in (-1, 0, 1, 2):
        run = Run()
        background(run, BACKGROUND)
        run.store(40, 0, WORD_A, 5, 0x5555555555555555)
        run.load(40 + distance, 0, WORD_A, 6)
        label = f"load at t{distance:+d}"
        if distance <= 0:
            check.expect_read(label, run, 40 + distance, 0, BACKGROUND[WORD_A])
            check.expect(f"{label} reports", run.reports(0, 40, 60), [(43, 6)])
        else:
            check.expect_read(label, run, 40 + distance, 0, 0x5555555555555555)
            check.expect(f"{label} reports", run.reports(0, 40, 60), [])

    # check that an equal tag neither forwards nor reports
    run = Run()
    background(run, BACKGROUND)
    run.store(40, 0, WORD_A, 5, 0x5555555555555555)
    run.load(41, 0, WORD_A, 5)
    check.expect_read("equal tag", run, 41, 0, BACKGROUND[WORD_A])
    check.expect("equal tag reports", run.reports(0, 40, 60), [])


def case_byte_forwarding(check):
    run = Run()
    background(run, BACKGROUND)
    run.store(40, 0, WORD_A, 5, 0xAAAAAAAAAAAAAAAA, be=0x0F)
    run.store(41, 0, WORD_A, 6, 0xBBBBBBBBBBBBBBBB, be=0x3C)
    run.store(42, 0, WORD_A, 8, 0xCCCCCCCCCCCCCCCC)
    run.load(44, 0, WORD_A, 7)
    run.load(45, 0, WORD_A, 6)
    check.expect_read("load tag 7", run, 44, 0, 0x0706BBBBBBBBAAAA)
    check.expect_read("load tag 6", run, 45, 0, 0x07060504AAAAAAAA)


def case_oldest_report(check):
    run = Run()
    run.load(40, 0, WORD_A, 9)
    run.load(41, 0, WORD_A, 7, be=0xF0)
    run.load(42, 0, WORD_A, 8, be=0x01)
    run.load(43, 0, WORD_B, 10)
    run.store(45, 0, WORD_A, 6, 0x1, be=0x0F)
    run.store(46, 0, WORD_B, 6, 0x2)
    check.expect("reports", run.reports(0, 40, 60), [(48, 8), (49, 10)])


def case_squash_boundary(check):
    run = Run()
    background(run, BACKGROUND)
    run.store(49, 0, WORD_C, 11, 0x9999999999999999)
    run.squash(50, 10)
    run.store(50, 0, WORD_A, 10, 0x8888888888888888)
    run.load(50, 0, WORD_B, 13)
    run.store(51, 0, WORD_A, 10, 0x7777777777777777, be=0x0F)
    run.load(51, 0, WORD_B, 14)
    run.load(53, 0, WORD_A, 11)
    run.load(54, 0, WORD_C, 12)
    run.store(55, 0, WORD_B, 12, 0x6666666666666666)
    run.load(45, 2, WORD_B, 12)
    run.store(50, 2, WORD_B, 8, 0x5555555555555555)
    check.expect_read("replay forwards", run, 53, 0, 0x0706050477777777)
    check.expect_read("waiting store freed", run, 54, 0, BACKGROUND[WORD_C])
    check.expect_read("squashed load returns", run, 50, 0, 0, defined=0)
    check.expect("reports", run.reports(0, 45, 70), [(58, 14)])
    check.expect("no report for a deleted load", run.reports(2, 45, 70), [])


def case_commit_boundary(check):
    run = Run()
    background(run, BACKGROUND)
    run.store(49, 0, WORD_B, 20, 0x4444444444444444)
    run.store(50, 0, WORD_C, 20, 0x3333333333333333)
    run.commit(50, 20)
    run.load(53, 1, WORD_B, 21)
    run.load(54, 1, WORD_B, 21)
    run.load(54, 2, WORD_C, 21)
    run.load(55, 2, WORD_C, 21)
    check.expect_read("waiting store, same-edge read", run, 53, 1, BACKGROUND[WORD_B])
    check.expect_read("waiting store, next read", run, 54, 1, 0x4444444444444444)
    check.expect_read("input store, same-edge read", run, 54, 2, BACKGROUND[WORD_C])
    check.expect_read("input store, next read", run, 55, 2, 0x3333333333333333)


def case_late_store(check):
    run = Run()
    background(run, BACKGROUND)
    run.commit(50, 20)
    run.store(52, 0, WORD_D, 20, 0x2222222222222222)
    run.load(55, 3, WORD_D, 21)
    run.load(56, 3, WORD_D, 21)
    check.expect_read("same-edge read", run, 55, 3, BACKGROUND[WORD_D])
    check.expect_read("next read", run, 56, 3, 0x2222222222222222)


def case_last_committed_valid(check):
    run = Run()
    run.store(0, 0, WORD_A, 0, 0x1111111111111111)
    run.load(12, 1, WORD_A, 1)
    run.commit(20, 0)
    run.load(23, 1, WORD_A, 1)
    run.load(24, 1, WORD_A, 1)
    check.expect_read("before the first commit", run, 12, 1, 0, defined=0)
    check.expect_read("same-edge read", run, 23, 1, 0, defined=0)
    check.expect_read("after the drain", run, 24, 1, 0x1111111111111111)


def case_tag_window(check):
    run = Run()
    run.store(0, 0, WORD_A, 0, 0x1212121212121212)
    run.load(2, 0, WORD_A, 127)
    run.load(3, 0, WORD_A, 128)
    run.load(5, 0, WORD_B, 127)
    run.store(6, 0, WORD_B, 0, 0x1)
    run.load(7, 0, WORD_C, 128)
    run.store(8, 0, WORD_C, 0, 0x2)
    check.expect_read("distance 127 forwards", run, 2, 0, 0x1212121212121212)
    check.expect_read("distance 128 does not", run, 3, 0, 0, defined=0)
    check.expect("reports", run.reports(0, 0, 20), [(9, 127)])

    # keep a draining store visible to a load 199 tags on
    run = Run()
    run.store(0, 0, WORD_A, 1, 0x3434343434343434)
    run.commit(10, 1)
    run.commit(11, 100)
    run.load(12, 1, WORD_A, 200)
    run.load(13, 0, WORD_A, 200)
    run.load(14, 1, WORD_A, 200)
    run.load(17, 0, WORD_A, 200)
    check.expect_read("other column, read before the write", run, 12, 1, 0, defined=0)
    check.expect_read("draining store forwards", run, 13, 0, 0x3434343434343434)
    check.expect_read("other column, read after the write", run, 14, 1, 0x3434343434343434)
    check.expect_read("released store from bank", run, 17, 0, 0x3434343434343434)


def case_buffer_overflow(check):
    run = Run()
    for index in range(SB_DEPTH):
        run.store(index, 0, 0x100 + index, 1, index + 1)

    # fill, drop one, then free the oldest slot with a commit in cycle x
    full = SB_DEPTH
    x = full + 8
    run.store(full, 0, 0x300, 2, 0xD0)
    run.commit(x, 1)
    run.store(x + 6, 0, 0x301, 2, 0xD1)
    run.store(x + 7, 0, 0x302, 2, 0xD2)
    run.load(x + 20, 0, 0x301, 3)
    run.load(x + 21, 0, 0x302, 3)
    run.load(x + 22, 0, 0x300, 3)
    run.load(x + 23, 0, 0x100, 3)
    check.expect("flag before t+4", run.status(full + 3) & 1, 0)
    check.expect("flag at t+4", run.status(full + 4) & 1, 1)
    run.model.clear_status(1)
    check.expect("flag before second drop", run.status(x + 9) & 1, 0)
    check.expect("flag after second drop", run.status(x + 10) & 1, 1)
    check.expect_read("store dropped at x+6", run, x + 20, 0, 0, defined=0)
    check.expect_read("store taken at x+7", run, x + 21, 0, 0xD2)
    check.expect_read("store dropped when full", run, x + 22, 0, 0, defined=0)
    check.expect_read("drained store", run, x + 23, 0, 1)


def pattern_word(column, index):
    row = index // 8
    return (column + index) % BANKS | (row & 15) << 3 | column << 7 | (row >> 4) << 10


# Power-virus pattern at commit distance K: in cycle i every column stores and loads iteration
# i + 1, the load of the word stored one cycle earlier, and iteration i + 1 is committed in cycle
# i + K. Every stored word is then read back. Returns STATUS and each column's lost store cycles.
def bound_pattern(sb_depth, distance, cycles=120):
    run = Run(sb_depth)
    start = 2
    run.commit(0, 0)
    data = {}
    for index in range(cycles + distance):
        cycle = start + index
        if index < cycles:
            for column in range(COLUMNS):
                data[column, index] = (column << 56 | index << 8 | 0xA5) ^ 0x5A5A5A5A5A5A5A5A
                run.store(cycle, column, pattern_word(column, index), index + 1, data[column, index])
                run.load(cycle, column, pattern_word(column, (index - 1) % 256), index + 1)
        if index >= distance:
            run.commit(cycle, index - distance + 1)

    # read back with commits 16 cycles behind
    first = start + cycles + distance + 30
    for index in range(cycles + 16):
        if index < cycles:
            for column in range(COLUMNS):
                run.load(first + index, column, pattern_word(column, index), (cycles + index + 1) % 256)
        if index >= 16:
            run.commit(first + index, (cycles + index - 15) % 256)
    lost = {column: [] for column in range(COLUMNS)}
    for index in range(cycles):
        for column in range(COLUMNS):
            valid, got, defined = run.read(first + index, column)
            if not valid or defined != 0xFF or got != data[column, index]:
                lost[column].append(index)
    return run.status(first + cycles + 40), lost


def case_live_load_bound(check):
    # commit distance 32 keeps 32 loads live and fills the buffer exactly
    status, lost = bound_pattern(SB_DEPTH, LIVE_LOADS)
    check.expect("STATUS at distance 32", hex(status), hex(0))
    check.expect("lost stores at distance 32", lost, {column: [] for column in range(COLUMNS)})

    # one entry fewer drops the store of cycle 38 and one in every 39 after it
    status, lost = bound_pattern(SB_DEPTH - 1, LIVE_LOADS)
    check.expect("STATUS with one entry fewer", hex(status), hex(0xFF))
    check.expect("lost stores with one entry fewer", lost, {column: [38, 77, 116] for column in range(COLUMNS)})

    # distance 33 breaks the live-load rule and overflows the history
    status, lost = bound_pattern(SB_DEPTH + 1, LIVE_LOADS + 1)
    check.expect("STATUS at distance 33", hex(status), hex(0xFF00))


def case_history_overflow(check):
    run = Run()
    for index in range(LH_DEPTH + 1):
        run.load(index, 0, 0x100 + index, 1)
    run.store(40, 0, 0x100 + LH_DEPTH, 0, 0x1)
    run.store(41, 0, 0x100, 0, 0x1)
    check.expect("flag before t+4", run.status(35) >> 8 & 1, 0)
    check.expect("flag at t+4", run.status(36) >> 8 & 1, 1)
    check.expect("reports", run.reports(0, 36, 50), [(44, 1)])


def case_bank_conflict(check):
    run = Run()
    background(run, {0x0B: 0x0B0B0B0B0B0B0B0B, 0x13: 0x1313131313131313})
    run.load(40, 0, 0x13, 1)
    run.load(40, 1, 0x0B, 1)
    run.load(42, 2, 0x0B, 1)
    run.load(42, 5, 0x13, 1)
    check.expect_read("column 0 wins", run, 40, 0, 0x1313131313131313)
    check.expect_read("column 1 loses", run, 40, 1, 0, defined=0)
    check.expect_read("column 2 wins", run, 42, 2, 0x0B0B0B0B0B0B0B0B)
    check.expect_read("column 5 loses", run, 42, 5, 0, defined=0)
    check.expect("flag before t+4", run.status(43) >> 19 & 1, 0)
    check.expect("flag at t+4", run.status(44) >> 19 & 1, 1)
    check.expect("other banks clear", run.status(50) & 0xF70000, 0)


CASES = [
    ("load and older store 0 to 2 cycles apart", case_store_distance),
    ("byte forwarding from the youngest older store", case_byte_forwarding),
    ("oldest misspeculated tag", case_oldest_report),
    ("squash boundary at the pins", case_squash_boundary),
    ("commit boundary at the pins", case_commit_boundary),
    ("store after its commit", case_late_store),
    ("last committed valid bit", case_last_committed_valid),
    ("tag window of 127", case_tag_window),
    ("store buffer overflow", case_buffer_overflow),
    ("live-load bound", case_live_load_bound),
    ("load history overflow", case_history_overflow),
    ("bank conflict", case_bank_conflict),
]


def selftest():
    failed = 0
    for name, case in CASES:
        check = Checker()
        try:
            case(check)
        except Exception:
            check.failures.append("crashed\n" + traceback.format_exc())
        if check.failures:
            failed += 1
            print(f"case {name}: FAIL")
            for failure in check.failures:
                print(f"  {failure}")
        else:
            print(f"case {name}: ok")
    if failed:
        print(f"selftest FAIL ({failed} of {len(CASES)} cases)")
        return 1
    print(f"selftest PASS ({len(CASES)} cases)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tourmalet-LSU reference model")
    parser.add_argument("--selftest", action="store_true", help="run the directed cases")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_usage()
        return 2
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
