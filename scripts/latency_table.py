#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ctu_model import (ADDR_ADMIT_OFFSET, ADDR_COUNT, ADDR_THRESHOLD, ADDR_WIDTH, COARSE_MOD, COLUMNS,  # noqa: E402
                       SKEW, Registers, hit_coarse)

OP_SYNC = 0x02
OP_FILL = 0x04
OP_RESET = 0x05
OP_AHB = 0x07
OP_HIT = 0x10
OP_END = 0xFF
ARGUMENTS = {0x02: 0, 0x03: 0, 0x04: 4, 0x05: 3, 0x06: 1, 0x07: 3, 0x08: 1, 0x09: 0, 0x0A: 0, 0x0B: 0, 0x0C: 1,
             0x0D: 1, 0x0E: 1, 0xFF: 0}
AHB_CHECK_DATA = 1
AHB_EXPECT_ERROR = 2
AHB_OTHER = 16
PIN_NAMES = ((1, "rst_sys_n"), (2, "rst_ro_n"), (4, "hresetn"))

VIEWS = (("rtl", "bench", ""), ("synth", os.path.join("gatesim", "synth"), ".*"),
         ("final", os.path.join("gatesim", "final"), ".*"))
KNOWN_LINE = re.compile(r"^$|^- |^SIGNOFF |^FIGURE hits_per_cycle [0-9.]+$")


class Miss(Exception):
    pass


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    if not values or values[0] != len(values) - 1:
        raise Miss("%s: count word %s against %d words" % (path, values[:1], len(values) - 1))
    return values[1:]


def span(values):
    values = sorted(set(values))
    if not values:
        return "none"
    if len(values) <= 3:
        return ", ".join(str(v) for v in values)
    return "%d to %d (%d values)" % (values[0], values[-1], len(values))


def conditions(folder):
    """Conditions of one case, decoded from the stimulus that the testbench plays."""
    stim = read_hex(os.path.join(folder, "stim.hex"))
    bank = Registers()
    sync = None
    offset = 0
    skews = []
    outside = 0
    readback = {ADDR_THRESHOLD: [], ADDR_WIDTH: []}
    collided = []
    resets = {}
    pos = 0
    first_reset = True
    while pos < len(stim):
        word = stim[pos]
        op = word >> 24
        edge = word & 0xFFFFFF
        count = 1 if OP_HIT <= op < OP_HIT + COLUMNS else ARGUMENTS.get(op)
        if count is None:
            raise Miss("%s: unknown stimulus op %02x at word %d" % (folder, op, pos))
        args = stim[pos + 1:pos + 1 + count]
        pos += 1 + count

        if op == OP_SYNC:
            sync = edge
            offset = bank.admit_offset
        elif OP_HIT <= op < OP_HIT + COLUMNS and sync is not None:
            skew = (edge - sync - offset - hit_coarse(args[0])) % COARSE_MOD
            if skew < SKEW:
                skews.append(skew)
            else:
                outside += 1
        elif op == OP_FILL and sync is not None:
            mask = (args[0] >> 8) & 0xFF
            lags = [(args[2] >> (8 * c)) & 0xFF for c in range(4)] + [(args[3] >> (8 * c)) & 0xFF for c in range(4)]
            for column in range(COLUMNS):
                if mask >> column & 1:
                    skew = (lags[column] - offset) % COARSE_MOD
                    if skew < SKEW:
                        skews.append(skew)
                    else:
                        outside += 1
        elif op == OP_RESET:
            if first_reset:
                first_reset = False
            else:
                pins = " and ".join(name for bit, name in PIN_NAMES if args[0] & bit)
                key = (pins, args[2] // 1000)
                resets[key] = resets.get(key, 0) + 1
                if args[0] & 4:
                    bank.reset()
        elif op == OP_AHB:
            control, data, _ = args
            flags = control >> 24
            address = control & 0xFFF
            write = control >> 12 & 1
            if flags & (AHB_OTHER | AHB_EXPECT_ERROR) or (control >> 16 & 3) < 2:
                continue
            if write:
                bank.write(address, data)
            elif flags & AHB_CHECK_DATA and address in readback:
                readback[address].append(data)
            elif flags & AHB_CHECK_DATA and address == ADDR_COUNT["collided"]:
                collided.append(data)
        elif op == OP_END:
            break

    default = Registers()
    threshold = span(readback[ADDR_THRESHOLD]) if readback[ADDR_THRESHOLD] else "%d (reset value)" % default.threshold
    width = span(readback[ADDR_WIDTH]) if readback[ADDR_WIDTH] else "%d (reset value)" % default.width
    parts = ["skew %s" % (span(skews) if skews else "none (no hit after time_sync)")]
    if outside:
        parts[0] += ", %d hits or fill columns outside the allowance" % outside
    parts.append("W %s" % width)
    parts.append("threshold %s" % threshold)
    parts.append("collisions %s" % (max(collided) if collided else "not read"))
    if resets:
        parts.append("resets " + ", ".join("%s %d x %d ns" % (pins, count, length)
                                          for (pins, length), count in sorted(resets.items())))
    else:
        parts.append("no reset after power-on")
    return parts


def parse_log(path):
    """Latency figures of one testbench run, with its word count and verdict."""
    if not os.path.isfile(path):
        raise Miss("%s: missing" % path)
    figures = {}
    words = None
    verdict = None
    printed = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"^FIGURE trigger_latency_(min|max) (\d+)$", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
                continue
            match = re.match(r"^word [0-9a-f]{8} slice \d+ latency (\d+)$", line)
            if match:
                printed.append(int(match.group(1)))
                continue
            match = re.match(r"^words (\d+), events \d+ of \d+, overrun columns \d+, lost columns \d+$", line)
            if match:
                words = int(match.group(1))
                continue
            if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                verdict = line
                continue
            if not KNOWN_LINE.match(line):
                raise Miss("%s:%d: unparsed line: %s" % (path, number, line))
    if verdict is None:
        raise Miss("%s: no BENCH PASS or BENCH FAIL line" % path)
    if verdict != "BENCH PASS":
        raise Miss("%s: %s" % (path, verdict))
    if words is None:
        raise Miss("%s: no word count" % path)
    if words and set(figures) != {"min", "max"}:
        raise Miss("%s: %d words checked but latency figures %s" % (path, words, sorted(figures) or "none"))
    if not words and figures:
        raise Miss("%s: latency figures with no word checked" % path)
    if printed and (min(printed) != figures["min"] or max(printed) != figures["max"]):
        raise Miss("%s: printed words span %d to %d, figures %d to %d" % (path, min(printed), max(printed),
                                                                          figures["min"], figures["max"]))
    return figures.get("min"), figures.get("max"), words


def view_cell(signoff, view, run, misses, states):
    label, folder, pattern = view
    base = os.path.join(signoff, folder)
    if pattern:
        prefix = "run.test=%s." % run
        names = sorted(n for n in os.listdir(base) if n.startswith(prefix) and n.endswith(".log")) \
            if os.path.isdir(base) else []
        paths = [os.path.join(base, n) for n in names]
        if not paths:
            misses.append("%s: no run of %s" % (base, run))
            return "missing"
        states.setdefault(label, {})[run] = tuple(n[len(prefix):-len(".log")] for n in names)
    else:
        paths = [os.path.join(base, "run.test=%s.log" % run)]
    results = []
    for path in paths:
        try:
            results.append(parse_log(path))
        except Miss as miss:
            misses.append(str(miss))
            return "missing"
    words = {w for _, _, w in results}
    low = [r[0] for r in results if r[2]]
    high = [r[1] for r in results if r[2]]
    runs = "" if len(results) == 1 else ", %d runs" % len(results)
    if not low:
        return "no word (%s)" % "/".join(str(w) for w in sorted(words)) + runs
    word_text = "/".join(str(w) for w in sorted(words))
    return "%d / %d, %s words%s" % (min(low), max(high), word_text, runs)


def table(signoff, cases):
    if not os.path.isdir(signoff):
        raise Miss("%s: not a folder" % signoff)
    if not os.path.isdir(cases):
        raise Miss("%s: not a folder" % cases)
    runs = sorted(n for n in os.listdir(cases) if os.path.isfile(os.path.join(cases, n, "stim.hex")))
    if not runs:
        raise Miss("%s: no case" % cases)
    logged = set()
    for _, folder, _ in VIEWS:
        base = os.path.join(signoff, folder)
        if os.path.isdir(base):
            for name in os.listdir(base):
                match = re.match(r"^run\.test=([a-z_0-9]+)(\.[a-z0-9]+)?\.log$", name)
                if match:
                    logged.add(match.group(1))
    misses = ["%s: run in the sign-off output with no case" % run for run in sorted(logged - set(runs))]

    rows = []
    states = {}
    for run in runs:
        try:
            parts = conditions(os.path.join(cases, run))
        except Miss as miss:
            misses.append(str(miss))
            parts = ["conditions not decoded"]
        rows.append([run, "; ".join(parts)] + [view_cell(signoff, view, run, misses, states) for view in VIEWS])

    # every run of a netlist starts from the same initial states
    for label, by_run in states.items():
        usual = max(set(by_run.values()), key=list(by_run.values()).count)
        for run, found in sorted(by_run.items()):
            if found != usual:
                misses.append("%s netlist, run %s: initial states %s, the other runs %s" % (label, run, found, usual))
    return rows, misses


def print_table(rows, title):
    print(".. list-table:: %s" % title)
    print("   :header-rows: 1")
    print("   :widths: 10 45 15 15 15")
    print()
    header = ["run", "conditions", "RTL, min / max", "synthesized netlist", "final netlist"]
    for row in [header] + rows:
        print("   * - %s" % row[0])
        for cell in row[1:]:
            print("     - %s" % cell)
    print()
    print("Latency in clk_sys cycles. The gate-level columns cover every initial state that sign-off ran "
          "(all ones and three random seeds).")


def negative(signoff, cases):
    """A copy with one latency figure taken out of the final netlist's logs must be rejected."""
    scratch = tempfile.mkdtemp(prefix="latency_negative_")
    try:
        for _, folder, _ in VIEWS:
            source = os.path.join(signoff, folder)
            target = os.path.join(scratch, folder)
            os.makedirs(target)
            for name in os.listdir(source):
                if name.startswith("run.test=") and name.endswith(".log"):
                    shutil.copy(os.path.join(source, name), target)
        victim = os.path.join(scratch, "gatesim", "final", "run.test=skew.seed2.log")
        with open(victim) as handle:
            kept = [line for line in handle if not line.startswith("FIGURE trigger_latency_max")]
        with open(victim, "w") as handle:
            handle.writelines(kept)
        _, misses = table(scratch, cases)
    finally:
        shutil.rmtree(scratch)
    if any("run.test=skew.seed2.log" in miss and "latency figures" in miss for miss in misses):
        print("negative case: a final-netlist log without trigger_latency_max is rejected")
        print("  " + "\n  ".join(misses))
        return 0
    print("negative case FAIL: the log without trigger_latency_max was accepted (%s)" % misses)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder holding bench/ and gatesim/")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--title", default="Trigger latency per bench run")
    parser.add_argument("--negative", action="store_true", help="run the negative case on a broken copy")
    options = parser.parse_args()
    if options.negative:
        return negative(options.signoff, options.cases)
    try:
        rows, misses = table(options.signoff, options.cases)
    except Miss as miss:
        print("LATENCY TABLE FAIL: %s" % miss)
        return 1
    print_table(rows, options.title)
    print()
    if misses:
        for miss in misses:
            print("miss: %s" % miss)
        print("LATENCY TABLE FAIL: %d misses" % len(misses))
        return 1
    silent = [row[0] for row in rows if row[2].startswith("no word")]
    print("runs with no trigger word, so no latency: %s" % (", ".join(silent) or "none"))
    print("LATENCY TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
