#!/usr/bin/env python3
"""Write stimulus and expected results for the window, FFT and power unit tests."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import acq_model  # noqa: E402

POINTS = acq_model.FFT_POINTS


def word(value, width):
    return value & ((1 << width) - 1)


def point_word(point, width):
    i, q = point
    return (word(i, width) << width) | word(q, width)


def tone(bin_number, amplitude, phase=0.0):
    points = []
    for n in range(POINTS):
        angle = 2 * math.pi * bin_number * n / POINTS + phase
        i = max(-2048, min(2047, round(amplitude * math.cos(angle))))
        q = max(-2048, min(2047, round(amplitude * math.sin(angle))))
        points.append((i, q))
    return points


def square(bin_number):
    points = []
    for n in range(POINTS):
        angle = 2 * math.pi * bin_number * n / POINTS
        points.append((2047 if math.cos(angle) >= 0 else -2048, 2047 if math.sin(angle) >= 0 else -2048))
    return points


def random_block(generator, low=-2048, high=2047):
    return [(generator.randint(low, high), generator.randint(low, high)) for _ in range(POINTS)]


def blocks(generator):
    # random, tones on and between bins, and extreme values
    result = [
        ("random", random_block(generator)),
        ("tone bin 37", tone(37, 2047)),
        ("tone bin 200.5", tone(200.5, 1800, 0.3)),
        ("random small", random_block(generator, -5, 5)),
        ("full scale -2048", [(-2048, -2048)] * POINTS),
        ("alternating extremes", [((-2048, 2047) if n % 2 else (2047, -2048)) for n in range(POINTS)]),
        ("tone bin 1", tone(1, 2047, 1.0)),
        ("square wave bin 5, saturates", square(5)),
        ("random after gap", random_block(generator)),
    ]
    return result


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stream_test(folder, name, inputs, outputs, in_width, out_width, valids):
    write_lines(os.path.join(folder, name + "_in.hex"),
                ["%x" % point_word(p, in_width) for block in inputs for p in block])
    write_lines(os.path.join(folder, name + "_out.hex"),
                ["%x" % point_word(p, out_width) for block in outputs for p in block])
    write_lines(os.path.join(folder, name + "_valid.hex"), ["%x" % v for v in valids])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    named = blocks(generator)
    inputs = [points for _, points in named]
    valids = [0 if n == 2 else 1 for n in range(len(inputs))]
    for number, (label, _) in enumerate(named):
        print("fft_vectors: block %d %s" % (number, label))

    # window: samples in, windowed points out
    write_stream_test(arguments.folder, "window", inputs, [acq_model.window(b) for b in inputs], 12, 12, valids)

    # FFT: points of the window's range in, stream order out
    saturated = 0
    outputs = []
    for points in inputs:
        stream = acq_model.fft256_stream(points)
        saturated += sum(1 for i, q in stream for v in (i, q) if v in (-(1 << 19), (1 << 19) - 1))
        outputs.append(stream)
    write_stream_test(arguments.folder, "fft", inputs, outputs, 12, 20, valids)
    print("fft_vectors: %d FFT output parts at the 20-bit limit" % saturated)

    # power: random and extreme bins, each with its own shift
    lines = []
    extremes = [-(1 << 19), (1 << 19) - 1, 0, 1, -1]
    for n in range(4096):
        if n < 64:
            i = extremes[n % 5]
            q = extremes[(n // 5) % 5]
            shift = n % 32
        else:
            width = generator.choice([4, 12, 16, 20])
            i = generator.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
            q = generator.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
            shift = generator.randint(0, 31)
        result = acq_model.power(i, q, shift)
        lines.append("%x" % ((point_word((i, q), 20) << 29) | (shift << 24) | result))
    write_lines(os.path.join(arguments.folder, "power.hex"), lines)
    print("fft_vectors: wrote %s" % arguments.folder)


if __name__ == "__main__":
    main()
