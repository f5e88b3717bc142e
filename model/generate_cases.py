#!/usr/bin/env python3

import argparse
import math
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

from turmeric_model import (ACC_BASE, CONTROL, ECHO_DELAY1, ECHO_DELAY2, LANES, MU, SUBDECODERS, WORDS_PER_BLOCK,
                            Turmeric, level, sat8, unpack_decisions)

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
}


# model run and files

def run(settings, entries):
    model = Turmeric()
    for address, data in settings:
        model.write(address, data)
    for index, entry in enumerate(entries):
        if "changes" in entry:
            model.end_stream()
            for address, data in entry["changes"]:
                model.write(address, data)
        model.accept(entry["samples"], entry["sof"], entry["gap"], tag=index)
    model.end_stream()
    return model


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

    lines = []
    for frame in model.frames:
        for index, word in enumerate(frame.words):
            lines.append(f"{int(index == 0):x}{word:08x}")
    lines.append("8" + "0" * 8)
    (folder / "output.hex").write_text("\n".join(lines) + "\n")

    lines = ["".join(f"{entry & 0xFF:02x}" for entry in reversed(frame.table)) for frame in model.frames]
    (folder / "tables.hex").write_text("\n".join(lines) + "\n")

    lines = [hex_word(address, data) for address, data in model.final_registers()]
    lines.append(hex_word(END, 0))
    (folder / "final.hex").write_text("\n".join(lines) + "\n")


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
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
