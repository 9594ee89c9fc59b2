import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channelizer_model as cm  # noqa: E402

FULL_SCALE = 2048.0


# TEST SIGNAL

def rrc_response(frequency, symbol_rate, rolloff):
    """Root-raised-cosine amplitude at the given frequencies (cycles per sample)."""
    f = np.abs(frequency) / symbol_rate
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    response = np.zeros_like(f)
    response[f <= low] = 1.0
    edge = (f > low) & (f < high)
    response[edge] = np.sqrt(0.5 * (1 + np.cos(np.pi / rolloff * (f[edge] - low))))
    return response


def qpsk_carrier(rng, length, samples_per_symbol, center, level_db, rolloff=0.25):
    """QPSK with root-raised-cosine shaping at center (cycles per sample), level in dBFS."""
    impulses = np.zeros(length, complex)
    symbols = length // samples_per_symbol
    impulses[::samples_per_symbol][:symbols] = (rng.choice([-1, 1], symbols) + 1j * rng.choice([-1, 1], symbols))
    frequency = np.fft.fftfreq(length)
    shaped = np.fft.ifft(np.fft.fft(impulses) * rrc_response(frequency, 1 / samples_per_symbol, rolloff))
    shaped *= FULL_SCALE * 10 ** (level_db / 20) / np.sqrt(np.mean(np.abs(shaped) ** 2))
    return shaped * np.exp(2j * np.pi * center * np.arange(length))


def quantize12(signal):
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


# FLOATING-POINT REFERENCES

def mask_values(size, profile):
    values = np.zeros(size)
    for index, d in enumerate(range(-size // 2, size // 2)):
        factor = cm.mask_coefficient(d, profile.w, profile.h1, profile.h2, profile.h3)
        values[index] = 1.0 if factor is None else factor / 65536
    return values


def float_fast_convolution(x, k0, size, profile, blocks):
    """Same block processing as the datapath, in double precision, in sample units."""
    mask = mask_values(size, profile)
    offsets = np.arange(-size // 2, size // 2)
    out = []
    for b in blocks:
        spectrum = np.fft.fft(x[256 * b:256 * b + 512]) / 512
        carrier = spectrum[(k0 + offsets) % 512] * mask
        if cm.block_negate(k0, b):
            carrier = -carrier
        inputs = np.zeros(size, complex)
        inputs[offsets % size] = carrier
        y = np.fft.ifft(inputs) * size
        out.append(y[size // 4:3 * size // 4])
    return np.concatenate(out)


def mix_filter_decimate(x, k0, size, profile, blocks):
    """Mix k0 to DC, filter with the mask's 512-tap frequency-sampled filter, decimate by 512/N."""
    mask = mask_values(size, profile)
    offsets = np.arange(-size // 2, size // 2)
    taps = np.arange(-256, 256)
    response = (mask[None, :] * np.exp(2j * np.pi * offsets[None, :] * taps[:, None] / 512)).sum(axis=1).real / 512
    mixed = x * np.exp(-2j * np.pi * k0 * np.arange(len(x)) / 512)
    filtered = np.convolve(mixed, response)
    times = np.array([256 * b + 128 + r * 512 // size for b in blocks for r in range(size // 2)])
    return filtered[times + 256]


def snr_db(test, reference):
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(test - reference) ** 2))


# MEASUREMENT

# tag, k0, size, profile, samples per symbol
CARRIERS = [
    (0, 100, 128, cm.Profile(w=40), 8),
    (1, 301, 8, cm.Profile(w=0), 512),
]

# one carrier of each size at its widest mask
SWEEP = [
    (0, 301, 8, cm.Profile(w=0), 512),
    (0, 301, 16, cm.Profile(w=4), 128),
    (0, 301, 32, cm.Profile(w=12), 32),
    (0, 301, 64, cm.Profile(w=28), 12),
    (0, 301, 128, cm.Profile(w=60), 5),
]


def measure(level_db, block_total, seed, carriers=CARRIERS):
    rng = np.random.default_rng(seed)
    length = 512 + 256 * (block_total - 1)
    signal = sum(qpsk_carrier(rng, length, sps, k0 / 512, level_db) for _, k0, _, _, sps in carriers)
    samples = quantize12(signal)
    x = np.array([i + 1j * q for i, q in samples])

    regs = cm.Registers()
    for tag, k0, size, profile, _ in carriers:
        regs.write(0x200 + 8 * tag, profile.word_a())
        regs.write(0x204 + 8 * tag, profile.word_b())
        regs.write(0x100 + 4 * tag, cm.carrier_word(k0, cm.size_code_of(size), tag))
    exact = {tag: [] for tag, _, _, _, _ in carriers}
    stats = {}
    for b, blocks in cm.Channelizer(regs).run(samples, stats):
        for block in blocks:
            exact[block.tag].append((b, block.samples))

    # skip the first and last block, where the linear filter runs off the record
    blocks = range(1, block_total - 1)
    results = []
    for tag, k0, size, profile, _ in carriers:
        got = np.array([i + 1j * q for b, block in exact[tag] if b in blocks for i, q in block])
        fast = float_fast_convolution(x, k0, size, profile, blocks)
        linear = mix_filter_decimate(x, k0, size, profile, blocks)
        results.append((size, k0, profile.w, snr_db(got, fast), snr_db(got, linear), snr_db(fast, linear)))
    clipped = np.mean((np.abs(x.real) >= 2047) | (np.abs(x.imag) >= 2047))
    return results, clipped, stats.get('saturated', 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', type=float, action='append',
                        help='level of each carrier in dBFS (repeat for several)')
    parser.add_argument('--blocks', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--sweep', action='store_true',
                        help='one carrier at a time, every size at its widest mask')
    args = parser.parse_args()

    print('%7s %4s %4s %3s %12s %12s %12s %8s' % ('dBFS', 'N', 'k0', 'W', 'vs fast', 'vs linear',
                                                  'fast-linear', 'clipped'))
    tables = [[carrier] for carrier in SWEEP] if args.sweep else [CARRIERS]
    for level in args.level or [-6.0]:
        for carriers in tables:
            results, clipped, saturated = measure(level, args.blocks, args.seed, carriers)
            for size, k0, w, fast, linear, floor in results:
                print('%7.1f %4d %4d %3d %9.1f dB %9.1f dB %9.1f dB %7.3f%%'
                      % (level, size, k0, w, fast, linear, floor, 100 * clipped))
            if saturated:
                print('        %d parts saturated in the inverse transform' % saturated)


if __name__ == '__main__':
    main()
