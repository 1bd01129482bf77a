# Bhilai-ACQ reference model checks

import cmath
import decimal
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as model

ROOT2 = math.sqrt(2)
PI_DIGITS = "3.14159265358979323846264338327950288419716939937510"
TWIDDLES = [cmath.exp(-2j * math.pi * m / 256) for m in range(256)]


# helpers
def dft(points):
    values = [complex(i, q) for i, q in points]
    return [sum(x * TWIDDLES[(n * k) % 256] for n, x in enumerate(values)) for k in range(256)]


def random_points(seed, amplitude=2047):
    generator = random.Random(seed)
    return [(generator.randint(-amplitude - 1, amplitude), generator.randint(-amplitude - 1, amplitude))
            for _ in range(256)]


def tone_points(fft_bin, amplitude, phase=0.0):
    points = []
    for n in range(256):
        angle = 2 * math.pi * fft_bin * n / 256 + phase
        points.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return points


def sign_matched_points(fft_bin, phase):
    # put every point on the corner of the square that the bin's twiddle lines up with
    points = []
    for n in range(256):
        angle = 2 * math.pi * fft_bin * n / 256 + phase
        points.append((2047 if math.cos(angle) >= 0 else -2048, 2047 if math.sin(angle) >= 0 else -2048))
    return points


def coefficient_error():
    worst = 0.0
    for modulus in (8, 16, 256):
        for exponent in range(modulus):
            cosine, sine = model.rotator_coefficients(exponent, modulus)
            exact = 16384 * cmath.exp(-2j * math.pi * exponent / modulus)
            worst = max(worst, abs(complex(cosine, -sine) - exact) / 16384)
    return worst


def error_bound(points):
    # A rounding rotator after stage s adds at most 0.5 per component and
    # |z| * delta from its coefficients, where |z| <= 2^s * A. That error
    # reaches an output through the 2^(8-s) points of its group and through
    # every later rotator, each with gain at most 1 + delta. The 1% covers
    # the second-order terms.
    amplitude = max(abs(complex(i, q)) for i, q in points)
    delta = coefficient_error()
    gain = 1 + delta
    rounding_stages = [2, 3, 4, 6, 7]
    total = 0.0
    for place, stage in enumerate(rounding_stages):
        later = len(rounding_stages) - place - 1
        per_point = 0.5 * ROOT2 + (2 ** stage) * amplitude * gain ** place * delta
        total += (2 ** (8 - stage)) * gain ** later * per_point
    return 1.01 * total


def fft_error(points):
    spectrum = model.fft256(points)
    exact = dft(points)
    return max(abs(complex(*spectrum[k]) - exact[k]) for k in range(256))


def sample_inputs():
    return {
        "random windowed": model.window(random_points(1)),
        "random unwindowed": random_points(2),
        "tone bin 37": model.window(tone_points(37, 2047, 0.3)),
        "tone bin 200": model.window(tone_points(200.5, 1400, 1.1)),
        "full-scale DC": model.window([(2047, -2048)] * 256),
        "impulse": [(1000, -700)] + [(0, 0)] * 255,
        "small random": random_points(3, amplitude=3),
    }


# window
def test_window_symmetry():
    coefficients = model.window_coefficients()
    assert len(coefficients) == 256
    assert all(coefficients[i] == coefficients[255 - i] for i in range(256))
    assert all(coefficients[i] < coefficients[i + 1] for i in range(127))
    assert all(0 <= c <= 65535 for c in coefficients)
    assert (coefficients[0], coefficients[1], coefficients[64], coefficients[127]) == (2, 22, 33170, 65534)


def exact_cos(angle):
    # Taylor series in 50-digit decimal, independent of the platform's libm
    with decimal.localcontext() as context:
        context.prec = 50
        term = total = decimal.Decimal(1)
        square = angle * angle
        n = 0
        while abs(term) > decimal.Decimal(10) ** -45:
            n += 2
            term = -term * square / (n * (n - 1))
            total += term
        return total


def exact_round(value):
    return int((value + decimal.Decimal("0.5")).to_integral_value(rounding=decimal.ROUND_FLOOR))


def test_coefficients_exact():
    pi = decimal.Decimal(PI_DIGITS)
    expected = []
    for i in range(128):
        value = 65536 * (1 - exact_cos(2 * pi * (2 * i + 1) / 512)) / 2
        expected.append(min(65535, exact_round(value)))
    assert model.window_coefficients() == expected + expected[::-1]
    for modulus in (8, 16, 256):
        for exponent in range(modulus):
            angle = 2 * pi * exponent / modulus
            cosine = exact_round(16384 * exact_cos(angle))
            sine = exact_round(16384 * exact_cos(angle - pi / 2))
            assert model.rotator_coefficients(exponent, modulus) == (cosine, sine), (exponent, modulus)


def test_window_hand_cases():
    points = [(0, 0)] * 256
    points[0] = (2047, -2048)
    points[64] = (1000, -1000)
    points[127] = (2047, -2048)
    points[200] = (-1000, 1000)
    result = model.window(points)
    assert result[0] == (0, 0)
    assert result[64] == (506, -506)
    assert result[127] == (2047, -2048)
    assert result[200] == (-396, 396)


# rotators and FFT
def test_rotator_hand_cases():
    assert model.rotator_coefficients(1, 8) == (11585, 11585)
    assert model.rotator_coefficients(1, 256) == (16379, 402)
    assert model.rotate((1000, 0), 1, 8) == (707, -707)
    assert model.rotate((-1000, 0), 1, 8) == (-707, 707)
    assert model.rotate((1000, 1000), 1, 256) == (1024, 975)
    assert model.rotate((1000, 250), 1, 4) == (250, -1000)
    assert model.rotate((1000, 250), 0, 16) == (1000, 250)


def test_fft_against_dft():
    for name, points in sample_inputs().items():
        error = fft_error(points)
        bound = error_bound(points)
        print("    %-18s max error %7.3f, bound %7.3f" % (name, error, bound))
        assert error <= bound, name


def test_fft_output_order():
    order = model.fft_output_order()
    assert sorted(order) == list(range(256))
    assert order[:4] == [0, 128, 64, 192] and order[255] == 255
    for fft_bin in range(256):
        a, j = fft_bin // 8, fft_bin % 8
        position = 32 * model.bitrev(j, 3) + model.bitrev(a, 5)
        assert model.bin_position(fft_bin) == position
        assert order[position] == fft_bin
    points = model.window(random_points(4))
    stream = model.fft256_stream(points)
    spectrum = model.fft256(points)
    assert all(stream[t] == spectrum[order[t]] for t in range(256))


def test_parseval():
    for name, points in sample_inputs().items():
        spectrum = model.fft256(points)
        energy_in = sum(i * i + q * q for i, q in points)
        energy_out = sum(i * i + q * q for i, q in spectrum)
        slack = 16 * error_bound(points)
        assert abs(math.sqrt(energy_out) - 16 * math.sqrt(energy_in)) <= slack, name


def test_window_tone_leakage():
    # a Hann-windowed tone on bin m puts half its amplitude on m and a quarter on m - 1 and m + 1
    amplitude = 2000
    for fft_bin in (0, 5, 130, 255):
        spectrum = model.fft256(model.window(tone_points(fft_bin, amplitude)))
        magnitude = [abs(complex(i, q)) for i, q in spectrum]
        scale = 256 * amplitude
        assert abs(magnitude[fft_bin] - scale / 2) < 0.002 * scale
        assert abs(magnitude[(fft_bin - 1) % 256] - scale / 4) < 0.002 * scale
        assert abs(magnitude[(fft_bin + 1) % 256] - scale / 4) < 0.002 * scale
        others = [magnitude[k] for k in range(256) if (k - fft_bin) % 256 not in (0, 1, 255)]
        assert max(others) < 0.002 * scale


def test_fft_headroom():
    # widths of stages 1 to 7 must never wrap, even without the window
    cases = [sign_matched_points(fft_bin, phase) for fft_bin in (0, 1, 17, 64, 128, 201) for phase in (0.0, 0.4, 0.8)]
    cases += [[(-2048, -2048)] * 256, [(2047, -2048), (-2048, 2047)] * 128]
    wrap = model.wrap
    try:
        model.wrap = lambda value, width: value
        wide = [model.fft256_stages(points) for points in cases]
    finally:
        model.wrap = wrap
    for points, stages in zip(cases, wide):
        assert model.fft256_stages(points) == stages
        for stage, data in enumerate(stages[:-1], start=1):
            peak = max(max(abs(i), abs(q)) for i, q in data)
            assert peak < 2 ** (12 + stage)


def test_stage8_saturation():
    limit = 2 ** 19
    saturated = 0
    for phase in (0.0, 0.4, 0.8):
        points = sign_matched_points(17, phase)
        spectrum = model.fft256(points)
        exact = dft(points)
        bound = error_bound(points)
        for k in range(256):
            for value, ideal in zip(spectrum[k], (exact[k].real, exact[k].imag)):
                assert -limit <= value < limit
                if ideal >= limit + bound:
                    assert value == limit - 1
                    saturated += 1
                elif ideal <= -limit - bound:
                    assert value == -limit
                    saturated += 1
                else:
                    assert abs(value - ideal) <= bound
    assert saturated > 0

    # windowed data stays below the sum of the window times the largest point
    headroom = sum(model.window_coefficients()) / 65536 * 2048 * ROOT2
    assert headroom < 0.75 * limit
    for points in (model.window(sign_matched_points(17, 0.4)), model.window([(2047, 2047)] * 256)):
        bound = headroom + error_bound(points)
        assert all(abs(complex(i, q)) < bound for i, q in model.fft256(points))


# power
def test_power_hand_cases():
    assert model.power(3, 4, 0) == 25
    assert model.power(-3, -4, 1) == 12
    assert model.power(1, 0, 1) == 0
    assert model.power(4095, 0, 0) == 4095 * 4095
    assert model.power(4096, 0, 0) == 2 ** 24 - 1
    assert model.power(-524288, -524288, 31) == 256
    assert model.power(524287, 524287, 14) == 2 ** 24 - 1
    assert model.power(524287, 524287, 15) == (2 * 524287 ** 2) >> 15


# channel selection
def test_kept_bin_order():
    bases = [1] + list(range(2, 32, 2))
    order = model.kept_bin_order(bases)
    assert len(order) == 128
    assert sorted(index for _, index, _ in order) == list(range(128))
    positions = [position for position, _, _ in order]
    assert positions == sorted(positions) and len(set(positions)) == 128
    assert (144, 1, 9) in order
    assert all(fft_bin == 8 * bases[index // 8] + index % 8 for _, index, fft_bin in order)
    powers = list(range(1000, 1256))
    assert model.select_channels(powers, bases)[0] == (order[0][1], powers[order[0][2]])
    assert model.check_bases(bases)
    assert not model.check_bases([3] + bases[1:15] + [3])


# accumulation
def zero_block(partition):
    partition.process_block(0, [(k, 0) for k in range(128)])


def test_slide_hand_cases():
    rates = [0, 1024, -1024, 2047, -2048, 1, -1, 683]
    partition = model.Partition()
    partition.accept(rates, 0)
    zero_block(partition)
    partition.process_block(0, [(k, 0) for k in range(128)], load=True)

    # one bin at block 3 and one at block 1023
    partition.process_block(3, [(5, 7)])
    partition.process_block(1023, [(0, 9)])
    expected_3 = [5, 4, 7, 3, 8, 5, 6, 4]
    expected_1023 = [0, 0 - 511, 512, 0 - 1022, 1023, 0, 1, 0 - 341]
    for hypothesis in range(8):
        assert partition.slide(hypothesis, 5, 3) == expected_3[hypothesis]
        assert partition.slide(hypothesis, 0, 1023) == expected_1023[hypothesis] % 128
    for hypothesis in range(8):
        sums = partition.sums[hypothesis]
        first, second = expected_3[hypothesis], expected_1023[hypothesis] % 128
        assert sums[first] == 7 + (9 if first == second else 0)
        assert sums[second] == 9 + (7 if first == second else 0)
        assert sum(sums) == 16


def test_saturating_accumulate():
    full = 2 ** 24 - 1
    partition = model.Partition()
    partition.accept([0] * 8, 2 ** 32 - 1)
    partition.process_block(0, [(k, full) for k in range(128)], load=True)
    for block in range(1, 256):
        partition.process_block(block, [(10, full)])
    assert partition.sums[0][10] == 256 * full == 2 ** 32 - 256
    partition.process_block(256, [(10, full)])
    assert partition.sums[0][10] == 2 ** 32 - 1
    partition.process_block(257, [(10, full)])
    assert partition.sums[0][10] == 2 ** 32 - 1

    # a saturated sum meets the largest threshold
    reports = partition.process_block(0, [(k, 0) for k in range(128)])
    assert sorted(reports) == [(h, 10, 2 ** 32 - 1) for h in range(8)]


def test_block0_readout():
    partition = model.Partition()
    partition.accept([0, 0, 0, 0, 0, 0, 2047, -2048], 12)
    bins = [(k, k) for k in range(128)]
    partition.process_block(0, bins, load=True)
    for block in range(1, 4):
        partition.process_block(block, bins)

    # hits are sums at or above the threshold, reported with their old value
    reports = partition.process_block(0, [(k, 1) for k in range(128)])
    sums = {}
    for hypothesis in range(8):
        for block in range(4):
            for k in range(128):
                target = (k - (block * partition.rates[hypothesis] >> 11)) % 128
                sums[(hypothesis, target)] = sums.get((hypothesis, target), 0) + k
    expected = sorted((h, k, total) for (h, k), total in sums.items() if total >= 12)
    assert sorted(reports) == expected
    assert (0, 3, 12) in reports and (0, 2, 8) not in reports
    assert all(partition.sums[h][k] == 1 for h in range(8) for k in range(128))


def test_report_suppression():
    bins = [(k, 100) for k in range(128)]
    partition = model.Partition()
    partition.accept([0] * 8, 1)

    # first readout after reset, and the reset threshold 0 keeps the later ones quiet
    assert partition.process_block(1, bins) == []
    assert partition.process_block(0, bins) == []
    assert partition.process_block(0, bins) == []

    # first readout after bin_load, which also takes the pending rates
    partition.accept([1024] * 8, 1)
    partition.process_block(1, bins)
    assert partition.rates == [0] * 8
    assert partition.process_block(0, bins, load=True) == []
    assert partition.rates == [1024] * 8
    assert len(partition.process_block(0, bins)) == 1024

    # first readout after BIST
    partition.bist()
    assert partition.process_block(0, bins) == []
    assert len(partition.process_block(0, bins)) == 1024

    # reset clears the configuration
    partition.reset()
    assert partition.rates == [0] * 8 and partition.threshold == 0
    assert partition.process_block(0, bins) == []


def test_threshold_zero():
    full = 2 ** 24 - 1
    partition = model.Partition()
    partition.accept([0] * 8, 0)
    partition.process_block(0, [(k, full) for k in range(128)], load=True)
    for block in range(1, 257):
        partition.process_block(block, [(10, full)])
    assert partition.sums[0][10] == 2 ** 32 - 1

    # no report at threshold 0, not even of a saturated sum
    assert partition.process_block(0, [(k, full) for k in range(128)]) == []
    for block in range(1, 257):
        partition.process_block(block, [(10, full)])

    # at threshold 1 every sum but 0 is a hit
    partition.accept([0] * 8, 1)
    assert partition.process_block(0, [(k, 1) for k in range(64)] + [(k, 0) for k in range(64, 128)], load=True) == []
    assert partition.threshold == 1
    reports = partition.process_block(0, [(k, 0) for k in range(128)])
    assert sorted(reports) == sorted((h, k, 1) for h in range(8) for k in range(64))

    # back to 0 at a load, quiet from the next readout on
    partition.accept([0] * 8, 0)
    assert partition.process_block(0, [(k, 5) for k in range(128)], load=True) == []
    assert partition.process_block(0, [(k, 5) for k in range(128)]) == []

    # from 0 to 2^32 - 1: the first readout after the load is suppressed,
    # the one after it reports the saturated sum
    partition.accept([0] * 8, 2 ** 32 - 1)
    partition.process_block(0, [(k, full) for k in range(128)], load=True)
    for block in range(1, 257):
        partition.process_block(block, [(10, full)])
    reports = partition.process_block(0, [(k, 0) for k in range(128)])
    assert sorted(reports) == [(h, 10, 2 ** 32 - 1) for h in range(8)]


# engine
def engine_config():
    bases = list(range(31, -1, -2))
    rates = [[0, 3, -3, 100, -100, 2047, -2048, 512]] * 4
    thresholds = [1, 2 ** 20, 2 ** 31, 2 ** 32 - 1]
    return bases, 6, 3, rates, thresholds


def test_engine_blocks():
    samples = [point for seed in range(5, 9) for point in random_points(seed)]
    engine = model.Engine()
    assert engine.feed(samples) == []

    # refused update changes nothing
    bases, shift, dwell, rates, thresholds = engine_config()
    assert not engine.configure([0] * 16, shift, dwell, rates, thresholds)
    assert not engine.running

    # block b holds samples 128b to 128b + 255
    assert engine.configure(bases, shift, dwell, rates, thresholds)
    blocks = engine.feed(samples[:700]) + engine.feed(samples[700:768])
    assert [block.number for block in blocks] == [0, 1, 2, 0, 1]
    assert [block.load for block in blocks] == [True, False, False, False, False]
    for b, block in enumerate(blocks):
        expected = model.fft256(model.window(samples[128 * b:128 * b + 256]))
        assert block.spectrum == expected
        assert block.powers == [model.power(i, q, shift) for i, q in expected]
        assert block.bins == model.select_channels(block.powers, bases)

    # reports at the second block 0, tagged with their partition
    assert all(block.reports == [] for b, block in enumerate(blocks) if b != 3)
    places = {report[0] for report in blocks[3].reports}
    assert 0 in places and 3 not in places
    assert len([report for report in blocks[3].reports if report[0] == 0]) == 1024

    # underrun drops the partial block and restarts the dwell
    assert engine.feed(samples[:100]) == []
    engine.restart()
    blocks = engine.feed(samples[:384])
    assert [(block.number, block.load) for block in blocks] == [(0, True), (1, False)]
    assert blocks[0].spectrum == model.fft256(model.window(samples[:256]))
    assert blocks[0].reports == []

    # BIST keeps the configuration and suppresses the next readout
    engine.feed(samples[384:640])
    engine.bist()
    blocks = engine.feed(samples[:128 * 8])
    assert [block.number for block in blocks] == [0, 1, 2, 0, 1, 2, 0]
    assert [len(block.reports) > 0 for block in blocks] == [False, False, False, True, False, False, True]
    assert engine.bases == bases

    # an update in mid-stream starts a dwell without a restart
    assert engine.configure(list(range(16)), 0, 2, rates, thresholds)
    blocks = engine.feed(samples[:128])
    assert [(block.number, block.load) for block in blocks] == [(0, True)]
    assert blocks[0].spectrum == model.fft256(model.window(samples[128 * 7:] + samples[:128]))


def test_bist_refused():
    samples = [point for seed in range(11, 15) for point in random_points(seed)]
    bases, shift, dwell, rates, thresholds = engine_config()
    engine = model.Engine()
    assert engine.configure(bases, shift, dwell, rates, thresholds)
    engine.feed(samples[:512])

    # a second BIST update while BIST runs is refused and changes nothing
    assert engine.start_bist()
    kept = (engine.running, engine.pending, engine.bases, engine.load, list(engine.samples))
    sums = [[list(row) for row in partition.sums] for partition in engine.partitions]
    assert not engine.start_bist()
    assert engine.bist_running
    assert (engine.running, engine.pending, engine.bases, engine.load, list(engine.samples)) == kept
    assert [[list(row) for row in partition.sums] for partition in engine.partitions] == sums

    # samples are ignored until the running BIST ends
    assert engine.feed(samples[:512]) == []
    engine.end_bist()
    assert not engine.bist_running
    blocks = engine.feed(samples[:128 * 7])
    assert [(block.number, block.load) for block in blocks] == [(0, True), (1, False), (2, False),
                                                                (0, False), (1, False), (2, False)]
    assert [len(block.reports) > 0 for block in blocks] == [False, False, False, True, False, False]
    assert blocks[0].spectrum == model.fft256(model.window(samples[:256]))
    assert engine.bases == bases

    # an update without bist_start during BIST is accepted and applies after it
    assert engine.start_bist()
    assert engine.configure(list(range(16)), 0, 2, rates, thresholds)
    assert engine.feed(samples[:256]) == []
    engine.end_bist()
    blocks = engine.feed(samples[:384])
    assert [(block.number, block.load) for block in blocks] == [(0, True), (1, False)]
    assert engine.bases == list(range(16))

    # once BIST has ended, the next BIST update starts BIST again
    assert engine.bist()
    assert not engine.bist_running
    try:
        engine.end_bist()
    except ValueError:
        pass
    else:
        raise AssertionError("end_bist took an engine with no BIST running")


def test_words():
    assert model.sample_word(-1, 5) == 0xFFF005
    assert model.sample_point(0x800_7FF) == (-2048, 2047)
    assert model.report_word(3, 7, 127, 2 ** 32 - 1) == 2 ** 44 - 1
    assert model.report_word(1, 2, 3, 4) == (1 << 42) | (2 << 39) | (3 << 32) | 4
    assert model.partition_ring_bits(8) == 153
    bases, shift, dwell, rates, thresholds = engine_config()
    vector = model.ring_vector(bases, shift, dwell, rates, thresholds, bist_start=True)
    assert vector < 2 ** 720
    assert vector & 0x1F == 31 and (vector >> 80) & 0x1F == 6 and (vector >> 85) & 0x3FF == 2
    assert (vector >> 95) & 1 == 1
    assert (vector >> (108 + 12)) & 0xFFF == 3 and (vector >> (108 + 24)) & 0xFFF == 0xFFD
    assert (vector >> (108 + 3 * 153 + 96)) & 0xFFFFFFFF == 2 ** 32 - 1


# plain runner
if __name__ == "__main__":
    checks = [(name, check) for name, check in list(globals().items()) if name.startswith("test_") and callable(check)]
    failed = []
    for name, check in checks:
        print("running %s" % name, flush=True)
        try:
            check()
            print("  pass", flush=True)
        except Exception as error:
            print("  FAIL: %s: %s" % (type(error).__name__, error), flush=True)
            failed.append(name)
    count = len(checks)
    print("%d of %d checks passed" % (count - len(failed), count))
    sys.exit(1 if failed else 0)
