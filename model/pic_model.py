"""Bit-exact reference model of the pic block as seen at its ports.

The arithmetic functions are exact. The timeline around them (events, commit slots, resets,
APB accesses) is ordered by cycle estimates, and every decision that depends on an estimate is
checked against a margin, so that a vector set the model accepts has one correct outcome.
"""

import heapq

import numpy as np

SAMPLE_PERIOD = 50
SYMBOL_SAMPLES = 512
SYMBOL_CHIPS = 256
WALSH_CHIPS = 64
PN_PERIOD = 32768
EXT_MOD = 1 << 18
RING_SAMPLES = 4096
FINGERS = 160
USERS = 40
ORDER_BASE = 160
TABLE_ENTRIES = 200
QUEUE_DEPTH = 8
RESULT_DEPTH = 8
RELEASE_EDGES = 3
LC_MASK42 = (1 << 42) - 1
LC_POLY = 0x0A8E6F04EF
ID_VALUE = 0x50494333

# register byte addresses
REG_ID = 0x000
REG_CTRL = 0x004
REG_COMMIT = 0x008
REG_STATUS = 0x00C
REG_IRQ_EN = 0x010
REG_COUNT = 0x014
REG_SEQ = 0x018
REG_BACKOFF = 0x020
REG_STAGES = 0x024
REG_DELAY = 0x028
REG_SCALE = 0x02C
REG_ORDER_SEL = 0x030
REG_LC_LO = 0x034
REG_LC_HI = 0x038
REG_BRIDGE = 0x040
TABLE_BASE = 0x800

ST_OVERRUN = 1 << 0
ST_DROPPED = 1 << 1
ST_RANGE = 1 << 2
ST_REALIGN = 1 << 3
ST_LC_APPLIED = 1 << 4
ST_COMMIT_DONE = 1 << 5

SHADOW_RESET = {"backoff": 8, "stages": 2, "delay": 0, "scale": 0, "order_sel": 0}
SHADOW_ADDR = {REG_BACKOFF: "backoff", REG_STAGES: "stages", REG_DELAY: "delay",
               REG_SCALE: "scale", REG_ORDER_SEL: "order_sel"}
SHADOW_WIDTH = {"backoff": 0xF, "stages": 0x3, "delay": 0xFFF, "scale": 0x1F, "order_sel": 0x1}


class ModelError(Exception):
    pass


# short PN and long code

def short_pn():
    taps_i = (15, 10, 8, 7, 6, 2)
    taps_q = (15, 12, 11, 10, 9, 5, 4, 3)
    sequences = []
    for taps in (taps_i, taps_q):
        history = [1] + [0] * 14
        out = np.zeros(PN_PERIOD, dtype=np.uint8)
        for n in range(PN_PERIOD - 1):
            bit = 0
            for t in taps:
                bit ^= history[15 - t]
            out[n] = bit
            history = history[1:] + [bit]
        out[PN_PERIOD - 1] = 0
        sequences.append(out)
    return sequences[0], sequences[1]


PN_I, PN_Q = short_pn()


def lc_step(state):
    msb = (state >> 41) & 1
    state = (state << 1) & LC_MASK42
    if msb:
        state ^= LC_POLY
    return state


def lc_states(state, count):
    states = np.zeros(count, dtype=np.uint64)
    for c in range(count):
        states[c] = state
        state = lc_step(state)
    return states, state


def parity64(values):
    x = values.astype(np.uint64)
    for shift in (32, 16, 8, 4, 2, 1):
        x = x ^ (x >> np.uint64(shift))
    return (x & np.uint64(1)).astype(np.uint8)


def popcount_parity(values):
    return parity64(np.asarray(values, dtype=np.uint64))


# arithmetic of one finger

def sat8(values):
    return np.clip(values, -128, 127)


def window_codes(k, lc_window, mask):
    base = SYMBOL_CHIPS * (k % 128)
    chips = np.arange(SYMBOL_CHIPS)
    pn_i = PN_I[base + chips]
    pn_q = PN_Q[base + chips]
    states, _ = lc_window
    lc = parity64(states & np.uint64(mask))
    return pn_i ^ lc, pn_q ^ lc


def despread(sample_i, sample_q, code_i, code_q):
    sign_i = 1 - 2 * code_i.astype(np.int64)
    sign_q = 1 - 2 * code_q.astype(np.int64)
    a_i = sample_i[0::2]
    a_q = sample_q[0::2]
    b_i = sample_i[1::2]
    b_q = sample_q[1::2]
    y_i = a_i * sign_i + b_q * sign_q
    y_q = a_q * sign_i - b_i * sign_q
    return y_i.reshape(WALSH_CHIPS, 4).sum(axis=1), y_q.reshape(WALSH_CHIPS, 4).sum(axis=1)


def fht(values):
    y = np.array(values, dtype=np.int64)
    h = 1
    while h < WALSH_CHIPS:
        y = y.reshape(-1, 2, h)
        y = np.stack((y[:, 0] + y[:, 1], y[:, 0] - y[:, 1]), axis=1)
        h *= 2
    return y.reshape(WALSH_CHIPS)


def hadamard_matrix():
    b = np.arange(WALSH_CHIPS)
    signs = popcount_parity(b[:, None] & b[None, :])
    return 1 - 2 * signs.astype(np.int64)


def energy(bin_i, bin_q):
    return (bin_i * bin_i + bin_q * bin_q + 512) >> 10


def decide(user_sum, scale):
    symbol = int(np.argmax(user_sum))
    bins = np.arange(WALSH_CHIPS)
    metrics = []
    for bit in range(6):
        set_mask = (bins >> bit) & 1 == 1
        diff = int(user_sum[set_mask].max()) - int(user_sum[~set_mask].max())
        metrics.append(max(-128, min(127, diff >> scale)))
    return symbol, metrics


def amplitude(value, backoff):
    return (int(value) * backoff + 256) >> 9


def contribution(symbol, amp_i, amp_q, code_i, code_q):
    """Regenerated I and Q of one finger at m = 0..512 (units of 1/8 LSB)."""
    m = np.arange(SYMBOL_SAMPLES + 1)
    chip_i = np.minimum(m >> 1, SYMBOL_CHIPS - 1)
    chip_q = np.maximum(m - 1, 0) >> 1
    walsh_i = popcount_parity(symbol & (chip_i >> 2))
    walsh_q = popcount_parity(symbol & (chip_q >> 2))
    u_i = 1 - 2 * (code_i[chip_i] ^ walsh_i).astype(np.int64)
    u_q = 1 - 2 * (code_q[chip_q] ^ walsh_q).astype(np.int64)
    u_i[SYMBOL_SAMPLES] = 0
    u_q[0] = 0
    c_i = amp_i * u_i - amp_q * u_q
    c_q = amp_q * u_i + amp_i * u_q
    return c_i, c_q


def regen_step(values):
    return (values + 4) >> 3


def wrap8(values):
    return ((values + 128) & 0xFF) - 128


def apply_sweeps(values, sweep_sums, write_back="sweep"):
    """Read-modify-write sweeps in list order. The ring saturates after every sweep, so the
    order and membership of the sweeps change the result near full scale. write_back "wrap"
    (8-bit wrap per sweep) and "once" (one saturation of the whole sum) are wrong on purpose,
    for the generator to show that a run depends on the saturation."""
    clipped = 0
    if write_back == "once":
        raw = values - sum((regen_step(total) for total in sweep_sums), np.zeros_like(values))
        clipped = int(np.count_nonzero((raw > 127) | (raw < -128)))
        return sat8(raw), clipped
    for total in sweep_sums:
        raw = values - regen_step(total)
        clipped += int(np.count_nonzero((raw > 127) | (raw < -128)))
        values = wrap8(raw) if write_back == "wrap" else sat8(raw)
    return values, clipped


def make_record(metrics, k, user, stage2):
    word = 0
    for bit, metric in enumerate(metrics):
        word |= (metric & 0xFF) << (8 * bit)
    word |= (k & 0x1FF) << 48
    word |= (user & 0x3F) << 57
    word |= (1 if stage2 else 0) << 63
    return word


def unpack_entry(entry):
    return {
        "mask": entry & LC_MASK42,
        "delay": (entry >> 42) & 0xFFF,
        "antenna": (entry >> 54) & 1,
        "enable": (entry >> 55) & 1,
    }


def pack_entry(mask, delay, antenna, enable):
    return (mask & LC_MASK42) | ((delay & 0xFFF) << 42) | ((antenna & 1) << 54) | ((enable & 1) << 55)


def pack_order(fingers):
    """Ten 64-bit entries from a list of finger numbers (terminated by 0xFF when short)."""
    values = list(fingers)[:80]
    values += [0xFF] * (80 - len(values))
    entries = []
    for i in range(10):
        word = 0
        for j in range(8):
            word |= (values[8 * i + j] & 0xFF) << (8 * j)
        entries.append(word)
    return entries


def order_list(context, copy, antenna):
    result = []
    for i in range(10):
        entry = context[ORDER_BASE + 20 * copy + 10 * antenna + i]
        for j in range(8):
            value = (entry >> (8 * j)) & 0xFF
            if value >= FINGERS:
                return result
            result.append(value)
    return result


# one window

class Ring:
    def __init__(self):
        self.i = np.zeros((2, RING_SAMPLES), dtype=np.int64)
        self.q = np.zeros((2, RING_SAMPLES), dtype=np.int64)

    def span(self, antenna, start, length):
        index = (start + np.arange(length)) % RING_SAMPLES
        return index, self.i[antenna, index].copy(), self.q[antenna, index].copy()


def accumulate(user_sum, energies, stuck_bit=None):
    """Noncoherent sum of a user's fingers. stuck_bit clears one bit of the running sum between
    fingers (wrong on purpose), for the generator to show that a run needs sums that large."""
    if stuck_bit is not None and user_sum is not None:
        user_sum = user_sum & ~np.int64(1 << stuck_bit)
    return energies if user_sum is None else user_sum + energies


def run_window(ring, context, k, lc_state, cfg, write_back="sweep", stuck_bit=None):
    """S1, R and S2 of window k. Changes the ring in place and returns the outcome."""
    lc_window = lc_states(lc_state, SYMBOL_CHIPS)
    fingers = []
    range_error = False
    for number in range(FINGERS):
        entry = unpack_entry(context[number])
        if not entry["enable"]:
            continue
        offset = (entry["delay"] - cfg["delay"]) % RING_SAMPLES
        if offset > 511:
            range_error = True
            continue
        start = (SYMBOL_SAMPLES * k + cfg["delay"] + offset) % EXT_MOD
        code_i, code_q = window_codes(k, lc_window, entry["mask"])
        fingers.append(dict(number=number, user=number // 4, antenna=entry["antenna"],
                            start=start, offset=offset, code_i=code_i, code_q=code_q))

    by_user = {}
    for finger in fingers:
        by_user.setdefault(finger["user"], []).append(finger)

    records = []
    decisions = {}
    stage_results = {}
    for user in sorted(by_user):
        user_sum = None
        bins = []
        for finger in by_user[user]:
            _, s_i, s_q = ring.span(finger["antenna"], finger["start"], SYMBOL_SAMPLES)
            y_i, y_q = despread(s_i, s_q, finger["code_i"], finger["code_q"])
            bin_i, bin_q = fht(y_i), fht(y_q)
            bins.append((bin_i, bin_q))
            user_sum = accumulate(user_sum, energy(bin_i, bin_q), stuck_bit)
        symbol, metrics = decide(user_sum, cfg["scale"])
        stage_results[user] = {"s1_symbol": symbol, "s1_sum": user_sum, "s1_bins": bins,
                               "s1_metrics": metrics}
        for finger, (bin_i, bin_q) in zip(by_user[user], bins):
            decisions[finger["number"]] = (symbol, amplitude(bin_i[symbol], cfg["backoff"]),
                                           amplitude(bin_q[symbol], cfg["backoff"]))
        if cfg["stages"] == 1:
            records.append((user, make_record(metrics, k, user, False)))

    sweeps_per_antenna = [[], []]
    clipped = 0
    sums = [[], []]
    if cfg["stages"] == 2:
        active = {f["number"]: f for f in fingers}
        for antenna in (0, 1):
            listed = order_list(context, cfg["order_sel"], antenna)
            for g in range(0, len(listed), 4):
                members = [active[n] for n in listed[g:g + 4]
                           if n in active and active[n]["antenna"] == antenna]
                sweeps_per_antenna[antenna].append(members)
                if not members:
                    continue
                total_i = np.zeros(RING_SAMPLES, dtype=np.int64)
                total_q = np.zeros(RING_SAMPLES, dtype=np.int64)
                for finger in members:
                    symbol, amp_i, amp_q = decisions[finger["number"]]
                    c_i, c_q = contribution(symbol, amp_i, amp_q, finger["code_i"], finger["code_q"])
                    index = (finger["start"] + np.arange(SYMBOL_SAMPLES + 1)) % RING_SAMPLES
                    np.add.at(total_i, index, c_i)
                    np.add.at(total_q, index, c_q)
                sums[antenna].append((total_i, total_q))
            ring.i[antenna], clipped_i = apply_sweeps(ring.i[antenna], [t[0] for t in sums[antenna]],
                                                      write_back)
            ring.q[antenna], clipped_q = apply_sweeps(ring.q[antenna], [t[1] for t in sums[antenna]],
                                                      write_back)
            clipped += clipped_i + clipped_q

        for user in sorted(by_user):
            user_sum = None
            partial = 0
            for finger in by_user[user]:
                _, s_i, s_q = ring.span(finger["antenna"], finger["start"], SYMBOL_SAMPLES)
                symbol, amp_i, amp_q = decisions[finger["number"]]
                c_i, c_q = contribution(symbol, amp_i, amp_q, finger["code_i"], finger["code_q"])
                s_i = sat8(s_i + regen_step(c_i[:SYMBOL_SAMPLES]))
                s_q = sat8(s_q + regen_step(c_q[:SYMBOL_SAMPLES]))
                y_i, y_q = despread(s_i, s_q, finger["code_i"], finger["code_q"])
                if user_sum is not None:
                    partial = max(partial, int(user_sum.max()))
                user_sum = accumulate(user_sum, energy(fht(y_i), fht(y_q)), stuck_bit)
            symbol, metrics = decide(user_sum, cfg["scale"])
            stage_results[user].update(s2_symbol=symbol, s2_sum=user_sum, s2_metrics=metrics,
                                       s2_partial=partial)
            records.append((user, make_record(metrics, k, user, True)))

    return {
        "records": records,
        "fingers": fingers,
        "by_user": by_user,
        "decisions": decisions,
        "sweeps": sweeps_per_antenna,
        "range_error": range_error,
        "symbols": stage_results,
        "clipped": clipped,
        "sweep_sums": sums,
    }


def regen_schedule(outcome):
    """Per antenna, the estimated end of each sweep (cycles from the window start) with its sums."""
    detect = 200 + sum(4 + 66 * len(fingers) for fingers in outcome["by_user"].values())
    schedule = [[], []]
    for antenna in (0, 1):
        cycles = detect + 40
        sums = iter(outcome["sweep_sums"][antenna])
        for members in outcome["sweeps"][antenna]:
            cycles += 10
            if not members:
                continue
            starts = [f["start"] for f in members]
            lowest = min(starts)
            cycles += (max((s - lowest) % EXT_MOD for s in starts) + 513 + 3) // 4 + 1
            total_i, total_q = next(sums)
            schedule[antenna].append((cycles, total_i, total_q))
    return schedule


def window_estimate(outcome, stages):
    """Cycle estimate of a window (LANES = 1) and of each record's emission within it."""
    per_user = []
    for user in sorted(outcome["by_user"]):
        per_user.append((user, 4 + 66 * len(outcome["by_user"][user])))
    # the fetch reads every table entry, one in four cycles, so a detection phase takes at
    # least 640 cycles, and disabled entries ahead of a user's first finger delay that user
    # and every later one
    detect = 640
    work = 0
    for user, cycles in reversed(per_user):
        work += cycles
        first = min(finger["number"] for finger in outcome["by_user"][user])
        detect = max(detect, 200 + 4 * first + work)
    regen = 0
    if stages == 2:
        for antenna in (0, 1):
            cycles = 40
            for members in outcome["sweeps"][antenna]:
                cycles += 10
                if members:
                    starts = [f["start"] for f in members]
                    lowest = min(starts)
                    span = max((s - lowest) % EXT_MOD for s in starts) + 513
                    cycles += (span + 3) // 4 + 1
            regen = max(regen, cycles)
    emission = {}
    elapsed = detect + regen if stages == 2 else 0
    fingers = sum(len(f) for f in outcome["by_user"].values())
    words = 0
    if stages == 2:
        for antenna in (0, 1):
            count = 0
            for members in outcome["sweeps"][antenna]:
                if members:
                    starts = [f["start"] for f in members]
                    lowest = min(starts)
                    count += (max((s - lowest) % EXT_MOD for s in starts) + 513) // 4
            words = max(words, count)
    minimum = (64 * fingers + 4 * len(per_user)) * stages + words
    for user, cycles in per_user:
        elapsed += cycles
        emission[user] = elapsed + 150
    total = detect + (regen + detect if stages == 2 else 0) + 100
    return total, emission, minimum


# register and timeline model

class Interval:
    def __init__(self, low, high, kind, note="", source=None):
        self.low = low
        self.high = high
        self.kind = kind
        self.note = note
        self.source = source


class PicModel:
    """Port-level model. Call simulate() once with the whole stimulus."""

    def __init__(self, write_back="sweep", stuck_bit=None, cut_write_back=False):
        self.write_back = write_back
        self.stuck_bit = stuck_bit
        self.cut_write_back = cut_write_back
        self.ring_time = np.full(RING_SAMPLES, -1, dtype=np.int64)
        self.cuts = []
        # stall end cycle to (k, user) of the record that arrives on that edge
        self.release_drops = {}
        self.last_cut = None
        self.last_slot = None
        self.late_sweeps = None
        self.context = [0] * 256
        self.ring = Ring()
        self.bridge_lost = 0
        self.bridge_lost_irq = 0
        self.core_reset_state()
        self.core_in_reset = True
        self.sample_from = 0
        self.boundaries = []
        self.accesses = []
        self.windows = []
        self.records = []
        self.ext_cycle = {}

    def core_reset_state(self):
        self.written = dict(SHADOW_RESET)
        self.active = dict(SHADOW_RESET)
        self.delay_target = 0
        self.dirty = False
        self.en = 0
        self.commit_pending = False
        self.queue = []
        self.staging = 0
        self.staged = False
        self.status = 0
        self.irq_en = 0
        self.overrun_count = 0
        self.drop_count = 0
        self.last_k = 0
        self.lc_lo = 0
        self.lc_hi = 0
        self.lc_next = 0
        self.lc_armed = None
        self.lc_arm_period = None
        self.pn_known = False
        self.period = 3
        self.index = 0
        self.next_k = None
        self.k0_waiting = False
        self.window = None
        self.slot_requested = False
        self.last_end_high = -1
        self.lc_unsure = None

    # timeline helpers

    def boundary(self, low, high, kind, note="", source=None):
        self.boundaries.append(Interval(low, high, kind, note, source))

    def push(self, time, order, action, *args):
        self.sequence += 1
        heapq.heappush(self.heap, (time, order, self.sequence, action, args))

    # ingest

    def ingest(self, time, word):
        if self.core_in_reset or time < self.sample_from:
            return
        roll = (word >> 32) & 1
        if roll:
            self.boundary(time - 300, time + 300, "roll")
            if not self.pn_known:
                self.pn_known = True
                self.period = (self.period + 1) & 3
                self.index = 0
                self.restart_numbering()
            elif (self.index + 1) & 0xFFFF != 0:
                if self.window is not None and time < self.window["start"] + 200:
                    self.cut_at_start(time)
                elif self.window is not None:
                    self.cut_window(time)
                elif time < self.last_end_high + 150:
                    raise ModelError("realignment at %d while a window may still run" % time)
                self.period = (self.period + 1) & 3
                self.index = 0
                self.status |= ST_REALIGN
                self.restart_numbering()
            else:
                self.index = 0
                self.period = (self.period + 1) & 3
            if self.lc_armed is not None and self.lc_arm_period is None:
                self.lc_arm_period = self.period
        elif self.pn_known:
            self.index = (self.index + 1) & 0xFFFF
            if self.index == 0:
                self.period = (self.period + 1) & 3
        else:
            return

        ext = (self.period << 16) | self.index
        address = ext % RING_SAMPLES
        for antenna in (0, 1):
            value_i = (word >> (16 * antenna)) & 0xFF
            value_q = (word >> (16 * antenna + 8)) & 0xFF
            self.ring.i[antenna, address] = value_i - 256 if value_i > 127 else value_i
            self.ring.q[antenna, address] = value_q - 256 if value_q > 127 else value_q
        self.ring_time[address] = time
        if self.late_sweeps is not None:
            self.write_back_late(time, address)
        self.ext_cycle[ext] = time
        if ext % 4 == 3:
            self.newest_word = ext
            self.check_events(time)

    def cut_window(self, time):
        """A realignment cuts the running window two edges after the roll sample. Its records
        become a group of which the design may have sent any prefix by then."""
        window = self.window
        if time < window["start"] + 200:
            raise ModelError("realignment at %d too close to the start of window k=%d at %d"
                             % (time, window["k"], window["start"]))
        if time + 100 > window["end_low"]:
            raise ModelError("realignment at %d too close to the end of window k=%d (%d..%d)"
                             % (time, window["k"], window["end_low"], window["end_high"]))
        items = window["items"]
        mine = set(id(item) for item in items)
        for item in items:
            if item["state"] == "dropped" and item["emit_low"] <= time + 2:
                raise ModelError("record of k=%d user %d may find the queue full before the cut at %d"
                                 % (item["k"], item["user"], time))

        # the queue may hold every record of the window made before the cut, behind the older ones
        for stall in self.stalls:
            older = [r for r in stall["held"] if id(r) not in mine]
            early = [r for r in stall["held"] + stall["edge"]
                     if id(r) in mine and r["emit_low"] <= time + 2]
            if early and len(older) + len(early) > RESULT_DEPTH:
                raise ModelError("records of k=%d may fill the result queue before the cut at %d"
                                 % (window["k"], time))
            stall["cut"] += sum(1 for r in stall["held"] + stall["edge"] if id(r) in mine)
            stall["held"] = older
            stall["edge"] = [r for r in stall["edge"] if id(r) not in mine]

        for item in items:
            item["state"] = "cut"
        made = sum(1 for item in items if item["emit_high"] < time)
        self.cuts.append({"k": window["k"], "cycle": time, "items": items, "made": made})
        self.last_cut = time
        if self.cut_write_back:
            schedule = regen_schedule(window["outcome"])
            self.late_sweeps = [[(window["start"] + cycles, total_i, total_q)
                                 for cycles, total_i, total_q in schedule[antenna]] for antenna in (0, 1)]

    def cut_at_start(self, time):
        """A roll just after an event, which may still wait for a commit slot at edge c + 2. Either
        the window starts by edge c + 1 and is cut before it makes a record or reaches R, or the
        event never fires. Only what both outcomes share is accepted."""
        window = self.window
        outcome = window["outcome"]
        fingers = sum(len(f) for f in outcome["by_user"].values())
        first_phase = 64 * fingers + 4 * len(outcome["by_user"])
        if window["start"] + first_phase < time + 100:
            raise ModelError("realignment at %d may meet R of window k=%d at %d" % (time, window["k"], window["start"]))
        for item in window["items"]:
            if item["emit_low"] < time + 100:
                raise ModelError("realignment at %d close to the start of window k=%d, whose record for user %d "
                                 "may come first" % (time, window["k"], item["user"]))
        if outcome["range_error"]:
            raise ModelError("window k=%d may not start before the realignment at %d but flags RANGE"
                             % (window["k"], time))

        # a commit around the event decides which settings the window runs on, so it may only
        # change settings that leave the window's length alone
        changes = []
        if self.commit_pending:
            changes = [name for name in SHADOW_RESET if self.written[name] != self.active[name]]
            changes += ["table"] if self.queue else []
        if self.last_slot is not None and self.last_slot["time"] > window["start"] - 400:
            changes += self.last_slot["changes"]
        if set(changes) - {"scale", "backoff"}:
            raise ModelError("commit near event k=%d changes %s, which the realignment at %d leaves undecided"
                             % (window["k"], ", ".join(sorted(set(changes))), time))

        window["unsure"] = True
        self.lc_unsure = window["k"]
        self.boundaries.remove(window["event_boundary"])
        self.boundary(window["start"] - 5, window["end_high"] + 150, "unsure", "k=%d" % window["k"],
                      window["apb_index"])
        window["boundary"].kind = "unsure"
        for item in window["items"]:
            item["state"] = "cut"
        self.cuts.append({"k": window["k"], "cycle": time, "items": window["items"], "made": 0})
        self.last_cut = time

    def write_back_late(self, time, address):
        """Write-back that goes on after the cut (release 1.2): every sweep of the cut window that
        ends after a new sample is written subtracts its sum from that sample too."""
        pending = False
        for antenna in (0, 1):
            for end, total_i, total_q in self.late_sweeps[antenna]:
                if end <= time:
                    continue
                pending = True
                raw_i = self.ring.i[antenna, address] - regen_step(total_i[address])
                raw_q = self.ring.q[antenna, address] - regen_step(total_q[address])
                self.ring.i[antenna, address] = sat8(raw_i)
                self.ring.q[antenna, address] = sat8(raw_q)
        if not pending:
            self.late_sweeps = None

    def restart_numbering(self):
        """Window k0 is chosen from D at the restart. Events wait for a ring word of the new
        numbering, and until k0's event a slot lowers D no further than the multiple of 512 that
        k0 was chosen from, so k0 reads no sample from before the roll."""
        self.next_k = (128 * self.period - (self.active["delay"] >> 9)) % 512
        self.newest_word = None
        self.k0_waiting = True

    def target(self, k):
        return (SYMBOL_SAMPLES * k + self.active["delay"] + 1024) % EXT_MOD

    def check_events(self, time):
        while self.pn_known and self.next_k is not None and self.newest_word is not None:
            k = self.next_k
            if (self.newest_word - self.target(k)) % EXT_MOD >= EXT_MOD // 2:
                return
            self.next_k = (k + 1) % 512
            self.k0_waiting = False
            self.event(time, k)

    # events and windows

    def event(self, time, k):
        self.boundary(time - 5, time + 20, "event", "k=%d" % k)
        event_boundary = self.boundaries[-1]
        if self.window is not None and self.window.get("unsure"):
            raise ModelError("event k=%d at %d while window k=%d may or may not run"
                             % (k, time, self.window["k"]))
        if (self.lc_armed is not None and self.lc_arm_period is not None
                and k == (128 * self.lc_arm_period) % 512):
            lc_window = self.lc_armed
            self.lc_armed = None
            self.lc_arm_period = None
            self.status |= ST_LC_APPLIED
        else:
            if self.lc_unsure is not None:
                raise ModelError("long code of event k=%d depends on whether event k=%d fired"
                                 % (k, self.lc_unsure))
            lc_window = self.lc_next
        self.lc_unsure = None
        _, self.lc_next = lc_states(lc_window, SYMBOL_CHIPS)

        entry = {"k": k, "time": time, "lc": lc_window, "delay": self.active["delay"]}
        if not self.en:
            entry["result"] = "disabled"
            self.windows.append(entry)
            return
        if self.window is not None:
            window = self.window
            if time + 20 > window["end_low"]:
                raise ModelError("event k=%d at %d too close to the end of window k=%d (%d..%d)"
                                 % (k, time, window["k"], window["end_low"], window["end_high"]))
            self.status |= ST_OVERRUN
            self.overrun_count = min(0xFFFF, self.overrun_count + 1)
            entry["result"] = "skipped"
            self.windows.append(entry)
            return

        if time < self.last_end_high + 150:
            raise ModelError("event k=%d at %d may come before the previous window ends (%d)"
                             % (k, time, self.last_end_high))

        # an event waits for a requested slot
        if self.slot_requested:
            self.commit_slot(time, requested=True)
        cfg = dict(self.active)
        outcome = run_window(self.ring, self.context, k, lc_window, cfg, self.write_back,
                             self.stuck_bit)
        if self.last_cut is not None:
            for finger in outcome["fingers"]:
                index = (finger["start"] + np.arange(SYMBOL_SAMPLES + 1)) % RING_SAMPLES
                if (self.ring_time[index] < self.last_cut).any():
                    raise ModelError("window k=%d reads ring samples written before the realignment at %d"
                                     % (k, self.last_cut))
        if outcome["range_error"]:
            self.status |= ST_RANGE
        self.last_k = k
        total, emission, minimum = window_estimate(outcome, cfg["stages"])
        if total <= 25000:
            end_low, end_high = time + int(0.75 * total), time + min(int(1.15 * total), 25200)
        else:
            end_low, end_high = time + max(int(0.8 * total), minimum), time + int(1.15 * total)
        window = {"k": k, "start": time, "total": total, "end_low": end_low,
                  "end_high": end_high, "cfg": cfg, "outcome": outcome, "items": [],
                  "event_boundary": event_boundary, "apb_index": self.apb_index - 1}
        self.window = window
        self.last_end_high = end_high
        self.boundary(end_low, end_high + 150, "window_end", "k=%d" % k)
        window["boundary"] = self.boundaries[-1]
        self.push(time + total, 1, self.window_end, window)

        target = self.target(k)
        word_end = (target // 4) * 4 + 3
        window_ref = self.ext_cycle.get(word_end % EXT_MOD)
        for user, record in outcome["records"]:
            last_offset = max(f["offset"] for f in outcome["by_user"][user])
            last = (SYMBOL_SAMPLES * k + cfg["delay"] + last_offset + 511) % EXT_MOD
            latency_ref = self.ext_cycle.get(last)
            item = {
                "word": record, "k": k, "user": user,
                "emit_low": time + int(0.5 * emission[user]),
                "emit_high": min(time + int(1.15 * emission[user]), end_high),
                "window_ref": window_ref, "latency_ref": latency_ref, "state": "pending",
            }
            self.records.append(item)
            window["items"].append(item)
            self.offer(item)
        entry.update(result="started", outcome=outcome, cfg=cfg, total=total)
        self.windows.append(entry)

    def window_end(self, time, window):
        if self.window is not window:
            return
        self.window = None
        if window.get("unsure") and (self.commit_pending or self.delay_target != self.active["delay"]):
            raise ModelError("slot after window k=%d, which may not have started, would change settings"
                             % window["k"])
        self.commit_slot(time, requested=self.commit_pending)

    def commit_slot(self, time, requested):
        if requested:
            changes = [name for name in SHADOW_RESET if self.written[name] != self.active[name]]
            self.last_slot = {"time": time, "changes": changes + (["table"] if self.queue else [])}
            for number, value in self.queue:
                self.context[number] = value
            self.queue = []
            for name in SHADOW_RESET:
                if name != "delay":
                    self.active[name] = self.written[name]
            self.delay_target = self.written["delay"]
            self.commit_pending = False
            self.dirty = False
            self.status |= ST_COMMIT_DONE
        if self.delay_target > self.active["delay"]:
            self.active["delay"] = self.delay_target
        else:
            lowered = max(self.delay_target, self.active["delay"] - 8)
            if self.k0_waiting:
                lowered = max(lowered, self.active["delay"] & ~511)
            self.active["delay"] = lowered
        self.slot_requested = False
        self.check_events(time)

    def requested_slot(self, time):
        if not self.slot_requested or self.window is not None:
            return
        self.commit_slot(time, requested=True)

    # records against the soft_ready pattern

    def find_stalls(self, control):
        """soft_ready low intervals. Any other pattern must let a record out within 64 cycles."""
        self.stalls = []
        patterns = [(cycle, value) for cycle, kind, value in control if kind == 2]
        for index, (cycle, value) in enumerate(patterns):
            period, high = value >> 16, value & 0xFFFF
            end = patterns[index + 1][0] if index + 1 < len(patterns) else 1 << 40
            if high == 0:
                self.stalls.append({"low": cycle, "high": end, "held": [], "edge": [], "cut": 0})
            elif period - high > 64:
                raise ModelError("soft_ready pattern at %d can hold records back too long" % cycle)

    def offer(self, record):
        """A record reaches the result queue: passed, or dropped when a stall has filled it."""
        for stall in self.stalls:
            low, high = stall["low"], stall["high"]
            if record["emit_high"] < low - 300 or record["emit_low"] > high + 300:
                continue

            # The record that a case names for the edge at which the stall ends still finds the
            # queue full, because the full flag comes from registers, and is dropped although
            # that edge transfers a record. The model cannot time a record to one edge, so the
            # case takes that edge from the RTL. The window's earlier records come inside the
            # stall and its later ones after it.
            named = self.release_drops.get(high)
            if named is not None and named[0] == record["k"]:
                if record["user"] > named[1]:
                    record["state"] = "sent"
                    return
                if record["user"] == named[1]:
                    if len(stall["held"]) < RESULT_DEPTH or not record["emit_low"] <= high <= record["emit_high"]:
                        raise ModelError("record of k=%d user %d cannot meet a full queue at %d"
                                         % (record["k"], record["user"], high))
                    self.drop(record)
                    return
                if record["emit_low"] < low + 300:
                    raise ModelError("record of k=%d user %d may meet the stall's start at %d"
                                     % (record["k"], record["user"], low))
            # A record may meet a stall edge only if a realignment cuts it later, or if the stall
            # cannot fill the queue, so that no record is dropped whichever side of the edge it
            # falls on.
            elif record["emit_low"] < low + 300 or record["emit_high"] > high - 300:
                record["edge"] = (low, high)
                record["stall"] = stall
                stall["edge"].append(record)
                record["state"] = "sent"
                return
            if len(stall["held"]) < RESULT_DEPTH:
                stall["held"].append(record)
                record["state"] = "sent"
            else:
                self.drop(record)
            return
        record["state"] = "sent"

    def drop(self, record):
        record["state"] = "dropped"
        self.push(record["emit_high"], 0, self.record_dropped, record)
        self.boundary(record["emit_low"], record["emit_high"], "drop")

    def stall_has_room(self, stall):
        return len(stall["held"]) + len(stall["edge"]) + stall["cut"] <= RESULT_DEPTH

    def record_dropped(self, time, record):
        if record["state"] != "dropped":
            return
        self.status |= ST_DROPPED
        self.drop_count = min(0xFFFF, self.drop_count + 1)

    def core_reset(self, time):
        self.boundary(time - 20, time + 120, "core_reset")
        lost = bool(self.queue) or self.dirty or self.commit_pending or self.staged
        for record in self.records:
            if record["state"] in ("lost", "cut") or record["emit_high"] < time - 100:
                continue
            if record["emit_low"] > time + 10:
                record["state"] = "lost"
            else:
                raise ModelError("core reset at %d may meet record k=%d user %d"
                                 % (time, record["k"], record["user"]))
        if self.window is not None:
            self.boundaries.remove(self.window["boundary"])
        self.core_reset_state()
        self.core_in_reset = True
        if lost:
            self.bridge_lost = 1

    def core_release(self, time):
        """The first sample taken is the one presented at the fourth clk edge after rst_n rises."""
        self.boundary(time - 10, time + 150, "core_release")
        self.core_in_reset = False
        self.sample_from = time + RELEASE_EDGES

    # APB register file

    def irq(self):
        core = 1 if (self.status & self.irq_en & 0x3F) else 0
        return core | (self.bridge_lost & self.bridge_lost_irq)

    def read(self, address):
        """Returns (data, pslverr)."""
        address &= 0x1FFC
        if address == REG_BRIDGE:
            return self.bridge_lost | (self.bridge_lost_irq << 1), 0
        if self.core_in_reset:
            return 0, 1
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_CTRL:
            return self.en, 0
        if address == REG_COMMIT:
            return int(self.commit_pending), 0
        if address == REG_STATUS:
            return self.status, 0
        if address == REG_IRQ_EN:
            return self.irq_en, 0
        if address == REG_COUNT:
            return self.overrun_count | (self.drop_count << 16), 0
        if address == REG_SEQ:
            phase = 1 if self.window is not None else 0
            return (self.last_k | (phase << 9) | (int(self.pn_known) << 11)
                    | (self.active["delay"] << 16)), 0
        if address in SHADOW_ADDR:
            return self.written[SHADOW_ADDR[address]], 0
        if address == REG_LC_LO:
            return self.lc_lo, 0
        if address == REG_LC_HI:
            return self.lc_hi | ((1 if self.lc_armed is not None else 0) << 31), 0
        if TABLE_BASE <= address < TABLE_BASE + 8 * TABLE_ENTRIES:
            entry = (address - TABLE_BASE) >> 3
            value = self.context[entry]
            return ((value >> 32) if address & 4 else value) & 0xFFFFFFFF, 0
        return 0, 1

    def write(self, time, address, data):
        """Returns pslverr."""
        address &= 0x1FFC
        if address == REG_BRIDGE:
            if data & 1:
                self.bridge_lost = 0
            self.bridge_lost_irq = (data >> 1) & 1
            return 0
        if self.core_in_reset:
            return 1
        if address in (REG_ID, REG_COUNT, REG_SEQ):
            return 0
        if address == REG_CTRL:
            self.en = data & 1
            return 0
        if address == REG_STATUS:
            self.status &= ~(data & 0x3F)
            return 0
        if address == REG_IRQ_EN:
            self.irq_en = data & 0x3F
            return 0
        if address == REG_LC_LO:
            self.lc_lo = data
            return 0
        if address == REG_LC_HI:
            self.lc_hi = data & 0x3FF
            self.lc_armed = (self.lc_hi << 32) | self.lc_lo
            self.lc_arm_period = None
            return 0
        if address == REG_COMMIT:
            if self.commit_pending:
                return 1
            if data & 1:
                self.commit_pending = True
                if self.window is None:
                    self.slot_requested = True
                    self.boundary(time, time + 180, "slot", "requested", self.apb_index)
                    self.push(time + 50, 1, self.requested_slot)
            return 0
        if address in SHADOW_ADDR:
            name = SHADOW_ADDR[address]
            value = data & SHADOW_WIDTH[name]
            if name == "backoff" and not 4 <= value <= 8:
                return 1
            if name == "stages" and value not in (1, 2):
                return 1
            if self.commit_pending:
                return 1
            self.written[name] = value
            self.dirty = True
            return 0
        if TABLE_BASE <= address < TABLE_BASE + 8 * TABLE_ENTRIES:
            if self.commit_pending:
                return 1
            entry = (address - TABLE_BASE) >> 3
            if address & 4 == 0:
                self.staging = data
                self.staged = True
                return 0
            if len(self.queue) >= QUEUE_DEPTH:
                return 1
            self.queue.append((entry, (data << 32) | self.staging))
            self.staged = False
            self.dirty = True
            return 0
        return 1

    # the whole run

    def simulate(self, sample0, samples, apb, control, end_cycle):
        """samples: list of 33-bit words; apb: list of dicts (cycle, op, addr, data, mask, flags);
        control: list of (cycle, kind, value). Fills each APB line's expected data and pslverr."""
        self.heap = []
        self.sequence = 0
        self.newest_word = None
        self.find_stalls(control)
        for j, word in enumerate(samples):
            self.push(sample0 + SAMPLE_PERIOD * j, 2, self.ingest, word)
        for cycle, kind, value in control:
            if kind == 0:
                self.push(cycle, 0, self.reset_pin, value & 1)
            elif kind == 1:
                self.push(cycle, 0, self.apb_reset_pin, value & 1)
        self.apb = apb
        self.apb_index = 0
        self.apb_low = 0
        self.apb_high = 0
        if apb:
            self.push(apb[0]["cycle"], 3, self.apb_step)

        while self.heap:
            time, _, _, action, args = heapq.heappop(self.heap)
            if time > end_cycle:
                break
            action(time, *args)
        if self.apb_index < len(apb):
            raise ModelError("APB script not finished by END_CYCLE (line %d)" % self.apb_index)
        self.check_ambiguity()
        for record in self.records:
            if "edge" in record and record["state"] != "cut" and not self.stall_has_room(record["stall"]):
                raise ModelError("record of k=%d user %d may meet a stall edge at %d or %d"
                                 % ((record["k"], record["user"]) + record["edge"]))
            if record["state"] not in ("sent", "cut"):
                continue
            if record["window_ref"] is None or record["latency_ref"] is None:
                raise ModelError("record of k=%d user %d has no reference cycle" % (record["k"], record["user"]))
            if record["state"] == "sent" and record["emit_high"] > end_cycle - 500:
                raise ModelError("record of k=%d user %d may come after the end of the run"
                                 % (record["k"], record["user"]))
        expected = [r for r in self.records if r["state"] in ("sent", "cut")]
        position = dict((id(r), n) for n, r in enumerate(expected))
        for cut in self.cuts:
            cut["first"] = position[id(cut["items"][0])] if cut["items"] else len(expected)
            cut["count"] = len(cut["items"])
        return expected

    def reset_pin(self, time, value):
        if value == 0 and not self.core_in_reset:
            self.core_reset(time)
        elif value == 1 and self.core_in_reset:
            self.core_release(time)

    def apb_reset_pin(self, time, value):
        if value == 0:
            self.bridge_lost = 0
            self.bridge_lost_irq = 0
            self.boundary(time - 10, time + 100, "apb_reset")

    def apb_step(self, time):
        line = self.apb[self.apb_index]
        timed = bool(line["flags"] & 8)
        start_high = max(line["cycle"], self.apb_high)
        if timed and line["cycle"] < self.apb_high:
            raise ModelError("timed APB line %d at %d comes before the previous line ends (%d)"
                             % (self.apb_index, line["cycle"], self.apb_high))
        low = line["cycle"] if timed else max(line["cycle"], self.apb_low)
        if time < start_high:
            self.push(start_high, 3, self.apb_step)
            return
        op = line["op"]
        if op == 2:
            data, error = self.read(line["addr"])
            if error or (data & line["mask"]) != (line["data"] & line["mask"]):
                if time - start_high > 200000:
                    raise ModelError("poll of line %d never matches" % self.apb_index)
                self.push(time + 100, 3, self.apb_step)
                return
            high = time + 300
            line["expect_data"], line["expect_error"] = line["data"], 0
            # a line after a poll starts after the change that the poll waited for
            for b in self.boundaries:
                if b.kind in ("slot", "window_end", "core_release") and b.low <= time:
                    low = max(low, b.high + 1)
        else:
            high = start_high + 80
            if op in (0, 4):
                data, error = self.read(line["addr"])
                line["expect_data"], line["expect_error"] = data, error
            elif op == 1:
                if line["flags"] & 4:
                    self.apb_reset_pin(time, 0)
                error = self.write(time, line["addr"], line["data"])
                line["expect_data"], line["expect_error"] = line["data"], error
            elif op == 3:
                line["expect_data"], line["expect_error"] = self.irq(), 0
            if op == 0 and line["flags"] & 4:
                self.apb_reset_pin(time, 0)
        line["low"], line["high"] = low, high
        line["check_high"] = high + 150 if op == 1 and (line["addr"] & 0x1FFC) == REG_COMMIT else high
        line["model_time"] = time
        line["index"] = self.apb_index
        self.accesses.append(line)
        self.apb_low, self.apb_high = low, high
        self.apb_index += 1
        if self.apb_index < len(self.apb):
            nxt = self.apb[self.apb_index]
            self.push(max(nxt["cycle"], high), 3, self.apb_step)

    def check_ambiguity(self):
        """Every access whose outcome depends on the timeline must keep clear of its boundaries."""
        for line in self.accesses:
            kinds = access_sensitivity(line)
            if not kinds:
                continue
            for b in self.boundaries:
                if b.kind not in kinds:
                    continue
                if b.source is not None and line["index"] <= b.source:
                    continue
                if line["low"] <= b.high and b.low <= line["check_high"]:
                    raise ModelError("APB line at cycle %d (addr %03x) overlaps %s %s at %d..%d"
                                     % (line["cycle"], line["addr"], b.kind, b.note, b.low, b.high))


TIMELINE_ALL = {"roll", "event", "window_end", "slot", "core_reset", "core_release", "drop",
                "apb_reset", "unsure"}


def access_sensitivity(line):
    """Timeline boundaries that can change the outcome of one APB line."""
    if line["op"] == 2 or line["flags"] & 6:
        return set()
    address = line["addr"] & 0x1FFC
    if line["op"] == 3:
        return TIMELINE_ALL
    if address == REG_BRIDGE:
        return {"core_reset", "apb_reset"}
    core = {"core_reset", "core_release"}
    if address in (REG_ID, REG_IRQ_EN, REG_LC_LO):
        return core
    if line["op"] in (0, 4):
        if address >= TABLE_BASE or address in SHADOW_ADDR:
            return core | {"window_end", "slot", "unsure"}
        if address == REG_COMMIT:
            return core | {"window_end", "slot", "event", "unsure"}
        return TIMELINE_ALL
    if address == REG_CTRL:
        return core | {"event", "unsure"}
    if address == REG_LC_HI:
        return core | {"event", "roll", "unsure"}
    if address == REG_STATUS:
        return TIMELINE_ALL
    return core | {"window_end", "slot", "event", "unsure"}
