#!/usr/bin/env python3
"""Self-checks of the reference model.

Every check runs twice: on good input it must pass, and with its fault injected it must fail,
which shows that the check can see the fault. --inject NAME runs one check with its fault only.
"""

import argparse
import sys

import numpy as np

import pic_model as pm
import stimulus as st

RESIDUAL_BOUND = 2
RESIDUAL_POWER = 0.02


def check_transform(fault):
    rng = np.random.default_rng(1)
    matrix = pm.hadamard_matrix()
    if fault:
        matrix = matrix[::-1]
    problems = []
    for trial in range(20):
        walsh = rng.integers(-1024, 1025, size=pm.WALSH_CHIPS)
        if not np.array_equal(pm.fht(walsh), matrix @ walsh):
            problems.append("transform differs from the matrix product (trial %d)" % trial)
    walsh = np.full(pm.WALSH_CHIPS, 1024)
    if int(pm.fht(walsh)[0]) != 65536 or pm.fht(walsh)[1:].any():
        problems.append("constant input does not land in bin 0 alone")
    return problems


def single_user_window(backoff, amplitude):
    """One user, four paths, no noise; returns the ring before and after window 1, and the spans."""
    rng = np.random.default_rng(2)
    lines = 2400
    timebase = st.Timebase(lines, [(0, 0)])
    longcode = st.LongCode(0x2A5A5A5A5A5)
    delays = [300, 347, 310, 421]
    gains = [3.0 + 1.0j, -1.5 + 2.0j, 2.0 - 2.5j, 1.0 + 0.5j]
    user = st.User(0, st.public_mask(rng), [st.Path(a, d, g) for a, d, g in
                                            zip((0, 0, 1, 1), delays, gains)], rng)
    samples_i, samples_q = st.synthesize([user], timebase, longcode, 0.0, rng)
    ring = pm.Ring()
    for line in range(lines):
        address = timebase.tau[line] % pm.RING_SAMPLES
        ring.i[:, address] = samples_i[:, line]
        ring.q[:, address] = samples_q[:, line]
    context = [0] * 256
    for finger, path in enumerate(user.paths):
        context[finger] = pm.pack_entry(user.mask, path.delay, path.antenna, 1)
    context[160:170] = pm.pack_order([0, 1])
    context[170:180] = pm.pack_order([2, 3])
    before = (ring.i.copy(), ring.q.copy())
    k = 2
    saved = pm.amplitude
    pm.amplitude = amplitude
    try:
        cfg = dict(backoff=backoff, stages=2, delay=300, scale=8, order_sel=0)
        outcome = pm.run_window(ring, context, k, longcode.state(256 * k), cfg)
    finally:
        pm.amplitude = saved
    return before, (ring.i, ring.q), outcome, user, k


def check_residual(fault):
    """DR-11: after R the single user's signal is gone, within RESIDUAL_BOUND of every sample."""
    amplitude = (lambda v, b: (int(v) * b + 32) >> 6) if fault else pm.amplitude
    before, after, outcome, user, k = single_user_window(8, amplitude)
    problems = []
    if outcome["symbols"][0]["s1_symbol"] != user.symbol(k):
        problems.append("stage-1 decision %d, sent %d" % (outcome["symbols"][0]["s1_symbol"], user.symbol(k)))
    for antenna in (0, 1):
        # samples covered by both of this antenna's fingers, away from the symbol edges
        starts = [512 * k + p.delay for p in user.paths if p.antenna == antenna]
        index = np.arange(max(starts) + 2, min(starts) + 510) % pm.RING_SAMPLES
        for part in (0, 1):
            residual = after[part][antenna, index]
            signal = before[part][antenna, index]
            worst = int(np.abs(residual).max())
            ratio = float(np.mean(residual.astype(float) ** 2) / np.mean(signal.astype(float) ** 2))
            if worst > RESIDUAL_BOUND or ratio > RESIDUAL_POWER:
                problems.append("antenna %d %s residual %d LSB, power ratio %.3f"
                                % (antenna, "IQ"[part], worst, ratio))
    return problems


def check_sweep_saturation(fault):
    """DR-5: -120 with sweep sums +20 and -30 ends at -98, not -110."""
    values = np.array([-120, -120])
    sums = [np.array([160, 160]), np.array([-240, -240])]
    if fault:
        sums = [sums[0] + sums[1]]
    result, clipped = pm.apply_sweeps(values, sums)
    problems = []
    if result.tolist() != [-98, -98]:
        problems.append("per-sweep saturation gives %s" % result.tolist())
    if not fault:
        if clipped != 2:
            problems.append("%d clipped values counted, expected 2" % clipped)
        swapped, _ = pm.apply_sweeps(values, sums[::-1])
        if swapped.tolist() != [-110, -110]:
            problems.append("sweeps in the other order give %s" % swapped.tolist())
        once, _ = pm.apply_sweeps(values, sums, "once")
        if once.tolist() != [-110, -110]:
            problems.append("one saturation of the whole sum gives %s" % once.tolist())
        wrapped, _ = pm.apply_sweeps(values, sums[:1], "wrap")
        if wrapped.tolist() != [116, 116]:
            problems.append("an 8-bit wrap gives %s" % wrapped.tolist())
    return problems


def check_pn(fault):
    pn_i, pn_q = pm.PN_I, pm.PN_Q
    if fault:
        pn_i = np.concatenate((pn_i[:pm.PN_PERIOD - 1], pn_i[:1]))
    problems = []
    for name, seq in (("I", pn_i), ("Q", pn_q)):
        if len(seq) != pm.PN_PERIOD:
            problems.append("%s length %d" % (name, len(seq)))
        if seq[0] != 1:
            problems.append("%s chip 0 is not the 1 after the zero run" % name)
        if seq[pm.PN_PERIOD - 15:].any():
            problems.append("%s does not end with 15 zeros (inserted zero)" % name)
        if int(seq[:pm.PN_PERIOD - 1].sum()) != 16384:
            problems.append("%s has %d ones in 32767 chips" % (name, int(seq[:pm.PN_PERIOD - 1].sum())))
        run = longest_zero_run(np.concatenate((seq, seq)))
        if run != 15:
            problems.append("%s longest zero run %d" % (name, run))
    states, _ = pm.lc_states(1, 43)
    if int(states[42]) != pm.LC_POLY:
        problems.append("long code: 42 steps from 1 give %x" % int(states[42]))
    return problems


def longest_zero_run(bits):
    best = count = 0
    for bit in bits:
        count = count + 1 if bit == 0 else 0
        best = max(best, count)
    return best


def check_record(fault):
    """Metrics: sign and saturation, and the record's bit layout."""
    user_sum = np.zeros(pm.WALSH_CHIPS, dtype=np.int64)
    user_sum[0b100101] = 5000
    user_sum[0b000001] = 1000
    symbol, metrics = pm.decide(user_sum, 0 if not fault else 20)
    problems = []
    if symbol != 0b100101:
        problems.append("symbol %d" % symbol)
    if metrics != [127, -128, 127, -128, -128, 127]:
        problems.append("metrics %s" % metrics)
    word = pm.make_record(metrics, 300, 39, True)
    if word != 0xCF2C7F80807F807F:
        problems.append("record %016x" % word)
    return problems


def check_cut(fault):
    """A realignment cuts the running window. Its records leave the stalled queue, the older ones
    stay ahead of the next window's, and a cut that could fill the queue is refused."""
    def offer(model, k, users, time):
        items = []
        for user in users:
            item = {"word": pm.make_record([0] * 6, k, user, True), "k": k, "user": user,
                    "emit_low": time + 100 * user, "emit_high": time + 500 + 100 * user,
                    "window_ref": 0, "latency_ref": 0, "state": "pending"}
            model.records.append(item)
            items.append(item)
            model.offer(item)
        return items

    def cut_model(running):
        model = pm.PicModel()
        model.heap = []
        model.sequence = 0
        model.find_stalls([(0, 2, 0x00010000)])
        older = offer(model, 0, range(3), 10000)
        items = offer(model, 1, range(running), 40000)
        model.window = {"k": 1, "start": 39800, "end_low": 45000, "end_high": 50000, "items": items}
        return model, older, items

    problems = []
    model, older, items = cut_model(5)
    if fault:
        for item in items:
            item["state"] = "cut"
    else:
        model.cut_window(40300)
    later = offer(model, 128, range(5), 100000)
    if any(item["state"] != "cut" for item in items):
        problems.append("records of the cut window are not a cut group")
    if [item["state"] for item in older + later] != ["sent"] * 8:
        problems.append("older and later records %s, all eight should be sent"
                        % [item["state"] for item in older + later])
    if not fault and model.cuts[0]["made"] != 0:
        problems.append("%d records counted as made before the cut" % model.cuts[0]["made"])

    # a record that meets the full queue only after the cut is discarded, not dropped
    model, _, items = cut_model(6)
    model.cut_window(40300)
    model.record_dropped(items[-1]["emit_high"], items[-1])
    if model.drop_count or model.status & pm.ST_DROPPED:
        problems.append("a record discarded after the cut is counted as a drop")

    for running, time, reason in [(5, 39900, "a cut near the window's start"),
                                  (5, 44950, "a cut near the window's end"),
                                  (6, 40600, "a cut whose records could fill the queue")]:
        model, _, _ = cut_model(running)
        try:
            model.cut_window(time)
            problems.append("%s is accepted" % reason)
        except pm.ModelError:
            pass
    return problems


def check_stall_edge(fault):
    """A record may meet a stall's edge only when the stall's records cannot fill the queue."""
    problems = []
    for count, room in [(pm.RESULT_DEPTH, True), (pm.RESULT_DEPTH + 1, False)]:
        model = pm.PicModel()
        model.heap = []
        model.sequence = 0
        model.find_stalls([(1000, 2, 0x00010000), (20000, 2, 0x00010001)])
        for n in range(count):
            time = 2000 + 2000 * n if n < count - 1 else 19900
            item = {"word": pm.make_record([0] * 6, 0, n, True), "k": 0, "user": n,
                    "emit_low": time, "emit_high": time + 50, "window_ref": 0, "latency_ref": 0,
                    "state": "pending"}
            model.records.append(item)
            model.offer(item)
        stall = model.stalls[0]
        if fault:
            stall["edge"] = []
        if model.stall_has_room(stall) != room:
            verdict = "refused" if room else "accepted"
            problems.append("%d records with one at the stall's end are %s" % (count, verdict))
    return problems


CHECKS = {
    "transform": check_transform,
    "residual": check_residual,
    "sweep_saturation": check_sweep_saturation,
    "pn": check_pn,
    "record": check_record,
    "cut": check_cut,
    "stall_edge": check_stall_edge,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=sorted(CHECKS))
    args = parser.parse_args()
    if args.inject:
        problems = CHECKS[args.inject](True)
        for problem in problems:
            print("FAIL %s: %s" % (args.inject, problem))
        return 1 if problems else 0

    passed = failed = 0
    for name, check in CHECKS.items():
        problems = check(False)
        for problem in problems:
            print("FAIL %s: %s" % (name, problem))
        passed, failed = (passed + 1, failed) if not problems else (passed, failed + 1)
        if check(True):
            passed += 1
            print("ok   %s (and its injected fault is caught)" % name)
        else:
            failed += 1
            print("FAIL %s: the injected fault is not caught" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
