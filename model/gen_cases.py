#!/usr/bin/env python3
"""Test vectors of the block testbench, one folder per case under tests/cases."""

import argparse
import os
import sys

import numpy as np

import pic_model as pm
import stimulus as st

SAMPLE0 = 100
RESET_RELEASE = 40
END_MARGIN = 800
ACCESS = 80
POLL = 400
WINDOW_PERIOD = pm.SYMBOL_SAMPLES * pm.SAMPLE_PERIOD
# clk cycles from the start of the COMMIT write to rst_n falling in core_reset's last reset,
# placed so that the design's slot has written some of the queued entries and not others
SLOT_RESET_DELAY = 14
# clk cycles from the start of the COMMIT write to the sample that completes window 1's target
# word in realign_slot, placed so that the design's slot is open when that word is written
SLOT_EVENT_LEAD = 8

OP_READ, OP_WRITE, OP_POLL, OP_IRQ, OP_EITHER = 0, 1, 2, 3, 4
F_ERROR, F_NOCHECK, F_ABORT, F_TIMED, F_SAME, F_FIRST_IF_ANY = 1, 2, 4, 8, 16, 32

# what the bench must see at a cut
CUT_HELD, CUT_SOME_SENT, CUT_NONE_SENT, CUT_OLDER_AFTER = 1, 2, 4, 8


class Script:
    """APB lines with the generator's own bound on when each one ends."""

    def __init__(self):
        self.lines = []
        self.bound = 0

    def add(self, cycle, op, address, data=0, mask=0, flags=0, want=None):
        if flags & F_TIMED:
            if cycle < self.bound:
                raise pm.ModelError("timed line at %d before the script is free (%d)" % (cycle, self.bound))
        line = dict(cycle=cycle, op=op, addr=address, data=data & 0xFFFFFFFF, mask=mask,
                    flags=flags, want=want)
        self.lines.append(line)
        self.bound = max(cycle, self.bound) + (POLL if op == OP_POLL else ACCESS)
        return line

    def write(self, cycle, address, data, error=0, timed=False):
        flags = (F_ERROR if error else 0) | (F_TIMED if timed else 0)
        return self.add(cycle, OP_WRITE, address, data, 0, flags, want=("error", error))

    def read(self, cycle, address, want=None, mask=0xFFFFFFFF, error=0, timed=False):
        flags = (F_ERROR if error else 0) | (F_TIMED if timed else 0)
        if error:
            mask = 0
        return self.add(cycle, OP_READ, address, 0, mask, flags,
                        want=("data", want, error))

    def poll(self, cycle, address, value, mask):
        return self.add(cycle, OP_POLL, address, value, mask, 0)

    def either(self, cycle, address, first, second, flags=0):
        """A read that may return either of two values. F_SAME ties its choice to the line
        before, F_FIRST_IF_ANY allows the second value only if no earlier such read took its first."""
        return self.add(cycle, OP_EITHER, address, first, second & 0xFFFFFFFF, flags,
                        want=("either", first & 0xFFFFFFFF, second & 0xFFFFFFFF))

    def irq(self, cycle, level):
        return self.add(cycle, OP_IRQ, 0, 0, 1, F_TIMED, want=("data", level, 0))

    def free(self):
        return self.bound


def table_lo(entry):
    return pm.TABLE_BASE + 8 * entry


def table_hi(entry):
    return pm.TABLE_BASE + 8 * entry + 4


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.lines = None
        self.script = Script()
        self.control = [(0, 0, 0), (0, 1, 0), (0, 2, 0x00010001),
                        (RESET_RELEASE, 0, 1), (RESET_RELEASE, 1, 1)]
        self.epochs = []
        self.users = []
        self.table = [0] * 256
        self.noise = 6.0
        self.scale = 1.0
        self.longcode = st.LongCode(int(self.rng.integers(1, 1 << 42)))
        self.end_cycle = None
        self.fit_end = False
        self.figures = 0
        self.expect_drops = 0
        self.release_drops = {}
        self.forced_symbols = []
        self.checks = []
        self.write_back_changes = {}
        self.cut_checks = []
        self.late_changes = None

    # time

    def cycle_of(self, line):
        return SAMPLE0 + pm.SAMPLE_PERIOD * line

    def line_after(self, cycle):
        return max(0, -(-(cycle - SAMPLE0) // pm.SAMPLE_PERIOD))

    def event_cycle(self, roll_line, period, k, delay):
        target = (pm.SYMBOL_SAMPLES * k + delay + 1024) % pm.EXT_MOD
        index = (target - 65536 * period) % pm.EXT_MOD
        return self.cycle_of(roll_line + (index // 4) * 4 + 3)

    # users and paths

    def add_user(self, number, delays, gains, antennas=(0, 0, 1, 1)):
        mask = st.public_mask(self.rng)
        paths = [st.Path(a, d, g) for a, d, g in zip(antennas, delays, gains)]
        user = st.User(number, mask, paths, self.rng)
        self.users.append(user)
        for finger, path in enumerate(paths):
            self.table[4 * number + finger] = pm.pack_entry(mask, path.delay, path.antenna, 1)
        return user

    def random_gain(self, amplitude):
        phase = self.rng.uniform(0, 2 * np.pi)
        return amplitude * self.rng.uniform(0.7, 1.3) * np.exp(1j * phase)

    def sorted_orders(self, delay):
        entries = self.table
        lists = []
        for antenna in (0, 1):
            fingers = []
            for number in range(pm.FINGERS):
                e = pm.unpack_entry(entries[number])
                if e["enable"] and e["antenna"] == antenna:
                    fingers.append(((e["delay"] - delay) % 4096, number))
            lists.append([n for _, n in sorted(fingers)])
        return lists

    def set_orders(self, copy, lists):
        for antenna in (0, 1):
            words = pm.pack_order(lists[antenna])
            for i, word in enumerate(words):
                self.table[pm.ORDER_BASE + 20 * copy + 10 * antenna + i] = word

    # APB sequences

    def arm_long_code(self, cycle, state, timed=True):
        self.script.write(cycle, pm.REG_LC_LO, state & 0xFFFFFFFF, timed=timed)
        self.script.write(self.script.free(), pm.REG_LC_HI, state >> 32, timed=timed)

    def write_entries(self, cycle, entries, timed_first=False):
        """Queues entries (number, value) in batches of at most 8, each followed by COMMIT and a poll."""
        first = True
        for start in range(0, len(entries), 8):
            for number, value in entries[start:start + 8]:
                self.script.write(cycle if first else 0, table_lo(number), value & 0xFFFFFFFF,
                                  timed=first and timed_first)
                first = False
                self.script.write(0, table_hi(number), value >> 32)
            self.commit_and_wait(0)

    def commit_and_wait(self, cycle, timed=False):
        self.script.write(cycle, pm.REG_COMMIT, 1, timed=timed)
        self.script.poll(0, pm.REG_COMMIT, 0, 1)

    def configure(self, cycle, registers, en_cycle=None):
        """Initial configuration with EN = 0: registers, every finger and order entry, then EN."""
        first = True
        for address, value in registers:
            self.script.write(cycle if first else 0, address, value)
            first = False
        self.commit_and_wait(0)
        self.write_entries(0, [(n, self.table[n]) for n in range(pm.TABLE_ENTRIES)])
        self.script.write(0, pm.REG_IRQ_EN, 0)
        if en_cycle is not None:
            self.script.write(max(en_cycle, self.script.free()), pm.REG_CTRL, 1, timed=True)

    # output

    def synthesize(self):
        self.timebase = st.Timebase(self.lines, self.epochs)
        for user, index, symbol in self.forced_symbols:
            self.users[user].forced[index] = symbol
        samples_i, samples_q = st.synthesize(self.users, self.timebase, self.longcode,
                                             self.noise, self.rng, self.scale)
        self.samples = st.pack_samples(samples_i, samples_q, [line for line, _ in self.epochs])
        self.clip_fraction = float(np.mean((np.abs(samples_i) >= 127) | (np.abs(samples_q) >= 127)))

    def lc_state(self, period):
        """True long-code state at chip 0 of window 128 * period."""
        return self.longcode.state(32768 * period)

    def simulate(self):
        model = pm.PicModel()
        model.release_drops = self.release_drops
        self.model = model
        records = model.simulate(SAMPLE0, self.samples, self.script.lines, self.control, self.end_cycle)
        self.records = records
        for number, line in enumerate(self.script.lines):
            want = line.get("want")
            if want is None:
                continue
            if want[0] == "either":
                if line["expect_error"] or line["expect_data"] not in want[1:]:
                    raise pm.ModelError("%s: line %d (addr %03x) reads %08x, neither %08x nor %08x"
                                        % (self.name, number, line["addr"], line["expect_data"],
                                           want[1], want[2]))
            elif want[0] == "error":
                if line["expect_error"] != want[1]:
                    raise pm.ModelError("%s: line %d (addr %03x) pslverr %d, intended %d"
                                        % (self.name, number, line["addr"], line["expect_error"], want[1]))
            else:
                if line["expect_error"] != want[2]:
                    raise pm.ModelError("%s: line %d (addr %03x) pslverr %d, intended %d"
                                        % (self.name, number, line["addr"], line["expect_error"], want[2]))
                if want[1] is not None and (line["expect_data"] & line["mask"]) != (want[1] & line["mask"]):
                    raise pm.ModelError("%s: line %d (addr %03x) reads %08x, intended %08x"
                                        % (self.name, number, line["addr"], line["expect_data"], want[1]))
        drops = sum(1 for r in model.records if r["state"] == "dropped")
        if drops != self.expect_drops:
            raise pm.ModelError("%s: %d records dropped, intended %d" % (self.name, drops, self.expect_drops))
        return records

    def started(self):
        return [w for w in self.model.windows if w["result"] == "started"]

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        head = "// generated by model/gen_cases.py %s; do not edit\n" % self.name
        with open(os.path.join(folder, "samples.hex"), "w") as f:
            f.write(head)
            f.writelines("%09x\n" % word for word in self.samples)
        with open(os.path.join(folder, "apb.hex"), "w") as f:
            f.write(head)
            for line in self.script.lines:
                if line["op"] in (OP_READ, OP_IRQ) and not line["flags"] & (F_NOCHECK | F_ABORT):
                    data = line["expect_data"] & line["mask"]
                else:
                    data = line["data"]
                f.write("%08x %x %04x %08x %08x %x\n" % (line["cycle"], line["op"], line["addr"],
                                                         data, line["mask"], line["flags"]))
        with open(os.path.join(folder, "control.hex"), "w") as f:
            f.write(head)
            for cycle, kind, value in sorted(self.control, key=lambda c: c[0]):
                f.write("%08x %x %08x\n" % (cycle, kind, value))
        with open(os.path.join(folder, "expected.hex"), "w") as f:
            f.write(head)
            f.writelines("%016x\n" % r["word"] for r in self.records)
        with open(os.path.join(folder, "figures.hex"), "w") as f:
            f.write(head)
            f.writelines("%08x %08x\n" % (r["window_ref"], r["latency_ref"]) for r in self.records)
        if self.model.cuts:
            with open(os.path.join(folder, "cut.hex"), "w") as f:
                f.write(head)
                for cut, checks in zip(self.model.cuts, self.cut_checks):
                    f.write("%08x %08x %08x %03x %08x %x\n" % (cut["first"], cut["count"], cut["cycle"],
                                                             cut["k"], cut["made"], checks))
        values = [("SAMPLE0", SAMPLE0), ("NSAMPLES", len(self.samples)),
                  ("NAPB", len(self.script.lines)), ("NCONTROL", len(self.control)),
                  ("NRECORDS", len(self.records)), ("END_CYCLE", self.end_cycle),
                  ("FIGURES", self.figures), ("DROPS", self.expect_drops)]
        with open(os.path.join(folder, "run.hex"), "w") as f:
            f.write(head)
            for name, value in values:
                f.write("// %s\n%08x\n" % (name, value))

    def summary(self):
        started = self.started()
        correct = total = 0
        for window in started:
            for user, result in window["outcome"]["symbols"].items():
                k = window["k"]
                truth = self.true_symbol(user, window)
                if truth is None:
                    continue
                total += 1
                final = result.get("s2_symbol", result["s1_symbol"])
                correct += final == truth
        text = ("%-13s %7d cycles %5d samples %5d records %4d APB  windows %s  symbols %d/%d  clip %.4f"
                % (self.name, self.end_cycle, len(self.samples), len(self.records),
                   len(self.script.lines), ",".join(str(w["k"]) for w in started),
                   correct, total, self.clip_fraction))
        if self.write_back_changes:
            text += "  records changed by wrap %d, by one saturation %d, by sum bit 20 %d" % (
                self.write_back_changes["wrap"], self.write_back_changes["once"],
                self.write_back_changes["sum_bit"])
        for cut in self.model.cuts:
            text += "  cut k=%d at %d: %d records, %d made before it" % (cut["k"], cut["cycle"], cut["count"],
                                                                      cut["made"])
        if self.late_changes is not None:
            text += ", %d later records changed by a late write-back" % self.late_changes
        return text

    def true_symbol(self, user, window):
        """Transmitted symbol of a user in a window, from the epoch of the window's samples."""
        k = window["k"]
        roll = None
        for line, period in self.epochs:
            if self.cycle_of(line) <= window["time"]:
                roll = (line, period)
        if roll is None:
            return None
        line, period = roll
        index = (pm.SYMBOL_SAMPLES * k - 65536 * period) % pm.EXT_MOD
        if index >= pm.EXT_MOD // 2:
            index -= pm.EXT_MOD
        symbol_index = (65536 * period + index) // pm.SYMBOL_SAMPLES
        return self.users[user].symbols.get(symbol_index)


# runs

def standard_users(run, count, delay, amplitude, spread=511, low=0, antennas=(0, 0, 1, 1)):
    """count users with four paths, offsets from low to spread relative to delay."""
    for number in range(count):
        offsets = sorted(int(x) for x in run.rng.integers(low, spread + 1, size=4))
        offsets = [offsets[0], offsets[2], offsets[1], offsets[3]]
        delays = [delay + o for o in offsets]
        gains = [run.random_gain(amplitude) for _ in range(4)]
        run.add_user(number, delays, gains, antennas)


def set_finger(run, number, delay=None, enable=None):
    e = pm.unpack_entry(run.table[number])
    delay = e["delay"] if delay is None else delay
    enable = e["enable"] if enable is None else enable
    run.table[number] = pm.pack_entry(e["mask"], delay, e["antenna"], enable)
    return run.table[number]


def move_path(run, number, delay):
    """Finger entry and its path together, before the stream is made."""
    run.users[number // 4].paths[number % 4].delay = delay
    return set_finger(run, number, delay=delay)


def detect_cycles(run):
    fingers = {}
    for number in range(pm.FINGERS):
        if pm.unpack_entry(run.table[number])["enable"]:
            fingers[number // 4] = fingers.get(number // 4, 0) + 1
    return 200 + sum(4 + 66 * n for n in fingers.values())


def phase_point(run, event, phase):
    """A cycle inside a window's S1, R or S2 (by the generator's rough estimate), or between windows."""
    s1 = detect_cycles(run)
    if phase == "s1":
        return event + int(run.rng.integers(300, max(400, int(0.6 * s1))))
    if phase == "r":
        return event + s1 + 150
    if phase == "s2":
        return event + s1 + 600 + int(run.rng.integers(0, max(1, int(0.15 * s1))))
    return event + int(run.rng.integers(int(2.4 * s1) + 5000, WINDOW_PERIOD - 4000))


def new_run(name, seed, users, delay, amplitude, registers=(), roll_line=14, spread=511, low=0,
            antennas=(0, 0, 1, 1), noise=6.0):
    run = Run(name, seed)
    run.noise = noise
    run.delay = delay
    run.roll_line = roll_line
    run.registers = [(pm.REG_DELAY, delay)] + list(registers)
    run.epochs.append((roll_line, 0))
    standard_users(run, users, delay, amplitude, spread=spread, low=low, antennas=antennas)
    sort_orders(run)
    return run


def sort_orders(run, delay=None):
    lists = run.sorted_orders(run.delay if delay is None else delay)
    run.set_orders(0, lists)
    run.set_orders(1, lists)


def event(run, k, delay=None, roll=None, period=0):
    roll = run.roll_line if roll is None else roll
    return run.event_cycle(roll, period, k, run.delay if delay is None else delay)


def setup(run, config_cycle=400, lc=True, first=0):
    """Long code for period 0 before the roll, full configuration, EN 3,000 cycles before the
    first window."""
    if lc:
        run.arm_long_code(200, run.lc_state(0))
    run.configure(config_cycle, run.registers, en_cycle=event(run, first) - 3000)


def finish(run, last_event, tail=None):
    """Stream ends before the next event. Without a tail, build() ends the run soon after the
    model's latest bound on a record, an APB line or a control change."""
    run.lines = run.line_after(last_event) + 100
    run.fit_end = tail is None
    run.end_cycle = last_event + (40000 if tail is None else tail)


def fitted_end(run):
    ends = [r["emit_high"] + END_MARGIN for r in run.model.records if r["state"] != "cut"]
    ends += [cut["cycle"] + END_MARGIN for cut in run.model.cuts]
    ends += [line["high"] + 200 for line in run.script.lines]
    ends += [cycle + 200 for cycle, _, _ in run.control]
    return max(ends)


def run_workload():
    delay = 40
    run = new_run("workload", 101, 40, delay, 2.6, [(pm.REG_SCALE, 6), (pm.REG_BACKOFF, 6)])
    # offsets 0 and 511, user 39 with every path at offset 0, bin 0 on user 0
    move_path(run, 0, delay)
    move_path(run, 7, delay + 511)
    for finger in range(4):
        move_path(run, 4 * 39 + finger, delay)
    sort_orders(run)
    for k in range(3):
        run.forced_symbols.append((0, k, 0))
    setup(run)
    finish(run, event(run, 2))
    run.figures = 1
    run.checks.append(check_zero_bin)
    return run


def check_zero_bin(run):
    for window in run.started():
        if window["outcome"]["symbols"][0]["s1_symbol"] == 0:
            return
    raise pm.ModelError("workload: no window decides bin 0 for user 0")


def run_users10():
    run = new_run("users10", 102, 10, 24, 3.0, [(pm.REG_SCALE, 6)])
    setup(run)
    finish(run, event(run, 1))
    return run


def run_idle():
    run = new_run("idle", 103, 10, 24, 3.0)
    for number in range(pm.FINGERS):
        set_finger(run, number, enable=0)
    run.set_orders(0, [[], []])
    run.set_orders(1, [[], []])
    setup(run)
    # window 1 must have started within a few cycles of its event, not words later
    for wait in (300, 2000):
        run.script.read(event(run, 1) + wait, pm.REG_SEQ, want=1 | (1 << 11) | (run.delay << 16),
                        mask=0x0FFF09FF, timed=True)
    finish(run, event(run, 1))
    return run


def run_stage1():
    run = new_run("stage1", 104, 12, 24, 3.0, [(pm.REG_STAGES, 1), (pm.REG_SCALE, 6)])
    setup(run)
    script = run.script
    # stage count 1 -> 2 inside window 0, back to 1 inside window 1
    script.write(phase_point(run, event(run, 0), "s1"), pm.REG_STAGES, 2, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    script.write(max(phase_point(run, event(run, 1), "s2"), script.free()), pm.REG_STAGES, 1, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    script.read(event(run, 1) + 15000, pm.REG_STAGES, want=1, timed=True)

    # A stall holds window 2's first eight records, and its ninth arrives on the edge at which
    # the stall ends, so that it is dropped while the decoder takes one.
    e2 = event(run, 2)
    release = e2 + STAGE1_RELEASE
    run.control += [(e2 - 1000, 2, 0x00010000), (release, 2, 0x00010001)]
    run.expect_drops = 1
    run.release_drops[release] = (2, 8)
    script.read(e2 + 6000, pm.REG_COUNT, want=1 << 16, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_DROPPED, mask=pm.ST_DROPPED, timed=True)
    finish(run, e2)
    run.checks.append(lambda r: check_config(r, "stages", [1, 2, 1]))
    return run


# The RTL takes the ninth record of window 2 (user 8) into the queue at edge 2,479 after the event
# of stage1.
STAGE1_RELEASE = 2479


def check_config(run, name, values):
    seen = [w["cfg"][name] for w in run.started()]
    if seen != values:
        raise pm.ModelError("%s: %s per window %s, intended %s" % (run.name, name, seen, values))


def run_backoff():
    # SCALE 12 keeps the metrics of these strong users below their own saturation, so that a
    # change in the ring reaches the records
    run = new_run("backoff", 105, 6, 24, 16.0, [(pm.REG_SCALE, 12)], noise=3.0)

    # two strong fingers a few half-chips off their paths regenerate wrong amplitudes, so sweeps clip
    for number, shift in [(0, 3), (5, -3)]:
        offset = pm.unpack_entry(run.table[number])["delay"] - run.delay
        if not 0 <= offset + shift <= 511:
            shift = -shift
        set_finger(run, number, delay=run.delay + offset + shift)
    sort_orders(run)

    # user 3 is about three times stronger on three paths, so that its running sum over the
    # first three fingers passes 2^20 and bit 20 of the detector's sum reaches its records
    for path, size in zip(run.users[3].paths, (46.0, 46.0, 46.0, 8.0)):
        path.gain = size * path.gain / abs(path.gain)
    setup(run)
    script = run.script
    for k, (backoff, phase) in enumerate([(4, "r"), (5, "s2")]):
        script.write(max(phase_point(run, event(run, k), phase), script.free()), pm.REG_BACKOFF,
                     backoff, timed=True)
        script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    finish(run, event(run, 2))
    run.checks.append(lambda r: check_config(r, "backoff", [8, 4, 5]))
    run.checks.append(check_clipping)
    run.checks.append(check_large_sum)
    return run


def check_clipping(run):
    if min(w["outcome"]["clipped"] for w in run.started()) == 0:
        raise pm.ModelError("backoff: a window without saturation in R")
    for variant in ("wrap", "once"):
        model = pm.PicModel(write_back=variant)
        lines = [dict(line) for line in run.script.lines]
        records = model.simulate(SAMPLE0, run.samples, lines, run.control, run.end_cycle)
        changed = sum(a["word"] != b["word"] for a, b in zip(records, run.records))
        run.write_back_changes[variant] = changed
        if len(records) != len(run.records) or changed == 0:
            raise pm.ModelError("backoff: records do not depend on the write-back saturation (%s)" % variant)


def check_large_sum(run):
    """Fails unless a stage-2 running sum has bit 20 set and the records change without it."""
    bit = 20
    partial = max(r.get("s2_partial", 0) for w in run.started() for r in w["outcome"]["symbols"].values())
    if not partial >> bit & 1:
        raise pm.ModelError("%s: no running sum with bit %d set (largest %d)" % (run.name, bit, partial))
    model = pm.PicModel(stuck_bit=bit)
    lines = [dict(line) for line in run.script.lines]
    records = model.simulate(SAMPLE0, run.samples, lines, run.control, run.end_cycle)
    changed = sum(a["word"] != b["word"] for a, b in zip(records, run.records))
    run.write_back_changes["sum_bit"] = changed
    if len(records) != len(run.records) or changed == 0:
        raise pm.ModelError("%s: records do not depend on bit %d of the running sum" % (run.name, bit))


def run_apb():
    run = new_run("apb", 106, 4, 24, 3.0, [(pm.REG_SCALE, 6)], roll_line=370)
    script = run.script
    every = 0xFFFFFFFF

    # reset values
    t = 200
    for address, value in [(pm.REG_ID, pm.ID_VALUE), (pm.REG_CTRL, 0), (pm.REG_COMMIT, 0),
                           (pm.REG_STATUS, 0), (pm.REG_IRQ_EN, 0), (pm.REG_COUNT, 0), (pm.REG_SEQ, 0),
                           (pm.REG_BACKOFF, 8), (pm.REG_STAGES, 2), (pm.REG_DELAY, 0), (pm.REG_SCALE, 0),
                           (pm.REG_ORDER_SEL, 0), (pm.REG_LC_LO, 0), (pm.REG_LC_HI, 0), (pm.REG_BRIDGE, 0)]:
        script.read(t, address, want=value, timed=(t == 200))
        t = 0

    # read-back, field widths and refused values
    for address, data, back in [(pm.REG_CTRL, 0xFFFFFFFE, 0), (pm.REG_IRQ_EN, every, 0x3F),
                                (pm.REG_IRQ_EN, 0, 0), (pm.REG_BACKOFF, 5, 5), (pm.REG_STAGES, 1, 1),
                                (pm.REG_DELAY, every, 0xFFF), (pm.REG_DELAY, 0xFFFFF093, 0x093),
                                (pm.REG_SCALE, every, 0x1F), (pm.REG_ORDER_SEL, every, 1),
                                (pm.REG_LC_LO, every, every), (pm.REG_LC_HI, every, 0x800003FF),
                                (pm.REG_BRIDGE, 2, 2), (pm.REG_BRIDGE, 3, 2), (pm.REG_BRIDGE, 0, 0)]:
        script.write(0, address, data)
        script.read(0, address, want=back)
    for address, data in [(pm.REG_BACKOFF, 3), (pm.REG_BACKOFF, 9), (pm.REG_BACKOFF, 0),
                          (pm.REG_BACKOFF, 0xF), (pm.REG_STAGES, 0), (pm.REG_STAGES, 3)]:
        script.write(0, address, data, error=1)
    script.read(0, pm.REG_BACKOFF, want=5)
    script.read(0, pm.REG_STAGES, want=1)
    for address in (pm.REG_ID, pm.REG_COUNT, pm.REG_SEQ):
        script.write(0, address, every)
    script.read(0, pm.REG_ID, want=pm.ID_VALUE)
    for address in (0x01C, 0x03C, 0x044, 0x400, 0x7FC, table_lo(200), table_hi(200), table_hi(255),
                    0x1000, 0x1FFC):
        script.read(0, address, error=1)
        script.write(0, address, 0, error=1)

    # Entries 0 and 8 get known contents first, since the SRAM starts undefined. The commit also
    # makes the written D active, which has bit 7 set.
    known = {0: 0x5A5A5A5AA5A5A5A5, 8: 0x3C3C3C3CC3C3C3C3}
    for n, value in known.items():
        script.write(0, table_lo(n), value & every)
        script.write(0, table_hi(n), value >> 32)
    run.commit_and_wait(0)
    script.read(0, pm.REG_SEQ, want=0x093 << 16, mask=0x0FFF0000)

    # staging: the last low word wins; queue full at the ninth high word
    script.write(0, table_lo(3), 0xDEADBEEF)
    for n in range(8):
        script.write(0, table_lo(n), run.table[n] & every)
        script.write(0, table_hi(n), run.table[n] >> 32)
    script.write(0, table_lo(8), run.table[8] & every)
    script.write(0, table_hi(8), run.table[8] >> 32, error=1)
    script.read(0, table_lo(0), want=known[0] & every)
    run.commit_and_wait(0)
    for n in (0, 3, 7, 8):
        value = known[8] if n == 8 else run.table[n]
        script.read(0, table_lo(n), want=value & every)
        script.read(0, table_hi(n), want=value >> 32)
    script.read(0, pm.REG_STATUS, want=pm.ST_COMMIT_DONE)
    script.write(0, pm.REG_STATUS, every)
    script.read(0, pm.REG_STATUS, want=0)
    script.read(0, pm.REG_BACKOFF, want=5)
    script.write(0, pm.REG_BACKOFF, 8)
    script.write(0, pm.REG_STAGES, 2)

    # long code for period 0, then the full configuration after the roll
    run.arm_long_code(max(script.free(), run.cycle_of(run.roll_line) - 3000), run.lc_state(0))
    if script.free() > run.cycle_of(run.roll_line) - 1000:
        raise pm.ModelError("apb: prologue too long for the roll")
    run.configure(run.cycle_of(run.roll_line) + 1000, run.registers, en_cycle=event(run, 0) - 3000)

    # while a commit is pending, every shadowed register, the table and COMMIT refuse writes
    e0, e1 = event(run, 0), event(run, 1)
    script.write(e0 + 400, pm.REG_SCALE, 4, timed=True)
    script.write(script.free(), pm.REG_IRQ_EN, pm.ST_COMMIT_DONE, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    for address, value in [(pm.REG_BACKOFF, 6), (pm.REG_STAGES, 1), (pm.REG_DELAY, 0x123),
                           (pm.REG_SCALE, 9), (pm.REG_ORDER_SEL, 0)]:
        script.write(script.free(), address, value, error=1, timed=True)
    script.write(script.free(), table_lo(40), 0, error=1, timed=True)
    script.write(script.free(), table_hi(40), 0, error=1, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, error=1, timed=True)
    script.read(script.free(), pm.REG_COMMIT, want=1, timed=True)

    # and the other writable registers accept them; the new long code is armed but never applied,
    # because no roll follows
    later = run.lc_state(1)
    script.write(script.free(), pm.REG_CTRL, 1, timed=True)
    script.write(script.free(), pm.REG_IRQ_EN, pm.ST_COMMIT_DONE, timed=True)
    script.write(script.free(), pm.REG_LC_LO, later & every, timed=True)
    script.write(script.free(), pm.REG_LC_HI, later >> 32, timed=True)
    script.poll(0, pm.REG_COMMIT, 0, 1)
    for address, value in [(pm.REG_BACKOFF, 8), (pm.REG_STAGES, 2), (pm.REG_DELAY, run.delay),
                           (pm.REG_SCALE, 4), (pm.REG_ORDER_SEL, 1), (pm.REG_LC_LO, later & every)]:
        script.read(0, address, want=value)

    # status, interrupt and RW1C after window 0
    t = e0 + 9000
    script.irq(t, 1)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_COMMIT_DONE | pm.ST_LC_APPLIED, timed=True)
    script.write(script.free(), pm.REG_STATUS, pm.ST_COMMIT_DONE, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_LC_APPLIED, timed=True)
    script.irq(script.free(), 0)
    script.write(script.free(), pm.REG_STATUS, every, timed=True)
    script.read(script.free(), pm.REG_LC_HI, want=(1 << 31) | (later >> 32), timed=True)
    script.read(script.free(), pm.REG_SEQ, want=0 | (1 << 11) | (run.delay << 16), mask=0x0FFF09FF,
                timed=True)

    # an enabled finger out of range, and a table read before and after its commit
    far = pm.pack_entry(0x123456789A, run.delay + 600, 1, 1)
    script.write(script.free(), pm.REG_IRQ_EN, pm.ST_RANGE, timed=True)
    script.write(script.free(), table_lo(40), far & every, timed=True)
    script.write(script.free(), table_hi(40), far >> 32, timed=True)
    script.read(script.free(), table_hi(40), want=run.table[40] >> 32, timed=True)
    run.commit_and_wait(script.free(), timed=True)
    script.read(0, table_lo(40), want=far & every)
    script.read(0, table_hi(40), want=far >> 32)
    # table reads while S1 of window 1 runs through the disabled entries, one context read in
    # about four cycles, so that some of them wait for the context port
    t = e1 + 900
    for number in range(8):
        script.read(t, table_lo(number), want=run.table[number] & every, timed=t > 0)
        t = 0
        script.read(0, table_hi(number), want=run.table[number] >> 32)

    t = e1 + 9000
    script.irq(t, 1)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_RANGE | pm.ST_COMMIT_DONE, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=0, timed=True)
    script.write(script.free(), table_lo(40), run.table[40] & every, timed=True)
    script.write(script.free(), table_hi(40), run.table[40] >> 32, timed=True)
    run.commit_and_wait(script.free(), timed=True)
    script.write(0, pm.REG_STATUS, every)
    script.write(0, pm.REG_IRQ_EN, 0)
    script.read(0, pm.REG_STATUS, want=0)
    script.read(0, pm.REG_SCALE, want=4)
    finish(run, e1)
    run.checks.append(lambda r: check_config(r, "scale", [6, 4]))
    return run


# Cycles from the cycle of an APB read line to rst_n falling, so that the core takes the read
# two edges after rst_n falls and core_block rises on the next edge. The read of the second
# reset in core_reset reaches the core 9 cycles after its line's cycle on the RTL.
BLOCKED_READ_DELAY = 7


def run_core_reset():
    # offsets up to 499 keep every finger in range of D = 12 and of its reset value 0
    run = new_run("core_reset", 107, 10, 12, 3.0, [(pm.REG_SCALE, 6)], spread=499)
    # The last roll is the first sample after a core reset, so no long code can be armed for it.
    # The stream has none, and the block's state after reset (0) matches it.
    run.longcode = st.LongCode(0)
    setup(run)
    script = run.script
    every = 0xFFFFFFFF
    e0 = event(run, 0)

    # a queued entry and a shadowed write, never committed
    changed = set_finger_copy(run, 2, enable=0)
    script.write(script.free(), table_lo(2), changed & every, timed=True)
    script.write(script.free(), table_hi(2), changed >> 32, timed=True)
    script.write(script.free(), pm.REG_BACKOFF, 6, timed=True)

    # core reset in S1 of window 0, once the ring holds words beyond the first target of the
    # next epoch, which must not count as written after the reset
    low = e0 + 1200
    high = low + 400
    run.control += [(low, 0, 0), (high, 0, 1)]
    script.read(low + 160, pm.REG_CTRL, error=1, timed=True)
    script.write(script.free(), pm.REG_BACKOFF, 5, error=1, timed=True)
    script.read(script.free(), pm.REG_BRIDGE, want=1, timed=True)
    script.read(high, pm.REG_BRIDGE, want=1, timed=True)
    script.poll(0, pm.REG_ID, pm.ID_VALUE, every)
    script.read(0, table_lo(2), want=run.table[2] & every)
    script.read(0, table_hi(2), want=run.table[2] >> 32)
    for address, value in [(pm.REG_CTRL, 0), (pm.REG_BACKOFF, 8), (pm.REG_DELAY, 0), (pm.REG_SCALE, 0),
                           (pm.REG_STATUS, 0), (pm.REG_COUNT, 0), (pm.REG_COMMIT, 0)]:
        script.read(0, address, want=value)
    script.read(0, pm.REG_SEQ, want=0, mask=0x0FFF0800)
    script.write(0, pm.REG_BRIDGE, 1)
    script.read(0, pm.REG_BRIDGE, want=0)

    # one stage applied here, so that the last window can only run two stages from the reset value
    script.write(0, pm.REG_STAGES, 1)
    run.commit_and_wait(0)

    # A second reset with only a lone low word staged. A read reaches the core in the cycle
    # before the reset blocks it, so it is never executed and must complete with PSLVERR. Its
    # response is not checked, because it rests on the crossing's timing.
    script.write(0, table_lo(5), changed & every)
    probe = script.free() + 300
    script.add(probe, OP_READ, pm.REG_CTRL, 0, 0, F_NOCHECK | F_TIMED)
    low = probe + BLOCKED_READ_DELAY
    high = low + 200
    run.control += [(low, 0, 0), (high, 0, 1)]
    script.read(high, pm.REG_BRIDGE, want=1, timed=True)
    script.poll(0, pm.REG_ID, pm.ID_VALUE, every)
    script.read(0, table_lo(5), want=run.table[5] & every)
    script.write(0, pm.REG_BRIDGE, 1)
    script.read(0, pm.REG_BRIDGE, want=0)

    # A third reset with exactly two entries queued and nothing else. rst_n rises three cycles
    # before a roll sample, which is then the first sample the core takes and makes PN known.
    for number in (2, 5):
        script.write(0, table_lo(number), changed & every)
        script.write(0, table_hi(number), changed >> 32)
    low = script.free() + 300
    roll = run.line_after(low + 200 + pm.RELEASE_EDGES)
    high = run.cycle_of(roll) - pm.RELEASE_EDGES
    run.epochs.append((roll, 0))
    run.control += [(low, 0, 0), (high, 0, 1)]
    script.read(high, pm.REG_BRIDGE, want=1, timed=True)
    script.poll(0, pm.REG_ID, pm.ID_VALUE, every)
    script.read(high + 400, pm.REG_SEQ, want=1 << 11, mask=0x800)
    for number in (2, 5):
        script.read(0, table_hi(number), want=run.table[number] >> 32)
    script.write(0, pm.REG_BRIDGE, 1)
    script.read(0, pm.REG_BRIDGE, want=0)

    # Nothing is committed after the reset, so window 0 of the new epoch runs on the kept table
    # and on the reset value of every shadowed register.
    r0 = event(run, 0, roll=roll, delay=0)
    script.write(r0 - 3000, pm.REG_CTRL, 1, timed=True)
    script.read(r0 + 10000, pm.REG_SEQ, want=1 << 11, mask=0x0FFF09FF, timed=True)
    reset_in_slot(run)
    finish(run, r0)
    run.checks.append(lambda r: check_started(r, [0, 0]))
    run.checks.append(lambda r: check_lost(r, 10))
    run.checks.append(lambda r: check_config(r, "stages", [2, 2]))
    run.checks.append(lambda r: check_config(r, "scale", [6, 0]))
    return run


def reset_in_slot(run):
    """Core reset while a commit slot writes eight queued entries. How many reach the SRAM
    before the write block is a detail of the design's timing, so either outcome is accepted."""
    script = run.script
    every = 0xFFFFFFFF
    queued = [1, 37, 38, 64, 101, 159, 160, 199]
    neighbours = sorted(({0} | {n + d for n in queued for d in (-1, 1)}) - set(queued))
    neighbours = [n for n in neighbours if n < pm.TABLE_ENTRIES]
    script.write(script.free(), pm.REG_CTRL, 0, timed=True)
    for number in queued:
        new = run.table[number] ^ ((1 << 64) - 1)
        script.write(0, table_lo(number), new & every)
        script.write(0, table_hi(number), new >> 32)

    # The commit write itself is left unchecked, because the reset follows it within the
    # crossing's delay. The gap ahead of it keeps the reset clear of the last table write.
    commit = script.free() + 30
    script.add(commit, OP_WRITE, pm.REG_COMMIT, 1, 0, F_NOCHECK | F_TIMED)
    low = commit + SLOT_RESET_DELAY
    high = low + 300
    run.control += [(low, 0, 0), (high, 0, 1)]
    script.read(high, pm.REG_BRIDGE, want=0, mask=2, timed=True)
    script.poll(0, pm.REG_ID, pm.ID_VALUE, every)
    for number in queued:
        old = run.table[number]
        new = old ^ ((1 << 64) - 1)
        script.either(0, table_lo(number), old & every, new & every)
        script.either(0, table_hi(number), old >> 32, new >> 32, F_SAME)
    for number in neighbours:
        script.read(0, table_lo(number), want=run.table[number] & every)
        script.read(0, table_hi(number), want=run.table[number] >> 32)
    script.either(0, pm.REG_BRIDGE, 1, 0, F_FIRST_IF_ANY)
    script.read(0, pm.REG_COMMIT, want=0)


def set_finger_copy(run, number, enable):
    e = pm.unpack_entry(run.table[number])
    return pm.pack_entry(e["mask"], e["delay"], e["antenna"], enable)


def check_started(run, ks):
    seen = [w["k"] for w in run.started()]
    if seen != ks:
        raise pm.ModelError("%s: windows %s, intended %s" % (run.name, seen, ks))


def check_lost(run, count):
    lost = sum(1 for r in run.model.records if r["state"] == "lost")
    if lost != count:
        raise pm.ModelError("%s: %d records lost in the reset, intended %d" % (run.name, lost, count))


SHORT_ABORT_VALUE = 0x5A17C3E9


def run_apb_reset():
    run = new_run("apb_reset", 108, 10, 24, 3.0, [(pm.REG_SCALE, 6)])
    setup(run)
    script = run.script
    e0, e1 = event(run, 0), event(run, 1)

    # records meet soft_ready patterns that never hold one back long enough to fill the queue
    run.control += [(e0 + 200, 2, 0x00030001), (e1 - 2000, 2, 0x00070003)]

    script.write(script.free(), pm.REG_IRQ_EN, pm.ST_DROPPED, timed=True)
    script.write(script.free(), pm.REG_BRIDGE, 2, timed=True)
    script.read(script.free(), pm.REG_BRIDGE, want=2, timed=True)

    # reset during a write, then an access at once
    t = phase_point(run, e0, "s1")
    script.add(t, OP_WRITE, pm.REG_IRQ_EN, pm.ST_DROPPED, 0, F_ABORT | F_TIMED)
    script.read(t, pm.REG_IRQ_EN, want=pm.ST_DROPPED)
    script.read(script.free(), pm.REG_BRIDGE, want=0, timed=True)

    # reset during a read
    t = max(phase_point(run, e0, "s2"), script.free())
    script.add(t, OP_READ, pm.REG_STATUS, 0, 0, F_ABORT | F_TIMED)
    script.read(t, pm.REG_ID, want=pm.ID_VALUE)

    # A reset of one apb_pclk cycle during a write. Its request is still on its way to the core
    # when the bridge leaves reset, so the read that follows at once waits for it, and must see
    # the written value.
    t = script.free()
    script.add(t, OP_WRITE, pm.REG_LC_LO, SHORT_ABORT_VALUE, 1, F_ABORT | F_TIMED)
    script.read(t, pm.REG_LC_LO, want=SHORT_ABORT_VALUE)

    # reset with no access in flight
    low = e0 + 14000
    run.control += [(low, 1, 0), (low + 200, 1, 1)]
    script.read(low + 200, pm.REG_IRQ_EN, want=pm.ST_DROPPED, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=0, timed=True)
    finish(run, e1)
    return run


def run_backpressure():
    run = new_run("backpressure", 109, 20, 24, 3.0, [(pm.REG_SCALE, 6)])
    # window 0 runs users 0 to 5 alone, and the other 14 users are enabled after it
    later = range(24, 80)
    for number in later:
        set_finger(run, number, enable=0)
    setup(run)
    script = run.script
    e0, e1 = event(run, 0), event(run, 1)

    # A stall over window 0's six records leaves one on soft_data and five in queue slots 0 to 4.
    # The stall over window 1 then fills the queue from slot 5 round to slot 4, so that every slot
    # holds a record while later records are dropped. 12 of its 20 records are dropped, the last
    # on the edge at which the stall ends.
    release = e1 + BACKPRESSURE_RELEASE
    run.control += [(e0 + 200, 2, 0x00010000), (e0 + 8000, 2, 0x00030001), (e1 + 200, 2, 0x00010000),
                    (release, 2, 0x00400001)]
    run.expect_drops = 12
    run.release_drops[release] = (1, 19)
    run.write_entries(e0 + 9000, [(number, set_finger(run, number, enable=1)) for number in later],
                      timed_first=True)
    script.write(script.free(), pm.REG_IRQ_EN, pm.ST_DROPPED, timed=True)
    script.irq(e1 + 17000, 1)
    script.read(script.free(), pm.REG_COUNT, want=12 << 16, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_DROPPED, mask=pm.ST_DROPPED, timed=True)
    script.write(script.free(), pm.REG_STATUS, pm.ST_DROPPED, timed=True)
    script.irq(script.free(), 0)
    finish(run, e1)
    run.checks.append(check_backpressure_counts)
    return run


# The RTL takes window 1's last record (user 19) into the queue at edge 12,311 after the event of
# backpressure. Its records come 263 cycles apart.
BACKPRESSURE_RELEASE = 12311


def check_backpressure_counts(run):
    counts = [len(w["outcome"]["records"]) for w in run.started()]
    if counts != [6, 20]:
        raise pm.ModelError("backpressure: %s records per window, intended 6 and 20" % counts)


def run_pnroll():
    delay = 1024
    run = new_run("pnroll", 110, 8, delay, 3.0, [(pm.REG_SCALE, 6)], roll_line=30)
    script = run.script
    every = 0xFFFFFFFF

    # the roll selects windows 510, 511 and 0; the long code's low word before it
    armed = run.lc_state(1)
    script.write(200, pm.REG_DELAY, delay, timed=True)
    run.commit_and_wait(0)
    script.write(0, pm.REG_LC_LO, armed & every)
    if script.free() > run.cycle_of(run.roll_line) - 500:
        raise pm.ModelError("pnroll: delay not set before the roll")
    e510, e511, e0 = event(run, 510), event(run, 511), event(run, 0)
    run.configure(script.free(), run.registers, en_cycle=e510 - 3000)

    # high word after the roll, between windows 511 and 0: it waits for the next roll
    script.write(e511 + 10000, pm.REG_LC_HI, armed >> 32, timed=True)
    script.read(script.free(), pm.REG_LC_HI, want=(1 << 31) | (armed >> 32), timed=True)
    script.read(e0 + 7000, pm.REG_STATUS, want=0, mask=pm.ST_LC_APPLIED | pm.ST_REALIGN, timed=True)
    script.read(script.free(), pm.REG_LC_HI, want=(1 << 31) | (armed >> 32), timed=True)

    # realignment roll, period 1: windows 126, 127 and 128; the armed state reaches 128 only
    roll = run.line_after(e0 + 7800)
    run.epochs.append((roll, 1))
    e126, e127, e128 = (event(run, k, roll=roll, period=1) for k in (126, 127, 128))
    script.read(e127 + 7000, pm.REG_STATUS, want=pm.ST_REALIGN, mask=pm.ST_LC_APPLIED | pm.ST_REALIGN,
                timed=True)
    script.read(script.free(), pm.REG_SEQ, want=127 | (1 << 11) | (delay << 16), mask=0x0FFF09FF,
                timed=True)
    script.read(e128 + 7000, pm.REG_STATUS, want=pm.ST_REALIGN | pm.ST_LC_APPLIED,
                mask=pm.ST_LC_APPLIED | pm.ST_REALIGN, timed=True)
    script.read(script.free(), pm.REG_LC_HI, want=armed >> 32, timed=True)
    finish(run, e128)
    run.checks.append(lambda r: check_started(r, [510, 511, 0, 126, 127, 128]))
    run.checks.append(check_pnroll_decoding)
    return run


def check_pnroll_decoding(run):
    windows = run.started()
    if [w["k"] for w in windows if w["lc"] == run.lc_state(1)] != [128]:
        raise pm.ModelError("pnroll: armed state not applied at window 128 alone")
    last = windows[-1]
    right = sum(run.true_symbol(u, last) == r["s2_symbol"] for u, r in last["outcome"]["symbols"].items())
    if right < len(last["outcome"]["symbols"]) - 1:
        raise pm.ModelError("pnroll: window 128 decodes %d users" % right)


def run_table_update():
    base = 48
    step = 12
    run = new_run("table_update", 111, 10, base, 3.0, [(pm.REG_SCALE, 6)], low=16, spread=465)
    script = run.script
    every = 0xFFFFFFFF
    drifting = 39
    early = 32
    delay = base + step
    target = delay - 40
    move_path(run, drifting, base + 503)
    run.users[early // 4].paths.append(st.Path(0, target, run.random_gain(3.0)))
    sort_orders(run)
    setup(run)
    e0 = event(run, 0)

    # a path drifting across offset 511 of the first D while D follows it; the path moves after
    # window 0's regeneration span and before window 1 starts
    path = run.users[drifting // 4].paths[drifting % 4]
    path.moves.append((run.roll_line + base + 503 + 514, delay + 503))
    value = set_finger(run, drifting, delay=delay + 503)

    # word pair across a window start, then registers in R and S2
    script.write(e0 - 2500, table_lo(drifting), value & every, timed=True)
    script.write(phase_point(run, e0, "r"), table_hi(drifting), value >> 32, timed=True)
    script.write(script.free(), pm.REG_DELAY, delay, timed=True)
    script.write(script.free(), pm.REG_SCALE, 5, timed=True)
    script.write(max(phase_point(run, e0, "s2"), script.free()), pm.REG_BACKOFF, 7, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    e1 = event(run, 1, delay=delay)

    # the idle order copy, with the new earliest finger moved to the front
    set_finger(run, early, delay=target)
    set_finger(run, drifting, enable=0)
    lists = run.sorted_orders(target)
    run.set_orders(1, lists)
    entries = [(pm.ORDER_BASE + 20 + i, run.table[pm.ORDER_BASE + 20 + i]) for i in range(20)]
    t = e1 - 14000
    for start in range(0, 20, 8):
        for number, value in entries[start:start + 8]:
            script.write(t, table_lo(number), value & every, timed=t > 0)
            t = 0
            script.write(0, table_hi(number), value >> 32)
        run.commit_and_wait(0)

    # D lowered by 40 in S1, with the new finger and the order copy switch
    point = phase_point(run, e1, "s1")
    for number in (early, drifting):
        script.write(max(point, script.free()), table_lo(number), run.table[number] & every, timed=True)
        script.write(script.free(), table_hi(number), run.table[number] >> 32, timed=True)
    script.write(script.free(), pm.REG_DELAY, target, timed=True)
    script.write(script.free(), pm.REG_ORDER_SEL, 1, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    seq = 0x0FFF0800
    script.read(e1 + 12000, pm.REG_SEQ, want=(1 << 11) | ((delay - 8) << 16), mask=seq, timed=True)
    for slot in (2, 3, 4, 5):
        run.commit_and_wait(script.free(), timed=True)
        script.read(0, pm.REG_SEQ, want=(1 << 11) | ((delay - 8 * slot) << 16), mask=seq)
    e2 = event(run, 2, delay=target)
    script.read(e2 + 9000, pm.REG_STATUS, want=0, mask=pm.ST_RANGE, timed=True)
    finish(run, e2)
    run.checks.append(lambda r: check_config(r, "delay", [base, delay, target]))
    run.checks.append(lambda r: check_config(r, "order_sel", [0, 0, 1]))
    run.checks.append(lambda r: check_config(r, "backoff", [8, 7, 7]))
    run.checks.append(check_drift)
    return run


def check_drift(run):
    windows = run.started()
    fingers = {f["number"]: f for f in windows[1]["outcome"]["fingers"]}
    finger = fingers.get(39)
    if finger is None or finger["offset"] + windows[1]["cfg"]["delay"] - windows[0]["cfg"]["delay"] <= 511:
        raise pm.ModelError("table_update: the drifting path does not cross offset 511 of the first D")


def run_overrun():
    run = new_run("overrun", 112, 40, 24, 2.6, [(pm.REG_SCALE, 6)], antennas=(0, 0, 0, 1))
    # every antenna-0 sweep pairs offsets near 0 and near 511, so each one spans 256 words
    for user in range(40):
        move_path(run, 4 * user, run.delay + int(run.rng.integers(0, 5)))
        move_path(run, 4 * user + 1, run.delay + int(run.rng.integers(507, 512)))
    first = []
    for user in range(0, 40, 2):
        first += [4 * user, 4 * user + 1, 4 * user + 4, 4 * user + 5]
    second = [4 * user + 3 for user in range(40)]
    run.rng.shuffle(second)
    run.set_orders(0, [first, second])
    run.set_orders(1, [first, second])
    setup(run)
    script = run.script
    e0, e3 = event(run, 0), event(run, 3)
    script.write(e0 + 600, pm.REG_SCALE, 7, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    script.read(e3 + 6500, pm.REG_STATUS, want=pm.ST_OVERRUN, mask=pm.ST_OVERRUN, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=2, timed=True)
    script.read(script.free(), pm.REG_SEQ, want=2 | (1 << 11), mask=0x000009FF, timed=True)
    finish(run, e3)
    run.checks.append(lambda r: check_started(r, [0, 2]))
    run.checks.append(lambda r: check_config(r, "scale", [6, 7]))
    return run


def realign(run, cycle, period):
    """A realignment roll on the sample at cycle; returns its line."""
    line = run.line_after(cycle)
    if run.cycle_of(line) != cycle:
        raise pm.ModelError("%s: roll cycle %d is not a sample cycle" % (run.name, cycle))
    run.epochs.append((line, period))
    return line


def one_finger(run, users):
    for user in users:
        for finger in (1, 2, 3):
            set_finger(run, 4 * user + finger, enable=0)


def realign_windows(run, single, joining):
    """Users in single keep one finger each, so that their records come early in S1. Users in
    joining are enabled after window 0, so that window 0 runs the others alone."""
    one_finger(run, single)
    sort_orders(run)
    later = [n for user in joining for n in range(4 * user, 4 * user + 4)
             if pm.unpack_entry(run.table[n])["enable"]]
    for number in later:
        set_finger(run, number, enable=0)
    setup(run)
    e0 = event(run, 0)
    run.write_entries(e0 + 3000, [(n, set_finger(run, n, enable=1)) for n in later], timed_first=True)
    return e0, event(run, 1)


def finish_after(run, cycle):
    run.lines = run.line_after(cycle) + 20
    run.fit_end = True
    run.end_cycle = cycle + 40000


def read_cut_status(run, cycle):
    """REALIGN set, and neither DROPPED nor the drop count raised by the discarded records."""
    script = run.script
    script.read(max(cycle, script.free()), pm.REG_STATUS, want=pm.ST_REALIGN,
                mask=pm.ST_REALIGN | pm.ST_DROPPED, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=0, timed=True)


def run_realign_queue():
    run = new_run("realign_queue", 113, 6, 24, 3.0, [(pm.REG_STAGES, 1), (pm.REG_SCALE, 6)])
    e0, e1 = realign_windows(run, [0, 1, 2, 3], [2, 3, 4, 5])

    # Window 0's two records wait through a stall until window 1 has made its first four. The
    # decoder then takes one record every 16 cycles, so window 1's first two are transferred
    # and the roll cuts the window with its third on soft_data and its fourth in the queue.
    cut = e1 + 600
    drain = cut + 2 - 56
    run.control += [(e0 - 1000, 2, 0x00010000), (drain, 2, 0x00100001), (cut + 1000, 2, 0x00010001)]
    realign(run, cut, 1)
    run.cut_checks = [CUT_HELD | CUT_SOME_SENT]
    read_cut_status(run, cut + 3000)
    finish_after(run, cut)
    run.checks.append(lambda r: check_cut_run(r, made=4, held=2))
    return run


def run_realign_stall():
    run = new_run("realign_stall", 114, 5, 24, 3.0, [(pm.REG_STAGES, 1), (pm.REG_SCALE, 6)])
    e0, e1 = realign_windows(run, [0, 1, 2], [3, 4])

    # one stall from before window 0's records to well after the cut
    cut = e1 + 600
    run.control += [(e0 - 1000, 2, 0x00010000), (cut + 1500, 2, 0x00010001)]
    realign(run, cut, 1)
    run.cut_checks = [CUT_NONE_SENT | CUT_OLDER_AFTER]
    read_cut_status(run, cut + 3000)
    finish_after(run, cut)
    run.checks.append(lambda r: check_cut_run(r, made=3, held=3))
    return run


def run_realign_next():
    run = new_run("realign_next", 115, 10, 0, 3.0, [(pm.REG_SCALE, 6)])

    # Every sweep pairs an early and a late finger and carries no other, so that R is long. The
    # sweeps run from the latest early finger down, so that the last of them still write the
    # lowest ring addresses well after the roll.
    for user in range(10):
        for finger in range(4):
            offset = int(run.rng.integers(0, 31)) if finger % 2 == 0 else int(run.rng.integers(481, 512))
            move_path(run, 4 * user + finger, run.delay + offset)
    for antenna in (0, 1):
        fingers = run.sorted_orders(run.delay)[antenna]
        half = len(fingers) // 2
        listed = []
        for early, late in zip(fingers[:half][::-1], fingers[half:]):
            listed += [early, late, pm.FINGERS - 1, pm.FINGERS - 1]
        for copy in (0, 1):
            for i, word in enumerate(pm.pack_order(listed)):
                run.table[pm.ORDER_BASE + 20 * copy + 10 * antenna + i] = word
    setup(run)
    e0 = event(run, 0)

    # long code for period 1, armed ahead of the realignment roll that opens it
    run.arm_long_code(e0 + 1000, run.lc_state(1))

    # the roll lands in window 0's R, after the longest S1 and before the shortest R ends
    cut = e0 + 3750
    roll = realign(run, cut, 1)
    e128 = event(run, 128, roll=roll, period=1)
    read_cut_status(run, cut + 10000)
    run.script.read(e128 + 12000, pm.REG_STATUS, want=pm.ST_REALIGN | pm.ST_LC_APPLIED,
                    mask=pm.ST_REALIGN | pm.ST_DROPPED | pm.ST_LC_APPLIED, timed=True)
    run.script.read(run.script.free(), pm.REG_COUNT, want=0, timed=True)
    run.cut_checks = [CUT_NONE_SENT]
    finish(run, e128)
    run.checks.append(lambda r: check_cut_run(r, made=0, held=0))
    run.checks.append(lambda r: check_started(r, [0, 128]))
    run.checks.append(check_cut_in_regeneration)
    run.checks.append(check_late_write_back)
    return run


def run_realign_slot():
    run = new_run("realign_slot", 116, 6, 24, 3.0, [(pm.REG_SCALE, 6)])
    setup(run)
    script = run.script
    e0, e1 = event(run, 0), event(run, 1)

    # The long code of period 1 and a new SCALE are written between the windows. The COMMIT
    # reaches the core as the word that starts window 1 is written, so its slot holds the event
    # back, and the roll comes on the next sample.
    run.arm_long_code(e1 - 4000, run.lc_state(1))
    script.write(script.free(), pm.REG_SCALE, 5, timed=True)
    script.write(e1 - SLOT_EVENT_LEAD, pm.REG_COMMIT, 1, timed=True)
    cut = e1 + pm.SAMPLE_PERIOD
    roll = realign(run, cut, 1)
    e128 = event(run, 128, roll=roll, period=1)

    # after the latest end of window 1, had it started
    check = cut + 12000
    script.read(check, pm.REG_COMMIT, want=0, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_REALIGN | pm.ST_COMMIT_DONE,
                mask=pm.ST_REALIGN | pm.ST_COMMIT_DONE | pm.ST_DROPPED | pm.ST_OVERRUN | pm.ST_RANGE, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=0, timed=True)
    run.cut_checks = [CUT_NONE_SENT]
    finish(run, e128)
    run.checks.append(lambda r: check_cut_run(r, made=0, held=0))
    run.checks.append(lambda r: check_started(r, [0, 1, 128]))
    run.checks.append(check_slot_scale)
    return run


def check_slot_scale(run):
    """Window 1 may run either setting, and window 128 runs the committed one."""
    last = run.started()[-1]
    if last["cfg"]["scale"] != 5 or run.model.cuts[0]["k"] != 1:
        raise pm.ModelError("%s: window 128 runs SCALE %d" % (run.name, last["cfg"]["scale"]))


def run_realign_drop():
    run = new_run("realign_drop", 117, 10, 24, 3.0, [(pm.REG_SCALE, 6)])
    setup(run)
    script = run.script
    e0, e1 = event(run, 0), event(run, 1)

    # A stall from before window 0 fills the queue with eight of its ten records and drops two.
    # DROPPED is cleared before window 1, whose records all come in S2 after the roll in S1.
    # The stall ends halfway through them, so that the queue is full for the first and has room
    # for the last.
    run.expect_drops = 2
    cut = e1 + 1000
    stall_end = e1 + REALIGN_DROP_STALL
    run.control += [(e0 - 1000, 2, 0x00010000), (stall_end, 2, 0x00010001)]
    script.read(e1 - 5000, pm.REG_COUNT, want=2 << 16, timed=True)
    script.write(script.free(), pm.REG_STATUS, pm.ST_DROPPED, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=0, mask=pm.ST_DROPPED, timed=True)
    realign(run, cut, 1)

    # between the latest end of window 1 and the next window, COUNT and DROPPED as before
    script.read(e1 + 12000, pm.REG_COUNT, want=2 << 16, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_REALIGN, mask=pm.ST_REALIGN | pm.ST_DROPPED,
                timed=True)
    run.cut_checks = [CUT_NONE_SENT | CUT_OLDER_AFTER]
    finish_after(run, cut)
    run.checks.append(lambda r: check_cut_run(r, made=0, held=8))
    run.checks.append(lambda r: check_stall_split(r, stall_end))
    return run


# cycles from window 1's event to the end of the stall in realign_drop
REALIGN_DROP_STALL = 5300


def check_stall_split(run, stall_end):
    """The stall ends among the cut window's records. The model's bounds on a record's time are
    too wide to place some surely before and some surely after, so the estimates must put at
    least three on either side."""
    window = run.started()[1]
    _, emission, _ = pm.window_estimate(window["outcome"], window["cfg"]["stages"])
    times = sorted(window["time"] + cycles for cycles in emission.values())
    before = sum(1 for t in times if t < stall_end - 100)
    if not 3 <= before <= len(times) - 3:
        raise pm.ModelError("%s: the stall ends with %d of %d records estimated before it"
                            % (run.name, before, len(times)))


def check_cut_run(run, made, held):
    """One cut, with a symbol number of its own, at least made records made before it and held
    records of the earlier window in a stall that ends at most 1,000 cycles before it."""
    cuts = run.model.cuts
    if len(cuts) != len(run.cut_checks) or len(cuts) != 1:
        raise pm.ModelError("%s: %d cuts, intended 1" % (run.name, len(cuts)))
    cut = cuts[0]
    group = range(cut["first"], cut["first"] + cut["count"])
    if cut["count"] == 0:
        raise pm.ModelError("%s: the cut window has no records" % run.name)
    others = [r for n, r in enumerate(run.records) if n not in group and r["k"] == cut["k"]]
    if others:
        raise pm.ModelError("%s: symbol %d of the cut window is also in another record" % (run.name, cut["k"]))
    if cut["made"] < made:
        raise pm.ModelError("%s: %d records of the cut window made before the cut, intended %d"
                            % (run.name, cut["made"], made))
    older = [r for stall in run.model.stalls if stall["low"] < cut["cycle"] < stall["high"] + 1000
             for r in stall["held"] if r["k"] != cut["k"]]
    if held and len(older) != held:
        raise pm.ModelError("%s: %d older records in the stall across the cut, intended %d"
                            % (run.name, len(older), held))


def check_cut_in_regeneration(run):
    """The roll falls after the longest S1 and before the shortest R has ended."""
    window = run.started()[0]
    outcome = window["outcome"]
    detect = 200 + sum(4 + 66 * len(fingers) for fingers in outcome["by_user"].values())
    regen_end = max(sweeps[-1][0] for sweeps in pm.regen_schedule(outcome) if sweeps)
    offset = run.model.cuts[0]["cycle"] - window["time"]
    if not 1.15 * detect + 200 < offset < 0.75 * regen_end - 200:
        raise pm.ModelError("%s: roll %d cycles into the window, R spans %d to %d"
                            % (run.name, offset, int(1.15 * detect), int(0.75 * regen_end)))


def check_late_write_back(run):
    """The window after the cut must read ring words that the cut window's R would have changed,
    had its write-back gone on after the roll."""
    model = pm.PicModel(cut_write_back=True)
    lines = [dict(line) for line in run.script.lines]
    records = model.simulate(SAMPLE0, run.samples, lines, run.control, run.end_cycle)
    later = [(a, b) for a, b in zip(records, run.records) if a["k"] != run.model.cuts[0]["k"]]
    run.late_changes = sum(a["word"] != b["word"] for a, b in later)
    if len(records) != len(run.records) or run.late_changes == 0:
        raise pm.ModelError("%s: records after the cut do not depend on the blocked write-back" % run.name)


def seq_value(k, delay, phase=0):
    return k | (phase << 9) | (1 << 11) | (delay << 16)


# The model gives SEQ's phase as 1 while any window runs, so a read that checks every field
# falls between windows or in S1.
SEQ_FIELDS = 0x0FFF0FFF
NO_ERRORS = pm.ST_OVERRUN | pm.ST_DROPPED | pm.ST_RANGE | pm.ST_REALIGN


def run_realign_burst():
    # Window k0 after three realignments, the last two on consecutive samples, must wait for its
    # own target word, count no overrun and send the model's records.
    run = new_run("realign_burst", 119, 6, 291, 3.0, [(pm.REG_SCALE, 8)])
    # No armed long code can reach window k0 of the third roll, so the stream has none, and
    # every window then decodes.
    run.longcode = st.LongCode(0)
    setup(run)
    script = run.script
    e0 = event(run, 0)

    # Three realignment rolls between windows. One ring word of period 1 is written before the
    # second roll, and the third comes on the next sample, so the newest written word is two
    # periods behind window 384 and its index lies below the target's.
    roll = run.line_after(e0 + 8000)
    rolls = [roll, roll + 4, roll + 5]
    for period, line in enumerate(rolls, start=1):
        realign(run, run.cycle_of(line), period)
    k0 = (384 - (run.delay >> 9)) % 512
    start = event(run, k0, roll=rolls[-1], period=3)

    # window 0 stays the last started until k0's own word is written
    last = run.cycle_of(rolls[-1])
    script.read(last + 1000, pm.REG_SEQ, want=seq_value(0, run.delay), mask=SEQ_FIELDS, timed=True)
    script.read(start - 180, pm.REG_SEQ, want=seq_value(0, run.delay), mask=SEQ_FIELDS, timed=True)
    script.read(start + 300, pm.REG_SEQ, want=seq_value(k0, run.delay, 1), mask=SEQ_FIELDS, timed=True)

    # after the latest end of k0, no overrun
    script.read(start + 9000, pm.REG_STATUS, want=pm.ST_REALIGN, mask=NO_ERRORS, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=0, timed=True)
    finish(run, start)
    run.checks.append(lambda r: check_started(r, [0, k0]))
    run.checks.append(lambda r: check_stale_mark(r, rolls, k0))
    return run


def check_stale_mark(run, rolls, k0):
    """The last ring word written before the third roll must pass k0's target when the
    numbering is ignored, and no word may be completed between the last two rolls."""
    newest = 65536 + (rolls[1] - rolls[0]) // 4 * 4 - 1
    target = (pm.SYMBOL_SAMPLES * k0 + run.delay + 1024) % pm.EXT_MOD
    if rolls[2] - rolls[1] >= 4 or (newest - target) % pm.EXT_MOD >= pm.EXT_MOD // 2:
        raise pm.ModelError("%s: word %d does not pass the target %d of window %d"
                            % (run.name, newest, target, k0))


def run_realign_delay():
    # A realignment cuts the window whose slot lowers D across a multiple of 512. Window k0 must
    # run on the held D, read only samples from after the roll and send the model's records.
    delay = 3 * 512 + 3
    earliest = 3 * 512 - 5
    run = new_run("realign_delay", 120, 6, delay, 3.0, [(pm.REG_SCALE, 8)],
                  spread=earliest + 511 - delay)
    # no armed long code reaches windows 509 and 125, so the stream has none
    run.longcode = st.LongCode(0)
    first = (0 - (delay >> 9)) % 512
    k0 = (128 - (delay >> 9)) % 512
    held = delay & ~511

    # user 0 gets a new earliest path, 5 half-chips below the multiple of 512 under D
    run.users[0].paths.append(st.Path(0, earliest, run.random_gain(3.0)))
    setup(run, first=first)
    script = run.script
    first_event = event(run, first)

    # finger 0 moves to the new path and D is lowered in S1, and the roll cuts the window
    moved = set_finger(run, 0, delay=earliest)
    script.write(first_event + 300, table_lo(0), moved & 0xFFFFFFFF, timed=True)
    script.write(script.free(), table_hi(0), moved >> 32, timed=True)
    script.write(script.free(), pm.REG_DELAY, earliest, timed=True)
    script.write(script.free(), pm.REG_COMMIT, 1, timed=True)
    cut = run.cycle_of(run.line_after(first_event + 1200))
    roll = realign(run, cut, 1)
    start = event(run, k0, delay=held, roll=roll, period=1)

    # The cut window's slot and a requested one both stop D at the multiple of 512, so window
    # k0 skips finger 0 and flags RANGE.
    script.read(cut + 8000, pm.REG_SEQ, want=seq_value(first, held), mask=SEQ_FIELDS, timed=True)
    script.read(script.free(), pm.REG_COMMIT, want=0, timed=True)
    run.commit_and_wait(script.free(), timed=True)
    script.read(0, pm.REG_SEQ, want=seq_value(first, held), mask=SEQ_FIELDS)
    script.read(0, pm.REG_STATUS, want=pm.ST_REALIGN, mask=NO_ERRORS)
    script.read(start + 300, pm.REG_SEQ, want=seq_value(k0, held, 1), mask=SEQ_FIELDS, timed=True)

    # k0's slot then takes the rest of the step
    script.read(start + 9000, pm.REG_SEQ, want=seq_value(k0, earliest), mask=SEQ_FIELDS, timed=True)
    script.read(script.free(), pm.REG_STATUS, want=pm.ST_REALIGN | pm.ST_RANGE, mask=NO_ERRORS, timed=True)
    script.read(script.free(), pm.REG_COUNT, want=0, timed=True)
    run.cut_checks = [CUT_NONE_SENT]
    finish(run, start)
    run.checks.append(lambda r: check_cut_run(r, made=0, held=0))
    run.checks.append(lambda r: check_started(r, [first, k0]))
    run.checks.append(lambda r: check_config(r, "delay", [delay, held]))
    run.checks.append(check_delay_hold)
    return run


class UnheldDelay(pm.PicModel):
    """The model with D left free to fall below k0's multiple of 512 after a realignment."""

    def restart_numbering(self):
        super().restart_numbering()
        self.k0_waiting = False


def check_delay_hold(run):
    """Without the hold, window k0 must read samples from before the roll."""
    model = UnheldDelay()
    lines = [dict(line) for line in run.script.lines]
    try:
        model.simulate(SAMPLE0, run.samples, lines, run.control, run.end_cycle)
    except pm.ModelError as error:
        if "written before the realignment" in str(error):
            return
        raise
    raise pm.ModelError("%s: window k0 reads only new samples without the hold on D" % run.name)


def run_drain():
    # Only users 32 to 39 are enabled, with one finger each, and D = 3608 makes the windows
    # 505 to 511, so that the queued records carry the high bits of the user and symbol fields.
    delay = 7 * 512 + 24
    run = new_run("drain", 118, 40, delay, 3.0, [(pm.REG_STAGES, 1), (pm.REG_SCALE, 6)])
    for number in range(4 * DRAIN_FIRST_USER):
        set_finger(run, number, enable=0)
    one_finger(run, range(DRAIN_FIRST_USER, 40))
    sort_orders(run)
    setup(run, first=DRAIN_FIRST_WINDOW)

    # In every window a stall holds six records, and soft_ready rises just before the seventh
    # arrives, so that it is queued while the queue drains with soft_ready high. Each window
    # queues six records, so the tail stands one slot earlier at every such push.
    for k in range(DRAIN_FIRST_WINDOW, 512):
        start = event(run, k)
        run.control += [(start - 1000, 2, 0x00010000), (start + DRAIN_RELEASE, 2, 0x00010001)]
    finish(run, event(run, 511))
    run.checks.append(check_drain)
    return run


# Users and windows of the drain case, and the cycle after each event at which soft_ready rises.
# With soft_ready held high the RTL takes the seventh record of a window into the output register
# at edge 1100 after the event (its handshake follows at 1101), so soft_ready rises two edges
# before it, while five records still wait in the queue.
DRAIN_FIRST_USER = 32
DRAIN_FIRST_WINDOW = 505
DRAIN_RELEASE = 1098


def check_drain(run):
    """Eight records in every window, so that no stall can fill the queue."""
    windows = run.started()
    counts = [len(w["outcome"]["records"]) for w in windows]
    if [w["k"] for w in windows] != list(range(DRAIN_FIRST_WINDOW, 512)) or set(counts) != {8}:
        raise pm.ModelError("drain: windows %s with %s records" % ([w["k"] for w in windows], counts))


RUNS = {
    "workload": run_workload,
    "users10": run_users10,
    "idle": run_idle,
    "stage1": run_stage1,
    "backoff": run_backoff,
    "apb": run_apb,
    "core_reset": run_core_reset,
    "apb_reset": run_apb_reset,
    "backpressure": run_backpressure,
    "pnroll": run_pnroll,
    "table_update": run_table_update,
    "overrun": run_overrun,
    "realign_queue": run_realign_queue,
    "realign_stall": run_realign_stall,
    "realign_next": run_realign_next,
    "realign_slot": run_realign_slot,
    "realign_drop": run_realign_drop,
    "realign_burst": run_realign_burst,
    "realign_delay": run_realign_delay,
    "drain": run_drain,
}


def build(name):
    run = RUNS[name]()
    run.synthesize()
    run.simulate()
    if run.fit_end:
        run.end_cycle = fitted_end(run)
        run.simulate()
    for check in run.checks:
        check(run)
    return run


def trace(run, k, user):
    for window in run.started():
        if window["k"] != k:
            continue
        outcome = window["outcome"]
        result = outcome["symbols"][user]
        print("window %d at cycle %d, D %d, long code %011x" % (k, window["time"], window["cfg"]["delay"],
                                                                  window["lc"]))
        for finger, (bin_i, bin_q) in zip(outcome["by_user"][user], result["s1_bins"]):
            symbol, amp_i, amp_q = outcome["decisions"][finger["number"]]
            print("finger %d antenna %d offset %d start %d: Y[%d] = (%d, %d), A = (%d, %d)"
                  % (finger["number"], finger["antenna"], finger["offset"], finger["start"] % 4096,
                     symbol, bin_i[symbol], bin_q[symbol], amp_i, amp_q))
            print("  Y_I " + " ".join(str(v) for v in bin_i))
            print("  Y_Q " + " ".join(str(v) for v in bin_q))
        for stage in ("s1", "s2"):
            if stage + "_sum" in result:
                print("%s symbol %d metrics %s" % (stage, result[stage + "_symbol"], result[stage + "_metrics"]))
                print("  S " + " ".join(str(v) for v in result[stage + "_sum"]))
        return
    print("window %d did not start in %s" % (k, run.name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--trace", metavar="RUN:K:USER",
                        help="print one user's fingers, bins and sums in window K, write nothing")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    if args.trace:
        name, k, user = args.trace.split(":")
        trace(build(name), int(k), int(user))
        return 0
    names = args.runs or list(RUNS)
    for name in names:
        run = build(name)
        run.write(args.out)
        print(run.summary())


if __name__ == "__main__":
    sys.exit(main())
