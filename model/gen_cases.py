# Writes every file under tests/cases; regenerate them with: python3 model/gen_cases.py
# Runs small25, overload and backpressure have further segments (suffix 2 or 3, laid out as the
# first), each run by the bench after a core reset and checked exactly, as overload's lists now are.
# Overload's heavy2.hex holds a mask of the blocks walked with the heavy table (bit b for block b)
# and the APB writes that make it heavy, and config2.hex's values for those addresses make it light.
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channelizer_model as cm  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
END = 0xFFFFFFFF
FULL_SCALE = 2048.0


# FILES

def write_hex(run, name, words):
    folder = os.path.join(ROOT, run)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), 'w') as handle:
        for word in words:
            if not 0 <= word < END:
                raise ValueError('%s/%s: word %r would end the file' % (run, name, word))
            handle.write('%08X\n' % word)
        handle.write('%08X\n' % END)


def sample_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def header_word(block, variant):
    return (1 << 31) | (block.b << 20) | (block.tag << 15) | (block.size_code << 12) | (variant << 8)


def group_words(block, variant):
    return [header_word(block, variant)] + [sample_word(i, q) for i, q in block.samples]


# CONFIGURATION

class Config:
    """Carrier table and profiles of a run, and the APB writes that set them."""

    def __init__(self):
        self.carriers = {}
        self.profiles = {}

    def carrier(self, tag, k0, size, profile=0, enable=True, size_code=None):
        code = cm.size_code_of(size) if size_code is None else size_code
        self.carriers[tag] = cm.carrier_word(k0, code, profile, enable)
        return self

    def profile(self, index, w, h1=cm.DEFAULT_H1, h2=cm.DEFAULT_H2, h3=cm.DEFAULT_H3):
        self.profiles[index] = cm.Profile(w, h1, h2, h3)
        return self

    def writes(self):
        result = []
        for index in sorted(self.profiles):
            result.append((0x200 + 8 * index, self.profiles[index].word_a()))
            result.append((0x204 + 8 * index, self.profiles[index].word_b()))
        for tag in sorted(self.carriers):
            result.append((0x100 + 4 * tag, self.carriers[tag]))
        return result

    def registers(self):
        regs = cm.Registers()
        regs.apply(self.writes())
        return regs

    def served(self):
        started, _, _ = cm.walk_table(self.registers())
        return started

    def overrun(self):
        _, _, overrun = cm.walk_table(self.registers())
        return overrun

    def enabled(self):
        regs = self.registers()
        contexts = [cm.CarrierContext(tag, word, regs.profiles[(word >> 16) & 7])
                    for tag, word in enumerate(regs.carriers) if word >> 31]
        return [c for c in contexts if not c.config_error()]


def config_words(writes):
    return [word for pair in writes for word in pair]


# SIGNALS

def sample_total(blocks):
    return 512 + 256 * (blocks - 1)


def carrier_tones(rng, length, contexts, noise_share=0.1, level_db=-6.0):
    """One tone in the passband of every carrier plus white noise, at level_db overall."""
    n = np.arange(length)
    tones = np.zeros(length, complex)
    for context in contexts:
        offset = rng.uniform(-context.profile.w - 0.5, context.profile.w + 0.5)
        tones += np.exp(2j * np.pi * ((context.k0 + offset) / 512 * n + rng.random()))
    tones *= np.sqrt((1 - noise_share) / np.mean(np.abs(tones) ** 2))
    noise = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * np.sqrt(noise_share / 2)
    return (tones + noise) * FULL_SCALE * 10 ** (level_db / 20)


def quantize(signal):
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def full_scale_tone(signal, start, stop, frequency):
    n = np.arange(start, stop)
    signal[start:stop] = 2047 * np.exp(2j * np.pi * frequency / 512 * n)


def worst_case_window(signal, b, context):
    """Fill block b with the full-scale input that drives the carrier's center output hardest.

    The samples follow the signs of the carrier's circular filter, mixed up to
    k0 and turned by 45 degrees, so that both parts of the inverse transform
    can saturate and the formatter clamps.
    """
    size = context.size
    p = context.profile
    offsets = np.arange(-size // 2, size // 2)
    mask = np.array([1.0 if f is None else f / 65536
                     for f in (cm.mask_coefficient(d, p.w, p.h1, p.h2, p.h3) for d in offsets)])
    n = np.arange(512)
    response = (mask[None, :] * np.exp(2j * np.pi * offsets[None, :] * ((256 - n)[:, None]) / 512)).sum(1) / 512
    target = response * np.exp(2j * np.pi * (context.k0 * (256 * b + n) / 512 + 0.125))
    signal[256 * b:256 * b + 512] = 2047 * (np.sign(target.real) + 1j * np.sign(target.imag))


# EXPECTED STREAM

class Expected:
    def __init__(self):
        self.words = []
        self.groups = 0
        self.stats = {}
        self.rails = 0

    def add(self, block, variant=0):
        self.words += group_words(block, variant)
        self.groups += 1
        self.rails += sum((i in (-2048, 2047)) + (q in (-2048, 2047)) for i, q in block.samples)


def expected_stream(samples, config, update=None, received=None):
    """Expected groups; with an update, both variants for every later (b, tag) that differs."""
    old = cm.Channelizer(config.registers())
    new = cm.Channelizer(update.registers()) if update else None
    expected = Expected()
    position = 0
    for b in range(cm.block_count(len(samples))):
        bins = cm.forward_transform(cm.block_words(samples, b))
        old_blocks = old.block(b, bins, expected.stats)
        if new is None:
            for block in old_blocks:
                expected.add(block)
            continue
        new_blocks = new.block(b, bins, expected.stats)
        if [x.tag for x in old_blocks] != [x.tag for x in new_blocks]:
            raise ValueError('an update must keep the set of served carriers')
        for before, after in zip(old_blocks, new_blocks):
            position += 1
            expected.add(before, 0)
            differs = (before.size_code, before.samples) != (after.size_code, after.samples)
            if position > received and differs:
                expected.add(after, 1)
    return expected


# RUNS

def write_run(run, config, samples, update=None, received=None, suffix='', overload=False):
    for table in (config, update or config):
        if table.overrun() and not overload:
            raise ValueError('%s enables more than the 200 points that are guaranteed' % run)
    expected = expected_stream(samples, config, update, received)
    write_hex(run, 'config%s.hex' % suffix, config_words(config.writes()))
    write_hex(run, 'samples%s.hex' % suffix, [sample_word(i, q) for i, q in samples])
    write_hex(run, 'expected%s.hex' % suffix, expected.words)
    if update:
        changed = [pair for pair in update.writes() if pair not in config.writes()]
        write_hex(run, 'update.hex', [received] + config_words(changed))
    report(run + suffix, samples, expected)


def report(name, samples, expected, note=''):
    print('%-12s %2d blocks %4d groups %6d words %3d saturated %3d at the rails%s'
          % (name, cm.block_count(len(samples)), expected.groups, len(expected.words),
             expected.stats.get('saturated', 0), expected.rails, note))


def write_heavy_run(run, light, heavy, heavy_blocks, samples, suffix):
    """A segment whose table turns heavy for the listed blocks and light again for the others."""
    models = (cm.Channelizer(light.registers()), cm.Channelizer(heavy.registers()))
    expected = Expected()
    for b in range(cm.block_count(len(samples))):
        bins = cm.forward_transform(cm.block_words(samples, b))
        for block in models[b in heavy_blocks].block(b, bins, expected.stats):
            expected.add(block)
    mask = sum(1 << b for b in heavy_blocks)
    changed = [pair for pair in heavy.writes() if pair not in light.writes()]
    write_hex(run, 'config%s.hex' % suffix, config_words(light.writes()))
    write_hex(run, 'samples%s.hex' % suffix, [sample_word(i, q) for i, q in samples])
    write_hex(run, 'expected%s.hex' % suffix, expected.words)
    write_hex(run, 'heavy%s.hex' % suffix, [mask] + config_words(changed))
    report(run + suffix, samples, expected, ' %3d overrun' % models[1].overrun_blocks)


def run_workload():
    rng = np.random.default_rng(101)
    config = (Config()
              .profile(1, 56, 65535, 65000, 50000)
              .profile(2, 20, 64000, 45000, 16000)
              .carrier(0, 77, 128, 1)
              .carrier(1, 200, 64, 2, enable=False)
              .carrier(4, 300, 64, 2)
              .carrier(9, 455, 8, 0))
    length = sample_total(12)
    signal = carrier_tones(rng, length, config.served())
    worst_case_window(signal, 5, config.served()[0])
    full_scale_tone(signal, length - 700, length - 200, 77)
    write_run('workload', config, quantize(signal))


def run_small25():
    rng = np.random.default_rng(102)
    centers = [4, 12, 20, 41, 66, 97, 105, 113, 121, 150, 181, 202, 233, 256, 264,
               291, 318, 347, 371, 379, 402, 430, 463, 488, 500]
    config = (Config()
              .profile(1, 0, 65535, 50000, 20000)
              .profile(2, 0, 60000, 30000, 5000)
              .profile(3, 0, 32768, 16384, 0))
    for index, k0 in enumerate(centers):
        config.carrier(index + 3, k0, 8, index % 4)
    assert len(config.served()) == 25
    signal = carrier_tones(rng, sample_total(10), config.served())
    write_run('small25', config, quantize(signal))

    # the other 200-point loads, with the large carriers where they hurt most
    late = Config().profile(1, 0, 61000, 41000, 11000).profile(4, 58)
    for tag in range(9):
        late.carrier(tag, 17 + 57 * tag, 8, 1)
    late.carrier(9, 266, 128, 4)
    assert [c.size for c in late.served()] == [8] * 9 + [128]
    signal = carrier_tones(rng, sample_total(24), late.served())
    write_run('small25', late, quantize(signal), suffix='2')

    mixed = (Config()
             .profile(2, 27)
             .profile(3, 20, 60000, 38000, 10000)
             .carrier(0, 70, 64, 2)
             .carrier(1, 199, 64, 3)
             .carrier(2, 330, 64, 2)
             .carrier(3, 457, 8, 0))
    signal = carrier_tones(rng, sample_total(24), mixed.served())
    write_run('small25', mixed, quantize(signal), suffix='3')


def run_edge_bins():
    rng = np.random.default_rng(103)
    config = (Config()
              .profile(1, 60)
              .profile(2, 28)
              .carrier(0, 0, 128, 1)
              .carrier(1, 511, 64, 2)
              .carrier(2, 3, 8, 0))
    signal = carrier_tones(rng, sample_total(10), config.served())
    write_run('edge_bins', config, quantize(signal))


def run_overload():
    rng = np.random.default_rng(104)
    config = Config().profile(1, 50).profile(2, 0, 64000, 40000, 12000)
    for tag in range(31):
        config.carrier(tag, 8 + 16 * tag + tag % 3, 8, 2 * (tag % 2))
    config.carrier(31, 300, 128, 1)
    assert len(config.served()) == 25 and config.overrun()
    signal = carrier_tones(rng, sample_total(10), config.enabled())
    write_run('overload', config, quantize(signal), overload=True)

    # The two large carriers overload every block in which they are enabled. The light table
    # sits at the 200-point limit, so any work that a heavy block leaves over would cut the next
    # light block short.
    tables = []
    for enable in (False, True):
        table = Config().profile(1, 44).profile(2, 0, 60000, 42000, 13000)
        for tag in range(25):
            table.carrier(tag, 5 + 20 * tag + tag % 4, 8, 2)
        tables.append(table.carrier(25, 140, 128, 1, enable).carrier(26, 390, 128, 1, enable))
    light, heavy = tables
    assert not light.overrun() and heavy.overrun()
    assert sum(c.size for c in light.served()) == 200
    assert sum(c.size for c in heavy.enabled()) == 456
    assert [c.tag for c in heavy.served()] == [c.tag for c in light.served()] == list(range(25))
    heavy_blocks = (1, 3, 4, 7, 8, 9, 12, 14, 17, 18, 22)
    signal = carrier_tones(rng, sample_total(24), heavy.enabled())
    write_heavy_run('overload', light, heavy, heavy_blocks, quantize(signal), '2')


def run_rewrite():
    rng = np.random.default_rng(105)
    config = (Config()
              .profile(1, 20)
              .profile(2, 24, 62000, 42000, 14000)
              .profile(3, 10)
              .carrier(0, 100, 64, 1)
              .carrier(1, 301, 64, 2)
              .carrier(2, 451, 32, 3))
    update = (Config()
              .profile(1, 10, 50000, 30000, 9000)
              .profile(2, 24, 62000, 42000, 14000)
              .profile(3, 10)
              .carrier(0, 100, 64, 1)
              .carrier(1, 301, 64, 2)
              .carrier(2, 181, 64, 3))
    signal = carrier_tones(rng, sample_total(12), config.served() + update.served())
    write_run('rewrite', config, quantize(signal), update, received=12)


def run_core_reset():
    rng = np.random.default_rng(106)
    first = (Config()
             .profile(1, 16, 61000, 43000, 12000)
             .profile(2, 8)
             .carrier(0, 40, 64, 1)
             .carrier(2, 211, 32, 2)
             .carrier(5, 333, 16, 0))
    write_run('core_reset', first, quantize(carrier_tones(rng, sample_total(10), first.served())))

    # profile 1 is left at its reset value here
    second = (Config()
              .carrier(1, 120, 128, 1)
              .carrier(2, 401, 8, 0))
    write_run('core_reset', second, quantize(carrier_tones(rng, sample_total(8), second.served())),
              suffix='2')


def run_apb_reset():
    rng = np.random.default_rng(107)
    config = (Config()
              .profile(1, 50, 63000, 47000, 17000)
              .carrier(0, 200, 128, 1)
              .carrier(1, 13, 32, 0)
              .carrier(2, 77, 16, 0))
    write_run('apb_reset', config, quantize(carrier_tones(rng, sample_total(10), config.served())))


def run_wide_mask():
    rng = np.random.default_rng(108)
    config = (Config()
              .profile(1, 28)
              .profile(2, 6)
              .profile(3, 4)
              .profile(4, 61)
              .profile(5, 12)
              .profile(6, 1)
              .carrier(0, 60, 64, 1)
              .carrier(1, 150, 8, 2)
              .carrier(2, 241, 16, 3)
              .carrier(3, 300, 128, 4)
              .carrier(4, 400, 32, 5, size_code=5)
              .carrier(5, 455, 32, 5)
              .carrier(6, 10, 8, 6))
    tags = [c.tag for c in config.served()]
    assert tags == [0, 2, 5], tags
    write_run('wide_mask', config, quantize(carrier_tones(rng, sample_total(10), config.served())))


def run_backpressure():
    rng = np.random.default_rng(109)
    config = (Config()
              .profile(1, 24)
              .profile(2, 12, 58000, 36000, 9000)
              .carrier(0, 50, 64, 1)
              .carrier(1, 181, 64, 2)
              .carrier(2, 310, 64, 1)
              .carrier(3, 445, 8, 0))
    write_run('backpressure', config, quantize(carrier_tones(rng, sample_total(10), config.served())))

    # A large carrier first, so that small carriers reuse a working slot while its samples
    # are still being read out.
    reuse = (Config()
             .profile(1, 52)
             .profile(2, 0, 57000, 33000, 8000)
             .carrier(0, 300, 128, 1))
    for tag in range(1, 10):
        reuse.carrier(tag, 11 + 47 * tag, 8, 2 * (tag % 2))
    assert sum(c.size for c in reuse.served()) == 200
    signal = carrier_tones(rng, sample_total(30), reuse.served())
    write_run('backpressure', reuse, quantize(signal), suffix='2')


def run_gaps():
    rng = np.random.default_rng(110)
    config = (Config()
              .profile(1, 44)
              .profile(2, 9)
              .carrier(0, 150, 128, 1)
              .carrier(3, 333, 32, 2)
              .carrier(4, 421, 8, 0)
              .carrier(6, 480, 16, 0))
    write_run('gaps', config, quantize(carrier_tones(rng, sample_total(10), config.served())))


def run_random():
    rng = np.random.default_rng(111)
    config = Config()
    sizes = []
    while True:
        size = int(rng.choice(cm.SIZES))
        if sum(sizes) + size > 200:
            break
        sizes.append(size)
    tags = sorted(rng.choice(32, len(sizes), replace=False).tolist())
    users = {}
    for tag, size in zip(tags, sizes):
        profile = int(rng.integers(0, 8))
        users.setdefault(profile, []).append(size)
        config.carrier(tag, int(rng.integers(0, 512)), size, profile)
    for profile, user_sizes in users.items():
        h1, h2, h3 = (int(v) for v in rng.integers(0, 65536, 3))
        config.profile(profile, int(rng.integers(0, min(user_sizes) // 2 - 3)), h1, h2, h3)
    for tag in sorted(set(range(32)) - set(tags))[:4]:
        config.carrier(tag, int(rng.integers(0, 512)), 8, int(rng.integers(0, 8)), enable=False)

    served = config.served()
    length = sample_total(12)
    signal = carrier_tones(rng, length, served)
    worst_case_window(signal, 6, max(served, key=lambda c: (c.profile.w, -c.tag)))
    write_run('random', config, quantize(signal))


def run_slot_order():
    # The bench holds m_ready high in 2 of every 7 cycles for this run. The second passes of
    # the 16-point and 32-point carriers at the end of the table then become ready in the
    # same cycle of every block.
    rng = np.random.default_rng(113)
    config = (Config()
              .profile(1, 26, 63000, 44000, 12000)
              .profile(2, 10)
              .carrier(0, 96, 64, 1)
              .carrier(1, 161, 8, 0)
              .carrier(2, 174, 8, 0)
              .carrier(3, 233, 32, 2)
              .carrier(4, 290, 8, 0)
              .carrier(5, 305, 8, 0)
              .carrier(6, 372, 16, 0)
              .carrier(7, 441, 32, 2))
    assert [c.size for c in config.served()] == [64, 8, 8, 32, 8, 8, 16, 32]
    write_run('slot_order', config, quantize(carrier_tones(rng, sample_total(12), config.served())))


def run_registers():
    rng = np.random.default_rng(112)
    config = Config().profile(2, 2, 62500, 44000, 13000).carrier(7, 123, 16, 2)
    write_run('registers', config, quantize(carrier_tones(rng, sample_total(4), config.served())))


def main():
    global ROOT
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=ROOT, help='folder to write the runs into')
    ROOT = parser.parse_args().out

    run_workload()
    run_small25()
    run_edge_bins()
    run_overload()
    run_rewrite()
    run_core_reset()
    run_apb_reset()
    run_wide_mask()
    run_backpressure()
    run_gaps()
    run_random()
    run_registers()
    run_slot_order()
    with open(os.path.join(ROOT, 'GENERATED'), 'w') as handle:
        handle.write('Every file here is generated by python3 model/gen_cases.py\n')


if __name__ == '__main__':
    main()
