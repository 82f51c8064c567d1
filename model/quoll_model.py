"""Quoll-SVD bit-exact model"""

import math

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_ITERATIONS = 16
KC = 26981
IK = 39797
IK2 = 24167

# log2(1 + j/64) in Q.12, j = 0 to 64
LOG2_TABLE = tuple(round(math.log2(1 + j / 64) * 4096) for j in range(65))

# round 0, 1, 2 pairings as ((engine 0 x, y), (engine 1 x, y))
PAIRINGS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))

A_WORDS = 4
V_WORDS = 2
COLUMN_WORDS = A_WORDS + V_WORDS
V_ONE = 16384

MAX_RES = 63
MAX_USERS = 128
SUM_SATURATE = 65535
GROUPS_SATURATE = 127


# Integer helpers

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed_width(value):
    if value < 0:
        value = ~value
    return value.bit_length() + 1


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# Ingest

def ingest_normalize(sums):
    """One port's eight complex sums -> (exponent, eight (I, Q) mantissas)."""
    width = max(signed_width(v) for element in sums for v in element)
    exponent = max(0, width - 10)
    mantissas = [tuple(saturate(round_shift(v, exponent), 10) for v in element)
                 for element in sums]
    return exponent, mantissas


def beat_elements(tdata):
    """ce_tdata -> eight (I, Q) samples, stream 0 first."""
    elements = []
    for stream in range(8):
        field = tdata >> (32 * stream)
        elements.append((wrap(field, 16), wrap(field >> 16, 16)))
    return elements


def beat_tdata(elements):
    tdata = 0
    for stream, (i, q) in enumerate(elements):
        tdata |= (to_field(i, 16) | to_field(q, 16) << 16) << (32 * stream)
    return tdata


def tuser_fields(tuser):
    return {
        "user": tuser & 0x7F,
        "port": (tuser >> 7) & 0x3,
        "noise": (tuser >> 9) & 0xFFFF,
        "first": (tuser >> 25) & 1,
        "last": (tuser >> 26) & 1,
        "start": (tuser >> 27) & 1,
    }


def make_tuser(user, port, noise, first, last, start):
    return (user & 0x7F) | (port & 3) << 7 | (noise & 0xFFFF) << 9 \
        | (first & 1) << 25 | (last & 1) << 26 | (start & 1) << 27


def pack_slot_words(port, exponent, mantissas, count, dropped, header):
    """Four port-buffer words of one port, word 0 first."""
    words = []
    for j in range(4):
        word = 0
        for k in range(2):
            i, q = mantissas[2 * j + k]
            word |= (to_field(i, 10) | to_field(q, 10) << 10) << (20 * k)
        words.append(word)
    words[0] |= (exponent & 0xF) << 40 | (count & 0x3F) << 44 | (dropped & 1) << 50
    if port == 0:
        words[1] |= (header["user"] & 0x7F) << 40 | (header["first"] & 1) << 47 \
            | (header["last"] & 1) << 48
        words[2] |= (header["noise"] & 0xFFFF) << 40
    return words


# Loader

def threshold_square(tau):
    return (tau * tau + (1 << 15)) >> 16


def clamp_sweep_cap(register):
    register &= 7
    return min(6, max(1, register))


def loader_align(exponents, mantissas):
    """Port exponents and mantissas -> (E, four columns of eight A elements)."""
    largest = max(exponents)
    columns = []
    for exponent, column in zip(exponents, mantissas):
        shift = largest - exponent
        columns.append([tuple(round_shift(v << 4, shift) for v in element)
                        for element in column])
    return largest, columns


def initial_context(a_columns):
    """Append the identity V rows to each column: 8 A then 4 V elements."""
    context = []
    for c, column in enumerate(a_columns):
        v_rows = [(V_ONE if row == c else 0, 0) for row in range(4)]
        context.append(list(column) + v_rows)
    return context


def element_word(elements):
    """Two (I, Q) elements -> one column-store word, lower row first."""
    word = 0
    for k, (i, q) in enumerate(elements):
        word |= (to_field(i, 16) | to_field(q, 16) << 16) << (32 * k)
    return word


def column_words(column):
    """Twelve elements -> six column-store words."""
    return [element_word(column[2 * w:2 * w + 2]) for w in range(COLUMN_WORDS)]


def word_elements(word):
    return [(wrap(word >> (32 * k), 16), wrap(word >> (32 * k + 16), 16)) for k in range(2)]


# CORDIC

def cordic_rotate(u, v, alpha):
    """Rotate (u, v) counter-clockwise by the 16-bit angle alpha."""
    alpha = wrap(alpha, 16)
    if alpha > 16384:
        u, v = -v, u
        alpha -= 16384
    elif alpha < -16384:
        u, v = v, -u
        alpha += 16384
    z = alpha
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            u, v, z = u - (v >> i), v + (u >> i), z - ATAN[i]
        else:
            u, v, z = u + (v >> i), v - (u >> i), z + ATAN[i]
    return u, v


def cordic_vector(u, v, z):
    """Drive v to zero, returning (u, z) with the angle accumulated onto z."""
    for i in range(CORDIC_ITERATIONS):
        if v >= 0:
            u, v, z = u + (v >> i), v - (u >> i), z + ATAN[i]
        else:
            u, v, z = u - (v >> i), v + (u >> i), z - ATAN[i]
    return u, z


# Rotator

def gain_correct(value):
    return saturate((value * IK2 + (1 << 18)) >> 19, 16)


def rotate_element(x, y, phi, theta):
    """One (x, y) element pair of the rotator, each element (I, Q)."""
    y_i, y_q = cordic_rotate(y[0] << 3, y[1] << 3, -phi)
    x_i, x_q = (((v << 3) * KC + (1 << 13)) >> 14 for v in x)
    x_i, y_i = cordic_rotate(x_i, y_i, -theta)
    x_q, y_q = cordic_rotate(x_q, y_q, -theta)
    return ((gain_correct(x_i), gain_correct(x_q)),
            (gain_correct(y_i), gain_correct(y_q)))


def rotate_columns(x_column, y_column, phi, theta):
    pairs = [rotate_element(x, y, phi, theta) for x, y in zip(x_column, y_column)]
    return [p[0] for p in pairs], [p[1] for p in pairs]


def rotator(x_word, y_word, phi, theta, bypass):
    """Column-store words of x and y -> rotated words."""
    if bypass:
        return x_word, y_word
    x_out, y_out = rotate_columns(word_elements(x_word), word_elements(y_word), phi, theta)
    return element_word(x_out), element_word(y_out)


# Reduction

def reduction(x_column, y_column):
    """(a, b, c_r, c_i) over the eight A elements of two columns."""
    a = b = c_r = c_i = 0
    for (x_i, x_q), (y_i, y_q) in zip(x_column[:2 * A_WORDS], y_column[:2 * A_WORDS]):
        a += x_i * x_i + x_q * x_q
        b += y_i * y_i + y_q * y_q
        c_r += x_i * y_i + x_q * y_q
        c_i += x_i * y_q - x_q * y_i
    return a, b, c_r, c_i


# Angle unit

def norm_shift(a, b):
    largest = max(a, b)
    shift = 0
    while (largest >> shift) >= 1 << 16:
        shift += 1
    return shift


def angle_unit(a, b, c_r, c_i, tau2):
    """Reduction results -> (phi, theta, passed, a_n, b_n, s)."""
    s = norm_shift(a, b)
    a_n, b_n, cr_n, ci_n = (round_shift(v, s) for v in (a, b, c_r, c_i))

    # phase of c, K|c| scaled by 4
    u, v = cr_n << 2, ci_n << 2
    z = 0
    if u < 0:
        u, v, z = -u, -v, -32768
    kc, z = cordic_vector(u, v, z)
    phi = wrap(z, 16)

    # rotation angle from (K(a - b), 2K|c|)
    kab = ((a_n - b_n) * KC + (1 << 11)) >> 12
    x, y = kab, 2 * kc
    z = 0
    if x < 0:
        x, y, z = y, -x, 16384
    _, z = cordic_vector(x, y, z)
    theta = (z + 1) >> 1

    # convergence test on gain-corrected |c|
    cm = (kc * IK + (1 << 17)) >> 18
    passed = tau2 != 0 and cm * cm * (1 << 16) < tau2 * a_n * b_n
    return phi, theta, passed, a_n, b_n, s


# Jacobi schedule

class Decomposition:
    """Result of one matrix: final norms, V, sweeps and passes."""

    def __init__(self, columns, norms, sweeps, passes, snapshots):
        self.columns = columns
        self.norms = norms
        self.sweeps = sweeps
        self.passes = passes
        self.snapshots = snapshots

    def v_matrix(self):
        """V[row][column] as (I, Q) in Q1.14."""
        return [[self.columns[c][2 * A_WORDS + row] for c in range(4)] for row in range(4)]

    def norm_values(self):
        return [a_n << s for a_n, s in self.norms]


def reduce_round(columns, round_index, tau2):
    return [angle_unit(*reduction(columns[x], columns[y]), tau2)
            for x, y in PAIRINGS[round_index]]


def decompose(context, tau2, sweep_cap, keep_snapshots=False):
    """Run the reduction-only pass and rotation passes on one context."""
    columns = [list(column) for column in context]
    snapshots = [[list(c) for c in columns]] if keep_snapshots else None

    # reduction-only pass
    angles = reduce_round(columns, 0, tau2)
    passed = [[a[2] for a in angles], [False, False], [False, False]]
    passes = 1
    sweeps = 0
    round_index = 0

    while True:
        if round_index == 0:
            converged = all(all(flags) for flags in passed)
            if sweeps == sweep_cap or converged:
                break

        # rotation pass of this round, bypassing passed pairs
        for (x, y), (phi, theta, pair_passed, _, _, _) in zip(PAIRINGS[round_index], angles):
            if not pair_passed:
                columns[x], columns[y] = rotate_columns(columns[x], columns[y], phi, theta)
        passes += 1
        if round_index == 2:
            sweeps += 1
            if keep_snapshots:
                snapshots.append([list(c) for c in columns])

        # reductions of the next pairing
        round_index = (round_index + 1) % 3
        angles = reduce_round(columns, round_index, tau2)
        passed[round_index] = [a[2] for a in angles]

    # final norms in column order from the ending round-0 reduction
    (_, _, _, a0, b0, s0), (_, _, _, a1, b1, s1) = angles
    norms = [(a0, s0), (b0, s0), (a1, s1), (b1, s1)]
    return Decomposition(columns, norms, sweeps, passes, snapshots)


# Selection

def sort_columns(norms):
    values = [a_n << s for a_n, s in norms]
    return sorted(range(4), key=lambda c: (-values[c], c))


def layer_snr(a_n, s, exponent, count, noise):
    """Per-layer SNR y, Q20.10."""
    numerator = a_n << (s + 2 * exponent + 2)
    denominator = count * count * max(noise, 1)
    return min((1 << 30) - 1, (2 * numerator + denominator) // (2 * denominator))


def log2_term(x):
    """log2(1 + x) in Q.8 for x in Q20.10."""
    u = x + (1 << 10)
    k = u.bit_length() - 1
    if k >= 14:
        f = (u >> (k - 14)) & 0x3FFF
    else:
        f = (u << (14 - k)) & 0x3FFF
    j = f >> 8
    t = f & 255
    low, high = LOG2_TABLE[j], LOG2_TABLE[j + 1]
    fraction = low + (((high - low) * t + 128) >> 8)
    return ((k - 10) << 8) + ((fraction + 8) >> 4)


def capacities(snrs):
    """C_1 to C_4, Q8.8, from the sorted per-layer SNRs."""
    result = []
    for rank in range(1, 5):
        total = 0
        for i in range(rank):
            x = (2 * snrs[i] + rank) // (2 * rank)
            total += log2_term(x)
        result.append(total)
    return result


def energies(v_matrix, order):
    """g[r-1][p] for r = 1 to 3, Q0.3."""
    result = []
    for rank in range(1, 4):
        row = []
        for port in range(4):
            total = 0
            for i in range(rank):
                v_i, v_q = v_matrix[port][order[i]]
                total += v_i * v_i + v_q * v_q
            row.append((total + (1 << 24)) >> 25)
        result.append(row)
    return result


def select(norms, v_matrix, exponent, count, noise):
    """Final norms and V of one matrix -> (order, snrs, capacities, energies)."""
    order = sort_columns(norms)
    snrs = [layer_snr(norms[c][0], norms[c][1], exponent, count, noise) for c in order]
    return order, snrs, capacities(snrs), energies(v_matrix, order)


def contributions(capacity_values):
    return [(c + 16) >> 5 for c in capacity_values]


# User store

def normalize_energies(totals):
    """Port energies -> (exponent, four mantissas) of one rank."""
    for exponent in range(8):
        values = [round_shift(t, exponent) for t in totals]
        if max(values) <= 15:
            return exponent, values
    return 7, [min(15, v) for v in values]


def field_energies(field):
    exponent, mantissas = field
    return [m << exponent for m in mantissas]


def pack_user_words(state):
    word0 = 0
    for r, total in enumerate(state["sums"]):
        word0 |= total << (16 * r)
    word1 = 0
    for r, (exponent, mantissas) in enumerate(state["fields"]):
        field = exponent << 16
        for p, m in enumerate(mantissas):
            field |= m << (4 * p)
        word1 |= field << (19 * r)
    word1 |= state["groups"] << 57
    return word0, word1


def empty_user():
    return {"sums": [0, 0, 0, 0], "fields": [(0, [0, 0, 0, 0])] * 3, "groups": 0}


def user_restart(result):
    if result is None:
        return empty_user()
    return {
        "sums": contributions(result["capacities"]),
        "fields": [normalize_energies(g) for g in result["energies"]],
        "groups": 1,
    }


def user_add(state, result):
    if result is None:
        return state
    sums = [min(SUM_SATURATE, s + c)
            for s, c in zip(state["sums"], contributions(result["capacities"]))]
    fields = []
    for field, g in zip(state["fields"], result["energies"]):
        totals = [e + gp for e, gp in zip(field_energies(field), g)]
        fields.append(normalize_energies(totals))
    return {"sums": sums, "fields": fields,
            "groups": min(GROUPS_SATURATE, state["groups"] + 1)}


def choose_report(state):
    """(rank, sri, capacity sum) of a user."""
    sums = state["sums"]
    rank = max(range(4), key=lambda r: (sums[r], -r)) + 1
    if rank == 4:
        return rank, 0xF, sums[3]
    mantissas = state["fields"][rank - 1][1]
    ports = sorted(range(4), key=lambda p: (-mantissas[p], p))[:rank]
    sri = 0
    for p in ports:
        sri |= 1 << p
    return rank, sri, sums[rank - 1]


def pack_report(user, rank, sri, groups, capacity):
    return (user & 0x7F) | (rank & 0xF) << 8 | (sri & 0xF) << 12 \
        | (groups & 0xFF) << 16 | (capacity & 0xFFFF) << 24


def unpack_report(word):
    return {
        "user": word & 0x7F,
        "rank": (word >> 8) & 0xF,
        "sri": (word >> 12) & 0xF,
        "groups": (word >> 16) & 0xFF,
        "capacity": (word >> 24) & 0xFFFF,
    }


class UserStore:
    """Open-user flags and the two words of each user."""

    def __init__(self):
        self.open = [False] * MAX_USERS
        self.state = [empty_user() for _ in range(MAX_USERS)]

    def entry(self, header, result):
        """Handle one result-buffer entry; result is None for an empty entry.

        Returns (report word or None, closed-user drop)."""
        user = header["user"]
        if header["first"]:
            self.open[user] = True
            self.state[user] = user_restart(result)
        elif self.open[user]:
            self.state[user] = user_add(self.state[user], result)
        else:
            return None, True

        if not header["last"]:
            return None, False
        self.open[user] = False
        state = self.state[user]
        rank, sri, capacity = choose_report(state)
        return pack_report(user, rank, sri, state["groups"], capacity), False


# Ingest framing

class Group:
    """One group as ingest closes it."""

    def __init__(self):
        self.counts = [0, 0, 0, 0]
        self.sums = [[[0, 0] for _ in range(8)] for _ in range(4)]
        self.header = None

    def add(self, tdata, fields):
        port = fields["port"]
        self.counts[port] += 1
        for stream, (i, q) in enumerate(beat_elements(tdata)):
            self.sums[port][stream][0] += i
            self.sums[port][stream][1] += q

    def dropped(self):
        n = self.counts[0]
        return any(c != n for c in self.counts) or n < 1 or n > MAX_RES

    def port_sums(self, port):
        return [tuple(element) for element in self.sums[port]]


def frame_groups(beats):
    """Beats of one segment -> closed groups, skipping to the first group start."""
    groups = []
    current = None
    synced = False
    for tdata, tuser, tlast in beats:
        fields = tuser_fields(tuser)
        if not synced:
            if not fields["start"]:
                continue
            synced = True
        if current is None:
            current = Group()
        current.add(tdata, fields)
        if tlast:
            current.header = {k: fields[k] for k in ("user", "noise", "first", "last")}
            groups.append(current)
            current = None
    return groups


# Whole partition

def process_group(group, tau2, sweep_cap, keep_snapshots=False):
    """A well-formed group -> per-matrix record with its selection result."""
    normalized = [ingest_normalize(group.port_sums(p)) for p in range(4)]
    exponents = [e for e, _ in normalized]
    exponent, a_columns = loader_align(exponents, [m for _, m in normalized])
    result = decompose(initial_context(a_columns), tau2, sweep_cap, keep_snapshots)
    count = group.counts[0]
    noise = group.header["noise"]
    order, snrs, caps, gains = select(result.norms, result.v_matrix(), exponent, count, noise)
    return {
        "exponents": exponents,
        "exponent": exponent,
        "count": count,
        "noise": noise,
        "decomposition": result,
        "sweeps": result.sweeps,
        "passes": result.passes,
        "order": order,
        "snrs": snrs,
        "capacities": caps,
        "energies": gains,
    }


def run_segment(beats, threshold, sweep_cap, threshold_change=None, store=None):
    """One segment of beats after a clk-domain reset.

    threshold_change is (group index, threshold) or None; the new threshold
    applies to groups from that index on. Returns a dict with the reports,
    the counters and one record per group."""
    cap = clamp_sweep_cap(sweep_cap)
    store = UserStore() if store is None else store
    counters = {"GROUPS_IN": 0, "GROUPS_DROPPED": 0, "MATRICES_DONE": 0,
                "REPORTS_SENT": 0, "CLOSED_USER_DROPS": 0}
    reports = []
    records = []

    for index, group in enumerate(frame_groups(beats)):
        tau = threshold
        if threshold_change is not None and index >= threshold_change[0]:
            tau = threshold_change[1]
        counters["GROUPS_IN"] += 1

        if group.dropped():
            counters["GROUPS_DROPPED"] += 1
            record = None
        else:
            record = process_group(group, threshold_square(tau), cap)
            counters["MATRICES_DONE"] += 1

        report, closed_drop = store.entry(group.header, record)
        if closed_drop:
            counters["CLOSED_USER_DROPS"] += 1
        if report is not None:
            reports.append(report)
            counters["REPORTS_SENT"] += 1
        records.append({"index": index, "header": group.header, "counts": list(group.counts),
                        "matrix": record, "report": report, "closed_drop": closed_drop})

    return {"reports": reports, "counters": counters, "groups": records}
