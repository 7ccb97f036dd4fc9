# eldfell-pce reference model

import math
from dataclasses import dataclass, field

WORD_MASK = (1 << 64) - 1
COMPONENT_MAX = (1 << 17) - 1
DEFAULT_DRIFT_SEED = 0xACE1
DEFAULT_PHASE_SEED = 0x5EED
DELAY_MAX = 509
TAP_UNIT = 1024
PERIOD_PAIRS = 8
PIPELINE_PAIRS = 10

# first output pair of each field, relative to the commit index R
DELAY_LEAD = 4
TAP_LEAD = 7


# arithmetic

def rhe(v, s):
    q = v >> s
    r = v - (q << s)
    h = 1 << (s - 1)
    if r > h or (r == h and q & 1):
        return q + 1
    return q


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, v))


def symsat18(v):
    return max(-COMPONENT_MAX, min(COMPONENT_MAX, v))


def ones4(b):
    # A 4-bit LFSR field read as ones' complement, -7 to 7. 0000 and 1111 both read 0, so the
    # value has zero mean over the LFSR's 65,535 states.
    b &= 0xF
    return b - 15 if b & 8 else b


def to_signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


# lfsr

def lfsr(v):
    feedback = ((v >> 15) ^ (v >> 13) ^ (v >> 12) ^ (v >> 10)) & 1
    return ((v << 1) & 0xFFFF) | feedback


def lfsr8(v):
    for _ in range(8):
        v = lfsr(v)
    return v


def fix_drift_seed(seed):
    return seed if seed else DEFAULT_DRIFT_SEED


def fix_phase_seed(seed):
    return seed if seed else DEFAULT_PHASE_SEED


# phase walk and step

def walk(lfsr_state, walk_field):
    if walk_field == 0:
        return 0
    return ones4(lfsr_state) << (walk_field - 1)


def phase_step(phi, inc, walk_field, lfsr_state):
    return (phi + inc + walk(lfsr_state, walk_field)) & 0xFFFF


# drift step

def drift_angles(lfsr_state, drift_step_field):
    if drift_step_field == 0:
        return 0, 0, 0
    shift = drift_step_field - 1
    x = ones4(lfsr_state) << shift
    y = ones4(lfsr_state >> 4) << shift
    z = ones4(lfsr_state >> 8) << shift
    return x, y, z


def drift_rotate(q, x, y, z):
    a, b, c, d = q
    a1 = symsat18(a + rhe(-b * x - c * y - d * z, 17))
    b1 = symsat18(b + rhe(a * x + c * z - d * y, 17))
    c1 = symsat18(c + rhe(a * y - b * z + d * x, 17))
    d1 = symsat18(d + rhe(a * z + b * y - c * x, 17))
    return a1, b1, c1, d1


def newton_factor(q):
    n = sum(component * component for component in q)
    return 3 * (1 << 16) - rhe(n, 18)


def newton_step(q):
    f = newton_factor(q)
    return tuple(symsat18(rhe(component * f, 17)) for component in q)


def drift_step(q, lfsr_state, drift_step_field):
    x, y, z = drift_angles(lfsr_state, drift_step_field)
    return newton_step(drift_rotate(q, x, y, z))


# sine table

def _sine_entry(i):
    return math.floor(2047 * math.sin(2 * math.pi * i / 256) + 0.5)


SINE_TABLE = tuple(_sine_entry(i) for i in range(64))


def sin8(j):
    j &= 0xFF
    quadrant = j >> 6
    i = j & 0x3F
    if quadrant == 0:
        return SINE_TABLE[i]
    if quadrant == 1:
        return 2047 if i == 0 else SINE_TABLE[64 - i]
    if quadrant == 2:
        return -SINE_TABLE[i]
    return -2047 if i == 0 else -SINE_TABLE[64 - i]


def cos8(j):
    return sin8((j + 64) & 0xFF)


# coefficients

ENTRY_NAMES = ("J11r", "J11i", "J12r", "J12i", "J21r", "J21i", "J22r", "J22i")


def coefficient_sums(q, phi):
    # Jones matrix entries before rounding, in units of 2^-17, in the order of ENTRY_NAMES
    a, b, c, d = q
    angle = (phi >> 8) & 0xFF
    cosine = cos8(angle)
    sine = sin8(angle)

    # eight shared products
    a_cos = a * cosine
    b_sin = b * sine
    a_sin = a * sine
    b_cos = b * cosine
    c_cos = c * cosine
    d_sin = d * sine
    c_sin = c * sine
    d_cos = d * cosine

    return (
        a_cos - b_sin,
        a_sin + b_cos,
        c_cos - d_sin,
        c_sin + d_cos,
        -c_cos - d_sin,
        d_cos - c_sin,
        a_cos + b_sin,
        a_sin - b_cos,
    )


def coef(q, phi):
    return [sat(rhe(value, 17), 12) for value in coefficient_sums(q, phi)]


IDENTITY_MATRIX = (2047, 0, 0, 0, 0, 0, 2047, 0)


def matrix_bus(matrix):
    word = 0
    for index, entry in enumerate(matrix):
        word |= to_unsigned(entry, 12) << (12 * index)
    return word


def quaternion_bus(q):
    word = 0
    for index, component in enumerate(q):
        word |= to_unsigned(component, 18) << (18 * index)
    return word


# samples and pairs

def unpack_sample(sample32):
    return tuple(to_signed(sample32 >> (8 * k), 8) for k in range(4))


def pack_sample(xi, xq, yi, yq):
    word = 0
    for k, value in enumerate((xi, xq, yi, yq)):
        word |= to_unsigned(value, 8) << (8 * k)
    return word


def split_pair(word):
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


def join_pair(sample0, sample1):
    return (sample0 & 0xFFFFFFFF) | ((sample1 & 0xFFFFFFFF) << 32)


# rotator

def rotate(matrix, sample32):
    j11r, j11i, j12r, j12i, j21r, j21i, j22r, j22i = matrix
    xi, xq, yi, yq = unpack_sample(sample32)

    xo_i = j11r * xi - j11i * xq + j12r * yi - j12i * yq
    xo_q = j11r * xq + j11i * xi + j12r * yq + j12i * yi
    yo_i = j21r * xi - j21i * xq + j22r * yi - j22i * yq
    yo_q = j21r * xq + j21i * xi + j22r * yq + j22i * yi

    return tuple(sat(rhe(value, 11), 10) for value in (xo_i, xo_q, yo_i, yo_q))


# configuration

@dataclass
class Config:
    fd_taps: int = 3
    delay_x: int = 0
    delay_y: int = 0
    phase_inc: int = 0
    phase_walk: int = 0
    drift_step: int = 0
    drift_seed: int = DEFAULT_DRIFT_SEED
    phase_seed: int = DEFAULT_PHASE_SEED
    taps: tuple = None

    def __post_init__(self):
        if self.taps is None:
            self.taps = unit_taps(self.fd_taps)
        self.taps = tuple(self.taps)
        check_config(self)


def centre_tap(fd_taps):
    return (fd_taps - 1) // 2


def unit_taps(fd_taps):
    taps = [0] * fd_taps
    taps[centre_tap(fd_taps)] = TAP_UNIT
    return tuple(taps)


def default_config(fd_taps=3):
    return Config(fd_taps=fd_taps)


def check_config(cfg):
    if not 2 <= cfg.fd_taps <= 5:
        raise ValueError("FD_TAPS must be 2 to 5")
    for name in ("delay_x", "delay_y"):
        if not 0 <= getattr(cfg, name) <= DELAY_MAX:
            raise ValueError(f"{name} must be 0 to {DELAY_MAX}")
    for name in ("phase_walk", "drift_step"):
        if not 0 <= getattr(cfg, name) <= 8:
            raise ValueError(f"{name} must be 0 to 8")
    for name in ("phase_inc", "drift_seed", "phase_seed"):
        if not 0 <= getattr(cfg, name) <= 0xFFFF:
            raise ValueError(f"{name} must fit 16 bits")
    if len(cfg.taps) != cfg.fd_taps:
        raise ValueError("one tap per FIR position")
    for tap in cfg.taps:
        if not -2048 <= tap <= 2047:
            raise ValueError("taps are 12-bit signed")


@dataclass
class Commit:
    index: int
    config: Config


def check_commits(commits, fd_taps, n_pairs):
    previous = 0
    for commit in commits:
        if commit.index < PERIOD_PAIRS or commit.index % PERIOD_PAIRS:
            raise ValueError("commit index must be a multiple of 8, at least 8")
        if commit.index > n_pairs:
            raise ValueError("commit boundary is never reached by the segment")
        if commit.index <= previous:
            raise ValueError("commits must be in increasing order")
        if commit.config.fd_taps != fd_taps:
            raise ValueError("commit made for another FD_TAPS")
        previous = commit.index


def config_in_force(commits, fd_taps, first_pair):
    # latest commit whose field has reached first_pair
    cfg = default_config(fd_taps)
    for commit in commits:
        if first_pair(commit.index):
            cfg = commit.config
    return cfg


def delay_config(commits, fd_taps, p):
    return config_in_force(commits, fd_taps, lambda r: r - DELAY_LEAD <= p)


def tap_config(commits, fd_taps, p):
    return config_in_force(commits, fd_taps, lambda r: r - TAP_LEAD <= p)


# impairment state

@dataclass
class PeriodState:
    q: tuple = (COMPONENT_MAX, 0, 0, 0)
    phi: int = 0
    drift_lfsr: int = DEFAULT_DRIFT_SEED
    phase_lfsr: int = DEFAULT_PHASE_SEED
    matrix: tuple = IDENTITY_MATRIX


def boundary_step(state, cfg, commit_cfg):
    matrix = tuple(coef(state.q, state.phi))
    q = drift_step(state.q, state.drift_lfsr, cfg.drift_step)
    phi = phase_step(state.phi, cfg.phase_inc, cfg.phase_walk, state.phase_lfsr)

    # reseed on commit
    if commit_cfg is None:
        drift_lfsr = lfsr8(state.drift_lfsr)
        phase_lfsr = lfsr8(state.phase_lfsr)
    else:
        drift_lfsr = fix_drift_seed(commit_cfg.drift_seed)
        phase_lfsr = fix_phase_seed(commit_cfg.phase_seed)

    return PeriodState(q, phi, drift_lfsr, phase_lfsr, matrix)


def period_states(n_periods, commits=(), fd_taps=3):
    commit_at = {commit.index // PERIOD_PAIRS: commit.config for commit in commits}
    states = [PeriodState()]
    cfg = default_config(fd_taps)
    for k in range(1, n_periods):
        states.append(boundary_step(states[-1], cfg, commit_at.get(k)))
        cfg = commit_at.get(k, cfg)
    return states


def matrix_schedule(n_pairs, commits=(), fd_taps=3):
    n_periods = (n_pairs + PERIOD_PAIRS - 1) // PERIOD_PAIRS
    return [state.matrix for state in period_states(n_periods, commits, fd_taps)]


def matrix_for_pair(p, commits=(), fd_taps=3):
    return matrix_schedule(p + 1, commits, fd_taps)[p // PERIOD_PAIRS]


# delay line

def pack_delay_sample(sample):
    i, q = sample
    return to_unsigned(i, 10) | (to_unsigned(q, 10) << 10)


def unpack_delay_sample(bits):
    return to_signed(bits, 10), to_signed(bits >> 10, 10)


def delay_word(previous, first, second):
    return (pack_delay_sample(previous)
            | (pack_delay_sample(first) << 20)
            | (pack_delay_sample(second) << 40))


def delay_words(samples):
    words = []
    previous = (0, 0)
    for n in range(len(samples) // 2):
        first = samples[2 * n]
        second = samples[2 * n + 1]
        words.append(delay_word(previous, first, second))
        previous = second
    return words


def delay_offset(delay):
    return delay // 2


def delay_read(words, p, delay):
    w = p - delay_offset(delay)

    # fill mask
    if w < 0:
        return (0, 0), (0, 0)

    # odd or even select
    word = words[w]
    if delay & 1:
        return unpack_delay_sample(word), unpack_delay_sample(word >> 20)
    return unpack_delay_sample(word >> 20), unpack_delay_sample(word >> 40)


# fractional-delay FIR and fast-axis offset

WINDOW_CURRENT = 4


def window_samples(pairs, p):
    # u[2p-4] .. u[2p+1], zero before pair 0
    samples = []
    for n in (p - 2, p - 1, p):
        pair = pairs[n] if n >= 0 else ((0, 0), (0, 0))
        samples.extend(pair)
    return samples


def fir_pair(pairs, p, taps):
    u = window_samples(pairs, p)
    out = []
    for i in (WINDOW_CURRENT, WINDOW_CURRENT + 1):
        acc_i = sum(h * u[i - k][0] for k, h in enumerate(taps))
        acc_q = sum(h * u[i - k][1] for k, h in enumerate(taps))
        out.append((sat(rhe(acc_i, 10), 8), sat(rhe(acc_q, 10), 8)))
    return out


def fast_axis_pair(pairs, p, fd_taps):
    u = window_samples(pairs, p)
    c = centre_tap(fd_taps)
    return [(sat(u[i - c][0], 8), sat(u[i - c][1], 8)) for i in (WINDOW_CURRENT, WINDOW_CURRENT + 1)]


# segment

@dataclass
class SegmentTrace:
    outputs: list = field(default_factory=list)
    matrices: list = field(default_factory=list)
    rotated_x: list = field(default_factory=list)
    rotated_y: list = field(default_factory=list)
    delayed_x: list = field(default_factory=list)
    delayed_y: list = field(default_factory=list)
    computed: list = field(default_factory=list)


def simulate_segment(pairs, commits=(), fd_taps=3):
    commits = list(commits)
    n_pairs = len(pairs)
    check_commits(commits, fd_taps, n_pairs)
    trace = SegmentTrace()
    trace.matrices = matrix_schedule(n_pairs, commits, fd_taps)

    # rotate both lanes
    for p, word in enumerate(pairs):
        matrix = trace.matrices[p // PERIOD_PAIRS]
        for sample in split_pair(word):
            xo_i, xo_q, yo_i, yo_q = rotate(matrix, sample)
            trace.rotated_x.append((xo_i, xo_q))
            trace.rotated_y.append((yo_i, yo_q))

    # delay lines
    words_x = delay_words(trace.rotated_x)
    words_y = delay_words(trace.rotated_y)
    for p in range(n_pairs):
        cfg = delay_config(commits, fd_taps, p)
        trace.delayed_x.append(delay_read(words_x, p, cfg.delay_x))
        trace.delayed_y.append(delay_read(words_y, p, cfg.delay_y))

    # FIR on Y, offset on X
    for p in range(n_pairs):
        taps = tap_config(commits, fd_taps, p).taps
        x = fast_axis_pair(trace.delayed_x, p, fd_taps)
        y = fir_pair(trace.delayed_y, p, taps)
        sample0 = pack_sample(x[0][0], x[0][1], y[0][0], y[0][1])
        sample1 = pack_sample(x[1][0], x[1][1], y[1][0], y[1][1])
        trace.computed.append(join_pair(sample0, sample1))

    # last ten pairs stay in the pipeline
    trace.outputs = trace.computed[:max(0, n_pairs - PIPELINE_PAIRS)]
    return trace


def run_segment(pairs, commits=(), fd_taps=3):
    return simulate_segment(pairs, commits, fd_taps).outputs


# case with events

@dataclass
class Event:
    kind: str
    index: int = 0
    style: int = 0
    config: Config = None


EVENT_END = 0
EVENT_COMMIT = 1
EVENT_CORE_RESET = 2
EVENT_APB_RESET = 3
EVENT_CODES = {"end": EVENT_END, "commit": EVENT_COMMIT, "core_reset": EVENT_CORE_RESET,
               "apb_reset": EVENT_APB_RESET}


def split_segments(pairs, events):
    segments = []
    start = 0
    commits = []
    for event in events:
        if event.kind == "commit":
            commits.append(Commit(event.index, event.config))
        elif event.kind == "core_reset":
            segments.append((pairs[start:start + event.index], commits))
            start += event.index
            commits = []
        elif event.kind == "end":
            break
    segments.append((pairs[start:], commits))
    return segments


def run_case(pairs, events, fd_taps=3):
    outputs = []
    for segment_pairs, commits in split_segments(pairs, events):
        outputs.extend(run_segment(segment_pairs, commits, fd_taps))
    return outputs
