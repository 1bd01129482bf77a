# Bhilai-ACQ reference model

import math

SAMPLE_WIDTH = 12
FFT_POINTS = 256
FFT_STAGES = 8
FFT_OUT_WIDTH = 20
POWER_WIDTH = 24
WINDOW_BITS = 16
ROTATOR_BITS = 14


# two's complement helpers
def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) % (1 << width)) - half


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def check_points(points, width=SAMPLE_WIDTH):
    if len(points) != FFT_POINTS:
        raise ValueError("a block holds %d points, got %d" % (FFT_POINTS, len(points)))
    for i, q in points:
        if wrap(i, width) != i or wrap(q, width) != q:
            raise ValueError("point (%d, %d) is not %d-bit signed" % (i, q, width))


# window
def window_coefficients():
    half = []
    for i in range(FFT_POINTS // 2):
        value = 65536 * 0.5 * (1 - math.cos(2 * math.pi * (i + 0.5) / FFT_POINTS))
        half.append(min(65535, math.floor(value + 0.5)))
    return half + half[::-1]


def window(points):
    check_points(points)
    coefficients = window_coefficients()
    result = []
    for (i, q), c in zip(points, coefficients):
        result.append(((i * c + 32768) >> 16, (q * c + 32768) >> 16))
    return result


# rotators
def rotator_exponent(stage, t):
    bits = [(t >> n) & 1 for n in range(8)]
    if stage == 1:
        return 4, bits[6] * bits[7]
    if stage == 2:
        return 8, bits[5] * (bits[7] + 2 * bits[6])
    if stage == 3:
        return 16, bits[4] * (bits[7] + 2 * bits[6] + 4 * bits[5])
    if stage == 4:
        return 256, (t % 16) * (bits[7] + 2 * bits[6] + 4 * bits[5] + 8 * bits[4])
    if stage == 5:
        return 4, bits[2] * bits[3]
    if stage == 6:
        return 8, bits[1] * (bits[3] + 2 * bits[2])
    if stage == 7:
        return 16, bits[0] * (bits[3] + 2 * bits[2] + 4 * bits[1])
    raise ValueError("no rotator after stage %d" % stage)


def rotator_coefficients(exponent, modulus):
    theta = 2 * math.pi * exponent / modulus
    cosine = math.floor(16384 * math.cos(theta) + 0.5)
    sine = math.floor(16384 * math.sin(theta) + 0.5)
    return cosine, sine


def rotate(point, exponent, modulus):
    x, y = point
    if modulus == 4:
        # multiply by -j exactly, no coefficient
        return (y, -x) if exponent else (x, y)
    cosine, sine = rotator_coefficients(exponent, modulus)
    return ((x * cosine + y * sine + 8192) >> 14, (y * cosine - x * sine + 8192) >> 14)


# radix-2^4 decimation-in-frequency FFT
def fft256_stages(points):
    check_points(points)
    data = list(points)
    stages = []
    for stage in range(1, FFT_STAGES + 1):
        span = 1 << (FFT_STAGES - stage)
        width = 13 + stage
        result = [None] * FFT_POINTS

        # butterflies on stream positions t and t + span
        for group in range(0, FFT_POINTS, 2 * span):
            for t in range(group, group + span):
                (ai, aq), (bi, bq) = data[t], data[t + span]
                result[t] = (wrap(ai + bi, width), wrap(aq + bq, width))
                result[t + span] = (wrap(ai - bi, width), wrap(aq - bq, width))

        # rotate, or saturate the last stage to 20 bits
        if stage < FFT_STAGES:
            for t in range(FFT_POINTS):
                modulus, exponent = rotator_exponent(stage, t)
                i, q = rotate(result[t], exponent, modulus)
                result[t] = (wrap(i, width), wrap(q, width))
        else:
            result = [(saturate(i, FFT_OUT_WIDTH), saturate(q, FFT_OUT_WIDTH)) for i, q in result]

        stages.append(result)
        data = result
    return stages


def fft256_stream(points):
    return fft256_stages(points)[-1]


def fft_output_order():
    return [bitrev(t, FFT_STAGES) for t in range(FFT_POINTS)]


def fft256(points):
    stream = fft256_stream(points)
    spectrum = [None] * FFT_POINTS
    for t, fft_bin in enumerate(fft_output_order()):
        spectrum[fft_bin] = stream[t]
    return spectrum


# power
def power(i, q, shift):
    return min((i * i + q * q) >> shift, (1 << POWER_WIDTH) - 1)


# sample and report words
def sample_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def sample_point(word):
    return wrap((word >> 12) & 0xFFF, 12), wrap(word & 0xFFF, 12)


def partition_report_word(hypothesis, index, total):
    return (hypothesis << 39) | (index << 32) | total


def report_word(partition, hypothesis, index, total):
    return (partition << 42) | partition_report_word(hypothesis, index, total)


# channel selection
CHANNELS = 16
CHANNEL_BINS = 8
KEPT_BINS = CHANNELS * CHANNEL_BINS


def check_bases(bases):
    if len(bases) != CHANNELS or any(not 0 <= base < 32 for base in bases):
        raise ValueError("expected %d bases in 0..31, got %r" % (CHANNELS, bases))
    return len(set(bases)) == CHANNELS


def bin_position(fft_bin):
    return 32 * bitrev(fft_bin % CHANNEL_BINS, 3) + bitrev(fft_bin // CHANNEL_BINS, 5)


def kept_bin_order(bases):
    kept = []
    for channel, base in enumerate(bases):
        for j in range(CHANNEL_BINS):
            fft_bin = CHANNEL_BINS * base + j
            kept.append((bin_position(fft_bin), CHANNEL_BINS * channel + j, fft_bin))
    return sorted(kept)


def select_channels(powers, bases):
    return [(index, powers[fft_bin]) for _, index, fft_bin in kept_bin_order(bases)]


# ring configuration vector
SPINE_RING_BITS = 108
RATE_WIDTH = 12
SUM_WIDTH = 32
SUM_LIMIT = (1 << SUM_WIDTH) - 1
BLOCK_LIMIT = 1024


def partition_ring_bits(hypotheses):
    return 12 * hypotheses + 57


def spine_config_bits(bases, power_shift, dwell_length, bist_start=False):
    value = 0
    for channel, base in enumerate(bases):
        value |= base << (5 * channel)
    value |= power_shift << 80
    value |= (dwell_length - 1) << 85
    value |= int(bist_start) << 95
    return value


def partition_config_bits(rates, threshold):
    value = 0
    for hypothesis, rate in enumerate(rates):
        value |= (rate & 0xFFF) << (RATE_WIDTH * hypothesis)
    return value | (threshold << (RATE_WIDTH * len(rates)))


def ring_vector(bases, power_shift, dwell_length, rates, thresholds, bist_start=False):
    # spine lowest, u_accum_se highest, shifted in from the top bit
    vector = spine_config_bits(bases, power_shift, dwell_length, bist_start)
    offset = SPINE_RING_BITS
    for partition_rates, threshold in zip(rates, thresholds):
        vector |= partition_config_bits(partition_rates, threshold) << offset
        offset += partition_ring_bits(len(partition_rates))
    return vector


# accumulation partition
# The model works per block. Its sums and reports are those of a partition
# whose hit registers and report queue never overflow, so drop_count stays 0.
# A sum is None while its macro word is unknown (after reset or BIST).
# Threshold 0 keeps the partition quiet, even for a saturated sum.
class Partition:
    def __init__(self, hypotheses=8):
        self.hypotheses = hypotheses
        self.reset()

    def reset(self):
        self.pending_rates = [0] * self.hypotheses
        self.pending_threshold = 0
        self.rates = [0] * self.hypotheses
        self.threshold = 0
        self.sums = [[None] * KEPT_BINS for _ in range(self.hypotheses)]
        self.reporting = False

    # config_accept
    def accept(self, rates, threshold):
        if len(rates) != self.hypotheses or any(wrap(rate, RATE_WIDTH) != rate for rate in rates):
            raise ValueError("expected %d signed 12-bit rates, got %r" % (self.hypotheses, rates))
        if not 0 <= threshold <= SUM_LIMIT:
            raise ValueError("threshold %r is not 32-bit unsigned" % threshold)
        self.pending_rates = list(rates)
        self.pending_threshold = threshold

    # BIST overwrites every bank and suppresses the next readout
    def bist(self):
        self.sums = [[None] * KEPT_BINS for _ in range(self.hypotheses)]
        self.reporting = False

    def shift(self, hypothesis, block):
        return (block * self.rates[hypothesis]) >> 11

    def slide(self, hypothesis, index, block):
        return (index - self.shift(hypothesis, block)) % KEPT_BINS

    def process_block(self, block, bins, load=False):
        if not 0 <= block < BLOCK_LIMIT:
            raise ValueError("block number %r out of range" % block)

        # bin_load
        if load:
            self.rates = list(self.pending_rates)
            self.threshold = self.pending_threshold
            self.reporting = False

        # update every hypothesis of every bin in bus order
        reports = []
        for index, value in bins:
            if not 0 <= index < KEPT_BINS or not 0 <= value < (1 << POWER_WIDTH):
                raise ValueError("bad bin (%r, %r)" % (index, value))
            for hypothesis in range(self.hypotheses):
                target = self.slide(hypothesis, index, block)
                old = self.sums[hypothesis][target]
                if block == 0:
                    if self.reporting:
                        if old is None:
                            raise ValueError("readout of an unwritten sum (h %d, bin %d)" % (hypothesis, target))
                        if self.threshold and old >= self.threshold:
                            reports.append((hypothesis, target, old))
                    self.sums[hypothesis][target] = value
                elif old is not None:
                    self.sums[hypothesis][target] = min(old + value, SUM_LIMIT)

        # arm reporting once a dwell has been seen from its start
        if block == 0:
            self.reporting = True
        return reports


# spine and four partitions
# The model works per block, so the caller decides which block an event
# precedes. An accepted update applies to the next block returned by feed(),
# which carries bin_load and is block 0 of a new dwell. A restart (first
# update after reset, underrun, end of BIST) also empties the overlap buffer.
# While memory BIST runs the engine ignores samples, and an update with
# bist_start set is refused (release 2.0.1).
class Block:
    def __init__(self, number, load, spectrum, powers, bins, reports):
        self.number = number
        self.load = load
        self.spectrum = spectrum
        self.powers = powers
        self.bins = bins
        self.reports = reports


class Engine:
    def __init__(self, hypotheses=8, partitions=4):
        self.partitions = [Partition(hypotheses) for _ in range(partitions)]
        self.reset()

    # rst_n
    def reset(self):
        self.running = False
        self.pending = None
        self.bases = None
        self.power_shift = 0
        self.dwell_length = 1
        self.block_number = 0
        self.load = False
        self.samples = []
        self.bist_running = False
        for partition in self.partitions:
            partition.reset()

    # ring_update, False when refused
    def configure(self, bases, power_shift, dwell_length, rates, thresholds):
        if not check_bases(bases):
            return False
        if not 0 <= power_shift < 32 or not 1 <= dwell_length <= BLOCK_LIMIT:
            raise ValueError("bad power_shift %r or dwell_length %r" % (power_shift, dwell_length))
        if len(rates) != len(self.partitions) or len(thresholds) != len(self.partitions):
            raise ValueError("one rate list and one threshold per partition")

        # config_accept into the pending registers
        self.pending = (list(bases), power_shift, dwell_length)
        for partition, partition_rates, threshold in zip(self.partitions, rates, thresholds):
            partition.accept(partition_rates, threshold)
        self.load = True

        # start the engine on its first update
        if not self.running:
            self.running = True
            self.samples = []
        return True

    # underrun restart
    def restart(self):
        if self.running:
            self.samples = []
            self.load = True

    # update with bist_start set, False when refused because BIST runs
    def start_bist(self):
        if self.bist_running:
            return False
        self.bist_running = True
        for partition in self.partitions:
            partition.bist()
        return True

    # end of memory BIST
    def end_bist(self):
        if not self.bist_running:
            raise ValueError("end_bist with no BIST running")
        self.bist_running = False
        self.restart()

    # one whole BIST run
    def bist(self):
        if not self.start_bist():
            return False
        self.end_bist()
        return True

    def feed(self, samples):
        if not self.running or self.bist_running:
            return []
        self.samples.extend(samples)
        blocks = []
        while len(self.samples) >= FFT_POINTS:
            blocks.append(self.process(self.samples[:FFT_POINTS]))
            del self.samples[:FFT_POINTS // 2]
        return blocks

    def process(self, samples):
        # apply the pending configuration at a block start
        load = self.load
        if load:
            self.bases, self.power_shift, self.dwell_length = self.pending
            self.block_number = 0
            self.load = False
        number = self.block_number
        self.block_number = (number + 1) % self.dwell_length

        # window, transform, power, channel select
        spectrum = fft256(window(samples))
        powers = [power(i, q, self.power_shift) for i, q in spectrum]
        bins = select_channels(powers, self.bases)

        # accumulate in every partition
        reports = []
        for place, partition in enumerate(self.partitions):
            for hypothesis, index, total in partition.process_block(number, bins, load):
                reports.append((place, hypothesis, index, total))
        return Block(number, load, spectrum, powers, bins, reports)
