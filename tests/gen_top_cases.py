#!/usr/bin/env python3
# Top testbench cases

import collections
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import acq_model as model

CASES = os.path.join(ROOT, "tests", "cases")
HEADER = "// written by tests/gen_top_cases.py from model/acq_model.py; do not edit"

PARTITIONS = 4
HYPOTHESES = 8
NEW_SAMPLES = model.FFT_POINTS // 2

# The readout of block b is taken as fully reported by slot 128 b + 700 (a
# slot is two cycles), and may be cut by an event before that. The margin
# covers the overlap schedule, the FFT, the bin path and the report drain.
READOUT_SLOTS = 700

# hit bursts that the report path takes without loss
HITS_PER_PARTITION = 12
HITS_PER_READOUT = 48

# bank queue entries
QUEUE_DEPTH = 16

# fraction bits of a rate
RATE_FRACTION = 11

END_SAMPLE_WORD = 1 << 26
END_REPORT_WORD = (1 << 64) - 1


class Config:
    def __init__(self, bases, power_shift, dwell_length, rates, thresholds=None, bist_start=False):
        self.bases = list(bases)
        self.power_shift = power_shift
        self.dwell_length = dwell_length
        self.rates = [list(r) for r in rates]
        self.thresholds = list(thresholds) if thresholds else [0] * PARTITIONS
        self.bist_start = bist_start

    def copy(self, **changes):
        fields = dict(bases=self.bases, power_shift=self.power_shift, dwell_length=self.dwell_length,
                      rates=self.rates, thresholds=self.thresholds, bist_start=self.bist_start)
        fields.update(changes)
        return Config(**fields)

    def vector(self):
        return model.ring_vector(self.bases, self.power_shift, self.dwell_length, self.rates,
                                 self.thresholds, self.bist_start)

    def apply(self, engine):
        return engine.configure(self.bases, self.power_shift, self.dwell_length, self.rates, self.thresholds)

    def positions(self):
        return {index: position for position, index, _ in model.kept_bin_order(self.bases)}


# sample streams
def tone_stream(count, tones, noise, seed, start=0):
    """Complex tones (amplitude, FFT bin, drift in bins a block, phase) and noise."""
    generator = random.Random(seed)
    samples = []
    for n in range(start, start + count):
        i = generator.gauss(0.0, noise)
        q = generator.gauss(0.0, noise)
        for amplitude, fft_bin, drift, phase in tones:
            angle = 2 * math.pi * (fft_bin * n / 256 + drift * n * n / (2 * NEW_SAMPLES * 256)) + phase
            i += amplitude * math.cos(angle)
            q += amplitude * math.sin(angle)
        samples.append((max(-2048, min(2047, round(i))), max(-2048, min(2047, round(q)))))
    return samples


def periodic_stream(count, tones, noise, seed):
    """A stream that repeats every 128 samples, so every block is the same."""
    for _, fft_bin, drift, _ in tones:
        if fft_bin % 2 or drift:
            raise ValueError("a periodic stream needs steady tones on even bins")
    period = tone_stream(NEW_SAMPLES, tones, noise, seed)
    return [period[n % NEW_SAMPLES] for n in range(count)]


def block_count(samples):
    return max(0, (samples - model.FFT_POINTS) // NEW_SAMPLES + 1)


# stimulus words: [23:0] sample, [24] valid, [25] overrun, [26] end, [31:28] marker
class Stimulus:
    def __init__(self, seed):
        self.words = []
        self.generator = random.Random(seed)

    def samples(self, samples, markers=None, overruns=()):
        markers = markers or {}
        start = len(self.words)
        for slot, (i, q) in enumerate(samples):
            word = model.sample_word(i, q) | (1 << 24)
            if slot in overruns:
                word |= 1 << 25
            self.words.append(word)
        for slot, number in markers.items():
            self.words[start + slot] |= number << 28

    def gap(self, slots, markers=None):
        markers = markers or {}
        for slot in range(slots):
            self.words.append(self.generator.getrandbits(24) | (markers.get(slot, 0) << 28))

    def end(self):
        self.words.append(END_SAMPLE_WORD)


# expected reports: [43:0] report, [59:44] readout group, [60] optional, [63:61] segment
class Expected:
    def __init__(self):
        self.entries = []
        self.group = 0

    def add(self, blocks, segment, optional_after=None, last_block=None):
        """Add the readouts of blocks in order. Readouts from block
        optional_after on may be cut, and blocks past last_block never run."""
        for number, block in enumerate(blocks):
            if last_block is not None and number > last_block:
                break
            if block.number != 0:
                continue
            optional = optional_after is not None and number >= optional_after
            for partition, hypothesis, index, total in sorted(block.reports):
                word = model.report_word(partition, hypothesis, index, total)
                self.entries.append((segment << 61) | (int(optional) << 60) | (self.group << 44) | word)
            self.group += 1


# thresholds
def readouts(blocks):
    """Reported readouts of each partition as lists of (h, k', sum)."""
    result = []
    for block in blocks:
        if block.number == 0 and block.reports:
            per_partition = [[] for _ in range(PARTITIONS)]
            for partition, hypothesis, index, total in block.reports:
                per_partition[partition].append((hypothesis, index, total))
            result.append(per_partition)
    return result


def burst_fits(hits, positions):
    """Hits of one partition in one readout that its hit registers and queue
    take without loss: few enough, and each bin's burst gone before the next."""
    if len(hits) > HITS_PER_PARTITION:
        return False
    per_position = collections.Counter(positions[index] for _, index, _ in hits)
    order = sorted(per_position)
    for first, second in zip(order, order[1:]):
        if second - first < per_position[first] + 4:
            return False
    return True


def tune_thresholds(config, runs):
    """Lowest threshold of each partition whose hits always fit the report path.
    runs is a list of functions that give blocks for a configuration. The
    open run takes threshold 1, since threshold 0 keeps a partition quiet."""
    open_config = config.copy(thresholds=[1] * PARTITIONS)
    all_readouts = []
    for run in runs:
        all_readouts += readouts(run(open_config))
    positions = config.positions()
    thresholds = []
    for partition in range(PARTITIONS):
        sums = sorted({total for readout in all_readouts for _, _, total in readout[partition]}, reverse=True)
        chosen = sums[0]
        for candidate in sums:
            if all(burst_fits([hit for hit in readout[partition] if hit[2] >= candidate], positions)
                   for readout in all_readouts):
                chosen = candidate
            else:
                break
        thresholds.append(chosen)
    return config.copy(thresholds=thresholds)


def check_bursts(config, blocks, name):
    positions = config.positions()
    for number, readout in enumerate(readouts(blocks)):
        total = sum(len(hits) for hits in readout)
        if total > HITS_PER_READOUT or not all(burst_fits(hits, positions) for hits in readout):
            raise ValueError("%s: readout %d has a hit burst that the report path may drop" % (name, number))


def shift_sequence(rate, blocks, flipped_sum_bit=None):
    """Shifts of one hypothesis over a dwell, from the running sum of the
    rate, optionally with one sum bit inverted before every addition."""
    sum_modulus = model.KEPT_BINS << RATE_FRACTION
    result = []
    total = 0
    for _ in range(blocks):
        result.append((total >> RATE_FRACTION) % model.KEPT_BINS)
        if flipped_sum_bit is not None:
            total ^= 1 << flipped_sum_bit
        total = (total + rate) % sum_modulus
    return result


def check_rate_bits(config, name):
    """Every rate bit and every running sum bit from SUM_ERROR_BIT up must
    move some shift within the dwell, or a fault there cannot show."""
    for partition, rates in enumerate(config.rates):
        for hypothesis, rate in enumerate(rates):
            expected = shift_sequence(rate, config.dwell_length)
            for bit in range(model.RATE_WIDTH):
                other = model.wrap(rate ^ (1 << bit), model.RATE_WIDTH)
                if shift_sequence(other, config.dwell_length) == expected:
                    raise ValueError("%s: bit %d of rate %d (partition %d, h%d) never shows"
                                     % (name, bit, rate, partition, hypothesis))
            for bit in range(SUM_ERROR_BIT, (model.KEPT_BINS << RATE_FRACTION).bit_length() - 1):
                if shift_sequence(rate, config.dwell_length, bit) == expected:
                    raise ValueError("%s: bit %d of the running sum of rate %d (partition %d, h%d) never shows"
                                     % (name, bit, rate, partition, hypothesis))


def bank_backlogs(config, blocks):
    """Deepest backlog of every bank, keyed by (partition, pair, parity),
    with one update served a cycle."""
    order = model.kept_bin_order(config.bases)
    deepest = collections.Counter()
    for block in blocks:
        for partition, rates in enumerate(config.rates):
            shifts = [(block.number * rate) >> 11 for rate in rates]
            arrivals = collections.defaultdict(collections.Counter)
            for position, index, _ in order:
                for pair in range(HYPOTHESES // 2):
                    first = (index - shifts[2 * pair]) % model.KEPT_BINS
                    second = (index - shifts[2 * pair + 1]) % model.KEPT_BINS
                    arrivals[position][(partition, pair, first & 1)] += 1
                    if second != first:
                        arrivals[position][(partition, pair, second & 1)] += 1
            backlog = collections.Counter()
            for cycle in range(model.FFT_POINTS):
                for bank, count in arrivals[cycle].items():
                    backlog[bank] += count
                for bank in backlog:
                    backlog[bank] = max(0, backlog[bank] - 1)
                    deepest[bank] = max(deepest[bank], backlog[bank])
    return deepest


def bank_backlog(config, blocks):
    """Deepest bank backlog over the blocks."""
    return max(bank_backlogs(config, blocks).values(), default=0)


def fresh_run(config, samples):
    engine = model.Engine(HYPOTHESES, PARTITIONS)
    if not config.apply(engine):
        raise ValueError("configuration refused")
    return engine.feed(samples)


# file output
def write_case(name, stimulus, rings, expected):
    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, "top_%s_stimulus.hex" % name), "w") as handle:
        handle.write(HEADER + "\n")
        handle.writelines("%08x\n" % word for word in stimulus.words + [END_SAMPLE_WORD])
    with open(os.path.join(CASES, "top_%s_ring.hex" % name), "w") as handle:
        handle.write(HEADER + "\n")
        handle.writelines("%0180x\n" % config.vector() for config in rings)
    with open(os.path.join(CASES, "top_%s_reports.hex" % name), "w") as handle:
        handle.write(HEADER + "\n")
        handle.writelines("%016x\n" % entry for entry in expected.entries + [END_REPORT_WORD])
    required = sum(1 for entry in expected.entries if not (entry >> 60) & 1)
    print("%-13s %6d slots, %2d ring vectors, %4d reports (%d required) in %d readouts"
          % (name, len(stimulus.words), len(rings), len(expected.entries), required, expected.group))


# configurations
CONSECUTIVE_BASES = list(range(4, 20))
EVEN_BASES = list(range(0, 32, 2))

# equal rates in every pair, small enough that a steady tone stays in one bin
# of every hypothesis for a dwell of four
PAIRED_RATES = [
    [0, 0, 100, 100, 300, 300, 600, 600],
    [0, 0, 1024, 1024, -1024, -1024, 2047, 2047],
    [0, 1024, -1024, 512, -512, 2047, -2048, 256],
    [1024, 0, 0, -1024, 2047, 1024, -2048, 0],
]

# an even, nonzero shift difference in every pair within four blocks
QUEUE_RATES = [
    [0, -2048, 1024, -1024, -2048, 0, 2047, 0],
    [-1024, 1024, 0, -2048, 2047, 0, 0, -2048],
    [1024, -1024, -2048, 0, 0, 2047, -2048, 0],
    [2047, 0, 0, -2048, 1024, -1024, -2048, 0],
]

MIXED_RATES = [
    [0, 512, -512, 1024, -1024, 1536, -1536, 2047],
    [-2048, -1024, 0, 0, 1024, 1024, 300, -300],
    [700, 700, -700, -700, 0, 1400, -1400, 0],
    [0, 0, 0, 0, 2047, -2048, 1024, -1024],
]

# Every rate bit changes some shift within a dwell of 32, and so does an error
# in bit 5 or above of the running sum n * r. Each pair collides in about
# two thirds of the blocks, with an even shift difference.
FLOOD_RATES = [
    [-1058, 924, -1124, 990, -1213, 463, -1585, 835],
    [-324, 240, -365, 1247, -801, 1683, -1059, 919],
    [-1060, 607, -1129, 989, -1189, 531, -1341, 71],
    [-1441, 988, -1517, 859, -1808, 1724, -1977, 707],
]

# all even, so that every bank queue fills; channel 15 sits on base 18
FLOOD_BASES = [0, 2, 4, 6, 8, 10, 12, 14, 16, 30, 20, 22, 24, 26, 28, 18]
FLOOD_DWELL = 32
FLOOD_READOUTS = 3

# lowest bit of the running sum that the flood rates must expose
SUM_ERROR_BIT = 5

# Base 0 leaves at offset 0 of every 32-cycle segment and the other bases at
# offsets 17 to 31, so a block cut anywhere in offsets 1 to 17 leaves each
# bank one request past a multiple of 16. The rates split every pair at block
# 1, so that every bank takes single requests there.
CUT_BASES = [0] + list(range(3, 32, 2))
CUT_RATES = [
    [0, -2048, 300, -100, 700, -900, 1500, -1700],
    [2047, -1, 100, -300, 900, -700, 1700, -1500],
    [500, -500, 1000, -1000, 1200, -1200, 1900, -1900],
    [50, -50, 250, -250, 650, -650, 1250, -1250],
]
CUT_BLOCK = 1

# a steady marker tone at FFT bin 128 (kept index 96, bus position 1) and
# three drifting tones
WORKLOAD_TONES = [
    (700, 128.0, 0.0, 0.0),
    (800, 60.3, 0.5, 1.0),
    (800, 112.7, -0.5, 2.0),
    (700, 138.2, 1.0, 3.0),
]

BUSY_TONES = [
    (450, 128.0, 0.0, 0.0),
    (700, 45.5, 0.5, 1.0),
    (700, 70.2, -1.0, 2.0),
    (650, 95.9, 0.25, 0.5),
    (600, 120.4, -0.5, 2.5),
    (600, 150.1, 0.75, 1.5),
]


def case_workload():
    samples = tone_stream(NEW_SAMPLES * 28, WORKLOAD_TONES, 20.0, 11)
    config = Config(CONSECUTIVE_BASES, 12, 4, PAIRED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, samples)])
    blocks = fresh_run(config, samples)
    check_bursts(config, blocks, "workload")

    # every hypothesis of the first partition hits the marker, two per bank
    for readout in readouts(blocks):
        marker_hits = {hypothesis for hypothesis, index, _ in readout[0] if index == 96}
        if marker_hits != set(range(HYPOTHESES)):
            raise ValueError("workload: the marker tone misses hypotheses %s" % sorted(set(range(HYPOTHESES)) - marker_hits))

    stimulus = Stimulus(1)
    stimulus.samples(samples)
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    write_case("workload", stimulus, [config], expected)


def case_clk_reset():
    # marker 1: report_ready low; 2: rst_n; 3: rst_n with an update after it
    ready_low = 10 * NEW_SAMPLES + 32
    reset = 11 * NEW_SAMPLES + 80
    second_reset = 5400
    first = tone_stream(7100, WORKLOAD_TONES, 25.0, 21)
    second = tone_stream(NEW_SAMPLES * 12, BUSY_TONES, 25.0, 22)

    before = Config(CONSECUTIVE_BASES, 12, 2, PAIRED_RATES)
    before = tune_thresholds(before, [lambda c: fresh_run(c, first[:reset])])
    after = Config(list(range(8, 24)), 11, 3, MIXED_RATES)
    after = tune_thresholds(after, [lambda c: fresh_run(c, second)])

    first_blocks = fresh_run(before, first[:reset])
    second_blocks = fresh_run(after, second)
    check_bursts(before, first_blocks, "clk_reset")
    check_bursts(after, second_blocks, "clk_reset")

    stimulus = Stimulus(2)
    stimulus.samples(first, {ready_low: 1, reset: 2, second_reset: 3})
    stimulus.end()
    stimulus.samples(second)
    stimulus.end()
    expected = Expected()
    required = (ready_low - READOUT_SLOTS) // NEW_SAMPLES + 1
    expected.add(first_blocks, 0, optional_after=required)
    expected.add(second_blocks, 1)
    write_case("clk_reset", stimulus, [before, after], expected)


def case_ring_reset():
    # marker 1: a shift cut by ring_rst_n; an overrun before it
    first = tone_stream(NEW_SAMPLES * 18, WORKLOAD_TONES, 25.0, 31)
    second = tone_stream(NEW_SAMPLES * 11, BUSY_TONES, 25.0, 32)

    before = Config(CONSECUTIVE_BASES, 12, 3, PAIRED_RATES)
    before = tune_thresholds(before, [lambda c: fresh_run(c, first)])
    after = Config(list(range(10, 26)), 12, 2, MIXED_RATES)
    after = tune_thresholds(after, [lambda c: fresh_run(c, second)])

    first_blocks = fresh_run(before, first)
    second_blocks = fresh_run(after, second)
    check_bursts(before, first_blocks, "ring_reset")
    check_bursts(after, second_blocks, "ring_reset")

    stimulus = Stimulus(3)
    stimulus.samples(first, {5 * NEW_SAMPLES: 1}, overruns={300})
    stimulus.end()
    stimulus.samples(second)
    stimulus.end()
    expected = Expected()
    expected.add(first_blocks, 0)
    expected.add(second_blocks, 1)
    write_case("ring_reset", stimulus, [before, after], expected)


def case_update():
    # Every block up to the last update is the same, so the reports do not
    # depend on the block that takes the second update. The bench issues it
    # as the first report of the readout at block 72 arrives, so the update
    # lands within that readout and one of blocks 73 to 75 starts the new
    # dwell. A partition that applied its new threshold before bin_load would
    # change that readout's later bins.
    # The third update comes in the middle of block 111 at the FFT output,
    # with block 112 in flight, so block 112 must start its dwell. The stream
    # stops repeating there, so a dwell that starts a block early or late
    # changes the reports.
    # marker 1: refused updates; 2: accepted update at the next report;
    # 3: accepted update with a block in flight
    refused_at = 4 * NEW_SAMPLES + 64
    readout_block = 72
    accepted_at = readout_block * NEW_SAMPLES + 64
    late_block = 112
    late_at = late_block * NEW_SAMPLES + 190
    tones = [(700, 100, 0, 0.0), (600, 120, 0, 1.0), (500, 64, 0, 2.0), (550, 200, 0, 0.5), (400, 140, 0, 1.5),
             (300, 118, 0, 0.7), (350, 150, 0, 2.9)]
    samples = periodic_stream(NEW_SAMPLES * late_block, tones, 20.0, 41)
    late_samples = tone_stream(NEW_SAMPLES * 11, BUSY_TONES, 25.0, 42)

    first = Config(CONSECUTIVE_BASES, 12, 4, PAIRED_RATES)
    first = tune_thresholds(first, [lambda c: fresh_run(c, samples[:NEW_SAMPLES * 10])])
    second = Config(list(range(12, 28)), 13, 5, MIXED_RATES)
    second = tune_thresholds(second, [lambda c: fresh_run(c, samples[:NEW_SAMPLES * 12])])
    third = Config([9, 22, 1, 30, 14, 5, 27, 18, 3, 24, 11, 16, 29, 7, 20, 12], 12, 3, PAIRED_RATES)
    third = tune_thresholds(third, [lambda c: fresh_run(c, late_samples)])
    refused_bases = list(second.bases)
    refused_bases[6] = refused_bases[5]
    refused = second.copy(bases=refused_bases, dwell_length=3, rates=QUEUE_RATES,
                          thresholds=[t // 2 for t in second.thresholds])

    # Only their spine segment is shifted in, one duplicate pair in each.
    duplicates = []
    for first_channel, second_channel in [(2, 6), (0, 15), (7, 8), (3, 12), (10, 14), (4, 13)]:
        bases = list(second.bases)
        bases[second_channel] = bases[first_channel]
        duplicates.append(second.copy(bases=bases, power_shift=9, dwell_length=2))

    samples = samples + late_samples

    def run(switch, late_switch=late_block):
        engine = model.Engine(HYPOTHESES, PARTITIONS)
        first.apply(engine)
        blocks = engine.feed(samples[:switch * NEW_SAMPLES + NEW_SAMPLES])
        for update in [refused] + duplicates:
            if update.apply(engine):
                raise ValueError("update: a refused update was accepted by the model")
        second.apply(engine)
        blocks += engine.feed(samples[switch * NEW_SAMPLES + NEW_SAMPLES:late_switch * NEW_SAMPLES + NEW_SAMPLES])
        third.apply(engine)
        return blocks + engine.feed(samples[late_switch * NEW_SAMPLES + NEW_SAMPLES:])

    blocks = run(readout_block + 1)
    expected = Expected()
    expected.add(blocks, 0)
    for switch in (readout_block + 2, readout_block + 3):
        other = Expected()
        other.add(run(switch), 0)
        if expected.entries != other.entries:
            raise ValueError("update: the reports depend on the block that takes the update")
    late = Expected()
    late.add(run(readout_block + 1, late_block + 1), 0)
    if late.entries == expected.entries:
        raise ValueError("update: a dwell that starts one block late would not show")
    check_bursts(first, blocks[:readout_block + 1], "update")
    check_bursts(second, blocks[readout_block + 1:late_block], "update")
    check_bursts(third, blocks[late_block:], "update")

    # sums late in the readout that lie between the old and new thresholds
    open_blocks = fresh_run(first.copy(thresholds=[1] * PARTITIONS), samples[:NEW_SAMPLES * (readout_block + 2)])
    positions = first.positions()
    for partition in range(PARTITIONS):
        low, high = sorted((first.thresholds[partition], second.thresholds[partition]))
        between = [total for place, _, index, total in open_blocks[readout_block].reports
                   if place == partition and positions[index] >= 100 and low <= total < high]
        if not between:
            raise ValueError("update: an early load in partition %d would not show" % partition)

    stimulus = Stimulus(4)
    stimulus.samples(samples, {refused_at: 1, accepted_at: 2, late_at: 3})
    stimulus.end()
    write_case("update", stimulus, [first, refused, second, third] + duplicates, expected)


def case_ready():
    # marker 1: report_ready held low in long stretches
    samples = tone_stream(NEW_SAMPLES * 25, BUSY_TONES, 25.0, 51)
    config = Config(CONSECUTIVE_BASES, 12, 4, MIXED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, samples)])
    blocks = fresh_run(config, samples)
    check_bursts(config, blocks, "ready")

    stimulus = Stimulus(5)
    stimulus.samples(samples, {1000: 1})
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    write_case("ready", stimulus, [config], expected)


def case_queue():
    # all-even bases; the loud tones saturate the power
    tones = [(1500, 3.0, 0.0, 0.0), (900, 21.0, 0.5, 1.0), (700, 50.0, -0.5, 2.0), (600, 84.0, 0.0, 0.3),
             (800, 130.0, 1.0, 1.1), (500, 165.0, 0.0, 2.2), (600, 197.0, -1.0, 0.7), (400, 243.0, 0.0, 1.9)]
    samples = tone_stream(NEW_SAMPLES * 21, tones, 30.0, 61)
    config = Config(EVEN_BASES, 10, 4, QUEUE_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, samples)])
    blocks = fresh_run(config, samples)
    check_bursts(config, blocks, "queue")
    if not any(power == (1 << 24) - 1 for block in blocks for power in block.powers):
        raise ValueError("queue: no power saturates")
    if bank_backlog(config, blocks[:config.dwell_length]) < QUEUE_DEPTH:
        raise ValueError("queue: no bank queue fills")

    # Flood the report path with threshold 1, so that every nonzero
    # accumulator is a hit. Fewer than one in ten is reported and the rest are
    # dropped, and the bench checks every reported sum and the exact drop
    # counts.
    flood_tones = [(600, 10.0, 0.25, 0.0), (500, 77.0, -0.5, 1.0), (500, 133.0, 1.0, 2.0), (400, 190.0, 0.0, 0.5),
                   (500, 240.0, -1.0, 1.5)]
    flood_samples = tone_stream(NEW_SAMPLES * (FLOOD_READOUTS * FLOOD_DWELL + 2), flood_tones, 150.0, 62)
    flood = Config(FLOOD_BASES, 11, FLOOD_DWELL, FLOOD_RATES, [1] * PARTITIONS)
    check_rate_bits(flood, "queue")
    flood_blocks = fresh_run(flood, flood_samples)
    backlogs = bank_backlogs(flood, flood_blocks[:FLOOD_DWELL])
    for partition in range(PARTITIONS):
        for pair in range(HYPOTHESES // 2):
            for parity in range(2):
                if backlogs[(partition, pair, parity)] < QUEUE_DEPTH:
                    raise ValueError("queue: bank %d of partition %d never fills" % (2 * pair + parity, partition))
    if any(power == (1 << 24) - 1 for block in flood_blocks for power in block.powers):
        raise ValueError("queue: a flood power saturates, so its low bits prove nothing")

    # BIST cuts block 1 of a new dwell in the middle of a segment, so that the
    # bank queues resume at other entries. The marker sits 196 slots past the
    # start of block 2, which puts the cut near offset 11 of segment 4 of
    # block 1 at the FFT output with the bench's clock phases.
    # marker 1: BIST starts; samples stop soon after
    cut = Config(CUT_BASES, 12, 4, CUT_RATES, [model.SUM_LIMIT] * PARTITIONS)
    for rates in cut.rates:
        for pair in range(HYPOTHESES // 2):
            if ((CUT_BLOCK * rates[2 * pair]) >> 11) % 2 == ((CUT_BLOCK * rates[2 * pair + 1]) >> 11) % 2:
                raise ValueError("queue: a pair is not split at the cut")
    cut_at = (CUT_BLOCK + 1) * NEW_SAMPLES + 196
    cut_samples = tone_stream(cut_at + 150, BUSY_TONES, 25.0, 63)
    if any(block.reports for block in fresh_run(cut, cut_samples)):
        raise ValueError("queue: the cut dwell reports")
    bist_update = Config(list(range(7, 23)), 9, 2, MIXED_RATES, [0] * PARTITIONS, bist_start=True)

    stimulus = Stimulus(6)
    stimulus.samples(samples)
    stimulus.end()
    stimulus.samples(cut_samples, {cut_at: 1})
    stimulus.end()
    stimulus.samples(flood_samples)
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    expected.add(flood_blocks, 1, optional_after=0)
    write_case("queue", stimulus, [config, cut, bist_update, flood], expected)


def case_bist_idle():
    # The engine has no configuration, so it must ignore the first segment,
    # which plays after BIST has finished.
    ignored = tone_stream(NEW_SAMPLES * 9, BUSY_TONES, 20.0, 72)
    samples = tone_stream(NEW_SAMPLES * 9, WORKLOAD_TONES, 20.0, 71)
    config = Config(CONSECUTIVE_BASES, 12, 2, PAIRED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, samples)])
    engine = model.Engine(HYPOTHESES, PARTITIONS)
    engine.bist()
    if engine.feed(ignored):
        raise ValueError("bist_idle: an engine with no configuration took samples")
    config.apply(engine)
    blocks = engine.feed(samples)
    check_bursts(config, blocks, "bist_idle")

    stimulus = Stimulus(7)
    stimulus.samples(ignored)
    stimulus.end()
    stimulus.samples(samples)
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 1)
    write_case("bist_idle", stimulus, [config.copy(bist_start=True), config], expected)


def case_bist_traffic():
    # marker 1: BIST starts; samples stop soon after
    start = 8 * NEW_SAMPLES + 64
    first = tone_stream(start + 150, BUSY_TONES, 25.0, 81)
    second = tone_stream(NEW_SAMPLES * 9, BUSY_TONES, 25.0, 82)
    config = Config(CONSECUTIVE_BASES, 12, 1, MIXED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, first), lambda c: fresh_run(c, second)])

    engine = model.Engine(HYPOTHESES, PARTITIONS)
    config.apply(engine)
    first_blocks = engine.feed(first)
    engine.bist()
    second_blocks = engine.feed(second)
    check_bursts(config, first_blocks, "bist_traffic")
    check_bursts(config, second_blocks, "bist_traffic")

    stimulus = Stimulus(8)
    stimulus.samples(first, {start: 1})
    stimulus.end()
    stimulus.samples(second)
    stimulus.end()
    expected = Expected()
    required = (start - READOUT_SLOTS) // NEW_SAMPLES + 1
    last = (start - model.FFT_POINTS) // NEW_SAMPLES
    expected.add(first_blocks, 0, optional_after=required, last_block=last)
    expected.add(second_blocks, 1)

    # every other field of the BIST update differs, so a load from it shows
    bist_update = Config(list(range(6, 22)), 11, 3, QUEUE_RATES, [t // 3 for t in config.thresholds], bist_start=True)
    write_case("bist_traffic", stimulus, [config, bist_update], expected)


def case_bist_stuck():
    config = Config(CONSECUTIVE_BASES, 12, 2, PAIRED_RATES, [1 << 20] * PARTITIONS, bist_start=True)
    write_case("bist_stuck", Stimulus(9), [config], Expected())


def case_bist_refused():
    # Release 2.0.1. marker 1: BIST starts, and the same BIST update follows
    # while it runs; samples stop soon after
    start = 8 * NEW_SAMPLES + 64
    first = tone_stream(start + 150, BUSY_TONES, 25.0, 101)
    second = tone_stream(NEW_SAMPLES * 9, BUSY_TONES, 25.0, 102)
    config = Config(CONSECUTIVE_BASES, 12, 2, MIXED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, first), lambda c: fresh_run(c, second)])

    engine = model.Engine(HYPOTHESES, PARTITIONS)
    config.apply(engine)
    first_blocks = engine.feed(first)
    if not engine.start_bist():
        raise ValueError("bist_refused: the first BIST update was refused")
    if engine.start_bist():
        raise ValueError("bist_refused: the BIST update during BIST was taken")
    engine.end_bist()
    second_blocks = engine.feed(second)
    check_bursts(config, first_blocks, "bist_refused")
    check_bursts(config, second_blocks, "bist_refused")

    stimulus = Stimulus(10)
    stimulus.samples(first, {start: 1})
    stimulus.end()
    stimulus.samples(second)
    stimulus.end()
    expected = Expected()
    required = (start - READOUT_SLOTS) // NEW_SAMPLES + 1
    last = (start - model.FFT_POINTS) // NEW_SAMPLES
    expected.add(first_blocks, 0, optional_after=required, last_block=last)
    expected.add(second_blocks, 1)

    # every other field of the BIST update differs, so a load from it shows
    bist_update = Config(list(range(9, 25)), 10, 3, QUEUE_RATES, [t // 2 for t in config.thresholds], bist_start=True)
    write_case("bist_refused", stimulus, [config, bist_update], expected)


def case_underrun():
    # overruns at slots 300 and 1000, a gap in mid-block, then a restart;
    # marker 1: status read; 2: status read again
    first = tone_stream(9 * NEW_SAMPLES + 70, BUSY_TONES, 25.0, 91)
    second = tone_stream(NEW_SAMPLES * 33, BUSY_TONES, 25.0, 92)
    config = Config(CONSECUTIVE_BASES, 12, 4, MIXED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, first), lambda c: fresh_run(c, second)])

    engine = model.Engine(HYPOTHESES, PARTITIONS)
    config.apply(engine)
    blocks = engine.feed(first)
    engine.restart()
    blocks += engine.feed(second)
    check_bursts(config, blocks, "underrun")

    stimulus = Stimulus(10)
    stimulus.samples(first, overruns={300, 1000})
    stimulus.gap(300)
    stimulus.samples(second, {256: 1, 4100: 2})
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    write_case("underrun", stimulus, [config], expected)


# one tone on FFT bin 133 (channel 12, base 16, kept index 101)
UNDERRUN_TONE = [(500, 133.0, 0.0, 0.4)]
UNDERRUN_INDEX = 101
STILL_RATES = [[0] * HYPOTHESES] * PARTITIONS


def tone_power(config, samples):
    """Power of the first block at the tone's kept index."""
    block = fresh_run(config.copy(thresholds=[1] * PARTITIONS), samples[:model.FFT_POINTS])[0]
    return dict(block.bins)[UNDERRUN_INDEX]


def late_sample_run(config, first, second, update=None):
    """Blocks before and after a missing sample, with an update that the spine
    checks before the stream resumes."""
    engine = model.Engine(HYPOTHESES, PARTITIONS)
    config.apply(engine)
    before = engine.feed(first)
    engine.restart()
    if update and not update.apply(engine):
        raise ValueError("underrun: the update was refused")
    after = engine.feed(second)
    if not after[0].load or after[0].number != 0 or after[0].reports:
        raise ValueError("underrun: the restart's first block does not start a dwell without a readout")
    return before, after


def case_underrun_load():
    # Sample 128 b + 129 is missing, so block b leaves the overlap buffer with
    # its validity low, and the stream resumes 14 cycles later. Only sums of
    # two blocks or more reach the threshold.
    late_block = 10
    first = tone_stream(late_block * NEW_SAMPLES + 129, UNDERRUN_TONE, 20.0, 111)
    second = tone_stream(NEW_SAMPLES * 17, UNDERRUN_TONE, 20.0, 112)
    config = Config(CONSECUTIVE_BASES, 13, 4, STILL_RATES)
    config = config.copy(thresholds=[tone_power(config, first) * 3 // 2] * PARTITIONS)
    before, after = late_sample_run(config, first, second)
    if len(before) != late_block:
        raise ValueError("underrun_load: %d blocks before the gap" % len(before))
    check_bursts(config, before, "underrun_load")
    check_bursts(config, after, "underrun_load")

    stimulus = Stimulus(12)
    stimulus.samples(first)
    stimulus.gap(7)
    stimulus.samples(second)
    stimulus.end()
    expected = Expected()
    expected.add(before + after, 0)
    write_case("underrun_load", stimulus, [config], expected)


def case_underrun_update():
    # The same kind of gap after block 40, 200 slots long. The bench issues an
    # update at marker 1, which the spine checks about 130 cycles after the
    # missing sample's slot. It applies at the start of block 40, which never
    # reaches the bin bus, and the restart's block 0 must carry its bin_load.
    # Partitions 1 and 3 go quiet, and the threshold of 0.8 blocks keeps the
    # leakage bins on either side of the tone below it.
    late_block = 40
    first = tone_stream(late_block * NEW_SAMPLES + 129, UNDERRUN_TONE, 20.0, 121)
    second = tone_stream(NEW_SAMPLES * 13, UNDERRUN_TONE, 20.0, 122)
    config = Config(CONSECUTIVE_BASES, 13, 2, STILL_RATES)
    power = tone_power(config, first)
    config = config.copy(thresholds=[power * 3 // 2] * PARTITIONS)
    update = config.copy(dwell_length=3, thresholds=[power * 4 // 5, 0, power * 4 // 5, 0])
    before, after = late_sample_run(config, first, second, update)
    if len(before) != late_block:
        raise ValueError("underrun_update: %d blocks before the gap" % len(before))
    check_bursts(config, before, "underrun_update")
    check_bursts(update, after, "underrun_update")

    stimulus = Stimulus(13)
    stimulus.samples(first)
    stimulus.gap(200, {50: 1})
    stimulus.samples(second)
    stimulus.end()
    expected = Expected()
    expected.add(before + after, 0)
    write_case("underrun_update", stimulus, [config, update], expected)


# one bit a partition, nw at bit 6
SINGLE_BIT_THRESHOLDS = [64, 32, 16, 8]


def case_drops():
    # report_ready stays low for the whole stream, so hits are dropped and
    # counted; any of them may be among those that get through
    samples = tone_stream(NEW_SAMPLES * 17, BUSY_TONES, 25.0, 101)
    config = Config(CONSECUTIVE_BASES, 12, 1, MIXED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, samples)])
    blocks = fresh_run(config, samples)

    # With these low thresholds nearly every readout sum is a hit, so the drop
    # counts saturate. Only the first reported readout can get through, because
    # its hits fill every register and queue on the way. Each threshold has a
    # single bit set, and a different one in each partition, because a
    # partition whose flag misses that bit of the threshold stays quiet.
    saturating = Config(list(range(3, 19)), 12, 1, MIXED_RATES, SINGLE_BIT_THRESHOLDS)
    # About one sum in six stays below 64, so nw needs a longer stream than every sum would.
    readouts_needed = (1 << 16) * 6 // (5 * HYPOTHESES * model.KEPT_BINS) + 4
    saturating_samples = tone_stream(NEW_SAMPLES * (readouts_needed + 2), BUSY_TONES, 25.0, 102)
    saturating_blocks = fresh_run(saturating, saturating_samples)
    for partition in range(PARTITIONS):
        hits = sum(1 for block in saturating_blocks for report in block.reports if report[0] == partition)
        if hits < (1 << 16) + HYPOTHESES * model.KEPT_BINS:
            raise ValueError("drops: partition %d has too few hits to saturate its drop count" % partition)
    first_reported = next(number for number, block in enumerate(saturating_blocks) if block.reports)

    stimulus = Stimulus(11)
    stimulus.samples(samples)
    stimulus.end()
    stimulus.samples(saturating_samples)
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0, optional_after=0)
    expected.add(saturating_blocks, 1, optional_after=0, last_block=first_reported)
    write_case("drops", stimulus, [config, saturating], expected)


# threshold 0 keeps a partition quiet (release 1.1); u_accum_ne is the one that changes
QUIET_PARTITION = 1
SWITCH_DWELL = 8
SWITCH_READOUT = 24
# Blocks 0 to 64: after any of the candidate updates four readouts fit
SWITCH_BLOCKS = SWITCH_READOUT + 5 * SWITCH_DWELL + 2


def switch_case(name, first, second, samples, seed, readout=SWITCH_READOUT, prelude=None, held=None):
    """Update from first to second at marker 1, in the middle of the block
    after a readout. Every block is the same, and the blocks that may take
    the update are none of them a readout, so the reports are the same
    whichever of them starts the new dwell. A prelude configuration runs the
    first block alone: the bench's first update meets that block's bin_load,
    and the spine applies first from the second block on."""
    offset = 1 if prelude else 0
    readout += offset
    marker = (readout + 3) * NEW_SAMPLES + 64

    def run(switch):
        engine = model.Engine(HYPOTHESES, PARTITIONS)
        blocks = []
        if prelude:
            prelude.apply(engine)
            blocks = engine.feed(samples[:model.FFT_POINTS])
            first.apply(engine)
            blocks += engine.feed(samples[model.FFT_POINTS:switch * NEW_SAMPLES + NEW_SAMPLES])
        else:
            first.apply(engine)
            blocks = engine.feed(samples[:switch * NEW_SAMPLES + NEW_SAMPLES])
        second.apply(engine)
        return blocks + engine.feed(samples[switch * NEW_SAMPLES + NEW_SAMPLES:])

    candidates = range(readout + 2, readout + SWITCH_DWELL)
    expected = None
    for switch in candidates:
        blocks = run(switch)
        if prelude:
            check_bursts(prelude, blocks[:offset], name)
        check_bursts(first, blocks[offset:switch], name)
        check_bursts(second, blocks[switch:], name)
        entries = Expected()
        entries.add(blocks, 0)
        if expected is None:
            expected = entries
            reference = blocks
        elif entries.entries != expected.entries:
            raise ValueError("%s: the reports depend on the block that takes the update" % name)

    # reports of every partition before and after the update, but the quiet one
    before = collections.Counter(report[0] for block in reference[:readout + 1] for report in block.reports)
    after = collections.Counter(report[0] for block in reference[readout + SWITCH_DWELL:] for report in block.reports)
    for partition in range(PARTITIONS):
        if (before[partition] > 0) != (first.thresholds[partition] > 0):
            raise ValueError("%s: partition %d reports wrongly before the update" % (name, partition))
        if (after[partition] > 0) != (second.thresholds[partition] > 0):
            raise ValueError("%s: partition %d reports wrongly after the update" % (name, partition))

    stimulus = Stimulus(seed)
    stimulus.samples(samples, {marker: 1})
    stimulus.end()
    if held:
        held_segment(name, first, second, held, stimulus, expected)
    write_case(name, stimulus, ([prelude] if prelude else []) + [first, second], expected)


def held_segment(name, first, second, samples, stimulus, expected):
    """A second segment with report_ready held low: the bench updates to
    first while the engine is idle and to second at marker 2, after
    HELD_READOUT, and raises report_ready once the stream has ended. Every
    report is optional, and the bench counts each partition's drops as its
    hits less its reports. The quiet partition's hits before the update
    outnumber what its report path holds, so its hit registers are full at
    its first quiet readout, where no drop may count."""
    marker = (HELD_READOUT + 3) * NEW_SAMPLES + 64

    def run(switch):
        engine = model.Engine(HYPOTHESES, PARTITIONS)
        first.apply(engine)
        blocks = engine.feed(samples[:switch * NEW_SAMPLES + NEW_SAMPLES])
        second.apply(engine)
        return blocks + engine.feed(samples[switch * NEW_SAMPLES + NEW_SAMPLES:])

    reference = None
    for switch in range(HELD_READOUT + 2, HELD_READOUT + SWITCH_DWELL):
        blocks = run(switch)
        reports = sorted(report for block in blocks if block.number == 0 for report in block.reports)
        quiet_readouts = [number for number, block in enumerate(blocks)
                          if number >= switch + SWITCH_DWELL and block.number == 0]
        if not quiet_readouts:
            raise ValueError("%s: the held segment ends before the first quiet readout" % name)
        if reference is None:
            reference = (blocks, reports)
        elif reports != reference[1]:
            raise ValueError("%s: the held segment's reports depend on the block that takes the update" % name)
    blocks = reference[0]
    quiet_hits = sum(1 for report in reference[1] if report[0] == QUIET_PARTITION)
    if quiet_hits < HELD_QUIET_HITS:
        raise ValueError("%s: %d hits of the quiet partition in the held segment, fewer than %d"
                         % (name, quiet_hits, HELD_QUIET_HITS))
    stimulus.samples(samples, {marker: 2})
    stimulus.end()
    expected.add(blocks, 1, optional_after=0)


def switch_configs(samples):
    config = Config(CONSECUTIVE_BASES, 12, SWITCH_DWELL, PAIRED_RATES)
    config = tune_thresholds(config, [lambda c: fresh_run(c, samples[:NEW_SAMPLES * 3 * SWITCH_DWELL])])
    quiet = list(config.thresholds)
    quiet[QUIET_PARTITION] = 0
    return config, config.copy(thresholds=quiet)


SWITCH_TONES = [(700, 100, 0, 0.0), (600, 120, 0, 1.0), (500, 64, 0, 2.0), (550, 200, 0, 0.5), (400, 140, 0, 1.5)]


# The held segment: five readouts before the update, and the quiet partition's
# hits then at least twice what its report queue, the spine's FIFO and the
# merge loop hold (16 + 8 + 5)
HELD_READOUT = 40
HELD_QUIET_HITS = 2 * (16 + 8 + 5)


def case_threshold_zero():
    # marker 1: update to threshold 0 in u_accum_ne. Segment 1, with
    # report_ready held low: the same change at marker 2, with u_accum_ne's
    # hit registers full at its first quiet readout.
    samples = periodic_stream(NEW_SAMPLES * SWITCH_BLOCKS, SWITCH_TONES, 20.0, 111)
    active, quiet = switch_configs(samples)
    held = periodic_stream(NEW_SAMPLES * (HELD_READOUT + 2 * SWITCH_DWELL + 3), SWITCH_TONES, 20.0, 111)
    switch_case("threshold_zero", active, quiet, samples, 12, held=held)


# The bench shifts the third vector in after the first update and before
# marker 1, which takes about 29 blocks.
MEET_READOUT = 40


def case_threshold_restore():
    # The first update, to threshold 0 in u_accum_ne, meets the first block's
    # bin_load there (the bench times it). marker 1: update from threshold 0
    # to a value in u_accum_ne.
    samples = periodic_stream(NEW_SAMPLES * (MEET_READOUT + 1 + 5 * SWITCH_DWELL + 2), SWITCH_TONES, 20.0, 121)
    active, quiet = switch_configs(samples)
    switch_case("threshold_restore", quiet, active, samples, 13, MEET_READOUT, prelude=active)


def case_saturated():
    # A steady full-scale tone saturates the sums of every hypothesis at rate
    # 0 over a dwell of 260 blocks. Threshold 2^32 - 1 reports them, and
    # threshold 0 in u_accum_ne keeps them quiet.
    dwell = 260
    samples = periodic_stream(NEW_SAMPLES * (dwell + 3), [(700, 128, 0, 0.0)], 20.0, 131)
    thresholds = [model.SUM_LIMIT] * PARTITIONS
    thresholds[QUIET_PARTITION] = 0
    config = Config(CONSECUTIVE_BASES, 8, dwell, PAIRED_RATES, thresholds)
    blocks = fresh_run(config, samples)
    check_bursts(config, blocks, "saturated")
    open_blocks = fresh_run(config.copy(thresholds=[model.SUM_LIMIT] * PARTITIONS), samples)
    for partition in range(PARTITIONS):
        saturated = [report for block in open_blocks for report in block.reports if report[0] == partition]
        if not saturated:
            raise ValueError("saturated: partition %d has no saturated sum" % partition)
    if any(report[0] == QUIET_PARTITION for block in blocks for report in block.reports):
        raise ValueError("saturated: the quiet partition reports")

    stimulus = Stimulus(14)
    stimulus.samples(samples)
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    write_case("saturated", stimulus, [config], expected)


def case_threshold_one():
    # One weak steady tone in faint noise, dwell length 1, so that each sum
    # is one block's power. At the largest power shift that leaves any power
    # the tone's bin has power 1, which threshold 1 reports while the zero
    # sums stay quiet. Threshold 0 in u_accum_ne keeps it quiet.
    samples = periodic_stream(NEW_SAMPLES * 12, [(60, 100, 0, 0.0)], 0.5, 141)
    thresholds = [1] * PARTITIONS
    thresholds[QUIET_PARTITION] = 0
    for shift in range(31, -1, -1):
        config = Config(CONSECUTIVE_BASES, shift, 1, PAIRED_RATES, thresholds)
        blocks = fresh_run(config, samples)
        if any(block.reports for block in blocks):
            break
    check_bursts(config, blocks, "threshold_one")
    if 1 not in [report[3] for block in blocks for report in block.reports]:
        raise ValueError("threshold_one: no sum of exactly 1 is reported")
    for partition in range(PARTITIONS):
        reported = any(report[0] == partition for block in blocks for report in block.reports)
        if reported != (partition != QUIET_PARTITION):
            raise ValueError("threshold_one: partition %d reports wrongly" % partition)

    stimulus = Stimulus(15)
    stimulus.samples(samples)
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    write_case("threshold_one", stimulus, [config], expected)


# A DC tone puts FFT bin 0 at bus position 0 of every block, where the
# first block under a new configuration starts. Updates come every
# SHIFT_SPACING blocks, since shifting a vector in takes about 29.
SHIFT_BASES = list(range(16))
SHIFT_POWERS = (12, 16)
SHIFT_UPDATES = 6
SHIFT_SPACING = 32
# The marker sits 190 slots into block b, in the middle of block b - 1 at the
# FFT output with block b in flight, so block b takes the update.
SHIFT_MARKER_SLOT = 190


def case_shift_switch():
    # Segment 0: updates between power_shift 12 and 16 at markers 1 to 6.
    # Segment 1 follows an update that applies at once, with no block in
    # flight after the underrun. Segment 2 updates at marker 7, with block 0
    # of the restart in flight. Dwell length 1 and rates 0 make every sum one
    # block's power, and only u_accum_nw reports, at 0.6 times its bin-0 sum.
    samples = periodic_stream(NEW_SAMPLES * (SHIFT_SPACING * (SHIFT_UPDATES + 1) + 1), [(900, 0, 0, 0.0)], 20.0, 151)
    restarted = periodic_stream(NEW_SAMPLES * 8, [(800, 0, 0, 0.0)], 20.0, 152)
    rates = [[0] * HYPOTHESES for _ in range(PARTITIONS)]
    configs = []
    bin_zero = {}
    for shift in SHIFT_POWERS:
        open_config = Config(SHIFT_BASES, shift, 1, rates, [1] * PARTITIONS)
        bin_zero[shift] = fresh_run(open_config, samples[:model.FFT_POINTS])[0].powers[0]
        configs.append(open_config.copy(thresholds=[int(0.6 * bin_zero[shift])] + [0] * (PARTITIONS - 1)))
    first, second = configs

    # The old shift at bin 0 of a switch block would show: a hit at the wrong
    # sum after 12 to 16, and a missing hit after 16 to 12.
    if bin_zero[12] < second.thresholds[0] or bin_zero[16] >= first.thresholds[0]:
        raise ValueError("shift_switch: the old shift at bin 0 would not show")
    if bin_zero[12] >= (1 << 24) - 1:
        raise ValueError("shift_switch: the bin-0 power saturates")

    switches = [SHIFT_SPACING * update for update in range(1, SHIFT_UPDATES + 1)]

    def run(switches):
        engine = model.Engine(HYPOTHESES, PARTITIONS)
        first.apply(engine)
        blocks = []
        fed = 0
        for update, switch in enumerate(switches):
            end = switch * NEW_SAMPLES + NEW_SAMPLES
            blocks += engine.feed(samples[fed:end])
            fed = end
            configs[(update + 1) % 2].apply(engine)
        return engine, blocks + engine.feed(samples[fed:])

    engine, blocks = run(switches)
    for update, switch in enumerate(switches):
        if blocks[switch].powers[0] != bin_zero[configs[(update + 1) % 2].power_shift]:
            raise ValueError("shift_switch: block %d does not take update %d" % (switch, update + 1))
        for late in (switch - 1, switch + 1):
            moved = list(switches)
            moved[update] = late
            if readouts(run(moved)[1]) == readouts(blocks):
                raise ValueError("shift_switch: update %d taken at block %d would not show" % (update + 1, late))
    check_bursts(first, blocks, "shift_switch")

    # After the underrun, an update with no block in flight, then one with
    # block 0 in flight. A weaker tone gives these segments sums of their own,
    # so the scoreboard cannot match their reports to those of segment 0.
    # Each block reports the sums of the block before it.
    after_switches = configs[(SHIFT_UPDATES + 1) % 2]
    engine.restart()
    after_switches.apply(engine)
    idle_blocks = engine.feed(restarted)
    engine.restart()
    configs[SHIFT_UPDATES % 2].apply(engine)
    restart_blocks = engine.feed(restarted)
    for blocks_after in (idle_blocks, restart_blocks):
        for block in blocks_after[1:]:
            if sorted(report[3] for report in block.reports) != [block.powers[0]] * HYPOTHESES:
                raise ValueError("shift_switch: a block after the restart lacks its bin-0 hits")
            if block.powers[0] in bin_zero.values():
                raise ValueError("shift_switch: a restart segment repeats a sum of segment 0")
    old_shift = model.power(*restart_blocks[0].spectrum[0], after_switches.power_shift)
    if old_shift >= configs[SHIFT_UPDATES % 2].thresholds[0]:
        raise ValueError("shift_switch: the old shift at block 0 of the restart would not show")

    stimulus = Stimulus(16)
    stimulus.samples(samples, {switch * NEW_SAMPLES + SHIFT_MARKER_SLOT: update + 1
                               for update, switch in enumerate(switches)})
    stimulus.end()
    stimulus.samples(restarted)
    stimulus.end()
    stimulus.samples(restarted, {SHIFT_MARKER_SLOT: SHIFT_UPDATES + 1})
    stimulus.end()
    expected = Expected()
    expected.add(blocks, 0)
    expected.add(idle_blocks, 1)
    expected.add(restart_blocks, 2)
    write_case("shift_switch", stimulus, configs, expected)


def main():
    case_workload()
    case_clk_reset()
    case_ring_reset()
    case_update()
    case_ready()
    case_queue()
    case_bist_idle()
    case_bist_traffic()
    case_bist_stuck()
    case_bist_refused()
    case_underrun()
    case_underrun_load()
    case_underrun_update()
    case_drops()
    case_threshold_zero()
    case_threshold_restore()
    case_saturated()
    case_threshold_one()
    case_shift_switch()


if __name__ == "__main__":
    main()
