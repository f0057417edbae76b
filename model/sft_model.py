# =============================================================================
# sft_model.py
# Bit-accurate reference model of the SIC lanes
# =============================================================================
"""Reference model of the lane arithmetic and the lanes' visit order.

    import sft_model
    result = sft_model.process_grid(grid_words, frame_words, iterations,
                                    grid_number=0)

grid_words holds 1,716 RE words in FFT order and frame_words the 360 words of
the source frame bound to the grid. The result holds:

    residual  1,716 words in FFT order
    report    the report words, header first
    trace     one dict per iteration: residual_power (sum of I^2 + Q^2 over
              the grid after the iteration) and lanes, eight dicts with
              active, phi_used, angle, phi (after the update), S, V, P and
              H[k][a] = (I, Q)

rot(), vec_angle(), pss(), sss() and parse_frame() serve unit benches.
All arithmetic is on Python integers, so the results are exact.
"""

# -----------------------------------------------------------------------------
# Grid and schedule
# -----------------------------------------------------------------------------
SUBCARRIERS      = 132
SYMBOLS          = 13
GRID_RES         = 1716
PADDED_RES       = 1720
LANES            = 8
LANE_STRIDE      = 221

SYNC_FIRST       = 2
SYNC_LAST        = 128
PSBCH_SYMBOLS    = (0, 5, 6, 7, 8, 9, 10, 11, 12)
MIDDLE_SYMBOL    = 6

FRAME_WORDS      = 360
FRAME_LANE_WORDS = 45
SYM_SET_WORDS    = 44

# -----------------------------------------------------------------------------
# Arithmetic constants
# -----------------------------------------------------------------------------
TURN             = 65536
QPSK_THETA       = {(0, 0): 8192, (1, 0): 24576, (1, 1): 40960, (0, 1): 57344}
RECIPROCAL       = {13: 20165, 9: 29127}
ATAN_TABLE       = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_START     = 9949


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------
def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def cmul(u, v):
    return ((u[0] * v[0] - u[1] * v[1]) >> 14,
            (u[0] * v[1] + u[1] * v[0]) >> 14)


def conj(u):
    return (u[0], -u[1])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_re(word):
    return [to_signed(word >> shift, 16) for shift in (0, 16, 32, 48)]


def pack_re(fields):
    word = 0
    for index, field in enumerate(fields):
        word |= (field & 0xFFFF) << (16 * index)
    return word


def grid_power(words):
    """Sum of I^2 + Q^2 over every RE and antenna."""
    total = 0
    for word in words:
        for field in unpack_re(word):
            total += field * field
    return total


# -----------------------------------------------------------------------------
# CORDIC rotation and vectoring
# -----------------------------------------------------------------------------
def _rotate(theta):
    quadrant = theta >> 14
    z = theta & 0x3FFF
    x = CORDIC_START
    y = 0
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    if quadrant == 0:
        return (x, y)
    if quadrant == 1:
        return (-y, x)
    if quadrant == 2:
        return (-x, -y)
    return (y, -x)


_ROT_TABLE = {}


def rot(theta):
    """CORDIC rotation of magnitude about 16,384, theta in 1/65,536 turn."""
    theta %= TURN
    result = _ROT_TABLE.get(theta)
    if result is None:
        result = _rotate(theta)
        _ROT_TABLE[theta] = result
    return result


def vec_angle(vi, vq):
    """CORDIC vectoring angle of (vi, vq), 0 to 65,535."""
    if vi == 0 and vq == 0:
        return 0
    largest = max(abs(vi), abs(vq))
    shift = max(0, largest.bit_length() - 14)
    x = vi >> shift
    y = vq >> shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, TURN // 2
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % TURN


# -----------------------------------------------------------------------------
# Sync sequences, 3GPP TS 38.211 section 8.4.2
# -----------------------------------------------------------------------------
def _m_sequence(initial, tap):
    x = list(initial)
    for i in range(127 - 7):
        x.append((x[i + tap] + x[i]) % 2)
    return x


# Initial states listed as x(0) to x(6)
PSS_X = _m_sequence((0, 1, 1, 0, 1, 1, 1), 4)
SSS_X0 = _m_sequence((1, 0, 0, 0, 0, 0, 0), 4)
SSS_X1 = _m_sequence((1, 0, 0, 0, 0, 0, 0), 1)


def split_id(source_id):
    source_id &= 0x3FF
    return source_id % 336, (source_id // 336) % 2


def pss(source_id):
    """S-PSS d(0) to d(126) of a 10-bit source ID."""
    _, nid2 = split_id(source_id)
    return [1 - 2 * PSS_X[(n + 22 + 43 * nid2) % 127] for n in range(127)]


def sss(source_id):
    """S-SSS d(0) to d(126) of a 10-bit source ID."""
    nid1, nid2 = split_id(source_id)
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return [(1 - 2 * SSS_X0[(n + m0) % 127]) * (1 - 2 * SSS_X1[(n + m1) % 127])
            for n in range(127)]


# -----------------------------------------------------------------------------
# Source frame
# -----------------------------------------------------------------------------
def parse_frame(words):
    """Eight lane dicts {id, active, qpsk}, qpsk[k][j] = (b0, b1)."""
    if len(words) != FRAME_WORDS:
        raise ValueError("a source frame has %d words, not %d"
                         % (FRAME_WORDS, len(words)))
    lanes = []
    for lane in range(LANES):
        base = FRAME_LANE_WORDS * lane
        header = words[base]
        qpsk = []
        for w in range(SYM_SET_WORDS):
            word = words[base + 1 + w]
            for sub in range(3):
                bits = (word >> (18 * sub)) & 0x3FFFF
                qpsk.append([((bits >> (2 * j)) & 1, (bits >> (2 * j + 1)) & 1)
                             for j in range(len(PSBCH_SYMBOLS))])
        lanes.append({"id": header & 0x3FF,
                      "active": (header >> 16) & 1,
                      "qpsk": qpsk})
    return lanes


def known_phases(lane):
    """theta0 of each RE by n = 13k + l, None where the lane knows nothing."""
    d_pss = pss(lane["id"])
    d_sss = sss(lane["id"])
    phases = [None] * GRID_RES
    for k in range(SUBCARRIERS):
        for j, l in enumerate(PSBCH_SYMBOLS):
            phases[SYMBOLS * k + l] = QPSK_THETA[tuple(lane["qpsk"][k][j])]
        if SYNC_FIRST <= k <= SYNC_LAST:
            for l, sequence in ((1, d_pss), (2, d_pss), (3, d_sss), (4, d_sss)):
                phases[SYMBOLS * k + l] = 0 if sequence[k - SYNC_FIRST] > 0 else TURN // 2
    return phases


def known_count(k):
    return 13 if SYNC_FIRST <= k <= SYNC_LAST else 9


def visit_order(k):
    """Lanes in the order in which they visit subcarrier k."""
    return sorted(range(LANES), key=lambda i: (SYMBOLS * k - LANE_STRIDE * i) % PADDED_RES)


# -----------------------------------------------------------------------------
# Lane state and one subcarrier pass
# -----------------------------------------------------------------------------
class Lane:
    def __init__(self, index, source):
        self.index = index
        self.source_id = source["id"]
        self.active = bool(source["active"])
        self.phases = known_phases(source) if self.active else None
        self.phi = 0
        self.phi_prev = 0
        self.estimate = [[(0, 0), (0, 0)] for _ in range(SUBCARRIERS)]
        self.g = None
        self.g_prev = None

    def ramp(self, phi):
        table = []
        for n, theta0 in enumerate(self.phases):
            if theta0 is None:
                table.append((0, 0))
            else:
                table.append(rot((theta0 + phi * (n % SYMBOLS - MIDDLE_SYMBOL)) % TURN))
        return table

    def start_iteration(self, first):
        self.g = self.ramp(self.phi)
        self.g_prev = None if first else self.ramp(self.phi_prev)
        self.sums = [[0, 0] for _ in range(4)]
        self.power = 0

    def pass_subcarrier(self, residual, k):
        base = SYMBOLS * k
        reciprocal = (RECIPROCAL[known_count(k)], 0)
        new_estimate = []
        sync_products = []

        for a in range(2):
            estimate = self.estimate[k][a]
            errors = []
            products = []
            total = (0, 0)

            # Add back and correlate
            for l in range(SYMBOLS):
                n = base + l
                re = (residual[n][2 * a], residual[n][2 * a + 1])
                p = (0, 0) if self.g_prev is None else cmul(estimate, self.g_prev[n])
                e = (sat(re[0] + p[0], 18), sat(re[1] + p[1], 18))
                z = cmul(e, conj(self.g[n]))
                total = (total[0] + z[0], total[1] + z[1])
                errors.append(e)
                products.append(z)

            # Estimate
            scaled = (sat(total[0] >> 4, 18), sat(total[1] >> 4, 18))
            h = tuple(sat(part, 16) for part in cmul(scaled, reciprocal))
            new_estimate.append(h)
            self.power += (h[0] * h[0] + h[1] * h[1]) >> 10

            # Regenerate and subtract
            for l in range(SYMBOLS):
                n = base + l
                e = errors[l]
                regenerated = cmul(h, self.g[n])
                residual[n][2 * a] = sat(e[0] - regenerated[0], 16)
                residual[n][2 * a + 1] = sat(e[1] - regenerated[1], 16)

            sync_products.append(products[1:5])

        self.estimate[k] = new_estimate

        # Frequency sums
        if SYNC_FIRST <= k <= SYNC_LAST:
            for z1, z2, z3, z4 in sync_products:
                weight_a = (sat((z3[0] + z4[0]) >> 4, 15), sat((z3[1] + z4[1]) >> 4, 15))
                weight_b = (sat((z1[0] + z2[0]) >> 4, 15), sat((z1[1] + z2[1]) >> 4, 15))
                for l, z, w in ((1, z1, weight_a), (2, z2, weight_a),
                                (3, z3, weight_b), (4, z4, weight_b)):
                    zi = sat(z[0], 18)
                    zq = sat(z[1], 18)
                    self.sums[l - 1][0] += (zi * w[0] + zq * w[1]) >> 10
                    self.sums[l - 1][1] += (zq * w[0] - zi * w[1]) >> 10

    def frequency_update(self):
        largest = max(abs(c) for pair in self.sums for c in pair)
        shift = max(0, largest.bit_length() - 14)
        s1, s2, s3, s4 = [(i >> shift, q >> shift) for i, q in self.sums]
        vi = s2[0] * s1[0] + s2[1] * s1[1] + s4[0] * s3[0] + s4[1] * s3[1]
        vq = s2[1] * s1[0] - s2[0] * s1[1] + s4[1] * s3[0] - s4[0] * s3[1]
        angle = vec_angle(vi, vq)
        self.phi_prev = self.phi
        self.phi = (self.phi + angle) % TURN
        return angle, (vi, vq)


# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
def fft_to_linear(b):
    return SYMBOLS * (b % SUBCARRIERS) + b // SUBCARRIERS


def build_report(lanes, iterations, grid_number):
    mask = 0
    for lane in lanes:
        if lane.active:
            mask |= 1 << lane.index
    words = [mask | (iterations << 8) | ((grid_number & 0xFFFF) << 16)]
    for lane in lanes:
        if lane.active:
            words.append((lane.source_id & 0x3FF) | (lane.index << 13) | (lane.phi << 16))
            words.append(lane.power & 0xFFFFFFFF)
    return words


def process_grid(grid_words, frame_words, iterations, grid_number=0):
    """Run one grid of 1 to 4 iterations through the eight lanes."""
    if len(grid_words) != GRID_RES:
        raise ValueError("a grid has %d RE words, not %d" % (GRID_RES, len(grid_words)))
    if not 1 <= iterations <= 4:
        raise ValueError("iterations must be 1 to 4, not %d" % iterations)

    residual = [None] * GRID_RES
    for b, word in enumerate(grid_words):
        residual[fft_to_linear(b)] = unpack_re(word)

    lanes = [Lane(i, source) for i, source in enumerate(parse_frame(frame_words))]
    active = [lane for lane in lanes if lane.active]
    orders = [[lanes[i] for i in visit_order(k) if lanes[i].active]
              for k in range(SUBCARRIERS)]

    trace = []
    for iteration in range(iterations):
        for lane in active:
            lane.start_iteration(iteration == 0)

        for k in range(SUBCARRIERS):
            for lane in orders[k]:
                lane.pass_subcarrier(residual, k)

        # Frequency update and trace
        lane_trace = []
        for lane in lanes:
            entry = {"active": lane.active, "phi_used": lane.phi, "phi": 0,
                     "angle": 0, "S": [(0, 0)] * 4, "V": (0, 0), "P": 0,
                     "H": [list(pair) for pair in lane.estimate]}
            if lane.active:
                entry["S"] = [tuple(pair) for pair in lane.sums]
                entry["P"] = lane.power
                entry["angle"], entry["V"] = lane.frequency_update()
                entry["phi"] = lane.phi
            lane_trace.append(entry)
        power = sum(f * f for fields in residual for f in fields)
        trace.append({"residual_power": power, "lanes": lane_trace})

    words = [pack_re(residual[fft_to_linear(b)]) for b in range(GRID_RES)]
    return {"residual": words,
            "report": build_report(lanes, iterations, grid_number),
            "trace": trace}
