import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channelizer_model as cm  # noqa: E402

failures = []


def check(condition, name):
    print('%-4s %s' % ('ok' if condition else 'FAIL', name))
    if not condition:
        failures.append(name)


def to_complex(values):
    return np.array([re + 1j * im for re, im in values])


def to_pairs(values):
    return [(int(v.real), int(v.imag)) for v in values]


# TWIDDLES

def test_twiddles():
    check(cm.forward_twiddle(0) == (32767, 0), 'forward twiddle 0 clamps to 32767')
    check(cm.forward_twiddle(64) == (23170, -23170), 'forward twiddle 64')
    check(cm.forward_twiddle(128) == (0, -32768), 'forward twiddle 128')
    check(cm.inverse_twiddle(32) == (0, 32767), 'inverse twiddle 32')
    check(cm.inverse_twiddle(16) == (23170, 23170), 'inverse twiddle 16')
    check(cm.complex_multiply((1000, -3), cm.forward_twiddle(128)) == (-3, -1000),
          'multiply by -j twiddle is exact')


# FORWARD TRANSFORM

def test_forward(rng):
    dc = cm.forward_transform([(16384, -16384)] * 512)
    check(dc[0] == (16384, -16384) and all(v == (0, 0) for v in dc[1:]),
          'forward of a constant is one bin, exactly')

    order = cm.forward_delivery_order()
    check(order[:4] == [0, 256, 128, 384] and sorted(order) == list(range(512)),
          'delivery order is bit-reversed')

    worst = 0.0
    rms = []
    for trial in range(20):
        if trial < 10:
            x = rng.integers(-2048, 2048, 512) + 1j * rng.integers(-2048, 2048, 512)
        else:
            n = np.arange(512)
            bins = rng.integers(0, 512, 3)
            x = sum(600 * np.exp(2j * np.pi * (k + rng.random()) * n / 512) for k in bins)
            x = np.round(x)
        words = to_pairs(x * 8)
        got = to_complex(cm.forward_transform(words))
        error = got - np.fft.fft(x * 8) / 512
        worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
        rms.append(np.sqrt(np.mean(np.abs(error) ** 2)))
    print('     forward error: max %.2f LSB, rms %.2f LSB' % (worst, max(rms)))
    check(worst <= 4.0, 'forward within 4 LSB of numpy.fft / 512')
    check(max(rms) <= 1.5, 'forward rms error within 1.5 LSB')

    extremes = [
        [(-16384, -16384)] * 512,
        [(16376, 16376) if n % 2 else (-16384, -16384) for n in range(512)],
        [(-16384 if (n * 5) % 7 < 3 else 16376, -16384 if n % 3 else 16376) for n in range(512)],
        to_pairs(np.where(rng.random(512) < 0.5, -16384, 16376)
                 + 1j * np.where(rng.random(512) < 0.5, -16384, 16376)),
    ]
    ok = True
    for words in extremes:
        try:
            trace = []
            cm.forward_positions(words, trace)
            ok &= len(trace) == 9
        except ArithmeticError:
            ok = False
    check(ok, 'forward never leaves 16 bits at full-scale inputs')


# INVERSE TRANSFORM

def test_inverse(rng):
    check([cm.digit_reverse(p, 8) for p in range(8)] == [0, 4, 1, 5, 2, 6, 3, 7],
          'digit reversal, N = 8')
    check([cm.digit_reverse(p, 16) for p in range(16)]
          == [q1 + 4 * q2 for q1 in range(4) for q2 in range(4)], 'digit reversal, N = 16')
    check(cm.digit_reverse(1, 32) == 16 and cm.digit_reverse(2, 32) == 4
          and cm.digit_reverse(8, 32) == 1, 'digit reversal, N = 32')
    check(cm.digit_reverse(1, 128) == 64 and cm.digit_reverse(32, 128) == 1,
          'digit reversal, N = 128')

    for size in cm.SIZES:
        bound = 30000 // size
        worst = 0.0
        for _ in range(10):
            v = rng.integers(-bound, bound, size) + 1j * rng.integers(-bound, bound, size)
            positions, y = cm.inverse_transform(size, to_pairs(v))
            reference = np.fft.ifft(v) * size
            error = to_complex(y) - reference
            worst = max(worst, np.abs(error.real).max(), np.abs(error.imag).max())
            ordered = [positions[p] for p in sorted(range(size), key=lambda p: cm.digit_reverse(p, size))]
            if ordered != y:
                worst = float('inf')
        limit = np.sqrt(size)
        check(worst <= limit, 'inverse N = %d within %.1f LSB of ifft * N (max %.2f)' % (size, limit, worst))

    stats = {}
    positions, y = cm.inverse_transform(8, [(30000, 0)] * 8, stats=stats)
    check(y[0] == (32767, 0) and all(v == (0, 0) for v in y[1:]) and stats.get('saturated') == 3,
          'inverse saturates after each pass')


# MASK LANES

def test_mask():
    check(cm.bin_offset(510, 3, 16) == -5, 'offset wraps below bin 0')
    check(cm.bin_offset(2, 509, 16) == 5, 'offset wraps above bin 511')
    check(cm.bin_offset(509, 509, 16) == 0 and cm.bin_offset(501, 509, 16) == -8,
          'offset at center and lowest bin')
    bins = cm.carrier_bins(0, 8)
    check(bins[0] == (508, -4, 4) and bins[4] == (0, 0, 0) and bins[7] == (3, 3, 3),
          'carrier bins and positions at k0 = 0')

    h = (cm.DEFAULT_H1, cm.DEFAULT_H2, cm.DEFAULT_H3)
    expected = {0: (1000, -1000), 1: (972, -972), -1: (972, -972), 2: (707, -707),
                -2: (707, -707), 3: (235, -235), -3: (235, -235), -4: (0, 0)}
    ok = all(cm.mask_bin((1000, -1000), d, 0, *h) == v for d, v in expected.items())
    check(ok, 'mask values, W = 0, default profile')
    ok = all(cm.mask_bin((1000, -1000), d, 0, *h, negate=True) == (-v[0], -v[1])
             for d, v in expected.items())
    check(ok, 'mask with block sign')
    check(cm.mask_bin((-3, 1), 5, 4, 32768, 0, 0) == (-1, 1), 'mask rounding of small negatives')
    check(cm.mask_bin((77, 9), 4, 4, 1, 1, 1) == (77, 9), 'bin at W passes')
    check(cm.block_negate(5, 3) and not cm.block_negate(5, 2) and not cm.block_negate(4, 3),
          'block sign only for odd k0 in odd blocks')


# FORMATTER AND REGISTERS

def test_format_and_registers():
    cases = {16380: 2047, -16384: -2048, -16392: -2048, 3: 0, 4: 1, -4: 0, -5: -1, 32767: 2047}
    check(all(cm.format_sample((v, 0))[0] == r for v, r in cases.items()), 'formatter rounding and clamp')
    y = [(8 * m, -8 * m) for m in range(16)]
    check(cm.format_output(16, y) == [(m, -m) for m in range(4, 12)], 'formatter keeps m = N/4 .. 3N/4 - 1')

    check(cm.pack_word((-2, 5)) == 0xFFFE0005 and cm.unpack_word(0x80007FFF) == (-32768, 32767),
          'memory word packing')

    regs = cm.Registers()
    check(regs.read(0x000) == (0x43484E01, False), 'ID')
    check(regs.read(0x200) == ((63698 << 16), False) and regs.read(0x204) == ((15411 << 16) | 46341, False),
          'profile reset values')
    regs.write(0x208, (1000 << 16) | 7)
    check(regs.read(0x208)[0] == 63698 << 16, 'PROFILE_A write is only staged')
    regs.write(0x20C, (3 << 16) | 2)
    check(regs.profiles[1] == cm.Profile(7, 1000, 2, 3), 'PROFILE_B write commits the pair')
    check(regs.write(0x300, 1) and regs.read(0x010) == (0, True), 'unmapped address errors')
    regs.write(0x104, 0xFFFFFFFF)
    check(regs.read(0x104)[0] == 0x800771FF, 'carrier word keeps its fields only')

    regs = cm.Registers()
    regs.write(0x100, cm.carrier_word(10, 0, 0))
    regs.write(0x104, cm.carrier_word(20, 5, 0))
    regs.write(0x108, cm.carrier_word(30, 1, 1))
    regs.write(0x10C, cm.carrier_word(40, 1, 2))
    regs.write(0x110, cm.carrier_word(50, 2, 3, enable=False))
    regs.write(0x208, 5)
    regs.write(0x20C, 0)
    regs.write(0x210, 4)
    regs.write(0x214, 0)
    started, error, _ = cm.walk_table(regs)
    check([c.tag for c in started] == [0, 3] and error, 'config errors and disabled entries are skipped')


# WHOLE CHANNEL

def test_channel():
    n = np.arange(512 + 256 * 5)
    k0 = 77
    tone = 1000 * np.exp(2j * np.pi * k0 * n / 512)
    samples = list(zip(np.round(tone.real).astype(int).tolist(), np.round(tone.imag).astype(int).tolist()))
    regs = cm.Registers()
    regs.write(0x100, cm.carrier_word(k0, 0, 0))
    outputs = [s for _, blocks in cm.Channelizer(regs).run(samples) for block in blocks for s in block.samples]
    check(len(outputs) == 6 * 4, 'one 4-sample block per input block')
    error = max(max(abs(i - 1000), abs(q)) for i, q in outputs)
    check(error <= 2, 'tone at an odd center comes out at DC with its amplitude (error %d)' % error)


# VALID HALF

TONE_AMPLITUDE = 1000
ARITHMETIC_ALLOWANCE = 4  # LSB, about 1 LSB rms with a crest factor of 4


def filter_taps(size, profile):
    """Zero-phase taps h[n], n = -256 to 255, of a carrier's mask at the input rate."""
    offsets = np.arange(-size // 2, size // 2)
    mask = np.zeros(size)
    mask[np.abs(offsets) <= profile.w] = 1.0
    for step, h in enumerate((profile.h1, profile.h2, profile.h3), 1):
        mask[np.abs(offsets) == profile.w + step] = h / 65536
    n = np.arange(-256, 256)
    return (mask[None, :] * np.exp(2j * np.pi * offsets[None, :] * n[:, None] / 512)).sum(axis=1) / 512


def wrap_bound(taps):
    # A kept sample at p = 128 to 383 in its window loses the taps beyond 128 on one side
    # and applies them to samples 512 later instead, so its error is at most twice the
    # input peak times the sum of |h[n]| over that tail.
    n = np.arange(-256, 256)
    tail = max(np.abs(taps[n > 128]).sum(), np.abs(taps[n < -128]).sum())
    return 2 * tail + ARITHMETIC_ALLOWANCE / TONE_AMPLITUDE


def tone_samples(frequency, length):
    """12-bit complex tone, frequency in bins."""
    tone = TONE_AMPLITUDE * np.exp(2j * np.pi * frequency * np.arange(length) / 512)
    return list(zip(np.round(tone.real).astype(int).tolist(), np.round(tone.imag).astype(int).tolist()))


def linear_reference(samples, k0, taps):
    """Mixed down by k0 and filtered with taps, indexed by input time t."""
    x = to_complex(samples)
    mixed = x * np.exp(-2j * np.pi * k0 * np.arange(len(x)) / 512)
    return np.convolve(mixed, taps)[256:256 + len(x)]


def carrier_halves(samples, k0, size, profile):
    """Per block: the channelizer output, and the last half of the same inverse block."""
    regs = cm.Registers()
    regs.write(0x200, profile.word_a())
    regs.write(0x204, profile.word_b())
    regs.write(0x100, cm.carrier_word(k0, cm.size_code_of(size), 0))
    middle = {b: blocks[0].samples for b, blocks in cm.Channelizer(regs).run(samples)}

    context = cm.walk_table(regs)[0][0]
    last = {}
    for b in middle:
        bins = cm.forward_transform(cm.block_words(samples, b))
        _, y = cm.inverse_transform(size, cm.mask_carrier(bins, context, b))
        last[b] = [cm.format_sample(y[m]) for m in range(size // 2, size)]
    return middle, last


def joined(outputs, first, size, blocks):
    """Samples of the given blocks in order, and the input time t of each."""
    times = [cm.HOP * b + (first + r) * 512 // size for b in blocks for r in range(size // 2)]
    return to_complex([s for b in blocks for s in outputs[b]]), np.array(times)


def test_valid_half():
    # Input x8, forward 1/512, unscaled inverse and output >>> 3 give an overall gain of 1,
    # so an output sample is y(t) in input LSB. The sign on odd blocks of an
    # odd k0 takes out the half turn that 256 samples at bin k0 leave after mixing.
    k0 = 301
    block_total = 14
    length = 512 + cm.HOP * (block_total - 1)
    blocks = range(1, block_total - 1)
    for size in cm.SIZES:
        profile = cm.Profile(w=size // 2 - 4)
        taps = filter_taps(size, profile)
        bound = wrap_bound(taps)

        # scale and sign
        samples = tone_samples(k0 + 1, length)
        reference = linear_reference(samples, k0, taps)
        middle, _ = carrier_halves(samples, k0, size, profile)
        error = 0.0
        gains = []
        for parity in (0, 1):
            got, times = joined(middle, size // 4, size, blocks[parity::2])
            error = max(error, np.abs(got - reference[times]).max())
            gains.append(np.vdot(reference[times], got) / np.vdot(reference[times], reference[times]))
        check(error <= ARITHMETIC_ALLOWANCE and all(abs(g - 1) < 0.002 for g in gains),
              'N = %d: tone on a bin matches the linear filter (error %.2f LSB, gain %.4f even, %.4f odd)'
              % (size, error, gains[0].real, gains[1].real))

        # tones between bins
        middle_errors = []
        last_errors = []
        for offset in (0.25, 0.5, profile.w - 0.5):
            samples = tone_samples(k0 + offset, length)
            reference = linear_reference(samples, k0, taps)
            middle, last = carrier_halves(samples, k0, size, profile)
            got, times = joined(middle, size // 4, size, blocks)
            middle_errors.append(np.abs(got - reference[times]).max() / TONE_AMPLITUDE)
            got, times = joined(last, size // 2, size, blocks)
            last_errors.append(np.abs(got - reference[times]).max() / TONE_AMPLITUDE)
            print('     N = %3d, W = %2d, tone at k0 %+6.2f: middle half %6.1f dB, last half %6.1f dB'
                  % (size, profile.w, offset, 20 * np.log10(middle_errors[-1]),
                     20 * np.log10(last_errors[-1])))
        check(max(middle_errors) <= bound,
              'N = %d: middle half within the wrap bound of %.1f dB' % (size, 20 * np.log10(bound)))

        # At N = 8 the single-bin mask spreads over the whole window, and both halves
        # see about the same wrap, so only the larger sizes can tell them apart.
        if size >= 16:
            check(min(last_errors) > bound, 'N = %d: last half is rejected by the same bound' % size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--break-twiddle', type=int, metavar='INDEX',
                        help='offset one forward twiddle to see the checks fail')
    args = parser.parse_args()
    if args.break_twiddle is not None:
        c, s = cm.FORWARD_TWIDDLES[args.break_twiddle]
        cm.FORWARD_TWIDDLES[args.break_twiddle] = (c - 2048, s)

    rng = np.random.default_rng(2024)
    test_twiddles()
    test_forward(rng)
    test_inverse(rng)
    test_mask()
    test_format_and_registers()
    test_channel()
    test_valid_half()
    if failures:
        print('%d check(s) failed' % len(failures))
        sys.exit(1)
    print('all checks passed')


if __name__ == '__main__':
    main()
