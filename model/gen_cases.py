#!/usr/bin/env python3

import bisect
import math
import os
import random
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ctu_model import (ADDR_ADMIT_OFFSET, ADDR_COUNT, ADDR_FLOOR_HI, ADDR_FLOOR_LO, ADDR_ID, ADDR_LATENCY,
                       ADDR_MASK, ADDR_RO_LENGTH, ADDR_STATUS, ADDR_THRESHOLD, ADDR_WIDTH, COARSE_MOD, COLUMNS,
                       HALF_TURN, ID_VALUE, LIVE_DEPTH, NEVER_COMPLETE, OPTIONAL, SKEW, SYS_HIGH_PS,
                       SYS_PERIOD_PS, SYS_START_PS, Ctu, Inputs, Registers, fill_seed, hit_coarse, hit_word,
                       readout_hit, xorshift)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

OP_SYNC = 0x02
OP_ACCEPT = 0x03
OP_FILL = 0x04
OP_RESET = 0x05
OP_READY = 0x06
OP_AHB = 0x07
OP_PHASE = 0x08
OP_IDLE_CHECK = 0x09
OP_MEASURE_START = 0x0A
OP_MEASURE_STOP = 0x0B
OP_PRINT_LATENCY = 0x0C
OP_TEST = 0x0D
OP_CAPTURE_CHECK = 0x0E
OP_RATE_CHECK = 0x0F
OP_HIT = 0x10
OP_END = 0xFF

PIN_SYS = 1
PIN_RO = 2
PIN_AHB = 4

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

LOST_FLAG_FREE = 4

AHB_CHECK_DATA = 1
AHB_EXPECT_ERROR = 2
AHB_MAY_WAIT = 4
AHB_ABORTABLE = 8
AHB_OTHER = 16

HCLK_PS = 40000
HCLK_START_PS = 3300
RESET_MIN_PS = 160000
EDGE_MARGIN_PS = 700


class Ahb:
    """One AHB transfer of the testbench master."""

    def __init__(self, addr, write=False, data=0, mask=0xFFFFFFFF, size=2, trans=2, flags=0, counter=None,
                 effect=True):
        self.effect = effect
        self.addr = addr
        self.write = write
        self.data = data
        self.mask = mask
        self.size = size
        self.trans = trans
        self.flags = flags
        self.counter = counter


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.hits = defaultdict(list)
        self.fills = []
        self.syncs = set()
        self.accepts = set()
        self.resets = []
        self.stretch = {}
        self.bank = Registers()
        self.changes = [(-(1 << 40), Registers())]
        self.bank_history = []
        self.ahb_free = 0
        self.ignore = []
        self.quiet_checks = []
        self.status_override = {}
        self.open_ended = set()
        self.full_accepts = set()
        self.settle = 500
        self.horizon = 300
        self.drained = []
        self.counter_reads = []
        self.idle_checks = []
        self.end_edge = None
        self.last_sync = None
        self.offset = 0
        self.rng = random.Random(name)
        self.reset(0, PIN_SYS | PIN_RO | PIN_AHB, 0, 200000)

    # clock edges
    def edge_time(self, edge):
        total = SYS_START_PS + edge * SYS_PERIOD_PS
        return total + sum(ps for e, ps in self.stretch.items() if e <= edge)

    def drive_time(self, edge):
        if edge == 0:
            return 0
        return self.edge_time(edge - 1) + SYS_HIGH_PS

    def first_edge_after(self, time_ps):
        edge = max(0, (time_ps - SYS_START_PS) // SYS_PERIOD_PS - 4)
        while self.edge_time(edge) < time_ps:
            edge += 1
        return edge

    def add(self, edge, op, *args):
        self.records.append((edge, len(self.records), op, list(args)))

    # west ports and time
    def hit(self, edge, column, word):
        self.hits[edge].append((column, word))
        self.add(edge, OP_HIT | column, word)

    def sync(self, edge):
        self.syncs.add(edge)
        self.last_sync = edge
        self.offset = self.bank.admit_offset
        self.add(edge, OP_SYNC)

    def zero_edge(self, coarse):
        return self.last_sync + ((coarse + self.offset) % COARSE_MOD)

    def slice_at(self, edge):
        return (edge - self.last_sync - self.offset) % COARSE_MOD

    def free_pixel(self, column):
        while True:
            pixel = self.rng.randrange(64)
            if not self.bank.masked(column, pixel):
                return pixel

    def cluster(self, coarse, fine, count, ages=range(SKEW), columns=range(COLUMNS)):
        """Hits of one bin, spread over columns and arrival ages."""
        placed = 0
        for age in ages:
            edge = self.zero_edge(coarse) + age
            for column in columns:
                if placed == count:
                    return
                if any(c == column for c, _ in self.hits.get(edge, [])):
                    continue
                self.hit(edge, column, hit_word(self.free_pixel(column), coarse, fine, 63))
                placed += 1
        assert placed == count, "%s: no room for a cluster of %d" % (self.name, count)

    def accept(self, edge):
        self.accepts.add(edge)
        self.add(edge, OP_ACCEPT)

    def accept_full(self, edge):
        """An accept that the case places while four records wait behind a stalled link."""
        self.full_accepts.add(edge)
        self.accept(edge)

    def queue_full(self, edge):
        return edge in self.full_accepts

    def coarse_at(self, edge, lag=0):
        return (edge - self.last_sync - lag) % COARSE_MOD

    def fill(self, start, length, colmask=0xFF, rate=255, seed=1, lags=(0,) * 8):
        assert all(0 <= lag < 256 for lag in lags)
        self.add(start, OP_FILL, (length << 16) | (colmask << 8) | rate, seed,
                 sum(lags[i] << (8 * i) for i in range(4)), sum(lags[4 + i] << (8 * i) for i in range(4)))
        state = [fill_seed(seed, c) for c in range(COLUMNS)]
        self.fills.append((start, start + length))
        for edge in range(start, start + length):
            assert edge not in self.syncs
            for column in range(COLUMNS):
                if not (colmask >> column) & 1:
                    continue
                state[column] = xorshift(state[column])
                value = state[column]
                if rate != 255 and ((value >> 16) & 255) >= rate:
                    continue
                coarse = self.coarse_at(edge, lags[column])
                word = hit_word((value >> 3) & 63, coarse, value & 7, (value >> 9) & 63)
                assert all(c != column for c, _ in self.hits.get(edge, [])), "%s: fill over a hit" % self.name
                self.hits[edge].append((column, word))

    # resets, offset from the clk_sys falling edge that drives the given edge
    def reset(self, edge, pins, offset_ps, length_ps=RESET_MIN_PS, settle=True):
        start = self.drive_time(edge) + offset_ps
        if edge == 0:
            start = 0
        self.resets.append((pins, start, start + length_ps))
        self.add(edge, OP_RESET, pins, offset_ps, length_ps)
        if pins & (PIN_SYS | PIN_RO):
            for moment in (start, start + length_ps) if edge else (start + length_ps,):
                assert self.clear_of_edges(moment), "%s: reset edge at %d ps too close to clk_sys" % (self.name, moment)
        first = self.first_edge_after(start)
        release = self.first_edge_after(start + length_ps)
        if pins & PIN_AHB:
            # writes still in flight are cut by the reset
            self.changes = [change for change in self.changes if change[0] < first or change[1] == "reload"]
            self.bank_history = [entry for entry in self.bank_history if entry[0] < first]
            self.bank.reset()
            self.bank_history.append((first, self.bank.copy()))
            self.changes.append((release + 60, "reload"))
        if pins & PIN_SYS:
            self.changes.append((first, Registers()))
            self.changes.append((release + 70, "reload"))
        self.changes.sort(key=lambda change: change[0])
        if settle and edge and pins & PIN_AHB:
            self.quiet_checks.append((first - 2, release + 80))
        if edge and pins & (PIN_SYS | PIN_AHB):
            self.ignore.append((first - 1, release + 80))
        self.ahb_free = max(self.ahb_free, release)
        return release

    def clear_of_edges(self, moment):
        after = self.edge_time(self.first_edge_after(moment))
        before = self.edge_time(self.first_edge_after(moment) - 1) if moment > SYS_START_PS else -(10 ** 9)
        return after - moment > EDGE_MARGIN_PS and moment - before > EDGE_MARGIN_PS

    def bank_at(self, edge):
        current = Registers()
        for change_edge, image in self.bank_history:
            if change_edge <= edge:
                current = image
        return current

    def reset_near(self, edge, pins, offset_ps, length_ps=RESET_MIN_PS, settle=True, hclk_clear=False):
        """Place a reset near the wanted time, moved off clk_sys edges, and off hclk edges at its release."""
        for nudge in (0, 1500, -1500, 3000, -3000, 4500, -4500):
            start = self.drive_time(edge) + offset_ps + nudge
            phase = (start + length_ps - HCLK_START_PS) % HCLK_PS
            if hclk_clear and not EDGE_MARGIN_PS < phase < HCLK_PS - EDGE_MARGIN_PS:
                continue
            if self.clear_of_edges(start) and self.clear_of_edges(start + length_ps):
                return self.reset(edge, pins, offset_ps + nudge, length_ps, settle)
        raise AssertionError("no reset placement")

    def reset_at(self, time_ps, pins, length_ps=RESET_MIN_PS, settle=True):
        """Reset starting at an absolute time."""
        edge = self.first_edge_after(time_ps)
        while self.drive_time(edge) > time_ps:
            edge -= 1
        return self.reset(edge, pins, time_ps - self.drive_time(edge), length_ps, settle)

    def pin_low(self, pin, time_ps):
        return any(pins & pin and start <= time_ps <= end for pins, start, end in self.resets)

    def since_table(self, pin):
        table = []
        since = 0
        for edge in range(self.end_edge + 2):
            if self.pin_low(pin, self.edge_time(edge)):
                since = 0
            else:
                since = min(since + 1, 1 << 20)
            table.append(since)
        return table

    def sys_since(self, edge):
        return self.sys_table[edge]

    def joint_since(self, edge):
        return self.joint_table[edge]

    def active_config(self, edge):
        current = self.changes[0]
        for change in self.changes:
            if change[0] <= edge:
                current = change
            else:
                break
        if current[1] == "reload":
            return self.bank_at(current[0])
        return current[1]

    def inputs(self, edge):
        inputs = Inputs()
        inputs.hits = self.hits.get(edge, [])
        inputs.sync = edge in self.syncs
        inputs.accept = edge in self.accepts
        return inputs

    # readout and clocks
    def ready(self, edge, mode, probability=0):
        self.add(edge, OP_READY, (mode << 24) | probability)

    def phase(self, edge, stretch_ps):
        self.stretch[edge] = self.stretch.get(edge, 0) + stretch_ps
        self.add(edge, OP_PHASE, stretch_ps)

    # AHB
    def write(self, addr, data, flags=None):
        if flags is None:
            flags = AHB_MAY_WAIT if self.bank.is_rw(addr) else 0
        return Ahb(addr, write=True, data=data, flags=flags)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, flags=AHB_CHECK_DATA):
        return Ahb(addr, data=expect, mask=mask, flags=flags)

    def other(self, addr, waits, data=0xFFFFFFFF):
        """A write to another slave on the bus, which holds hready low for the given cycles."""
        return Ahb(addr, write=True, data=waits, mask=data, flags=AHB_OTHER)

    def hclk_after(self, time_ps):
        return ((time_ps - HCLK_START_PS) // HCLK_PS + 1) * HCLK_PS + HCLK_START_PS

    def address_edge(self, hclk_edge):
        """The clk_sys edge whose drive puts an idle master's next transfer in the address phase before an hclk edge."""
        edge = self.first_edge_after(hclk_edge - HCLK_PS // 2 - EDGE_MARGIN_PS)
        while self.drive_time(edge) > hclk_edge - HCLK_PS // 2 - EDGE_MARGIN_PS:
            edge -= 1
        assert self.drive_time(edge) > hclk_edge - 3 * HCLK_PS // 2 + EDGE_MARGIN_PS
        return edge

    def status_after_release(self, pins, transfers=()):
        """Two STATUS reads, sampled at the fourth and the fifth hclk edge after the last reset ends."""
        end = self.resets[-1][2]
        first = self.hclk_after(end)
        assert first - end > EDGE_MARGIN_PS and end - (first - HCLK_PS) > EDGE_MARGIN_PS, \
            "%s: reset release at %d ps too close to hclk" % (self.name, end)

        # the flag's own release and the bank's synchronizer take four edges
        edge = self.address_edge(first + 2 * HCLK_PS)
        expect = (1 if pins & PIN_SYS else 0) | (2 if pins & (PIN_SYS | PIN_RO) else 0)
        reads = [self.read(ADDR_STATUS, expect, 0x3), self.read(ADDR_STATUS, 0x0, 0x3)]
        return self.ahb(edge, reads + list(transfers))

    def status_across_reset(self, edge, pins, expects):
        """STATUS reads back to back from an idle bus, with a reset pin falling 20 to 30 ns into the first data phase.

        The reset lasts the minimum length, and its edges stay clear of clk_sys and hclk. Returns the first clk_sys
        edge after the release."""
        start = self.hclk_after(self.drive_time(edge) + HCLK_PS)
        edge = self.address_edge(start)
        assert edge >= self.ahb_free, "%s: bus busy at %d" % (self.name, edge)
        for fall in (25000, 22500, 27500, 20500, 29500):
            low = start + fall
            phase = (low + RESET_MIN_PS - HCLK_START_PS) % HCLK_PS
            if self.clear_of_edges(low) and self.clear_of_edges(low + RESET_MIN_PS) \
                    and EDGE_MARGIN_PS < phase < HCLK_PS - EDGE_MARGIN_PS:
                break
        else:
            raise AssertionError("%s: no reset placement" % self.name)
        self.ahb(edge, [self.read(ADDR_STATUS, value, mask) for value, mask in expects], settle=False)
        return self.reset(edge, pins, low - self.drive_time(edge))

    def ahb(self, edge, transfers, idle_check=True, settle=True):
        start = max(edge, self.ahb_free)
        before = self.bank.copy()
        hclk_cycles = 3
        for transfer in transfers:
            if transfer.flags & AHB_OTHER:
                hclk_cycles += transfer.data + 1
            elif transfer.trans in (0, 1):
                hclk_cycles += 1
            elif transfer.flags & AHB_EXPECT_ERROR:
                hclk_cycles += 2
            elif transfer.write and not transfer.effect:
                hclk_cycles += 1
            elif transfer.write:
                if self.bank.write(transfer.addr, transfer.data):
                    hclk_cycles += 9 if transfer.flags & AHB_MAY_WAIT else 1
                    written = start + math.ceil(hclk_cycles * HCLK_PS / SYS_PERIOD_PS)
                    self.bank_history.append((written, self.bank.copy()))
                else:
                    hclk_cycles += 1
            else:
                hclk_cycles += 1
                if transfer.data is None and transfer.counter is None:
                    transfer.data = self.bank.read(transfer.addr)
            if transfer.counter is not None:
                self.counter_reads.append((transfer, start))
            self.add(edge, OP_AHB, transfer)
        done = start + math.ceil(hclk_cycles * HCLK_PS / SYS_PERIOD_PS) + 4
        changed = self.bank.__dict__ != before.__dict__
        if changed:
            self.changes.append((done + 30, self.bank.copy()))
            self.changes.sort(key=lambda change: change[0])
            if settle:
                self.quiet_checks.append((edge, done + 40))
            self.ignore.append((edge, done + 60))
        if idle_check:
            self.idle_checks.append((edge, done))
        self.ahb_free = done + 1
        return done + 41 if changed else done + 1

    def counters(self, edge, names=None):
        transfers = []
        for name in names or ADDR_COUNT:
            transfers.append(Ahb(ADDR_COUNT[name], flags=AHB_CHECK_DATA, counter=name))
        return self.ahb(edge, transfers)

    def end(self, edge):
        self.end_edge = edge
        self.add(edge, OP_END)

    # model and files
    def run(self):
        self.sys_table = self.since_table(PIN_SYS)
        self.joint_table = self.since_table(PIN_SYS | PIN_RO)
        model = Ctu(self)
        model.run()
        self.model = model

        for start, stop in self.quiet_checks:
            for edge in range(start, stop):
                assert not self.hits.get(edge) and edge not in self.accepts, \
                    "%s: traffic while the configuration changes at %d" % (self.name, edge)

        for edge in self.syncs:
            assert not any(start <= edge + 3 and edge - 3 < stop for start, stop in self.fills), \
                "%s: time_sync inside a fill at %d" % (self.name, edge)
            for near in range(edge - 3, edge + 4):
                assert not self.hits.get(near), "%s: hits next to time_sync at %d" % (self.name, near)
            assert self.sys_since(edge) >= 4, "%s: time_sync in reset at %d" % (self.name, edge)

        for transfer, edge in self.counter_reads:
            for pins, start, end in self.resets:
                if pins & PIN_SYS:
                    assert not self.first_edge_after(start) - 2 <= edge < self.first_edge_after(end) + 200, \
                        "%s: counter read too close to a reset at %d" % (self.name, edge)
            busy = model.counter_changes_near(edge, 200, 60)
            assert not busy, "%s: counters still moving at %d (%s)" % (self.name, edge, busy[:4])
            transfer.data = model.counter(transfer.counter, edge)

        # readout status
        for index, event in enumerate(model.events):
            for pins, start, end in self.resets:
                if not pins & (PIN_SYS | PIN_RO) or start == 0:
                    continue
                reset_edge = self.first_edge_after(start)
                if reset_edge - self.settle <= event["edge"] < reset_edge:
                    event["status"] = max(event["status"] & 3, OPTIONAL) | (event["status"] & LOST_FLAG_FREE)
            if index in self.status_override:
                event["status"] = self.status_override[index]
            if event["edge"] in self.open_ended:
                event["status"] = OPTIONAL
            since = self.last_reset_before(event["edge"])
            limit = min([event["edge"] + self.horizon] + [e for e in self.drained if e > event["edge"]])
            for column, info in enumerate(event["columns"]):
                log = model.hit_log[column]
                pointer = bisect.bisect_right(log, limit) - bisect.bisect_left(log, since)
                if info["oldest_needed"] < pointer - LIVE_DEPTH:
                    event["lossy"] |= 1 << column
        # an accept just before a readout reset may be pushed or lost, so the next lost flag is free
        for pins, start, end in self.resets:
            if not pins & (PIN_SYS | PIN_RO) or start == 0:
                continue
            reset_edge = self.first_edge_after(start)
            for accept in self.accepts:
                if reset_edge - 6 <= accept < reset_edge:
                    later = [event for event in model.events if event["edge"] > accept]
                    if later:
                        later[0]["status"] |= LOST_FLAG_FREE
                    for transfer, edge in self.counter_reads:
                        assert transfer.counter != "accept_lost" or edge < accept, \
                            "%s: lost count undefined after %d" % (self.name, accept)

        if any(event["lossy"] for event in model.events):
            assert not model.counter_events["dropped"], "%s: lossy events need a case without drops" % self.name

        for pins, start, end in self.resets:
            if start and pins & PIN_SYS:
                edge = self.first_edge_after(start)
                self.ignore.append((edge - 1, edge + 3))

    def last_reset_before(self, edge):
        return max([e for e in self.model.sys_reset_edges if e <= edge], default=0)

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)

        # a check only holds if no later group was queued before it
        pushes = sorted(edge for edge, _, op, _ in self.records if op == OP_AHB)
        for push, done in self.idle_checks:
            if not any(push < later <= done for later in pushes):
                self.add(done, OP_IDLE_CHECK)

        stim = []
        for edge, _, op, args in sorted(self.records, key=lambda r: (r[0], r[1])):
            stim.append((op << 24) | edge)
            if op == OP_AHB:
                transfer = args[0]
                word = (transfer.flags << 24) | (transfer.trans << 16) | (transfer.size << 13)
                word |= (transfer.write << 12) | transfer.addr
                args = [word, transfer.data or 0, transfer.mask]
            stim.extend(args)
        write_hex(os.path.join(folder, "stim.hex"), stim)

        words = []
        for edge, word in self.model.words:
            words.extend([edge, word])
        write_hex(os.path.join(folder, "trig.hex"), words)

        ignore = []
        for start, stop in sorted(self.ignore):
            ignore.extend([start, stop])
        write_hex(os.path.join(folder, "ignore.hex"), ignore)

        events = []
        hits = []
        for event in self.model.events:
            record = [event["status"] | (event["lossy"] << 8), event["header"]]
            record += [c["upper"] for c in event["columns"]]
            record += [c["first"] for c in event["columns"]]
            record += [len(c["hits"]) for c in event["columns"]]
            record += [len(hits), event["number"]]
            for c in event["columns"]:
                hits.extend(c["hits"])
            events.extend(record)
        write_hex(os.path.join(folder, "events.hex"), events)
        write_hex(os.path.join(folder, "hits.hex"), hits)


def write_hex(path, values):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py\n")
        handle.write("%08x\n" % len(values))
        for value in values:
            handle.write("%08x\n" % (value & 0xFFFFFFFF))


def setup(case, writes, ready=(READY_RANDOM, 200)):
    case.ready(16, *ready)
    transfers = [case.write(addr, data) for addr, data in writes]
    transfers += [case.read(addr) for addr, _ in writes]
    return case.ahb(20, transfers)


def drain_and_count(case, edge, quiet=400):
    """Read every counter once traffic has stopped."""
    done = case.counters(edge + quiet)
    case.end(done + 40)


def workload():
    case = Case("workload")
    offset = 2
    mask = {0: 1 << 5, 3: 1 << 12, 9: 1 << 30, 15: 1 << 1}
    writes = [(ADDR_THRESHOLD, 7), (ADDR_WIDTH, 4), (ADDR_ADMIT_OFFSET, offset), (ADDR_LATENCY, 40),
              (ADDR_RO_LENGTH, 7), (ADDR_FLOOR_LO, 0x00010002), (ADDR_FLOOR_HI, 0x00030000)]
    writes += [(ADDR_MASK + 4 * k, value) for k, value in mask.items()]
    ready_edge = setup(case, writes, ready=(READY_RANDOM, 205))
    sync = ready_edge + 10
    case.sync(sync)

    lags = [offset + skew for skew in (0, 1, 0, 2, 1, 3, 0, 1)]
    start = sync + 8
    length = 3000
    case.fill(start, length, seed=0x5EED, lags=lags)
    case.add(start, OP_MEASURE_START)
    case.add(start + length, OP_MEASURE_STOP)
    for edge in range(start + 120, start + length, 180):
        case.accept(edge)

    for edge in range(start + 250, start + length - 300, 450):
        transfers = [case.read(ADDR_ID), case.read(ADDR_THRESHOLD), case.read(ADDR_WIDTH),
                     case.read(ADDR_MASK + 12), case.read(ADDR_FLOOR_LO), case.read(ADDR_STATUS, 0x4, 0x7),
                     case.write(ADDR_THRESHOLD, 7), case.write(ADDR_MASK, mask[0]),
                     case.write(0x01C, 0xFFFFFFFF), case.read(0x01C, 0),
                     case.read(ADDR_COUNT["dropped"], flags=0), case.read(ADDR_COUNT["triggers"], flags=0),
                     case.read(ADDR_LATENCY), case.read(ADDR_MASK + 60)]
        case.ahb(edge, transfers)
    drain_and_count(case, start + length)
    return case


def clusters():
    case = Case("clusters")
    ready_edge = setup(case, [(ADDR_THRESHOLD, 2), (ADDR_WIDTH, 2), (ADDR_RO_LENGTH, 7), (ADDR_LATENCY, 40)])
    case.sync(ready_edge + 10)
    case.add(ready_edge + 11, OP_PRINT_LATENCY, 1)
    edge = ready_edge + 20
    for width in (2, 8, 16):
        if width != 2:
            edge = case.ahb(edge, [case.write(ADDR_WIDTH, width), case.read(ADDR_WIDTH)]) + 5
        first = case.slice_at(edge) + 1
        for fine in range(8):
            coarse = (first + 5 * fine) % COARSE_MOD
            case.cluster(coarse, fine, 2, ages=(0, 1), columns=(fine % 8, (fine + 3) % 8))
        last = case.zero_edge((first + 35) % COARSE_MOD)
        case.accept(case.zero_edge(first) + 40 + 2)
        edge = last + 40
    edge = accept_burst(case, edge + 150)
    drain_and_count(case, edge)
    return case


def accept_burst(case, edge, count=600):
    """Accepts lost behind a stalled link, so that the next events carry numbers above 512."""
    case.ready(edge, READY_LOW)

    # one event on the link and four in the queue
    case.accept(edge + 10)
    for n in range(4):
        case.accept(edge + 40 + n)
    for n in range(count):
        case.accept_full(edge + 70 + n)
    edge += 80 + count
    case.ready(edge, READY_HIGH)

    # the first event after the burst carries the lost flag
    case.accept(edge + 60)
    case.accept(edge + 100)
    return edge + 200


def skew():
    case = Case("skew")
    ready_edge = setup(case, [(ADDR_THRESHOLD, 8), (ADDR_WIDTH, 8), (ADDR_LATENCY, 40)])
    case.sync(ready_edge + 10)
    case.add(ready_edge + 11, OP_PRINT_LATENCY, 1)

    # column c delayed c cycles, one hit per column per slice
    first = case.slice_at(ready_edge + 20)
    for n in range(24):
        coarse = first + 2 * n
        for column in range(COLUMNS):
            fine = case.rng.randrange(8)
            case.hit(case.zero_edge(coarse) + column, column, hit_word(case.free_pixel(column), coarse, fine, 20))
    case.accept(case.zero_edge(first + 10) + 40)
    edge = case.zero_edge(first + 48) + 30
    edge = case.counters(edge + 200, ["late", "early", "triggers"]) + 40

    # all columns at zero skew, then all at K-1
    for age in (0, SKEW - 1):
        first = case.slice_at(edge)
        for n in range(12):
            coarse = first + 3 * n
            for column in range(COLUMNS):
                fine = (n + column) % 8 if n % 2 else 3
                case.hit(case.zero_edge(coarse) + age, column,
                         hit_word(case.free_pixel(column), coarse, fine, 33))
        edge = case.zero_edge(first + 36) + 30

    # one column past the allowance, and one hit from the future
    coarse = case.slice_at(edge)
    for column in range(COLUMNS - 1):
        case.hit(case.zero_edge(coarse) + column, column, hit_word(9, coarse, 4, 10))
    case.hit(case.zero_edge(coarse) + SKEW, 7, hit_word(9, coarse, 4, 10))
    case.hit(case.zero_edge(coarse) + 3, 7, hit_word(9, (coarse + 40) % COARSE_MOD, 1, 10))

    # late and early on either side of half a turn
    edge = case.zero_edge(coarse) + 20
    case.hit(edge, 6, hit_word(9, (case.slice_at(edge) - HALF_TURN + 1) % COARSE_MOD, 1, 10))
    case.hit(edge + 1, 6, hit_word(9, (case.slice_at(edge + 1) - HALF_TURN) % COARSE_MOD, 1, 10))
    drain_and_count(case, case.zero_edge(coarse) + 40)
    return case


def wrap():
    case = Case("wrap")
    offset = 200
    ready_edge = setup(case, [(ADDR_THRESHOLD, 3), (ADDR_WIDTH, 2), (ADDR_ADMIT_OFFSET, offset),
                              (ADDR_LATENCY, 260)])

    # hits before the first time_sync lie before the mark, so no later event reads them
    for n in range(40):
        case.hit(ready_edge + 5 + n, 3, hit_word(n, 141, n % 8, 20))
    case.sync(ready_edge + 60)
    case.add(ready_edge + 61, OP_PRINT_LATENCY, 1)
    for coarse, fine in ((COARSE_MOD - 2, 2), (COARSE_MOD - 1, 5), (0, 3), (1, 6)):
        case.cluster(coarse, fine, 3, ages=(0, 2, 4))
    # background on a quiet column, across the wrap
    for coarse in range(COARSE_MOD - 6, COARSE_MOD + 6, 2):
        edge = case.zero_edge(coarse % COARSE_MOD) + 1
        case.hit(edge, 6, hit_word(case.free_pixel(6), coarse % COARSE_MOD, 7, 5))
    accept = case.last_sync + (COARSE_MOD - 2 + 260) % COARSE_MOD
    case.accept(accept)

    # windows over the old hits, taken after the current mark has come into use
    case.accept(case.last_sync + 400)
    case.accept(case.last_sync + 401)
    drain_and_count(case, case.last_sync + 500)
    return case


def config():
    case = Case("config")
    case.ready(16, READY_HIGH)

    # defaults and the register map
    transfers = [case.read(ADDR_ID), case.read(ADDR_STATUS, 0x0, 0x7)]
    for addr in (ADDR_THRESHOLD, ADDR_WIDTH, ADDR_ADMIT_OFFSET, ADDR_LATENCY, ADDR_RO_LENGTH, ADDR_FLOOR_LO,
                 ADDR_FLOOR_HI):
        transfers.append(case.read(addr))
    transfers += [case.read(ADDR_MASK + 4 * k) for k in range(16)]
    transfers += [case.read(addr, 0) for addr in ADDR_COUNT.values()]
    transfers += [case.read(addr, 0) for addr in (0x01C, 0x028, 0x03C, 0x098, 0x0FC, 0x100, 0x800, 0xFFC)]
    edge = case.ahb(40, transfers)

    # clamping and unused bits
    transfers = []
    for addr, data in ((ADDR_THRESHOLD, 0), (ADDR_THRESHOLD, 0x1FF), (ADDR_WIDTH, 0), (ADDR_WIDTH, 1),
                       (ADDR_WIDTH, 17), (ADDR_WIDTH, 0xFFFFFFFF), (ADDR_WIDTH, 9), (ADDR_WIDTH, 2),
                       (ADDR_WIDTH, 16), (ADDR_ADMIT_OFFSET, 0xFFFFFFFF), (ADDR_LATENCY, 0xFFFFFFFF),
                       (ADDR_RO_LENGTH, 0xFFFFFFFF), (ADDR_FLOOR_LO, 0xFFFFFFFF), (ADDR_FLOOR_HI, 0xC0C0C0C0),
                       (ADDR_MASK + 20, 0xFFFFFFFF)):
        transfers += [case.write(addr, data), case.read(addr)]
    edge = case.ahb(edge, transfers)

    # every field holds its value after later writes elsewhere
    rw = [ADDR_THRESHOLD, ADDR_WIDTH, ADDR_ADMIT_OFFSET, ADDR_LATENCY, ADDR_RO_LENGTH, ADDR_FLOOR_LO, ADDR_FLOOR_HI]
    rw += [ADDR_MASK + 4 * k for k in range(16)]
    for pattern in (0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFFF, 0):
        transfers = [case.write(addr, pattern ^ (k << 8)) for k, addr in enumerate(rw)]
        transfers += [case.read(addr) for addr in rw]
        edge = case.ahb(edge, transfers)

    # wait states of another slave, with this slave's next address phase held meanwhile
    transfers = [case.other(ADDR_THRESHOLD, 3), case.write(ADDR_THRESHOLD, 0x21), case.other(ADDR_THRESHOLD, 2),
                 case.read(ADDR_THRESHOLD), case.other(ADDR_ADMIT_OFFSET, 4), case.read(ADDR_ADMIT_OFFSET),
                 case.other(ADDR_LATENCY, 1, 0), case.write(ADDR_LATENCY, 0x123), case.other(ADDR_ID, 3),
                 case.read(ADDR_LATENCY), case.read(ADDR_THRESHOLD)]
    edge = case.ahb(edge, transfers)

    # ERROR responses, IDLE and BUSY, unmapped and read-only addresses
    error = AHB_EXPECT_ERROR
    transfers = [Ahb(ADDR_THRESHOLD, size=0, flags=error), Ahb(0, trans=0),
                 Ahb(ADDR_THRESHOLD, write=True, data=0x55, size=1, flags=error), Ahb(0, trans=0),
                 Ahb(ADDR_MASK, write=True, data=0x1234, size=3, flags=error), Ahb(0, trans=0),
                 Ahb(ADDR_ID, size=1, flags=error), Ahb(ADDR_THRESHOLD, trans=1),
                 case.read(ADDR_THRESHOLD), case.read(ADDR_MASK), Ahb(ADDR_WIDTH, write=True, trans=0),
                 case.read(ADDR_WIDTH)]
    for addr in (0x01C, 0x028, 0x0A0, 0xFFC, ADDR_ID, ADDR_STATUS, ADDR_COUNT["dropped"], ADDR_COUNT["triggers"]):
        transfers += [case.write(addr, 0xFFFFFFFF), case.read(addr, ID_VALUE if addr == ADDR_ID else 0,
                                                             0xFFFFFFF0 if addr == ADDR_STATUS else 0xFFFFFFFF)]
    edge = case.ahb(edge, transfers)

    # working configuration
    writes = [(ADDR_THRESHOLD, 15), (ADDR_WIDTH, 4), (ADDR_ADMIT_OFFSET, 0), (ADDR_LATENCY, 64),
              (ADDR_RO_LENGTH, 15), (ADDR_FLOOR_LO, 0), (ADDR_FLOOR_HI, 0), (ADDR_MASK + 20, 0)]
    transfers = [case.write(a, d) for a, d in writes] + [case.read(ADDR_STATUS, 0x8, 0x8)]
    edge = case.ahb(edge, transfers)
    edge = case.ahb(edge, [case.read(ADDR_STATUS, 0x0, 0xF)])
    case.sync(edge + 10)
    edge += 20

    # back-to-back writes with clk_sys moved through one hclk period
    for step in range(8):
        case.phase(edge, 5000)
        transfers = []
        for k in range(16):
            transfers.append(case.write(ADDR_MASK + 4 * k, case.rng.getrandbits(32) & case.rng.getrandbits(32)))
        final = 15 if step % 2 == 0 else 16
        transfers += [case.write(ADDR_THRESHOLD, 31 - final), case.write(ADDR_THRESHOLD, final)]
        transfers += [case.read(ADDR_MASK + 4 * k) for k in range(16)] + [case.read(ADDR_THRESHOLD)]
        edge = case.ahb(edge + 1, transfers) + 5

        # every pixel once, then a cluster of exactly 15
        probe = case.slice_at(edge) + 1
        for pixel in range(64):
            coarse = probe + pixel
            for column in range(COLUMNS):
                case.hit(case.zero_edge(coarse), column, hit_word(pixel, coarse, 0, 63))
        case.accept(case.zero_edge(probe + 16 * (step % 4)) + 64 + 2)
        target = probe + 70
        case.cluster(target, 3, 15, ages=(0, 1))
        edge = case.zero_edge(target) + 40
        edge = case.counters(edge + 200, ["dropped", "triggers"]) + 10

    # AHB writes while clk_sys is held in reset
    case.ready(edge, READY_HIGH)
    release = case.reset_near(edge + 5, PIN_SYS, 1000, 2000000)
    transfers = [case.write(ADDR_THRESHOLD, 5, 0), case.write(ADDR_WIDTH, 3, 0), case.write(ADDR_MASK, 0, 0),
                 case.read(ADDR_STATUS, 0x3, 0x3), case.read(ADDR_THRESHOLD), case.read(ADDR_WIDTH)]
    case.ahb(edge + 40, transfers, settle=False)
    sync = release + 90
    case.sync(sync)
    target = case.slice_at(sync + 10)
    case.cluster(target, 6, 5, ages=(0,))
    case.cluster(target + 4, 1, 4, ages=(0,))
    edge = case.zero_edge(target + 4) + 40
    edge = case.ahb(edge, [case.read(ADDR_STATUS, 0x4, 0xF), case.read(ADDR_THRESHOLD), case.read(ADDR_WIDTH)])
    drain_and_count(case, edge)
    return case


def stale():
    case = Case("stale")
    latency = 64
    ready_edge = setup(case, [(ADDR_LATENCY, latency)])
    sync = ready_edge + 10
    case.sync(sync)

    control = HALF_TURN + 10
    main = HALF_TURN + latency + SKEW + 100
    control_start = control - latency
    main_start = main - latency

    # old hits, written long before either accept
    case.hit(sync + 20, 5, hit_word(11, main_start + 1, 2, 30))
    case.hit(sync + 30, 5, hit_word(12, control_start + 1, 3, 31))

    # late hits on the other columns, enough to saturate the late count
    case.fill(sync + 100, 9400, colmask=0xDF, seed=17, lags=(20,) * 8)

    # a hit written after the mark, and regular hits in both windows
    case.hit(sync + HALF_TURN + 40, 6, hit_word(13, main_start + 2, 4, 32))
    for start in (control_start, main_start):
        for column in (0, 1, 2, 3, 4, 7):
            case.hit(sync + start + column % 4, column, hit_word(column, start + column % 4, column, 40 + column))
    case.accept(sync + control)
    case.accept(sync + main)
    drain_and_count(case, sync + main + 100, 300)
    return case


def cluster_set(case, start, sizes):
    """Clusters of the given sizes, three slices apart, from the first slice after an edge."""
    first = case.slice_at(start) + 1
    for n, size in enumerate(sizes):
        case.cluster(first + 3 * n, (2 * n + 1) % 8, size, ages=(0, 1))
    return case.zero_edge(first + 3 * len(sizes)) + 30


def reset_sys():
    case = Case("reset_sys")
    case.settle = 100
    writes = [(ADDR_THRESHOLD, 9), (ADDR_THRESHOLD, 6), (ADDR_WIDTH, 4), (ADDR_ADMIT_OFFSET, 1),
              (ADDR_LATENCY, 40), (ADDR_RO_LENGTH, 3), (ADDR_MASK + 6 * 2, 1 << 9)]
    ready_edge = setup(case, writes)
    sync = ready_edge + 10
    case.sync(sync)

    # traffic, words and events before the reset
    case.fill(sync + 10, 600, colmask=0x0F, rate=40, seed=77, lags=(1,) * 8)
    edge = cluster_set(case, sync + 10, [6, 5, 6, 5])
    for accept in range(sync + 100, sync + 490, 90):
        case.accept(accept)
    edge = max(edge, sync + 400)

    # clk_sys reset mid-traffic, inside a STATUS read, whose bits rise from the second hclk edge
    release = case.status_across_reset(sync + 500, PIN_SYS, [(0x0, 0x3), (0x0, 0x3), (0x3, 0x3)])
    first_hit = release + 3
    case.accept(release + 1)
    case.hit(first_hit - 1, 5, hit_word(9, 100, 1, 20))
    case.hit(first_hit, 6, hit_word(9, 100, 2, 20))
    case.hit(first_hit, 7, hit_word(3, 100, 3, 20))
    case.ahb(release - 1, [case.write(ADDR_THRESHOLD, 5), case.read(ADDR_THRESHOLD)], settle=False)

    # time_sync again, then words with the reloaded configuration
    sync = release + 120
    case.sync(sync)
    edge = cluster_set(case, sync + 10, [5, 4, 6, 5, 4])
    case.fill(edge, 300, colmask=0xF0, rate=60, seed=78, lags=(1,) * 8)
    for accept in range(edge + 60, edge + 300, 80):
        case.accept(accept)
    edge = case.ahb(edge + 320, [case.read(ADDR_THRESHOLD), case.read(ADDR_WIDTH), case.read(ADDR_ADMIT_OFFSET),
                                 case.read(ADDR_LATENCY), case.read(ADDR_MASK + 12), case.read(ADDR_STATUS, 4, 0xF)])
    drain_and_count(case, edge)
    return case


def reset_ro():
    case = Case("reset_ro")
    case.settle = 150
    ready_edge = setup(case, [(ADDR_LATENCY, 40), (ADDR_RO_LENGTH, 1)], ready=(READY_HIGH, 0))
    sync = ready_edge + 10
    case.sync(sync)
    case.fill(sync + 10, 1500, rate=100, seed=5)

    for n in range(6):
        case.accept(sync + 100 + 100 * n)
    stalled = sync + 800
    case.accept(stalled)
    case.accept(stalled + 20)
    case.ready(stalled + 5, READY_RANDOM, 24)
    case.status_override[6] = NEVER_COMPLETE
    case.status_override[7] = NEVER_COMPLETE

    release = case.status_across_reset(stalled + 60, PIN_RO, [(0x4, 0x7), (0x4, 0x7), (0x6, 0x7)])
    case.accept(release - 6)
    case.accept(release + 2)
    case.ready(release, READY_HIGH)
    case.accept(release + 100)
    case.accept(release + 200)
    end = sync + 1510
    edge = case.ahb(end + 300, [case.read(ADDR_STATUS, 4, 0xF)])
    drain_and_count(case, edge)
    return case


def reset_ahb():
    case = Case("reset_ahb")
    writes = [(ADDR_THRESHOLD, 7), (ADDR_THRESHOLD, 9), (ADDR_THRESHOLD, 6), (ADDR_LATENCY, 40)]
    ready_edge = setup(case, writes)
    sync = ready_edge + 10
    case.sync(sync)
    case.fill(sync + 10, 1400, colmask=0x03, rate=30, seed=9)
    edge = cluster_set(case, sync + 10, [6, 8, 6])
    case.accept(edge - 25)
    case.accept(edge - 5)

    # hresetn during a configuration transfer, released just after an hclk edge
    case.ahb(edge + 5, [case.write(ADDR_THRESHOLD, 11, AHB_MAY_WAIT | AHB_ABORTABLE)], idle_check=False,
             settle=False)
    hclk_edge = ((case.edge_time(edge + 7) - 3300) // HCLK_PS + 6) * HCLK_PS + 3300
    release = case.reset_at(hclk_edge + 2000 - RESET_MIN_PS, PIN_AHB, settle=False)
    ignored = Ahb(ADDR_THRESHOLD, write=True, data=99, effect=False)
    case.ahb(release - 2, [ignored, Ahb(0, trans=0), case.read(ADDR_STATUS, 0x3, 0x3),
                           case.read(ADDR_STATUS, 0x0, 0x3), case.read(ADDR_WIDTH), case.read(ADDR_THRESHOLD)])
    edge = cluster_set(case, release + 90, [6, 8, 7, 8])
    case.accept(edge - 10)
    edge = case.counters(edge + 200, ["triggers", "dropped", "late"]) + 10

    # a write as the first transfer after the reset
    hclk_edge = ((case.edge_time(edge) - 3300) // HCLK_PS + 3) * HCLK_PS + 3300
    release = case.reset_at(hclk_edge + 2000 - RESET_MIN_PS, PIN_AHB, settle=False)
    case.ahb(release - 2, [Ahb(0, trans=0), Ahb(0, trans=0), case.write(ADDR_THRESHOLD, 6, AHB_MAY_WAIT),
                           case.read(ADDR_THRESHOLD)], settle=False)
    edge = cluster_set(case, release + 120, [6, 5, 8])
    case.accept(edge - 10)
    drain_and_count(case, max(edge, sync + 1420))
    return case


def resets_min():
    case = Case("resets_min")
    case.settle = 150
    writes = [(ADDR_LATENCY, 24), (ADDR_RO_LENGTH, 1)]
    edge = setup(case, writes)
    case.sync(edge + 10)
    edge += 20
    value = 5
    trial = 0
    for pins in (PIN_SYS, PIN_AHB, PIN_SYS | PIN_RO | PIN_AHB, PIN_RO):
        for step in range(10 if pins != PIN_RO else 4):
            trial += 1
            case.fill(edge, 60, rate=90, seed=1000 + trial)
            case.accept(edge + 30)
            value = 11 - value
            flags = AHB_MAY_WAIT | (AHB_ABORTABLE if pins & PIN_AHB else 0)
            case.ahb(edge + 20, [case.write(ADDR_THRESHOLD, value, flags)], idle_check=False, settle=False)
            release = case.reset_near(edge + 24 + 3 * step, pins, 1700 + 4100 * (step % 3), settle=False,
                                      hclk_clear=not pins & PIN_AHB)
            expect = case.bank.threshold
            if pins & PIN_AHB:
                case.ahb(release, [Ahb(0, trans=0), Ahb(0, trans=0), case.read(ADDR_THRESHOLD, expect),
                                   case.read(ADDR_ID)])
            else:
                case.status_after_release(pins, [case.read(ADDR_THRESHOLD, expect), case.read(ADDR_ID)])
            case.ignore.append((edge + 20, release + 85))
            start = release + 90
            if pins & PIN_SYS:
                case.sync(start)
                start += 5
            start = max(start, edge + 70)
            first = case.slice_at(start) + 1
            edge = cluster_set(case, start, [5, 6, 8])
            case.accept(case.zero_edge(first) + 24)
            edge += 10
    case.end(edge + 300)
    return case


def overrun():
    case = Case("overrun")
    case.horizon = 100000
    ready_edge = setup(case, [(ADDR_LATENCY, 40), (ADDR_RO_LENGTH, 15)], ready=(READY_HIGH, 0))
    sync = ready_edge + 10
    case.sync(sync)
    start = sync + 10
    case.fill(start, 2900, colmask=0x7F, seed=42)

    # column 7 sees one hit per 1000 cycles
    for edge in (start + 565, start + 1465, start + 2665):
        case.hit(edge, 7, hit_word(7, case.coarse_at(edge), 5, 50))

    # four accepts back to back
    for n in range(4):
        case.accept(start + 600 + n)

    # ro_ready low for 10 us with one event streaming and one queued
    case.ready(start + 1490, READY_LOW)
    case.accept(start + 1500)
    case.accept(start + 1520)
    case.ready(start + 1490 + 750, READY_HIGH)

    # a normal event after the stall
    case.accept(start + 2700)

    # a stall long enough for the eleven-bit distance of a queued record to come round again
    edge = start + 3100
    case.fill(edge, 2400, colmask=0x01, seed=43)
    case.ready(edge + 60, READY_LOW)
    case.accept(edge + 80)
    case.accept(edge + 120)
    case.ready(edge + 2500, READY_HIGH)

    # late hits of an earlier time overwrite the unread part of a stalled window, and the upper limit stays live
    edge += 2800
    accept = edge + 150
    case.fill(edge, 151, colmask=0x01, seed=44)
    case.ready(accept - 5, READY_LOW)
    case.accept(accept)
    for n in range(485):
        case.hit(accept + 1 + n, 0, hit_word(0, case.coarse_at(accept) - 35, 1, 1))
    case.ready(accept + 500, READY_HIGH)

    # a stall of more than one turn of the coarse time, so that hits of the next turn fall in the queued window
    edge = accept + 1500
    stall = COARSE_MOD + 400
    length = stall + 600
    streaming = edge + 200
    queued = edge + 300
    ready_high = edge + 100 + stall
    filled = range(6)

    # the events before have left the link, so the hits below must not count against them
    case.drained.append(edge)
    for n, begin in enumerate(range(edge, edge + length, 0xFFFF)):
        case.fill(begin, min(0xFFFF, edge + length - begin), colmask=0x3F, rate=128, seed=45 + n)
    for hit_edge in (streaming - 35, queued - 38, queued - 30):
        case.hit(hit_edge, 6, hit_word(21, case.coarse_at(hit_edge), 2, 44))
    case.ready(edge + 100, READY_LOW)
    case.accept(streaming)
    case.accept(queued)
    case.ready(ready_high, READY_HIGH)
    later_turn(case, queued, 40, 16, filled, ready_high + 100)

    # a normal event after the stall
    case.accept(edge + length - 100)
    edge = readout_rate(case, edge + length + 100)
    drain_and_count(case, edge, 300)
    return case


def readout_rate(case, edge):
    """A full and an empty event on an idle link, each checked for one word per clk_ro cycle."""
    case.ready(edge, READY_HIGH)
    writes = [case.write(ADDR_THRESHOLD, 255), case.write(ADDR_LATENCY, 60), case.write(ADDR_RO_LENGTH, 3)]
    sync = case.ahb(edge, writes) + 10
    case.sync(sync)

    # every column at full rate and on time, with the window well inside the run
    start = sync + 10
    case.fill(start, 200, seed=46)
    case.accept(start + 150)
    case.add(start + 150, OP_RATE_CHECK, 1)

    # no hit in the window
    accept = start + 200 + 60 + 20
    case.accept(accept)
    case.add(accept, OP_RATE_CHECK, 1)
    return accept + 100


def later_turn(case, accept, latency, length, columns, search):
    """Check that each column holds live hits of the next turn in the window of an accept, none equal to its own."""
    start = case.coarse_at(accept) - latency
    written = defaultdict(list)
    for edge in sorted(case.hits):
        if edge <= search:
            for column, word in case.hits[edge]:
                written[column].append((edge, word))
    for column in columns:
        inside = [(n, edge, readout_hit(word)) for n, (edge, word) in enumerate(written[column])
                  if (hit_coarse(word) - start) % COARSE_MOD < length]
        own = {word for _, edge, word in inside if edge <= accept}
        later = [(n, word) for n, edge, word in inside if edge > accept]
        assert later and len(written[column]) - later[0][0] < LIVE_DEPTH - 100, \
            "%s: column %d has no live hit of the next turn" % (case.name, column)
        assert not own & {word for _, word in later}, "%s: column %d repeats a hit" % (case.name, column)


def collision():
    case = Case("collision")
    ready_edge = setup(case, [(ADDR_THRESHOLD, 4), (ADDR_WIDTH, 2), (ADDR_LATENCY, 40), (ADDR_RO_LENGTH, 3)])

    # a two-cycle time_sync, where the second edge counts, with an accept at time 0
    case.sync(ready_edge + 10)
    case.sync(ready_edge + 11)
    case.accept(ready_edge + 11)
    case.add(ready_edge + 11, OP_PRINT_LATENCY, 1)
    t = case.slice_at(ready_edge + 20) + 1

    # six hits in slice t bin 2 and six in slice t+1 bin 0
    case.cluster(t, 2, 6, ages=(0,))
    case.cluster(t + 1, 0, 6, ages=(0,))

    # two crossings in one slice
    case.cluster(t + 6, 1, 4, ages=(0,))
    case.cluster(t + 6, 5, 4, ages=(1,))

    # a crossing held one slice meets one of its own slice
    case.cluster(t + 12, 0, 4, ages=(0,))
    case.cluster(t + 12, 4, 4, ages=(1,))

    # words of consecutive slices
    for n in range(4):
        case.cluster(t + 18 + n, 2 + n, 5, ages=(0,))
    case.accept(case.zero_edge(t) + 40)
    edge = case.counters(case.zero_edge(t + 30) + 440) + 40
    capture(case, edge)
    return case


def capture(case, edge):
    """Stall an event on the link, freeze the clocks in test mode, then let one capture request through."""
    case.ready(edge, READY_LOW)
    case.accept(edge + 5)
    case.open_ended.add(edge + 5)
    case.add(edge + 60, OP_TEST, 1)
    case.ready(edge + 70, READY_HIGH)

    # scan_clk stays low, so scan_en changes with the gates closed
    case.add(edge + 100, OP_TEST, 3)
    case.add(edge + 110, OP_TEST, 1)
    case.add(edge + 150, OP_CAPTURE_CHECK, 2)
    case.end(edge + 160)


RUNS = [workload, clusters, skew, wrap, config, stale, reset_sys, reset_ro, reset_ahb, resets_min, overrun, collision]


def main():
    names = sys.argv[1:]
    for build in RUNS:
        if names and build.__name__ not in names:
            continue
        case = build()
        case.run()
        case.write_files()
        model = case.model
        print("%-11s edges %6d  words %4d  events %3d  collided %d" % (
            case.name, case.end_edge, len(model.words), len(model.events), len(model.collisions)))


if __name__ == "__main__":
    main()
