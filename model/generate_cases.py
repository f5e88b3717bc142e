#!/usr/bin/env python3

import argparse
import math
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

from turmeric_model import (ACC_BASE, CONTROL, ECHO_DELAY1, ECHO_DELAY2, ECHO_WEIGHT1, LANES, MU, SUBDECODERS,
                            WORDS_PER_BLOCK, Turmeric, level, sat8, slice_sample, unpack_decisions)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FRAME = WORDS_PER_BLOCK * SUBDECODERS
END = 0xFFF

# channel shape in LSB, outer levels compressed and the whole set offset
LEVEL_SHAPE = (-90.0, -30.0, 34.0, 88.0)
FIRST_POSTCURSOR = 0.14
SECOND_POSTCURSOR = 0.05
TRANSITION_PRODUCT = 0.8
PRELUDE = 2048


class Channel:

    def __init__(self, seed, delays, echoes, noise):
        self.random = random.Random(seed)
        self.delays = delays
        self.echoes = echoes
        self.noise = noise
        self.symbols = [self.random.randrange(4) for _ in range(PRELUDE)]

    def _sample(self):
        s0, s1, s2 = self.symbols[-1], self.symbols[-2], self.symbols[-3]
        value = LEVEL_SHAPE[s0] + FIRST_POSTCURSOR * LEVEL_SHAPE[s1] + SECOND_POSTCURSOR * LEVEL_SHAPE[s2]
        value += TRANSITION_PRODUCT * level(s0) * level(s1)
        for delay, echo in zip(self.delays, self.echoes):
            value += echo * level(self.symbols[-1 - delay])
        value += self.random.gauss(0.0, self.noise)
        return sat8(math.floor(value + 0.5))

    def word(self, forced=None):
        forced = forced or {}
        codes = []
        samples = []
        for lane in range(LANES):
            if lane in forced:
                code, sample = forced[lane]
                self.symbols.append(code)
                self._sample()
            else:
                code = self.random.randrange(4)
                self.symbols.append(code)
                sample = self._sample()
            codes.append(code)
            samples.append(sample)
        return codes, samples


class Stream:

    def __init__(self, channel):
        self.channel = channel
        self.entries = []

    def words(self, count, sof=False, gap_at=None, forced=None):
        for index in range(count):
            lanes = forced(len(self.entries)) if forced else None
            codes, samples = self.channel.word(lanes)
            self.entries.append(dict(sof=sof and index == 0, gap=index == gap_at, codes=codes, samples=samples))

    def frames(self, count, gap_at=None, forced=None):
        for _ in range(count):
            self.words(FRAME, sof=True, gap_at=gap_at, forced=forced)


# cases

def sustained():
    channel = Channel(seed=11, delays=(300, 1200), echoes=(3.0, 2.0), noise=6.0)
    stream = Stream(channel)
    stream.frames(14)
    settings = [(ECHO_DELAY1, 300), (ECHO_DELAY2, 1200), (MU, 4)]
    return settings, stream.entries


def framing():
    channel = Channel(seed=12, delays=(64, 128), echoes=(2.0, 1.0), noise=6.0)
    stream = Stream(channel)

    # missing sof after reset
    stream.words(20)
    stream.frames(1)

    # early sof abandons a partial frame
    stream.words(100, sof=True)
    stream.frames(1)

    # flush on a gap, then a whole frame without sof
    stream.words(FRAME, gap_at=0)
    stream.frames(1)

    # dropped words before the tail, a one-word frame abandoned, a gap inside a frame
    stream.words(3)
    stream.words(1, sof=True)
    stream.frames(1, gap_at=124)

    # last frame flushed at the end of the stream
    stream.frames(1)
    return [(MU, 4)], stream.entries


def echo():
    channel = Channel(seed=13, delays=(64, 2000), echoes=(7.0, 5.0), noise=5.0)
    stream = Stream(channel)
    stream.frames(8)
    return [(ECHO_DELAY1, 64), (ECHO_DELAY2, 2000), (MU, 4)], stream.entries


ADAPTED_CODE = 2


def adapted_lanes(word, generator):
    # lanes 14 and 15 also give the history of the next word when its lane is 0 or 1
    lane = word % LANES
    history = [lane - 1, lane - 2]
    if lane == 0:
        history = [LANES - 1]
    if lane == LANES - 1:
        history = [LANES - 3, LANES - 2]
    forced = {position: (ADAPTED_CODE, generator.randint(24, 44)) for position in history if position >= 0}
    forced[lane] = (ADAPTED_CODE, generator.randint(40, 50))
    return forced


def adapt_stream():
    channel = Channel(seed=14, delays=(64, 128), echoes=(2.0, 1.0), noise=6.0)
    stream = Stream(channel)
    stream.frames(3)
    stream.words(FRAME - 1, sof=True)

    # the last word before the adapted frame already carries its history
    generator = random.Random(15)
    stream.words(1, forced=lambda word: adapted_lanes(word, generator))
    stream.frames(1, forced=lambda word: adapted_lanes(word, generator))
    return stream.entries


def adapt_mu4():
    return [(MU, 4)], adapt_stream()


def adapt_mu12():
    return [(MU, 12)], adapt_stream()


def short():
    channel = Channel(seed=16, delays=(64, 128), echoes=(2.0, 1.0), noise=6.0)
    stream = Stream(channel)
    stream.frames(3)
    return [], stream.entries


def delay_change():
    channel = Channel(seed=17, delays=(300, 1200), echoes=(10.0, 8.0), noise=5.0)
    stream = Stream(channel)
    stream.frames(3)

    # both echoes move during a gap, and the delays follow them
    channel.delays = (250, 1603)
    first = len(stream.entries)
    stream.words(FRAME, sof=True, gap_at=0)
    stream.entries[first]["changes"] = [(ECHO_DELAY1, 250), (ECHO_DELAY2, 1603)]
    stream.frames(2)
    return [(ECHO_DELAY1, 300), (ECHO_DELAY2, 1200), (MU, 4)], stream.entries


# The delay moves during traffic to one with the same word offset and a new lane
# offset. The word that first uses it is free, so each word of a window gets an
# expected output of its own, and the bench writes the delay at the window's start.
TRAFFIC_START = 300
TRAFFIC_WINDOW = 24
TRAFFIC_CHANGE = [(ECHO_DELAY1, 303)]


def delay_traffic():
    channel = Channel(seed=18, delays=(303, 1200), echoes=(20.0, 0.0), noise=4.0)
    stream = Stream(channel)
    stream.frames(2)
    return [(CONTROL, 0), (ECHO_DELAY1, 300), (ECHO_WEIGHT1, 320)], stream.entries


# every transition but a self-loop is far from every sample, so each path keeps
# its state and a block decides the symbol of its end state. The last two steps
# of a block move the best state from 0 to 2, and the last word of frames 0 and 3
# pulls block 0 of the next frame back to 0 through its carry.
SELF_REFERENCES = (-16, -16, 16, 16)
FAR_REFERENCE = 127
END_STATE_FRAMES = 6
CARRY_FRAMES = (0, 3)


def end_state():
    settings = [(CONTROL, 0)]
    for p in range(64):
        a = (p >> 2) & 3
        b = p & 3
        reference = SELF_REFERENCES[b] if a == b else FAR_REFERENCE
        settings.append((ACC_BASE + 4 * p, reference << 16))

    entries = []
    for frame in range(END_STATE_FRAMES):
        for word in range(FRAME):
            samples = [0] * LANES
            if word % WORDS_PER_BLOCK == 0:
                samples[14] = -8
                samples[15] = 12
            if word == FRAME - 1 and frame in CARRY_FRAMES:
                samples[0] = -8
                samples[1] = -8
            entries.append(dict(sof=word == 0, gap=False, codes=None, samples=samples))
    return settings, entries


# Each sample is picked so that the best candidates of some state tie, which a
# reference that is off by one bit breaks. Two frames use a random table and two
# its complement, so every bit of every entry is 1 in one of them. The canceller
# is off (weights 0, no adaptation), so the decoders see the input samples.
TIE_THRESHOLDS = (-64, 0, 64)
TIE_FRAMES_PER_TABLE = 2


class TieBlock:

    def __init__(self, table, head):
        self.table = table
        self.metrics = [0, 0, 0, 0]
        self.codes = []
        self.ties = 0
        for sample in head:
            self.advance(sample)

    def candidates(self, sample, b):
        base = 16 * (self.codes[-2] if len(self.codes) >= 2 else 0)
        return [self.metrics[a] + abs(sample - self.table[base + 4 * a + b]) for a in range(4)]

    def advance(self, sample):
        updated = []
        for b in range(4):
            updated.append(min(self.candidates(sample, b)))
        low = min(updated)
        self.metrics = [metric - low for metric in updated]
        self.codes.append(slice_sample(sample, TIE_THRESHOLDS))

    def tied_states(self, sample):
        count = 0
        for b in range(4):
            candidates = self.candidates(sample, b)
            count += candidates.count(min(candidates)) > 1
        return count

    def pick(self, generator):
        base = 16 * (self.codes[-2] if len(self.codes) >= 2 else 0)
        trials = {generator.randint(-128, 127) for _ in range(8)}
        for b in range(4):
            for a1 in range(4):
                for a2 in range(a1 + 1, 4):
                    r1 = self.table[base + 4 * a1 + b]
                    r2 = self.table[base + 4 * a2 + b]
                    twice = self.metrics[a2] - self.metrics[a1] + r1 + r2
                    if twice % 2 == 0 and -128 <= twice // 2 <= 127:
                        trials.add(twice // 2)
        scored = sorted(trials, key=lambda sample: (self.tied_states(sample), generator.random()), reverse=True)
        sample = scored[0]
        self.ties += self.tied_states(sample) > 0
        self.advance(sample)
        return sample


def reference_ties():
    generator = random.Random(19)
    first_table = [generator.randint(-128, 127) for _ in range(64)]
    tables = [first_table, [-1 - entry for entry in first_table]]
    words = []
    changes = []
    carry = [0] * LANES
    next_first = [generator.randint(-128, 127) for _ in range(LANES)]
    frame_count = TIE_FRAMES_PER_TABLE * len(tables)
    tie_steps = 0
    crafted_steps = 0
    for frame in range(frame_count):
        table = tables[frame // TIE_FRAMES_PER_TABLE]
        frame_words = [next_first]
        flushed = frame % TIE_FRAMES_PER_TABLE == TIE_FRAMES_PER_TABLE - 1
        for block in range(SUBDECODERS):
            head = carry + frame_words[0] if block == 0 else frame_words[-2] + frame_words[-1]
            tie_block = TieBlock(table, head)
            new_words = WORDS_PER_BLOCK - 1 if flushed and block == SUBDECODERS - 1 else WORDS_PER_BLOCK
            for _ in range(new_words):
                frame_words.append([tie_block.pick(generator) for _ in range(LANES)])
            tie_steps += tie_block.ties
            crafted_steps += LANES * new_words
        # a frame followed by a gap is flushed and is its own tail
        if flushed:
            next_first = [generator.randint(-128, 127) for _ in range(LANES)]
        else:
            next_first = frame_words.pop()
        carry = frame_words[-1]
        first = len(words)
        words.extend(frame_words)
        if flushed and frame + 1 < frame_count:
            changes.append((first + len(frame_words), tables[(frame + 1) // TIE_FRAMES_PER_TABLE]))
    if tie_steps < 0.9 * crafted_steps:
        sys.exit(f"reference_ties: only {tie_steps} of {crafted_steps} steps tie")

    entries = []
    for index, samples in enumerate(words):
        entries.append(dict(sof=index % FRAME == 0, gap=False, codes=None, samples=samples))
    for index, table in changes:
        entries[index]["gap"] = True
        entries[index]["changes"] = [(ACC_BASE + 4 * p, table[p] << 16) for p in range(64)]
    settings = [(CONTROL, 0)] + [(ACC_BASE + 4 * p, first_table[p] << 16) for p in range(64)]
    return settings, entries


def adapted_frame(model):
    pattern = 21 * ADAPTED_CODE
    patterns = model.history.patterns[-FRAME:]
    if patterns != [pattern] * FRAME:
        sys.exit(f"last frame misses pattern {pattern} in {FRAME - patterns.count(pattern)} words")


def single_symbol_blocks(model):
    for index, frame in enumerate(model.frames):
        for block in range(SUBDECODERS):
            words = frame.words[WORDS_PER_BLOCK * block:WORDS_PER_BLOCK * (block + 1)]
            carried = block == 0 and index - 1 in CARRY_FRAMES
            ends_low = block == SUBDECODERS - 1 and index in CARRY_FRAMES
            expected = 0 if carried or ends_low else 0xAAAAAAAA
            if words != [expected] * WORDS_PER_BLOCK:
                sys.exit(f"frame {index} block {block} does not decide {expected:08x} throughout")


CASE_BUILDERS = {
    "sustained": (sustained, None),
    "framing": (framing, None),
    "echo": (echo, None),
    "adapt_mu4": (adapt_mu4, adapted_frame),
    "adapt_mu12": (adapt_mu12, adapted_frame),
    "short": (short, None),
    "delay_change": (delay_change, None),
    "end_state": (end_state, single_symbol_blocks),
    "reference_ties": (reference_ties, None),
}

TRAFFIC_BUILDERS = {
    "delay_traffic": delay_traffic,
}


# model run and files

def run(settings, entries, traffic_word=None, masked=True):
    model = Turmeric()
    for address, data in settings:
        model.write(address, data)
    for index, entry in enumerate(entries):
        if "changes" in entry:
            model.end_stream()
            for address, data in entry["changes"]:
                model.write(address, data)
        if index == traffic_word:
            for address, data in TRAFFIC_CHANGE:
                model.write(address, data)
            if not masked:
                model.delays_used = list(model.delays)
        model.accept(entry["samples"], entry["sof"], entry["gap"], tag=index)
    model.end_stream()
    return model


def output_lines(model):
    lines = []
    for frame in model.frames:
        for index, word in enumerate(frame.words):
            lines.append(f"{int(index == 0):x}{word:08x}")
    return lines


def hex_word(address, data):
    return f"{address:03x}{data & 0xFFFFFFFF:08x}"


def write_case(folder, settings, entries, model):
    folder.mkdir(parents=True, exist_ok=True)

    lines = [hex_word(address, data) for address, data in settings]
    lines.append(hex_word(END, 0))
    (folder / "settings.hex").write_text("\n".join(lines) + "\n")

    # one change point a case, written after a gap while the block is empty
    changed = [entry for entry in entries if "changes" in entry]
    if len(changed) > 1 or any(not entry["gap"] for entry in changed):
        sys.exit(f"{folder.name}: a case has one change at most, and only after a gap")
    if changed:
        lines = [hex_word(address, data) for address, data in changed[0]["changes"]]
        lines.append(hex_word(END, 0))
        (folder / "settings2.hex").write_text("\n".join(lines) + "\n")

    lines = []
    for entry in entries:
        flags = int(entry["sof"]) | int(entry["gap"]) << 1 | int("changes" in entry) << 2
        data = "".join(f"{sample & 0xFF:02x}" for sample in reversed(entry["samples"]))
        lines.append(f"{flags:x}{data}")
    lines.append("8" + "0" * 32)
    (folder / "input.hex").write_text("\n".join(lines) + "\n")

    lines = output_lines(model)
    lines.append("8" + "0" * 8)
    (folder / "output.hex").write_text("\n".join(lines) + "\n")

    lines = ["".join(f"{entry & 0xFF:02x}" for entry in reversed(frame.table)) for frame in model.frames]
    (folder / "tables.hex").write_text("\n".join(lines) + "\n")

    lines = [hex_word(address, data) for address, data in model.final_registers()]
    lines.append(hex_word(END, 0))
    (folder / "final.hex").write_text("\n".join(lines) + "\n")


# one expected output per first word of the new delay, all of one length and with
# the same final registers. A first word whose lanes kept their echo term would
# have to give an output that no candidate has.
def write_traffic_case(folder, settings, entries):
    models = [run(settings, entries, TRAFFIC_START + offset) for offset in range(TRAFFIC_WINDOW)]
    candidates = [output_lines(model) for model in models]
    if any(model.final_registers() != models[0].final_registers() for model in models):
        sys.exit(f"{folder.name}: the final registers depend on the first word of the new delay")
    if len(set(len(lines) for lines in candidates)) != 1:
        sys.exit(f"{folder.name}: the candidates differ in length")
    for offset in range(TRAFFIC_WINDOW):
        unmasked = output_lines(run(settings, entries, TRAFFIC_START + offset, masked=False))
        if unmasked in candidates:
            sys.exit(f"{folder.name}: word {TRAFFIC_START + offset} decides the same with and without its echo term")
    write_case(folder, settings, entries, models[0])

    lines = [f"{TRAFFIC_START:03x}{TRAFFIC_WINDOW:08x}"]
    lines += [hex_word(address, data) for address, data in TRAFFIC_CHANGE]
    lines.append(hex_word(END, 0))
    (folder / "traffic.hex").write_text("\n".join(lines) + "\n")
    (folder / "candidates.hex").write_text("\n".join(line for lines in candidates for line in lines) + "\n")
    return models[0]


def error_rates(entries, model):
    history = model.history
    position = {tag: index for index, tag in enumerate(history.tags)}
    symbols = 0
    detector_errors = 0
    slicer_errors = 0
    for frame in model.frames[2:]:
        for tag, word in zip(frame.tags, frame.words):
            sent = entries[tag]["codes"]
            if sent is None:
                continue
            decided = unpack_decisions(word)
            sliced = history.decisions[LANES * position[tag]:LANES * (position[tag] + 1)]
            symbols += LANES
            detector_errors += sum(a != b for a, b in zip(sent, decided))
            slicer_errors += sum(a != b for a, b in zip(sent, sliced))
    return symbols, detector_errors, slicer_errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    arguments = parser.parse_args()

    start = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "README").write_text(
        "These files are generated by python3 model/generate_cases.py from the reference model.\n"
        "Do not edit them by hand.\n")

    print(f"{'case':<12} {'words':>6} {'frames':>6} {'symbols':>8} {'detector SER':>13} {'slicer SER':>11} {'weights':>9}")
    for name, (builder, check) in CASE_BUILDERS.items():
        settings, entries = builder()
        model = run(settings, entries)
        if check:
            check(model)
        write_case(arguments.out / name, settings, entries, model)

        symbols, detector_errors, slicer_errors = error_rates(entries, model)
        weights = "/".join(str(weight) for weight in model.weights)
        if symbols:
            rates = f"{detector_errors / symbols:>13.2e} {slicer_errors / symbols:>11.2e}"
        else:
            rates = f"{'-':>13} {'-':>11}"
        print(f"{name:<12} {len(entries):>6} {len(model.frames):>6} {symbols:>8} {rates} {weights:>9}")
    for name, builder in TRAFFIC_BUILDERS.items():
        settings, entries = builder()
        model = write_traffic_case(arguments.out / name, settings, entries)
        print(f"{name:<12} {len(entries):>6} {len(model.frames):>6} {TRAFFIC_WINDOW:>8} candidates")
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
