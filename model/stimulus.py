"""IS-95 reverse-link users, multipath channel and the 8-bit sample stream."""

import numpy as np

import pic_model as pm


class Path:
    def __init__(self, antenna, delay, gain, moves=()):
        self.antenna = antenna
        self.delay = delay
        self.gain = gain
        self.moves = list(moves)

    def delays(self, lines):
        """Delay in half-chips at each sample line; moves are (first line, new delay)."""
        result = np.full(len(lines), self.delay, dtype=np.int64)
        for line, delay in self.moves:
            result[lines >= line] = delay
        return result


class User:
    def __init__(self, number, mask, paths, rng):
        self.number = number
        self.mask = mask
        self.paths = paths
        self.rng = rng
        self.symbols = {}
        self.forced = {}

    def symbol(self, index):
        if index not in self.symbols:
            self.symbols[index] = self.forced.get(index, int(self.rng.integers(0, 64)))
        return self.symbols[index]


def public_mask(rng):
    return (0b1100011000 << 32) | int(rng.integers(0, 1 << 32))


class LongCode:
    """True long-code state at every chip of the epoch time base, stepped from a fixed anchor."""

    ANCHOR_CHIP = -8192

    def __init__(self, anchor_state):
        self.anchor = anchor_state
        self.states = np.zeros(0, dtype=np.uint64)
        self.next_state = anchor_state

    def extend(self, last_chip):
        count = last_chip - self.ANCHOR_CHIP + 1 - len(self.states)
        if count > 0:
            more, self.next_state = pm.lc_states(self.next_state, count)
            self.states = np.concatenate((self.states, more))

    def state(self, chip):
        self.extend(chip)
        return int(self.states[chip - self.ANCHOR_CHIP])

    def bits(self, chips, mask):
        self.extend(int(chips.max()))
        return pm.parity64(self.states[chips - self.ANCHOR_CHIP] & np.uint64(mask))


class Timebase:
    """Epoch sample index (tau) of every line, from the rolls in the stream.

    epochs: list of (roll line, period). Lines before the first roll continue the first epoch
    backwards, so the transmitters run at all times."""

    def __init__(self, count, epochs):
        self.count = count
        self.epochs = sorted(epochs)
        lines = np.arange(count)
        tau = np.zeros(count, dtype=np.int64)
        first_line, first_period = self.epochs[0]
        tau[:] = 65536 * first_period + (lines - first_line)
        for line, period in self.epochs:
            selected = lines >= line
            tau[selected] = 65536 * period + (lines[selected] - line)
        self.tau = tau
        self.lines = lines


def synthesize(users, timebase, longcode, noise_sigma, rng, scale=1.0):
    """Composite of all users on both antennas, 8 bits saturated, as (I, Q) int arrays [2][lines]."""
    count = timebase.count
    total = np.zeros((2, count), dtype=np.complex128)
    for user in users:
        for path in user.paths:
            x = timebase.tau - path.delays(timebase.lines)
            chip_i = np.floor_divide(x, 2)
            chip_q = np.floor_divide(x - 1, 2)
            signal_i = chip_signs(user, chip_i, pm.PN_I, longcode)
            signal_q = chip_signs(user, chip_q, pm.PN_Q, longcode)
            total[path.antenna] += path.gain * (signal_i + 1j * signal_q)
    total *= scale
    noise = rng.normal(0.0, noise_sigma, size=(2, count)) + 1j * rng.normal(0.0, noise_sigma, size=(2, count))
    total += noise
    samples_i = np.clip(np.rint(total.real), -128, 127).astype(np.int64)
    samples_q = np.clip(np.rint(total.imag), -128, 127).astype(np.int64)
    return samples_i, samples_q


def chip_signs(user, chips, pn, longcode):
    symbols = np.floor_divide(chips, 256)
    walsh_chip = (chips % 256) >> 2
    unique = np.unique(symbols)
    values = np.array([user.symbol(int(s)) for s in unique], dtype=np.int64)
    data = values[np.searchsorted(unique, symbols)]
    walsh = pm.popcount_parity(data & walsh_chip)
    lc = longcode.bits(chips, user.mask)
    bits = walsh ^ pn[chips % pm.PN_PERIOD] ^ lc
    return 1.0 - 2.0 * bits


def pack_samples(samples_i, samples_q, roll_lines):
    words = []
    rolls = set(roll_lines)
    for j in range(samples_i.shape[1]):
        word = 0
        for antenna in (0, 1):
            word |= (int(samples_i[antenna, j]) & 0xFF) << (16 * antenna)
            word |= (int(samples_q[antenna, j]) & 0xFF) << (16 * antenna + 8)
        if j in rolls:
            word |= 1 << 32
        words.append(word)
    return words
