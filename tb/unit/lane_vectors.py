#!/usr/bin/env python3
"""Lane bench vectors from the reference model"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import channel as ch  # noqa: E402
import pcode  # noqa: E402

MASK64 = (1 << 64) - 1


def random_state(rng, prn):
    state = ch.ChannelState()
    for band in (0, 1):
        state.carrier[band] = rng.getrandbits(32)
        state.code[band] = rng.getrandbits(32)
        state.generator[band] = pcode.state_at(rng.randrange(604800 * 10230000), prn)
        state.history[band] = rng.getrandbits(4)
        state.overflow[band] = 0
    state.sums = [rng.randrange(-40, 40) for _ in range(12)]
    state.integrators = [rng.randrange(-2000, 2000) for _ in range(12)]
    state.window_count = rng.randrange(20)
    state.close_due = rng.getrandbits(1)
    state.prn = prn
    return state


# The file holds one 64-bit hex word a line for lane_slot_tb's $readmemh: the
# frame count and W_THRESH, the twelve context words of each of the five
# channels, then for each frame its tag, the five CH_CTRL settings, the 64
# sample-bus words ({l2, l1}), the expected records as a word count followed
# by {last, word} entries, the expected ARM_MISSED mask, the expected words 0
# to 9 of each channel after the frame, and the control-port writes to apply
# before the next frame as a count followed by {port, address}, data and mask
# (port 0 host, 1 loop filter).


def main():
    parser = argparse.ArgumentParser(description="Write lane bench vectors from the reference model")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    w_thresh = 0x00281408
    thresholds = (w_thresh & 0xFF, (w_thresh >> 8) & 0xFF, (w_thresh >> 16) & 0xFF)
    frames = 7

    # Channels: 0 always on, 1 dropped after its latch, 2 armed on a later
    # epoch at an odd offset, 3 armed on a missed epoch, 4 joins late and
    # runs close to saturation at the fastest code rate
    states = [random_state(rng, prn) for prn in (3, 17, 22, 31, 37)]
    rates = []
    for index in range(5):
        code = [int((1 << 30) * rng.uniform(0.97, 1.03)) for _ in (0, 1)]
        if index == 4:
            code = [(1 << 31) - 1, (1 << 31) - 7]
        rates.append(ch.Rates((rng.getrandbits(32), rng.getrandbits(32)), code, index % 2))
    states[4].integrators = [131000, -131000, 130900, -130900, 131071, -131072] * 2

    # Epochs: seed 1 has frame 1 at an odd offset near its end and frame 4 at
    # an odd offset; other seeds draw the offsets, edges included
    offsets = [509, 301, 64]
    if args.seed != 1:
        offsets = [rng.choice([0, 1, 510, 511, rng.randrange(512)]) for _ in range(3)]
    tags = [ch.Tag(False, 0, 6), ch.Tag(True, offsets[0], 7), ch.Tag(False, 0, 7), ch.Tag(False, 0, 7),
            ch.Tag(True, offsets[1], 8), ch.Tag(False, 0, 8), ch.Tag(True, offsets[2], 9)]
    controls = []
    for frame in range(frames):
        row = [ch.Control(True), ch.Control(frame <= 1), ch.Control(True, True, 8),
               ch.Control(True, True, 5), ch.Control(frame >= 3)]
        controls.append(row)

    words = [frames, w_thresh]
    control_words = []
    for index in range(5):
        control_words.append(ch.rates_to_words(rates[index]))
        words += ch.state_to_words(states[index]) + control_words[index]

    counts = {}
    for frame in range(frames):
        tag = tags[frame]
        data = bytes(rng.getrandbits(8) for _ in range(512))
        samples = ch.frame_from_bytes(data)
        words.append(int(tag.has_epoch) << 63 | tag.offset << 32 | tag.number)
        for control in controls[frame]:
            words.append(int(control.enable) | int(control.arm) << 1 | control.start_epoch << 16)
        for w in range(64):
            l1 = 0
            l2 = 0
            for k in range(8):
                byte = data[8 * w + k]
                l1 |= (byte >> 4) << (4 * k)
                l2 |= (byte & 0xF) << (4 * k)
            words.append(l2 << 32 | l1)

        # Run the five slots through the model
        records = []
        missed = 0
        for slot in range(5):
            result = ch.run_slot(states[slot], rates[slot], samples, tag, controls[frame][slot], thresholds, slot)
            if result.missed:
                missed |= 1 << slot
            for kind, header, record_words in result.records:
                counts[kind] = counts.get(kind, 0) + 1
                if (header >> 30) & 1:
                    counts["disabled dump"] = counts.get("disabled dump", 0) + 1
                body = [header] + [w & 0xFFFFFFFF for w in record_words]
                records += [(int(i == len(body) - 1) << 32) | value for i, value in enumerate(body)]
            counts["closes"] = counts.get("closes", 0) + result.closes
            counts["saturations"] = counts.get("saturations", 0) + sum(result.saturations)
        words.append(len(records))
        words += records
        words.append(missed)
        for slot in range(5):
            words += ch.state_to_words(states[slot])
            if states[slot].close_due:
                counts["closes carried"] = counts.get("closes carried", 0) + 1

        # Write new rates through both ports, one 32-bit half at a time
        writes = []
        for slot in range(5):
            if rng.random() < 0.5:
                port = rng.getrandbits(1)
                word = 10 + port
                half = rng.getrandbits(1)
                mask = 0xFFFFFFFF << (32 * half)
                value = rng.getrandbits(64)
                if half:
                    value = (value & ~(1 << 63)) | (int((1 << 30) * rng.uniform(0.97, 1.03)) << 32) | (value & (1 << 63))
                writes.append((port, 12 * slot + word, value, mask))
                old = control_words[slot][word - 10]
                control_words[slot][word - 10] = (old & ~mask) | (value & mask)
                rates[slot] = ch.words_to_rates(*control_words[slot])
        words.append(len(writes))
        for port, address, value, mask in writes:
            words += [port << 8 | address, value, mask]

    with open(args.output, "w") as handle:
        for value in words:
            handle.write("%016x\n" % (value & MASK64))
    print("- vectors: %d frames, %s" % (frames, ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
