import math

BLOCK = 512
HOP = 256
SIZES = (8, 16, 32, 64, 128)
BLOCK_POINTS = 200

ID_VALUE = 0x43484E01
DEFAULT_H1 = 63698
DEFAULT_H2 = 46341
DEFAULT_H3 = 15411
CARRIER_BITS = 0x800771FF


# BASIC OPERATIONS

def round_half(v):
    return (v + 1) >> 1


def saturate(v, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if v < low else high if v > high else v


def clamp12(v):
    return saturate(v, 12)


def to_signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def pack_word(value):
    """Complex value to the 32-bit memory word {re[15:0], im[15:0]}."""
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_word(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bit_reverse9(k):
    return bit_reverse(k, 9)


# TWIDDLE TABLES

def twiddle(angle):
    """Quantized (c, s) of one angle in radians."""
    c = saturate(math.floor(32768 * math.cos(angle) + 0.5))
    s = saturate(math.floor(32768 * math.sin(angle) + 0.5))
    return c, s


def forward_twiddle(index):
    return twiddle(-2 * math.pi * index / 512)


def inverse_twiddle(index):
    return twiddle(2 * math.pi * index / 128)


def forward_twiddle_table():
    return [forward_twiddle(i) for i in range(512)]


def inverse_twiddle_table():
    return [inverse_twiddle(i) for i in range(128)]


# The transforms read these lists, so a test can perturb one entry.
FORWARD_TWIDDLES = forward_twiddle_table()
INVERSE_TWIDDLES = inverse_twiddle_table()


def complex_multiply(x, w):
    """x times twiddle w = (c, s), rounded as in the datapath."""
    re, im = x
    c, s = w
    return ((re * c - im * s + 16384) >> 15,
            (re * s + im * c + 16384) >> 15)


# OVERLAP BUFFER

def overlap_word(sample_i, sample_q):
    """12-bit sample to the 16-bit word fed to the forward transform."""
    return sample_i * 8, sample_q * 8


def block_words(samples, b):
    return [overlap_word(i, q) for i, q in samples[HOP * b:HOP * b + BLOCK]]


def block_count(sample_total):
    """Number of complete blocks in a stream of sample_total samples."""
    if sample_total < BLOCK:
        return 0
    return (sample_total - BLOCK) // HOP + 1


# FORWARD TRANSFORM

def _check16(re, im, where):
    for v in re + im:
        if not -32768 <= v <= 32767:
            raise ArithmeticError('16-bit overflow in ' + where)


def _forward_level(re, im, length, trace):
    half = length // 2
    quarter = length // 4
    step = 512 // length
    for base in range(0, 512, length):
        # stage A
        for n in range(base, base + half):
            u_re, u_im, v_re, v_im = re[n], im[n], re[n + half], im[n + half]
            re[n], im[n] = round_half(u_re + v_re), round_half(u_im + v_im)
            re[n + half], im[n + half] = round_half(u_re - v_re), round_half(u_im - v_im)
    if trace is not None:
        trace.append(list(zip(re, im)))

    for base in range(0, 512, length):
        # stage B, -j on the second half
        for h in (0, 1):
            start = base + h * half
            for n in range(start, start + quarter):
                u_re, u_im = re[n], im[n]
                v_re, v_im = re[n + quarter], im[n + quarter]
                if h:
                    v_re, v_im = v_im, -v_re
                re[n], im[n] = round_half(u_re + v_re), round_half(u_im + v_im)
                re[n + quarter], im[n + quarter] = round_half(u_re - v_re), round_half(u_im - v_im)

        # twiddles
        for h in (0, 1):
            for g in (0, 1):
                start = base + h * half + g * quarter
                for n in range(quarter):
                    index = n * (h + 2 * g) * step
                    if index:
                        p = start + n
                        re[p], im[p] = complex_multiply((re[p], im[p]), FORWARD_TWIDDLES[index])
    _check16(re, im, 'forward transform, length %d' % length)
    if trace is not None:
        trace.append(list(zip(re, im)))


def forward_positions(block, trace=None):
    """512-point forward transform of 16-bit words (re, im).

    Returns the 512 values in position order, which is the delivery order:
    position p holds bin bit_reverse9(p).  With trace a list, the array after
    each of the 9 stages is appended to it (twiddles after stages 2, 4, 6, 8).
    """
    if len(block) != 512:
        raise ValueError('a block has 512 words')
    re = [int(v[0]) for v in block]
    im = [int(v[1]) for v in block]
    _check16(re, im, 'forward input')
    for length in (512, 128, 32, 8):
        _forward_level(re, im, length, trace)

    # last radix-2 stage
    for n in range(0, 512, 2):
        u_re, u_im, v_re, v_im = re[n], im[n], re[n + 1], im[n + 1]
        re[n], im[n] = round_half(u_re + v_re), round_half(u_im + v_im)
        re[n + 1], im[n + 1] = round_half(u_re - v_re), round_half(u_im - v_im)
    result = list(zip(re, im))
    if trace is not None:
        trace.append(list(result))
    return result


def forward_delivery_order():
    """Natural bin index k of the p-th delivered value, p = 0 to 511."""
    return [bit_reverse9(p) for p in range(512)]


def forward_transform(block):
    """512-point forward transform, bins in natural order k = 0 to 511."""
    positions = forward_positions(block)
    return [positions[bit_reverse9(k)] for k in range(512)]


# MASK LANES

def bin_offset(k, k0, size):
    return ((k - k0 + size // 2) % 512) - size // 2


def carrier_bins(k0, size):
    """(k, d, i) for every bin of a carrier, in order of offset d."""
    result = []
    for d in range(-size // 2, size // 2):
        result.append(((k0 + d) % 512, d, d % size))
    return result


def mask_fits(w, size):
    return w + 3 <= size // 2 - 1


def mask_coefficient(d, w, h1, h2, h3):
    """None for a bin that passes unchanged, otherwise the 16-bit factor."""
    distance = abs(d)
    if distance <= w:
        return None
    return {w + 1: h1, w + 2: h2, w + 3: h3}.get(distance, 0)


def block_negate(k0, b):
    return bool(k0 & 1) and bool(b & 1)


def mask_bin(value, d, w, h1, h2, h3, negate=False):
    """One mask-lane result for bin value (re, im) at offset d."""
    re, im = value
    factor = mask_coefficient(d, w, h1, h2, h3)
    if factor is not None:
        re = (re * factor + 32768) >> 16
        im = (im * factor + 32768) >> 16
    if negate:
        re, im = -re, -im
    return re, im


# INVERSE TRANSFORM

def inverse_passes(size):
    """Pass radices for an N-point inverse transform, first to last."""
    passes = []
    length = size
    while length >= 4:
        passes.append(4)
        length //= 4
    if length == 2:
        passes.append(2)
    return passes


def digit_reverse(p, size):
    """Output index m held by position p after the last inverse pass."""
    passes = inverse_passes(size)
    digits = []
    for radix in reversed(passes):
        digits.append(p % radix)
        p //= radix
    digits.reverse()
    m = 0
    weight = 1
    for radix, digit in zip(passes, digits):
        m += digit * weight
        weight *= radix
    return m


def _saturate_count(v, stats):
    s = saturate(v)
    if stats is not None and s != v:
        stats['saturated'] = stats.get('saturated', 0) + 1
    return s


def inverse_transform(size, inputs, trace=None, stats=None):
    """N-point unscaled inverse transform of the mask-lane values.

    inputs[i] is the value at input position i.  Returns (positions, y):
    the array after the last pass and y[m] in natural order.  With trace a
    list, the array after each pass is appended to it.  With stats a dict,
    stats['saturated'] counts the parts that were saturated.
    """
    if size not in SIZES or len(inputs) != size:
        raise ValueError('size must be one of %s with as many inputs' % (SIZES,))
    x = [(int(re), int(im)) for re, im in inputs]
    length = size
    for radix in inverse_passes(size):
        if radix == 4:
            quarter = length // 4
            step = 128 // length
            for base in range(0, size, length):
                for n in range(quarter):
                    (a_re, a_im), (b_re, b_im), (c_re, c_im), (d_re, d_im) = (
                        x[base + n + r * quarter] for r in range(4))
                    terms = (
                        (a_re + b_re + c_re + d_re, a_im + b_im + c_im + d_im),
                        (a_re - b_im - c_re + d_im, a_im + b_re - c_im - d_re),
                        (a_re - b_re + c_re - d_re, a_im - b_im + c_im - d_im),
                        (a_re + b_im - c_re - d_im, a_im - b_re - c_im + d_re),
                    )
                    for q, t in enumerate(terms):
                        index = n * q * step
                        if index:
                            t = complex_multiply(t, INVERSE_TWIDDLES[index])
                        x[base + n + q * quarter] = (_saturate_count(t[0], stats),
                                                     _saturate_count(t[1], stats))
            length = quarter
        else:
            for base in range(0, size, 2):
                (a_re, a_im), (b_re, b_im) = x[base], x[base + 1]
                x[base] = (_saturate_count(a_re + b_re, stats), _saturate_count(a_im + b_im, stats))
                x[base + 1] = (_saturate_count(a_re - b_re, stats), _saturate_count(a_im - b_im, stats))
        if trace is not None:
            trace.append(list(x))
    y = [None] * size
    for p in range(size):
        y[digit_reverse(p, size)] = x[p]
    return x, y


# OUTPUT FORMATTER

def format_sample(value):
    re, im = value
    return clamp12((re + 4) >> 3), clamp12((im + 4) >> 3)


def format_output(size, y):
    """The N/2 output samples (i, q) of one carrier block, in order of m."""
    return [format_sample(y[m]) for m in range(size // 4, 3 * size // 4)]


# REGISTERS

class Profile:
    def __init__(self, w=0, h1=DEFAULT_H1, h2=DEFAULT_H2, h3=DEFAULT_H3):
        self.w, self.h1, self.h2, self.h3 = w, h1, h2, h3

    @classmethod
    def from_words(cls, word_a, word_b):
        return cls(word_a & 0x3F, (word_a >> 16) & 0xFFFF,
                   word_b & 0xFFFF, (word_b >> 16) & 0xFFFF)

    def word_a(self):
        return (self.h1 << 16) | self.w

    def word_b(self):
        return (self.h3 << 16) | self.h2

    def __eq__(self, other):
        return (self.w, self.h1, self.h2, self.h3) == (other.w, other.h1, other.h2, other.h3)

    def __repr__(self):
        return 'Profile(w=%d, h1=%d, h2=%d, h3=%d)' % (self.w, self.h1, self.h2, self.h3)


def carrier_word(k0, size_code, profile, enable=True):
    return (int(enable) << 31) | ((profile & 7) << 16) | ((size_code & 7) << 12) | (k0 & 0x1FF)


def size_code_of(size):
    return SIZES.index(size)


class Registers:
    """Register file as software sees it (no events, no clock domains)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.overrun_count = 0
        self.block_count = 0
        self.carriers = [0] * 32
        self.profiles = [Profile() for _ in range(8)]
        self.staged = [Profile().word_a() for _ in range(8)]

    def copy(self):
        other = Registers()
        other.status = self.status
        other.overrun_count = self.overrun_count
        other.block_count = self.block_count
        other.carriers = list(self.carriers)
        other.profiles = [Profile(p.w, p.h1, p.h2, p.h3) for p in self.profiles]
        other.staged = list(self.staged)
        return other

    def write(self, address, data):
        """APB write; returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in (0x000, 0x00C):
            return False
        if address == 0x004:
            self.status &= ~data & 7
            return False
        if address == 0x008:
            self.overrun_count = 0
            return False
        if 0x100 <= address < 0x180:
            self.carriers[(address - 0x100) >> 2] = data & CARRIER_BITS
            return False
        if 0x200 <= address < 0x240:
            p = (address - 0x200) >> 3
            if address & 4:
                self.profiles[p] = Profile.from_words(self.staged[p], data)
            else:
                self.staged[p] = data & 0xFFFF003F
            return False
        return True

    def read(self, address):
        """APB read; returns (prdata, pslverr)."""
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE, False
        if address == 0x004:
            return self.status, False
        if address == 0x008:
            return self.overrun_count, False
        if address == 0x00C:
            return self.block_count, False
        if 0x100 <= address < 0x180:
            return self.carriers[(address - 0x100) >> 2], False
        if 0x200 <= address < 0x240:
            profile = self.profiles[(address - 0x200) >> 3]
            return (profile.word_b() if address & 4 else profile.word_a()), False
        return 0, True

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)


# CARRIER SCHEDULER

class CarrierContext:
    """Snapshot of one table entry and its profile."""

    def __init__(self, tag, word, profile):
        self.tag = tag
        self.word = word
        self.k0 = word & 0x1FF
        self.size_code = (word >> 12) & 7
        self.profile_index = (word >> 16) & 7
        self.enable = bool(word >> 31)
        self.profile = Profile(profile.w, profile.h1, profile.h2, profile.h3)
        self.size = SIZES[self.size_code] if self.size_code < len(SIZES) else None

    def config_error(self):
        return self.size is None or not mask_fits(self.profile.w, self.size)

    def key(self):
        p = self.profile
        return (self.k0, self.size_code, p.w, p.h1, p.h2, p.h3)


def walk_table(registers):
    """Started contexts in table order, and the config_error and overrun flags of the walk.

    A block starts carriers only while their sizes add up to at most BLOCK_POINTS. The first
    valid carrier that would exceed it is skipped with every later entry, as a carrier that
    misses the first-pass deadline is.
    """
    started = []
    config_error = False
    overrun = False
    points = 0
    for tag, word in enumerate(registers.carriers):
        if not word >> 31:
            continue
        context = CarrierContext(tag, word, registers.profiles[(word >> 16) & 7])
        if context.config_error():
            config_error = True
            continue
        if points + context.size > BLOCK_POINTS:
            overrun = True
            break
        points += context.size
        started.append(context)
    return started, config_error, overrun


def mask_carrier(bins, context, b):
    """Inverse inputs, by position i, for one carrier of block b."""
    p = context.profile
    negate = block_negate(context.k0, b)
    inputs = [None] * context.size
    for k, d, i in carrier_bins(context.k0, context.size):
        inputs[i] = mask_bin(bins[k], d, p.w, p.h1, p.h2, p.h3, negate)
    return inputs


def carrier_output(bins, context, b, stats=None):
    """The N/2 output samples of one carrier block from natural-order bins."""
    _, y = inverse_transform(context.size, mask_carrier(bins, context, b), stats=stats)
    return format_output(context.size, y)


class CarrierBlock:
    def __init__(self, b, context, samples):
        self.b = b
        self.tag = context.tag
        self.k0 = context.k0
        self.size = context.size
        self.size_code = context.size_code
        self.samples = samples

    def __repr__(self):
        return 'CarrierBlock(b=%d, tag=%d, N=%d)' % (self.b, self.tag, self.size)


class Channelizer:
    """Expected east-port output for a sample stream.

    samples are 12-bit (i, q) pairs counted from the first sample after the
    core reset.  The table is walked once per block from the registers as
    they stand when that block is reached.
    """

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.config_error = False
        self.overrun_blocks = 0

    def block(self, b, bins, stats=None):
        started, error, overrun = walk_table(self.registers)
        self.config_error |= error
        self.overrun_blocks += overrun
        return [CarrierBlock(b, c, carrier_output(bins, c, b, stats)) for c in started]

    def run(self, samples, stats=None):
        """Yields (b, list of CarrierBlock) for every complete block."""
        for b in range(block_count(len(samples))):
            bins = forward_transform(block_words(samples, b))
            yield b, self.block(b, bins, stats)
