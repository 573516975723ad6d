"""Gafftopsail-TF fit model"""

from dataclasses import dataclass, field

LAYERS = 8
PARAMS = 5
WORDS = 16
VALUES_PER_WORD = 7
MIN_LAYERS = 6
MAX_REJECTIONS = 2

S18_MIN = -(1 << 17)
S18_MAX = (1 << 17) - 1
MASK18 = (1 << 18) - 1
ACC_MAX = (1 << 47) - 1
THRESHOLD_MAX = (1 << 44) - 1
ONES128 = (1 << 128) - 1

STATUS_FITTED = 0
STATUS_TOO_FEW = 1
STATUS_GUARDED = 2

# fraction bits of gd and hgd, and the shift of the products that use them
GAIN_BITS = 11

# fraction bits of the log-domain pull metric
LOG_FRACTION_BITS = 6

# A downdate that leaves a d below a quarter of its value leaves too few of its bits above
# the rounding error, so that d becomes 0 and the hit is guarded (0 turns the rule off)
PRECISION_RATIO = 4

# A downdate divides by d[k], and through a d[k] below this floor the rounding of r and d,
# a few LSB, weighs too much in its gains; a downdate through such a d[k], or one whose
# gains gd or hgd clamp, gives the track status 2 (0 turns the floor off)
D_FLOOR = 128
# Whether a clamped gain gives status 2 (False turns the rule off)
CLAMP_GUARD = True
# The rounding of g, hg and C reaches p and r in proportion to |r[k]| / d[k], and the errors
# of a track's removals add up, so a track whose |w[k]| (r[k] / d[k] at 2^-11) summed over its
# removals exceeds RESIDUAL_LIMIT gets status 2 (0 turns the rule off)
RESIDUAL_LIMIT = 2048
# The rounding of M (2^-16) reaches p in proportion to dx, so a hit whose dx lies outside
# -DX_LIMIT to DX_LIMIT - 1 strips gives status 2 (0 turns the rule off)
DX_LIMIT = 2048
# Whether a downdate forms chi2 again from the residuals of the hits that stay (False
# subtracts r[k]^2 / d[k] instead, whose rounding leaves chi2 far off, for the self-tests)
CHI2_FROM_RESIDUALS = True

THRESH_RESET = 144
GUARD_RESET = 16

# upper triangle of C in constant-word order
C_PAIRS = [(a, b) for a in range(PARAMS) for b in range(a, PARAMS)]


# rounding and saturation

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x):
    return min(max(x, S18_MIN), S18_MAX)


def usat16(x):
    return min(max(x, 0), 65535)


def recip(v):
    """Reciprocal mantissa and leading-one position of v."""
    if v < 1:
        v = 1
    n = v.bit_length() - 1
    a = v << (17 - n)
    return min((1 << 35) // a, (1 << 18) - 1), n


def div(x, v, c):
    mant, n = recip(v)
    return sat(rnd(x * mant, n + c))


def log_table_entry(j):
    """round(2^F log2(1 + j / 2^F)) for F fraction bits, in integers alone."""
    scale = 1 << LOG_FRACTION_BITS
    # comparing (scale + j)^(2 scale) with 2^(2 scale F + 2 t + 1) tests the entry against t + 1/2 exactly
    power = (scale + j) ** (2 * scale)
    base = 2 * scale * LOG_FRACTION_BITS
    value = 0
    while power >= 1 << (base + 2 * value + 1):
        value += 1
    return value


LOG_TABLE = [log_table_entry(j) for j in range(1 << LOG_FRACTION_BITS)]


def log_value(x):
    """Leading-one position and the table entry of the six bits below it, for 1 <= x <= 2^17."""
    n = x.bit_length() - 1
    a = x << (17 - n)
    return (n << LOG_FRACTION_BITS) + LOG_TABLE[(a >> (17 - LOG_FRACTION_BITS)) & ((1 << LOG_FRACTION_BITS) - 1)]


def pull_metric(r, d):
    """Log-domain pull squared, 2 L(|r|) - L(d), for r != 0 and d >= 1."""
    return 2 * log_value(abs(r)) - log_value(d)


def popcount(value):
    return bin(value).count("1")


# headroom probes

class Peaks:
    """Largest magnitude seen per quantity, taken before saturation."""

    def __init__(self):
        self.worst = {}
        self.saturated = {}

    def see(self, name, value, limit=S18_MAX):
        magnitude = abs(value)
        if magnitude > self.worst.get(name, 0):
            self.worst[name] = magnitude
        if name not in self.saturated:
            self.saturated[name] = 0
        if value > limit or value < -limit - 1:
            self.saturated[name] += 1


def _see(peaks, name, value, limit=S18_MAX):
    if peaks is not None:
        peaks.see(name, value, limit)
    return value


# sector constants

@dataclass
class SectorConstants:
    x0: list
    V: list
    M: list                 # M[j][i], parameter j, layer i
    H: list                 # H[i][j], layer i, parameter j
    C: dict                 # C[(a, b)] for a <= b
    spare: int = 0

    def values(self):
        values = list(self.x0) + list(self.V)
        for i in range(LAYERS):
            values += [self.M[j][i] for j in range(PARAMS)]
            values += [self.H[i][j] for j in range(PARAMS)]
        values += [self.C[pair] for pair in C_PAIRS]
        values.append(self.spare)
        return values


def constants_from_values(values):
    x0 = list(values[0:8])
    V = list(values[8:16])
    M = [[0] * LAYERS for _ in range(PARAMS)]
    H = [[0] * PARAMS for _ in range(LAYERS)]
    for i in range(LAYERS):
        base = 16 + 10 * i
        for j in range(PARAMS):
            M[j][i] = values[base + j]
            H[i][j] = values[base + 5 + j]
    C = {pair: values[96 + index] for index, pair in enumerate(C_PAIRS)}
    return SectorConstants(x0, V, M, H, C, values[111])


def to_signed18(value):
    value &= MASK18
    return value - (1 << 18) if value & (1 << 17) else value


def pack_constant_words(constants):
    values = constants.values()
    for value in values:
        if not S18_MIN <= value <= S18_MAX:
            raise ValueError("constant %d does not fit 18 bits" % value)
    words = []
    for word in range(WORDS):
        data = 0
        for slot in range(VALUES_PER_WORD):
            data |= (values[word * VALUES_PER_WORD + slot] & MASK18) << (18 * slot)
        words.append(data)
    return words


def unpack_constant_words(words):
    values = []
    for data in words:
        if data >> 126:
            raise ValueError("constant word bits [127:126] must be 0")
        for slot in range(VALUES_PER_WORD):
            values.append(to_signed18(data >> (18 * slot)))
    return constants_from_values(values)


def constant_address(sector, word):
    return (sector << 4) | word


# candidates

@dataclass
class Candidate:
    x: list
    mask: int
    sector: int


def pack_candidate(candidate):
    data = 0
    for i, x in enumerate(candidate.x):
        if not 0 <= x < (1 << 14):
            raise ValueError("strip coordinate %d out of range" % x)
        data |= x << (14 * i)
    data |= (candidate.mask & 0xFF) << 112
    data |= (candidate.sector & 0x7F) << 120
    return data


def unpack_candidate(data):
    x = [(data >> (14 * i)) & 0x3FFF for i in range(LAYERS)]
    return Candidate(x, (data >> 112) & 0xFF, (data >> 120) & 0x7F)


# tracks

@dataclass
class Track:
    p: list
    chi2: int
    hits: int
    sector: int
    status: int
    rejected: int


def pack_track(track):
    data = 0
    for j, value in enumerate(track.p):
        data |= (value & MASK18) << (18 * j)
    data |= (track.chi2 & 0xFFFF) << 90
    data |= (track.hits & 0xFF) << 106
    data |= (track.sector & 0x7F) << 114
    data |= (track.status & 0x3) << 121
    data |= (track.rejected & 0x3) << 123
    return data


def unpack_track(data):
    p = [to_signed18(data >> (18 * j)) for j in range(PARAMS)]
    return Track(p, (data >> 90) & 0xFFFF, (data >> 106) & 0xFF,
                 (data >> 114) & 0x7F, (data >> 121) & 0x3, (data >> 123) & 0x3)


# fit state

@dataclass
class FitState:
    p: list
    r: list
    d: list
    C: dict
    chi2: int
    in_fit: list
    status: int = STATUS_FITTED
    rejected: int = 0
    removed: list = field(default_factory=list)
    residual_sum: int = 0

    def hits(self):
        return [i for i in range(LAYERS) if self.in_fit[i]]

    def cov(self, a, b):
        return self.C[(a, b)] if a <= b else self.C[(b, a)]


def offsets(candidate, constants, peaks=None):
    dx = []
    for i in range(LAYERS):
        if candidate.mask >> i & 1:
            dx.append(sat(_see(peaks, "dx", candidate.x[i] - constants.x0[i])))
        else:
            dx.append(0)
    return dx


def chi_square(r, in_fit, k, peaks=None):
    """Sum of r[i] u[i] over the hits in the fit."""
    chi2 = 0
    for i in range(LAYERS):
        if in_fit[i]:
            mant, n = recip(k.V[i])
            u = sat(_see(peaks, "u", rnd(r[i] * mant, n + 4)))
            chi2 += r[i] * u
    _see(peaks, "chi2", chi2, ACC_MAX)
    return chi2


def full_fit(dx, k, peaks=None):
    """Step 2 over all eight layers."""
    clamped = False

    # fit the parameters
    p = []
    for j in range(PARAMS):
        total = _see(peaks, "sum", sum(k.M[j][i] * dx[i] for i in range(LAYERS)), ACC_MAX)
        value = _see(peaks, "p", rnd(total, 14))
        clamped = clamped or sat(value) != value
        p.append(sat(value))

    # form residuals and their variances
    r = []
    for i in range(LAYERS):
        total = _see(peaks, "sum", sum(k.H[i][j] * p[j] for j in range(PARAMS)), ACC_MAX)
        value = _see(peaks, "r", 4 * dx[i] - rnd(total, 14))
        clamped = clamped or sat(value) != value
        r.append(sat(value))

    d = []
    for i in range(LAYERS):
        total = _see(peaks, "sum", sum(k.H[i][j] * k.M[j][i] for j in range(PARAMS)), ACC_MAX)
        hm = sat(_see(peaks, "hm", rnd(total, 14)))
        one_minus = sat(_see(peaks, "1-hm", 65536 - hm))
        d.append(sat(_see(peaks, "d", rnd(k.V[i] * one_minus, 16))))

    # sum the chi-square
    chi2 = chi_square(r, [True] * LAYERS, k, peaks)

    # A clamp of p or r leaves the fit short of its stated precision
    status = STATUS_GUARDED if CLAMP_GUARD and clamped else STATUS_FITTED
    return FitState(p, r, d, dict(k.C), chi2, [True] * LAYERS, status)


def downdate(state, k, hit, d_hit, peaks=None, final=False):
    """Step 3: remove one hit, all right-hand sides from before the removal.

    final marks a rejection after which no pull test can reject again, whose C no later
    step reads."""
    H = k.H
    r_hit = state.r[hit]
    kept = [i for i in range(LAYERS) if state.in_fit[i] and i != hit]
    clamped = []

    def checked(name, value, used=True):
        """sat() of a value, noting a clamp of a value that the track depends on"""
        _see(peaks, name, value)
        if used and sat(value) != value:
            clamped.append(name)
        return sat(value)

    # form the gains
    g = []
    for a in range(PARAMS):
        total = _see(peaks, "sum", sum(state.cov(a, b) * H[hit][b] for b in range(PARAMS)), ACC_MAX)
        g.append(checked("g", rnd(total, 14)))
    mant, n = recip(d_hit)
    gd = []
    for a in range(PARAMS):
        gd.append(checked("gd", rnd(g[a] * mant, n + 18 - GAIN_BITS)))
    hg = []
    for i in range(LAYERS):
        total = _see(peaks, "sum", sum(H[i][b] * g[b] for b in range(PARAMS)), ACC_MAX)
        hg.append(checked("hg", rnd(total, 14), i in kept))
    hgd = []
    for i in range(LAYERS):
        hgd.append(checked("hgd", rnd(hg[i] * mant, n + 18 - GAIN_BITS), i in kept))
    w_hit = sat(_see(peaks, "w", rnd(r_hit * mant, n + 18 - GAIN_BITS)))

    # update C, p, r and d together
    for a, b in C_PAIRS:
        state.C[(a, b)] = checked("C", state.C[(a, b)] + rnd(g[a] * gd[b], GAIN_BITS), not final)
    for a in range(PARAMS):
        state.p[a] = checked("p", state.p[a] - rnd(gd[a] * r_hit, GAIN_BITS))
    for i in kept:
        replaced = state.d[i]
        state.r[i] = checked("r", state.r[i] + rnd(hg[i] * w_hit, GAIN_BITS))
        state.d[i] = checked("d", state.d[i] - rnd(hg[i] * hgd[i], GAIN_BITS))
        if PRECISION_RATIO and PRECISION_RATIO * state.d[i] < replaced:
            state.d[i] = 0

    # A downdate through a d below the floor, removals through residuals that are large
    # against their d, or a downdate that clamped a value that the track depends on, leave the
    # track without the stated precision
    state.residual_sum += abs(w_hit)
    if d_hit < D_FLOOR or (RESIDUAL_LIMIT and state.residual_sum > RESIDUAL_LIMIT) \
            or (CLAMP_GUARD and clamped):
        state.status = STATUS_GUARDED

    # form the chi-square again from the hits that stay
    state.in_fit[hit] = False
    state.removed.append(hit)
    if CHI2_FROM_RESIDUALS:
        state.chi2 = chi_square(state.r, state.in_fit, k, peaks)
    else:
        state.chi2 -= r_hit * div(r_hit, d_hit, 4)


def pull_test(state, t2, guard, peaks=None):
    """Step 4 once: returns the hit to reject, or why the loop stops."""
    # flag guarded hits before any stop
    hits = state.hits()
    if any(state.d[i] <= guard for i in hits):
        state.status = STATUS_GUARDED

    if state.chi2 <= 64 * t2:
        return None, "chi2"
    if state.rejected >= MAX_REJECTIONS:
        return None, "cap"
    if len(hits) <= MIN_LAYERS:
        return None, "hits"

    # pick the largest metric above threshold, lowest layer on a tie
    best = None
    best_metric = None
    for i in hits:
        if state.d[i] <= guard:
            continue
        _see(peaks, "threshold", 256 * state.r[i] * state.r[i], THRESHOLD_MAX)
        _see(peaks, "threshold", t2 * state.d[i], THRESHOLD_MAX)
        if 256 * state.r[i] * state.r[i] <= t2 * state.d[i]:
            continue
        metric = pull_metric(state.r[i], state.d[i])
        if best is None or metric > best_metric:
            best = i
            best_metric = metric
    if best is None:
        return None, "none above"
    return best, "reject"


def remove_missing(state, candidate, k, guard, peaks=None, trace=None):
    for i in range(LAYERS):
        if candidate.mask >> i & 1:
            continue
        d_hit = state.d[i]
        guarded = d_hit <= guard
        if guarded:
            # G + 1 is clamped to the 18-bit range for G = 131071
            d_hit = min(guard + 1, S18_MAX)
            state.status = STATUS_GUARDED
        if trace is not None:
            trace.append({"missing": i, "d": state.d[i], "guarded": guarded})
        downdate(state, k, i, d_hit, peaks)


def fit_candidate(candidate, k, t2=THRESH_RESET, guard=GUARD_RESET, peaks=None, trace=None):
    """Steps 1 to 5 for one candidate; trace collects each pull-test state."""
    if popcount(candidate.mask) < MIN_LAYERS:
        return Track([0] * PARAMS, 0, candidate.mask, candidate.sector, STATUS_TOO_FEW, 0)

    dx = offsets(candidate, k, peaks)
    state = full_fit(dx, k, peaks)
    if DX_LIMIT and any(not -DX_LIMIT <= value < DX_LIMIT for value in dx):
        state.status = STATUS_GUARDED
    remove_missing(state, candidate, k, guard, peaks, trace)

    while True:
        hit, reason = pull_test(state, t2, guard, peaks)
        if trace is not None:
            trace.append({"hits": state.hits(), "p": list(state.p), "r": list(state.r),
                          "d": list(state.d), "chi2": state.chi2, "rejected": state.rejected,
                          "choice": hit, "reason": reason, "dx": dx})
        if hit is None:
            break
        final = state.rejected + 1 >= MAX_REJECTIONS or len(state.hits()) - 1 <= MIN_LAYERS
        downdate(state, k, hit, state.d[hit], peaks, final)
        state.rejected += 1

    _see(peaks, "chi2 field", rnd(max(state.chi2, 0), 6), 65535)
    hits = sum(1 << i for i in state.hits())
    chi2 = usat16(rnd(max(state.chi2, 0), 6))
    return Track(list(state.p), chi2, hits, candidate.sector, state.status, state.rejected)


# block routing

def partition_of(sector):
    return (sector >> 5) & 3


def run_block(candidates, constants, t2=THRESH_RESET, guard=GUARD_RESET, peaks=None):
    """Tracks in candidate order and in per-partition order."""
    tracks = []
    per_partition = [[] for _ in range(4)]
    for candidate in candidates:
        track = fit_candidate(candidate, constants[candidate.sector], t2, guard, peaks)
        tracks.append(track)
        per_partition[partition_of(candidate.sector)].append(track)
    return tracks, per_partition
