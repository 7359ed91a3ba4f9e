"""marapi-tdi reference model

Transaction-level and bit-exact for every output line that leaves the block.
Python 3 standard library only.
"""

MASK32 = 0xFFFFFFFF
COLUMNS = 1024
ROWS = 4
BEATS_PER_ROW = 128
BEATS_PER_LINE = ROWS * BEATS_PER_ROW
SLOTS = 8

SLOPE_LIMIT = 1792
OFFSET_SPAN = 3584

# Cubic convolution kernel (a = -0.5) in 1/128, phases 0 to 31
KERNEL = (
    (0, 128, 0, 0), (-2, 128, 2, 0), (-4, 127, 5, 0), (-5, 126, 8, -1),
    (-6, 123, 12, -1), (-7, 120, 16, -1), (-8, 118, 20, -2), (-9, 115, 24, -2),
    (-9, 111, 29, -3), (-9, 107, 34, -4), (-9, 102, 39, -4), (-9, 98, 44, -5),
    (-9, 93, 50, -6), (-9, 88, 55, -6), (-9, 83, 61, -7), (-8, 77, 66, -7),
    (-8, 72, 72, -8), (-7, 66, 77, -8), (-7, 61, 83, -9), (-6, 55, 88, -9),
    (-6, 50, 93, -9), (-5, 44, 98, -9), (-4, 38, 103, -9), (-4, 34, 107, -9),
    (-3, 29, 111, -9), (-2, 24, 115, -9), (-2, 20, 118, -8), (-1, 15, 121, -7),
    (-1, 12, 123, -6), (-1, 9, 125, -5), (0, 5, 127, -4), (0, 2, 128, -2),
)

ADDR_CLEAR = 0x000
ADDR_ROW_ENABLE = 0x100


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Pixel source, the same as the testbench's

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def pixel(seed, kind, row, column):
    """Pixel of one ingress beat lane; row may reach 7 for beats past 511."""
    h = mix32(((seed & 0xFFFF) << 16) ^ ((row & 7) << 10) ^ (column & 0x3FF) ^ 0x5BD1E995)
    if kind == 0:
        return h & 0xFFF
    if kind == 1:
        return 4095 if h & 1 else 0
    if kind == 2:
        return (column * 4 + row * 300 + (h & 0x3F)) & 0xFFF
    if kind == 3:
        return (h >> 4) & 0xFFF if (h & 7) == 0 else 0
    return (column * 4 + row) & 0xFFF


def line_pixels(seed, kind):
    return [[pixel(seed, kind, r, c) for c in range(COLUMNS)] for r in range(ROWS)]


# Drift unit

class Drift:
    """Offsets, slope and line steps of one committed sample."""

    def __init__(self, offsets=(0, 0, 0, 0), slope=0, steps=(0, 0, 0, 0),
                 clamped=False, at_limit=False):
        self.offsets = tuple(offsets)
        self.slope = slope
        self.steps = tuple(steps)
        self.clamped = clamped
        self.at_limit = at_limit

    def __repr__(self):
        return "Drift(offsets=%s, slope=%d, steps=%s)" % (self.offsets, self.slope, self.steps)


def drift_unit(shift, yaw, mag, step_bits):
    """Turn one sample (16-bit fields as sent) into per-row drift.

    clamped is set when a field lies beyond its limit. A field exactly at its
    limit is flagged as at_limit, where the status bit is left unchecked.
    """
    shift = signed(shift, 16)
    yaw = signed(yaw, 16)
    mag = signed(mag, 16)
    slope = clamp(mag, -SLOPE_LIMIT, SLOPE_LIMIT)
    clamped = slope != mag
    at_limit = abs(mag) == SLOPE_LIMIT
    limit = OFFSET_SPAN - 2 * abs(slope)
    offsets = []
    for r in range(ROWS):
        raw = shift + r * yaw
        offsets.append(clamp(raw, -limit, limit))
        clamped = clamped or abs(raw) > limit
        at_limit = at_limit or abs(raw) == limit
    steps = tuple((step_bits >> r) & 1 for r in range(ROWS))
    return Drift(offsets, slope, steps, clamped, at_limit)


def sample_position(offset, slope, column):
    """Integer offset f and phase of one column in one row."""
    s = offset * 256 + slope * (column - 512)
    assert abs(s) <= 14 * 65536
    return s >> 16, (s >> 11) & 31


def resample_row(pixels, offset, slope):
    """Resampled 12-bit values of one stage row (pixels: 1,024 values)."""
    out = []
    for c in range(COLUMNS):
        f, phase = sample_position(offset, slope, c)
        taps = KERNEL[phase]
        v = 0
        for k in range(4):
            g = c + f - 1 + k
            if 0 <= g < COLUMNS:
                v += taps[k] * pixels[g]
        out.append(clamp((v + 64) >> 7, 0, 4095))
    return out


# Metrology packet parser

class Parser:
    """In-band packet parser; returns committed packets."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.kind = None
        self.header = 0
        self.payload = []

    def feed(self, word):
        word &= MASK32
        if word >> 31:
            kind = (word >> 28) & 7
            self.header = word
            self.payload = []
            self.kind = kind if kind in (0, 1) else None
            return None
        if self.kind is None:
            return None
        self.payload.append(word)
        need = 4 if self.kind == 0 else 1
        if len(self.payload) < need:
            return None
        packet = (self.kind, self.header, tuple(self.payload))
        self.reset()
        return packet


# Packet builders

def drift_packet(shift, yaw, mag, step_bits, noise=0):
    """Words of one DRIFT packet; noise fills the ignored payload bits."""
    n = noise & 0x7FFF
    return [0x80000000 | ((noise * 7) & 0x0FFFFFFF),
            ((n << 16) | (shift & 0xFFFF)) & 0x7FFFFFFF,
            (((n ^ 0x1234) << 16) | (yaw & 0xFFFF)) & 0x7FFFFFFF,
            (((n ^ 0x4321) << 16) | (mag & 0xFFFF)) & 0x7FFFFFFF,
            ((n << 4) | (step_bits & 0xF)) & 0x7FFFFFFF]


def write_packet(address, data, noise=0):
    return [0x90000000 | ((noise & 0xFFFF) << 12) | (address & 0xFFF),
            (((noise & 0x7FFF) << 16) | (data & 0xFFFF)) & 0x7FFFFFFF]


# Scenario evaluation

class Line:
    def __init__(self, index, epoch, seed, kind, live):
        self.index = index
        self.epoch = epoch
        self.seed = seed
        self.kind = kind
        self.beats = 0
        self.priming = False
        self.cut = False
        self.live_at_start = live
        self.last_beat_op = None


class State:
    def __init__(self):
        self.drift = Drift()
        self.row_enable = 0xF

    def copy(self):
        other = State()
        other.drift = self.drift
        other.row_enable = self.row_enable
        return other


class Result:
    """Outcome of one scenario: lines, commits and the output lines that leave."""

    def __init__(self):
        self.lines = []
        self.commits = []       # (group, word position, line index or None, packet)
        self.outputs = []       # (output index, 1,024 sums)
        self.beat_tags = {}     # op position -> line index of an accepted segment


def evaluate(ops, groups):
    """Run a scenario.

    ops: list of tuples as the testbench script takes them:
      ('beats', seed, kind, start, count, sol, gap), ('idle', n), ('period', n),
      ('met', group), ('met_wait',), ('met_wait_words', k),
      ('core_reset', hold, assert_phase, release_phase, garbage),
      ('sts_allow', mask), ('expect_sts', bit, value, timeout), ('ready', mode, arg),
      ('end', drain)
    groups: list of word lists; a word is (value, flags) with flags a set of
      'idle' and 'met_reset' (the latter with parameters in the testbench table).
    """
    result = Result()
    parser = Parser()
    live = State()
    lines = result.lines
    epoch = 0
    current = None          # line in progress in this epoch
    waiting_sol = True
    pending = []            # [group, next word]
    defer = False

    def feed_words(entry, upto):
        group, position = entry
        words = groups[group]
        while position < upto:
            value, flags = words[position]
            packet = parser.feed(value)
            if packet is not None:
                tag = current.index if current is not None else (lines[-1].index if lines else None)
                result.commits.append((group, position, tag, packet))
                commit(packet)
            if 'met_reset' in flags:
                parser.reset()
            position += 1
        entry[1] = position

    def commit(packet):
        kind, header, payload = packet
        if kind == 0:
            live.drift = drift_unit(payload[0], payload[1], payload[2], payload[3] & 0xF)
        else:
            address = header & 0xFFF
            if address == ADDR_ROW_ENABLE:
                live.row_enable = payload[0] & 0xF

    def flush():
        while pending:
            entry = pending.pop(0)
            feed_words(entry, len(groups[entry[0]]))

    for position, op in enumerate(ops):
        name = op[0]
        if name == 'beats':
            _, seed, kind, start, count, sol, gap = op
            if sol:
                if not defer:
                    flush()
                previous = current
                line = Line(len(lines), epoch, seed, kind, live.copy())
                if previous is None:
                    line.priming = True
                elif previous.beats < BEATS_PER_LINE:
                    previous.cut = True
                    line.priming = True
                lines.append(line)
                current = line
                waiting_sol = False
                if defer:
                    flush()
                    defer = False
            if waiting_sol or current is None:
                continue
            assert current.seed == seed and current.kind == kind
            assert start == current.beats or start >= BEATS_PER_LINE
            accepted = max(0, min(count, BEATS_PER_LINE - start))
            current.beats = min(BEATS_PER_LINE, current.beats + accepted)
            result.beat_tags[position] = current.index
        elif name == 'met':
            pending.append([op[1], 0])
        elif name == 'met_wait_words':
            feed_words(pending[0], op[1])
        elif name == 'met_wait':
            flush()
            defer = False
        elif name == 'core_reset':
            parser.reset()
            live = State()
            epoch += 1
            current = None
            waiting_sol = True
            defer = bool(pending)
        elif name == 'end':
            flush()

    # Lines that leave
    for line in lines:
        L = line.index + 1
        window = [L - 1 + k for k in range(5)]
        if window[-1] >= len(lines):
            continue
        chain = [lines[n] for n in window]
        if any(x.epoch != line.epoch for x in chain):
            continue
        if chain[0].priming or any(x.cut for x in chain):
            continue
        if chain[-1].beats < BEATS_PER_LINE:
            continue
        result.outputs.append((L, output_line(lines, L)))
    return result


def generation(lines, m):
    """Drift and registers that line m is resampled with."""
    if m == 0 or lines[m - 1].epoch != lines[m].epoch:
        return State()
    return lines[m - 1].live_at_start


_ROW_CACHE = {}


def output_line(lines, L):
    sums = [0] * COLUMNS
    for n in range(L - 1, L + 4):
        line = lines[n]
        gen = generation(lines, n)
        pixels = None
        for r in range(ROWS):
            if n - r + gen.drift.steps[r] != L:
                continue
            if not (gen.row_enable >> r) & 1:
                continue
            key = (line.seed, line.kind, r, gen.drift.offsets[r], gen.drift.slope)
            if key not in _ROW_CACHE:
                if pixels is None:
                    pixels = line_pixels(line.seed, line.kind)
                _ROW_CACHE[key] = resample_row(pixels[r], gen.drift.offsets[r], gen.drift.slope)
            row = _ROW_CACHE[key]
            for c in range(COLUMNS):
                sums[c] += row[c]
    assert max(sums) < 65536
    return sums


def beats_of(sums):
    """512 output words, even column in the low half."""
    return [(sums[2 * k + 1] << 16) | sums[2 * k] for k in range(COLUMNS // 2)]


def self_check():
    """Check the kernel table and a few hand-worked columns."""
    for phase, taps in enumerate(KERNEL):
        assert sum(taps) == 128, phase
    assert KERNEL[16] == (-8, 72, 72, -8)

    # no drift: y equals the pixel
    row = [pixel(7, 0, 0, c) for c in range(COLUMNS)]
    assert resample_row(row, 0, 0) == row

    # shift of 1/2 column at column 512: phase 16, f = 0
    # pixels 100, 200, 300, 400 at columns 511..514: (-800+14400+21600-3200+64)>>7 = 250
    row = [0] * COLUMNS
    row[511:515] = [100, 200, 300, 400]
    assert sample_position(128, 0, 512) == (0, 16)
    assert resample_row(row, 128, 0)[512] == 250

    # negative shift of 1/256 column: f = -1, phase 31
    # taps at columns 510..513: (0*0 + 2*100 + 128*200 - 2*300 + 64)>>7 = 197
    row = [0] * COLUMNS
    row[510:514] = [0, 100, 200, 300]
    assert sample_position(-1, 0, 512) == (-1, 31)
    assert resample_row(row, -1, 0)[512] == 197

    # full slope: column 0 lands 14 columns west with phase 0, column 1023 near +14
    assert sample_position(0, 1792, 0) == (-14, 0)
    assert sample_position(0, 1792, 1023) == (13, 31)

    # saturation of y
    row = [4095 if c % 4 in (1, 2) else 0 for c in range(COLUMNS)]
    out = resample_row(row, 128, 0)
    assert 4095 in out and 0 in out

    # drift unit clamps
    d = drift_unit(4000, 0, 0, 0)
    assert d.offsets == (3584, 3584, 3584, 3584) and d.clamped
    d = drift_unit(0, 0, 0x8000, 0b1010)
    assert d.slope == -1792 and d.offsets == (0, 0, 0, 0) and d.clamped and d.steps == (0, 1, 0, 1)
    d = drift_unit(100, 0xFFCE, 1000, 0)
    assert d.offsets == (100, 50, 0, -50) and not d.clamped
    d = drift_unit(1584, 0, 1000, 0)
    assert d.at_limit and not d.clamped

    # parser: an aborting header and an orphan payload
    p = Parser()
    words = [0x12345, 0x80000000, 1, 0x90000100, 0x5, 2, 3, 4]
    got = [p.feed(w) for w in words]
    assert got[4] == (1, 0x90000100, (5,)) and all(g is None for i, g in enumerate(got) if i != 4)
    return True


if __name__ == '__main__':
    self_check()
    print("model self-check passed")
