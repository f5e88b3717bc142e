#!/usr/bin/env python3

import argparse
import random
import sys
from dataclasses import dataclass, field

SUBDECODERS = 16
LANES = 16
STEPS = 256
FIRST_KEPT = 16
LAST_KEPT = 239
WORDS_PER_BLOCK = 14
LMS_LATENCY = 8
METRIC_MODULUS = 1024
NOMINAL_LEVELS = (-96, -32, 32, 96)

ID = 0x000
CONTROL = 0x004
THRESHOLDS = 0x008
LEVELS = 0x00C
MU = 0x010
ECHO_DELAY1 = 0x014
ECHO_DELAY2 = 0x018
ECHO_WEIGHT1 = 0x01C
ECHO_WEIGHT2 = 0x020
FRAMES_IN = 0x024
FRAMES_OUT = 0x028
DROPPED_WORDS = 0x02C
ABANDONED_FRAMES = 0x030
FLUSHES = 0x034
ACC_BASE = 0x100
TABLE_BASE = 0x200
COUNTERS = (FRAMES_IN, FRAMES_OUT, DROPPED_WORDS, ABANDONED_FRAMES, FLUSHES)


def level(code):
    return 2 * code - 3


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return saturate(value, -128, 127)


def sign(value):
    return (value > 0) - (value < 0)


def round_shift(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def slice_sample(sample, thresholds):
    return sum(1 for threshold in thresholds if sample >= threshold)


def accumulate(accumulator, sample, mu):
    difference = (sample << 16) - accumulator
    return accumulator + (difference >> mu)


def table_entry(accumulator):
    return sat8(round_shift(accumulator, 16))


def at_most(x, y):
    difference = (x - y) % METRIC_MODULUS
    return difference == 0 or difference >= METRIC_MODULUS // 2


def lowest_best(values):
    for index, value in enumerate(values):
        if all(at_most(value, other) for other in values):
            return index
    raise ValueError(f"no best value among {values}")


def trellis(samples, table, thresholds, metrics=(0, 0, 0, 0)):
    metrics = list(metrics)
    survivors = []
    older, newer = 0, 0
    for sample in samples:
        base = 16 * older
        step = []
        updated = []
        for b in range(4):
            candidates = [(metrics[a] + abs(sample - table[base + 4 * a + b])) % METRIC_MODULUS for a in range(4)]
            best = lowest_best(candidates)
            step.append(best)
            updated.append(candidates[best])
        survivors.append(step)
        metrics = updated
        older, newer = newer, slice_sample(sample, thresholds)
    return survivors, metrics


def traceback(survivors, end_state):
    states = [0] * len(survivors)
    state = end_state
    for t in range(len(survivors) - 1, -1, -1):
        states[t] = state
        state = survivors[t][state]
    return states


def decode_block(samples, table, thresholds):
    survivors, metrics = trellis(samples, table, thresholds)
    states = traceback(survivors, lowest_best(metrics))
    return states[FIRST_KEPT:LAST_KEPT + 1]


def pack_decisions(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= code << (2 * i)
    return word


def unpack_decisions(word):
    return [(word >> (2 * i)) & 3 for i in range(LANES)]


@dataclass
class DecodedFrame:
    words: list
    table: list
    tags: list
    flushed: bool


@dataclass
class Canceller:
    samples: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    patterns: list = field(default_factory=list)
    weights_used: list = field(default_factory=list)
    tags: list = field(default_factory=list)


class Turmeric:

    def __init__(self, subdecoders=SUBDECODERS):
        self.subdecoders = subdecoders
        self.frame_words = WORDS_PER_BLOCK * subdecoders
        self.reset()

    def reset(self):
        self.control = 0x7
        self.thresholds = (-64, 0, 64)
        self.levels = list(NOMINAL_LEVELS)
        self.mu = 8
        self.delays = [64, 128]
        self.delays_used = list(self.delays)
        self.weights = [0, 0]
        self.step_queue = []
        self.counters = {address: 0 for address in COUNTERS}

        self.accumulators = [NOMINAL_LEVELS[p % 4] << 16 for p in range(64)]
        self.shadow = [NOMINAL_LEVELS[p % 4] for p in range(64)]
        self.pending = list(self.shadow)
        self.working = list(self.shadow)

        self.history = Canceller()
        self.frame = None
        self.waiting = None
        self.carry = [0] * LANES
        self.frames = []

    # registers

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 0x7
        elif address == THRESHOLDS:
            self.thresholds = tuple(signed(data >> (8 * i), 8) for i in range(3))
        elif address == LEVELS:
            self.levels = [signed(data >> (8 * c), 8) for c in range(4)]
        elif address == MU:
            self.mu = saturate(data & 0xF, 4, 12)
        elif address in (ECHO_DELAY1, ECHO_DELAY2):
            self.delays[(address - ECHO_DELAY1) // 4] = saturate(data & 0x7FF, 64, 2000)
        elif address in (ECHO_WEIGHT1, ECHO_WEIGHT2):
            self.weights[(address - ECHO_WEIGHT1) // 4] = signed(data, 10)
        elif ACC_BASE <= address < ACC_BASE + 256:
            pattern = (address - ACC_BASE) // 4
            self.accumulators[pattern] = signed(data, 24)
            self.shadow[pattern] = table_entry(self.accumulators[pattern])

    def read(self, address):
        if address == ID:
            value = 0x544D0100 | self.subdecoders
        elif address == CONTROL:
            value = self.control
        elif address == THRESHOLDS:
            value = sum((t & 0xFF) << (8 * i) for i, t in enumerate(self.thresholds))
        elif address == LEVELS:
            value = sum((n & 0xFF) << (8 * c) for c, n in enumerate(self.levels))
        elif address == MU:
            value = self.mu
        elif address in (ECHO_DELAY1, ECHO_DELAY2):
            value = self.delays[(address - ECHO_DELAY1) // 4]
        elif address in (ECHO_WEIGHT1, ECHO_WEIGHT2):
            value = self.weights[(address - ECHO_WEIGHT1) // 4]
        elif address in self.counters:
            value = self.counters[address]
        elif ACC_BASE <= address < ACC_BASE + 256:
            value = self.accumulators[(address - ACC_BASE) // 4]
        elif TABLE_BASE <= address < TABLE_BASE + 256:
            value = self.working[(address - TABLE_BASE) // 4]
        else:
            value = 0
        return value & 0xFFFFFFFF

    def final_registers(self):
        addresses = [ECHO_WEIGHT1, ECHO_WEIGHT2, *COUNTERS]
        addresses += [ACC_BASE + 4 * p for p in range(64)]
        addresses += [TABLE_BASE + 4 * p for p in range(64)]
        return [(address, self.read(address)) for address in addresses]

    def _count(self, address):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFFFFFF

    # stream

    def accept(self, samples, sof=False, gap=False, tag=None):
        if gap and self.waiting is not None:
            self._flush()

        if not sof and self.frame is None:
            self._count(DROPPED_WORDS)
            return

        index = self._cancel(samples, tag)

        if self.waiting is not None:
            self._deliver(self.waiting, index, flushed=False)
            self.waiting = None

        if sof:
            if self.frame is not None:
                self._count(ABANDONED_FRAMES)
            self.frame = []
        self.frame.append(index)

        if len(self.frame) == self.frame_words:
            self._count(FRAMES_IN)
            self.waiting = self.frame
            self.frame = None

    def end_stream(self):
        if self.waiting is not None:
            self._flush()

    def _flush(self):
        self._count(FLUSHES)
        self._deliver(self.waiting, self.waiting[-1], flushed=True)
        self.waiting = None

    # echo canceller, weight adaptation and table adaptation

    def _cancel(self, x, tag):
        history = self.history
        w = len(history.samples)
        base = LANES * w

        # weight-use stage applies the step of word w - 8
        if len(self.step_queue) == LMS_LATENCY:
            steps = self.step_queue.pop(0)
            self.weights = [saturate(weight + step, -512, 511) for weight, step in zip(self.weights, steps)]
        history.weights_used.append(tuple(self.weights))

        # the first word with a changed delay has no echo term in the lanes below D mod 16
        first_lane = [0, 0]
        for k in range(2):
            if self.delays[k] != self.delays_used[k]:
                first_lane[k] = self.delays[k] % LANES
        self.delays_used = list(self.delays)

        samples = []
        codes = []
        sums = [0, 0]
        for i in range(LANES):
            n = base + i
            value = 16 * signed(x[i], 8)
            echoes = []
            for k in range(2):
                source = n - self.delays[k]
                echo = level(history.decisions[source]) if source >= 0 and i >= first_lane[k] else 0
                value -= self.weights[k] * echo
                echoes.append(echo)
            y = sat8(round_shift(value, 4))
            code = slice_sample(y, self.thresholds)
            error = sign(y - self.levels[code])
            for k in range(2):
                sums[k] += error * sign(echoes[k])
            samples.append(y)
            codes.append(code)
        history.samples.append(samples)
        history.decisions.extend(codes)
        history.tags.append(tag)

        steps = []
        for k in range(2):
            enabled = (self.control >> (k + 1)) & 1
            steps.append(sign(sums[k]) if enabled else 0)
        self.step_queue.append(steps)

        lane = w % LANES
        n = base + lane
        decided = [history.decisions[m] if m >= 0 else 0 for m in (n - 2, n - 1, n)]
        pattern = 16 * decided[0] + 4 * decided[1] + decided[2]
        history.patterns.append(pattern)
        if self.control & 1:
            self.accumulators[pattern] = accumulate(self.accumulators[pattern], samples[lane], self.mu)
            self.shadow[pattern] = table_entry(self.accumulators[pattern])

        return w

    # block buffer, sub-decoders and output

    def _deliver(self, frame, tail, flushed):
        self.pending = list(self.shadow)
        self.working = list(self.pending)

        sequence = [self.carry] + [self.history.samples[index] for index in frame] + [self.history.samples[tail]]
        words = []
        for k in range(self.subdecoders):
            first = WORDS_PER_BLOCK * k
            samples = [sample for word in sequence[first:first + 16] for sample in word]
            decisions = decode_block(samples, self.working, self.thresholds)
            for j in range(WORDS_PER_BLOCK):
                words.append(pack_decisions(decisions[LANES * j:LANES * (j + 1)]))

        self.carry = self.history.samples[frame[-1]]
        tags = [self.history.tags[index] for index in frame]
        self.frames.append(DecodedFrame(words, list(self.working), tags, flushed))
        self._count(FRAMES_OUT)


# self-test

def reference_viterbi(samples, table, thresholds):
    metrics = [0, 0, 0, 0]
    survivors = []
    older, newer = 0, 0
    for sample in samples:
        base = 16 * older
        step = []
        updated = []
        for b in range(4):
            candidates = [metrics[a] + abs(sample - table[base + 4 * a + b]) for a in range(4)]
            best = candidates.index(min(candidates))
            step.append(best)
            updated.append(candidates[best])
        survivors.append(step)
        metrics = updated
        older, newer = newer, slice_sample(sample, thresholds)
    end_state = metrics.index(min(metrics))
    return traceback(survivors, end_state)


def selftest():
    failures = []
    count = 0

    def check(name, got, expected):
        nonlocal count
        count += 1
        if got == expected:
            return
        if isinstance(got, list) and isinstance(expected, list) and len(got) == len(expected) and len(got) > 8:
            index = next(i for i, (a, b) in enumerate(zip(got, expected)) if a != b)
            failures.append(f"{name}: first difference at {index}, got {got[index]}, expected {expected[index]}")
        else:
            failures.append(f"{name}: got {got}, expected {expected}")

    # rounding
    for value, shift, expected in [(24, 4, 2), (-24, 4, -2), (8, 4, 1), (-8, 4, -1), (7, 4, 0),
                                   (-7, 4, 0), (23, 4, 1), (-25, 4, -2)]:
        check(f"round_shift({value}, {shift})", round_shift(value, shift), expected)
    for accumulator, expected in [(0x8000, 1), (-0x8000, -1), (0x17FFF, 1), (0x18000, 2),
                                  (-0x18000, -2), (0x7FFFFF, 127), (-0x800000, -128), (0x7F7FFF, 127)]:
        check(f"table_entry({accumulator:#x})", table_entry(accumulator), expected)

    # accumulator arithmetic
    check("accumulate(-32 << 16, -5, 4)", accumulate(-32 << 16, -5, 4), -1986560)
    check("accumulate(5, 0, 4)", accumulate(5, 0, 4), 4)
    check("accumulate(-5, 0, 4)", accumulate(-5, 0, 4), -5)
    check("accumulate(96 << 16, 100, 8)", accumulate(96 << 16, 100, 8), 6292480)

    # canceller rounding with half-LSB weight
    model = Turmeric()
    model.write(CONTROL, 0)
    model.write(ECHO_WEIGHT1, 8)
    for _ in range(4):
        model.accept([96] * LANES, sof=True)
    model.accept([10, -10] + [0] * 14, sof=True)
    check("canceller ties", model.history.samples[4][:2], [9, -12])

    # modulo compare
    check("at_most(1020, 3)", at_most(1020, 3), True)
    check("at_most(3, 1020)", at_most(3, 1020), False)
    check("at_most(7, 7)", at_most(7, 7), True)
    check("at_most(0, 512)", at_most(0, 512), True)
    check("at_most(300, 100)", at_most(300, 100), False)
    check("at_most(100, 300)", at_most(100, 300), True)
    check("lowest_best tie", lowest_best([5, 3, 3, 9]), 1)
    check("lowest_best wrapped", lowest_best([1020, 2, 1021, 1]), 0)

    # three-step trellis, references N0(b) only
    thresholds = (-64, 0, 64)
    table = [NOMINAL_LEVELS[p % 4] for p in range(64)]
    survivors, metrics = trellis([0, 40, -100], table, thresholds)
    check("trellis survivors", survivors, [[0, 0, 0, 0], [1, 1, 1, 1], [2, 2, 2, 2]])
    check("trellis metrics", metrics, [44, 108, 172, 236])
    check("trellis decisions", traceback(survivors, lowest_best(metrics)), [1, 2, 0])

    # three-step trellis, references shifted when c(t-2) = 3
    table = [NOMINAL_LEVELS[p % 4] - (20 if p >= 48 else 0) for p in range(64)]
    survivors, metrics = trellis([100, -100, 0], table, thresholds)
    check("history survivors", survivors, [[0, 0, 0, 0], [3, 3, 3, 3], [0, 0, 0, 0]])
    check("history metrics", metrics, [124, 60, 20, 84])
    check("history decisions", traceback(survivors, lowest_best(metrics)), [3, 0, 2])

    # modulo metrics against unbounded metrics
    generator = random.Random(7)
    for trial in range(20):
        table = [generator.randint(-128, 127) for _ in range(64)]
        samples = [generator.randint(-128, 127) for _ in range(STEPS)]
        survivors, metrics = trellis(samples, table, thresholds)
        modulo = traceback(survivors, lowest_best(metrics))
        check(f"random block {trial}", modulo, reference_viterbi(samples, table, thresholds))

    # lms step latency
    model = Turmeric()
    model.write(CONTROL, 0x2)
    for _ in range(30):
        model.accept([100] * LANES, sof=True)
    weights = [pair[0] for pair in model.history.weights_used]
    check("weight per word", weights, [max(0, w - 11) for w in range(30)])
    check("weight register", signed(model.read(ECHO_WEIGHT1), 32), 18)
    check("weight 2 disabled", model.read(ECHO_WEIGHT2), 0)
    check("first cancelled word", model.history.samples[14][0], 99)

    # delay change between words
    model = Turmeric()
    model.write(CONTROL, 0)
    model.write(ECHO_WEIGHT1, 16)
    for _ in range(8):
        model.accept([96] * LANES, sof=True)
    model.write(ECHO_DELAY1, 70)
    model.accept([96] * LANES, sof=True)
    model.write(ECHO_DELAY1, 70)
    model.accept([96] * LANES, sof=True)
    check("first word after a delay change", model.history.samples[8], [96] * 6 + [93] * 10)
    check("same delay written again", model.history.samples[9], [93] * LANES)

    # framing and table copies with one sub-decoder
    model = Turmeric(subdecoders=1)
    stream = [(False, False)] * 2 + [(True, False)] + [(False, False)] * 13
    stream += [(True, False)] + [(False, False)] * 4 + [(True, False)] + [(False, False)] * 13
    stream += [(False, True), (True, False)] + [(False, False)] * 13
    tables = []
    for index, (sof, gap) in enumerate(stream):
        model.accept([(index * 7 + lane * 13) % 200 - 100 for lane in range(LANES)], sof, gap, tag=index)
        if index == 16:
            tables.append(list(model.shadow))
        if index == 35:
            tables.append(list(model.shadow))
    model.end_stream()
    tables.append(list(model.shadow))
    counters = [model.read(address) for address in COUNTERS]
    check("framing counters", counters, [3, 3, 3, 1, 2])
    check("frame tags", [frame.tags[0] for frame in model.frames], [2, 21, 36])
    check("frame flushed", [frame.flushed for frame in model.frames], [False, True, True])
    check("frame tables", [frame.table for frame in model.frames], tables)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"selftest: {count - len(failures)} of {count} checks passed")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
