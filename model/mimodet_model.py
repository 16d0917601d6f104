"""Bit-exact reference model of the mimodet detector.

Every quantity is an integer. Complex values are (re, im) tuples. The model
works on whole streams: configuration and channel beats in, vector beats in,
decision and status beats out, in the order the block emits them.
"""

import math

# UNITS AND WORD LENGTHS
# constellation levels are odd integers
# H: 12-bit, LSB 2^-9          y: 12-bit, LSB 2^-4
# noise variance: 24-bit unsigned, LSB 2^-18 (the square of an H LSB)
# QR working columns: 20-bit, LSB 2^-13; column norms in LSB 2^-26
# Q: 16-bit, LSB 2^-14         R: 16-bit, LSB 2^-10
# reciprocal of a column norm: 24-bit unsigned, LSB 2^-20
# rotated vector and residuals: LSB 2^-10, rotated vector 20-bit
# MMSE estimate: LSB 2^-8 (levels), clamped to +-(M+1)
# residual for squaring: 12-bit, LSB 2^-5
# squared distance: 20-bit unsigned, LSB 2^-10, saturating

SYMBOLS_PER_SLOT = 13
MAX_CHUNK = 512
DIST_MAX = (1 << 20) - 1
INV_MAX = (1 << 24) - 1
EXPAND_SIZES = (3, 4, 5)          # points kept on layers 2, 3, 4


def rhu(value, shift):
    """Round half up and drop `shift` bits."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, limit):
    return max(-limit, min(limit, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def max_level(modulation):
    return 7 if modulation else 3


# SCALAR OPERATORS

def norm_sqrt(norm):
    """Diagonal of R: floor(sqrt(n) / 8), LSB 2^-10, for a norm n in LSB 2^-26."""
    return min(math.isqrt(norm >> 6), (1 << 15) - 1)


def norm_rsqrt(norm):
    """Largest v below 2^24 with v*v*n <= 2^66, that is 1/sqrt(n) in LSB 2^-20."""
    if norm == 0:
        return INV_MAX
    return min(INV_MAX, math.isqrt((1 << 66) // norm))


def cmul_round(a, b, shift):
    """Complex product, each part rounded half up by `shift` bits."""
    re = a[0] * b[0] - a[1] * b[1]
    im = a[0] * b[1] + a[1] * b[0]
    return (rhu(re, shift), rhu(im, shift))


def cmul_exact(r, level):
    return (r[0] * level[0] - r[1] * level[1], r[0] * level[1] + r[1] * level[0])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def square_residual(e):
    re = sat(rhu(e[0], 5), 12)
    im = sat(rhu(e[1], 5), 12)
    return re * re + im * im


# SORTED QR

def sorted_qr(channel, noise_var):
    """Sorted MMSE QR of [H; sigma I] by modified Gram-Schmidt.

    channel[i][j] is the gain from transmit antenna j to receive antenna i.
    Working columns are 20-bit at LSB 2^-13. The pivot is the remaining column
    of largest extended norm (ties: lower original column), so layer 1 is the
    strongest and layer 4 the weakest. Returns Q1 (q[k][i], layer k, receive
    row i), R (r[k][m]), the diagonal reciprocals and the permutation
    (perm[k] = original column of layer k).
    """
    sigma = math.isqrt(noise_var)
    columns = {}
    for j in range(4):
        column = [(channel[i][j][0] << 4, channel[i][j][1] << 4) for i in range(4)]
        column += [(sigma << 4 if row == j else 0, 0) for row in range(4)]
        columns[j] = column
    remaining = [0, 1, 2, 3]
    perm = []
    q = []
    r_by_column = [dict() for _ in range(4)]
    diag = []
    inv = []
    for k in range(4):
        norms = {j: sum(v[0] * v[0] + v[1] * v[1] for v in columns[j]) for j in remaining}
        pivot = remaining[0]
        for j in remaining[1:]:
            if norms[j] > norms[pivot]:
                pivot = j
        remaining.remove(pivot)
        perm.append(pivot)
        norm = norms[pivot]
        diag.append(norm_sqrt(norm))
        reciprocal = norm_rsqrt(norm)
        inv.append(reciprocal)
        qk = [(sat(rhu(v[0] * reciprocal, 19), 16), sat(rhu(v[1] * reciprocal, 19), 16))
              for v in columns[pivot]]
        q.append(qk[:4])
        for j in remaining:
            acc_re = sum(qv[0] * av[0] + qv[1] * av[1] for qv, av in zip(qk, columns[j]))
            acc_im = sum(qv[0] * av[1] - qv[1] * av[0] for qv, av in zip(qk, columns[j]))
            # projection kept at the working LSB for the update, stored at the R LSB
            projection = (sat(rhu(acc_re, 14), 20), sat(rhu(acc_im, 14), 20))
            r_by_column[k][j] = (sat(rhu(projection[0], 3), 16), sat(rhu(projection[1], 3), 16))
            updated = []
            for qv, av in zip(qk, columns[j]):
                p = cmul_round(qv, projection, 14)
                updated.append((sat(av[0] - p[0], 20), sat(av[1] - p[1], 20)))
            columns[j] = updated
    r = [[(0, 0)] * 4 for _ in range(4)]
    for k in range(4):
        r[k][k] = (diag[k], 0)
        for m in range(k + 1, 4):
            r[k][m] = r_by_column[k][perm[m]]
    return {"q": q, "r": r, "inv": inv, "perm": perm, "sigma": sigma}


# DETECTION STAGES

def rotate(q, y):
    """y~ = Q1^H y, LSB 2^-10, 20-bit."""
    out = []
    for k in range(4):
        acc_re = sum(q[k][i][0] * y[i][0] + q[k][i][1] * y[i][1] for i in range(4))
        acc_im = sum(q[k][i][0] * y[i][1] - q[k][i][1] * y[i][0] for i in range(4))
        out.append((sat(rhu(acc_re, 8), 20), sat(rhu(acc_im, 8), 20)))
    return out


def scale_estimate(t, reciprocal, modulation):
    limit = (max_level(modulation) + 1) * 256
    return (clamp(rhu(t[0] * reciprocal, 22), limit), clamp(rhu(t[1] * reciprocal, 22), limit))


def back_substitute(r, inv, ytilde, modulation):
    """MMSE estimates of layers 4, 3 and 2, LSB 2^-8, clamped to +-(M+1)."""
    x4 = scale_estimate(ytilde[3], inv[3], modulation)
    t3 = csub(ytilde[2], cmul_round(r[2][3], x4, 8))
    x3 = scale_estimate(t3, inv[2], modulation)
    t2 = csub(csub(ytilde[1], cmul_round(r[1][2], x3, 8)), cmul_round(r[1][3], x4, 8))
    x2 = scale_estimate(t2, inv[1], modulation)
    return x2, x3, x4


def level_order(x, modulation):
    """Levels of one dimension by distance to x (LSB 2^-8), ties to the lower level."""
    top = max_level(modulation)
    levels = range(-top, top + 1, 2)
    return sorted(levels, key=lambda level: ((256 * level - x) ** 2, level))


def nearest_points(estimate, count, modulation):
    """The `count` nearest constellation points, ties by lower real, then lower imaginary level.

    Only points (a_i, b_j) with i * j <= count can be among them (ranks from 1),
    because every (a_i', b_j') with i' <= i and j' <= j precedes (a_i, b_j).
    """
    real = level_order(estimate[0], modulation)
    imag = level_order(estimate[1], modulation)
    window = []
    for i, a in enumerate(real, start=1):
        for j, b in enumerate(imag, start=1):
            if i * j <= count:
                window.append((a, b))
    key = lambda p: ((256 * p[0] - estimate[0]) ** 2 + (256 * p[1] - estimate[1]) ** 2, p[0], p[1])
    return sorted(window, key=key)[:count]


def nearest_points_brute(estimate, count, modulation):
    top = max_level(modulation)
    points = [(a, b) for a in range(-top, top + 1, 2) for b in range(-top, top + 1, 2)]
    key = lambda p: ((256 * p[0] - estimate[0]) ** 2 + (256 * p[1] - estimate[1]) ** 2, p[0], p[1])
    return sorted(points, key=key)[:count]


def slice_level(z, r11, top):
    """Odd level between boundaries at even multiples of r11; on a boundary, the upper level."""
    count = 0
    for boundary in range(-(top - 1), top, 2):
        if z >= boundary * r11:
            count += 1
    return -top + 2 * count


def expand(r, ytilde, estimates, modulation):
    """Candidate points of layers 2..4 and the shared partial sums for the lanes."""
    x2, x3, x4 = estimates
    points2 = nearest_points(x2, 3, modulation)
    points3 = nearest_points(x3, 4, modulation)
    points4 = nearest_points(x4, 5, modulation)
    r11 = r[0][0][0]
    d34 = [[0] * 5 for _ in range(4)]
    s1 = [[None] * 5 for _ in range(4)]
    s2 = [[None] * 5 for _ in range(4)]
    for i4, p4 in enumerate(points4):
        e4 = csub(ytilde[3], cmul_exact(r[3][3], p4))
        for i3, p3 in enumerate(points3):
            e3 = csub(csub(ytilde[2], cmul_exact(r[2][2], p3)), cmul_exact(r[2][3], p4))
            d34[i3][i4] = min(DIST_MAX, square_residual(e3) + square_residual(e4))
            s2[i3][i4] = csub(csub(ytilde[1], cmul_exact(r[1][2], p3)), cmul_exact(r[1][3], p4))
            s1[i3][i4] = csub(csub(ytilde[0], cmul_exact(r[0][2], p3)), cmul_exact(r[0][3], p4))
    return {"points": (points2, points3, points4), "d34": d34, "s1": s1, "s2": s2, "r11": r11}


def candidate(r, shared, index, modulation):
    """Distance and layer-1 level of candidate i4*12 + i3*3 + i2."""
    i4, rest = divmod(index, 12)
    i3, i2 = divmod(rest, 3)
    p2 = shared["points"][0][i2]
    z = csub(shared["s1"][i3][i4], cmul_exact(r[0][1], p2))
    e2 = csub(shared["s2"][i3][i4], cmul_exact(r[1][1], p2))
    r11 = shared["r11"]
    top = max_level(modulation)
    x1 = (slice_level(z[0], r11, top), slice_level(z[1], r11, top))
    e1 = csub(z, (r11 * x1[0], r11 * x1[1]))
    dist = min(DIST_MAX, shared["d34"][i3][i4] + square_residual(e2) + square_residual(e1))
    return dist, x1, (p2, shared["points"][1][i3], shared["points"][2][i4])


def detect(matrix, y, modulation):
    """Hard decisions of one received vector, in antenna order, as level pairs."""
    ytilde = rotate(matrix["q"], y)
    estimates = back_substitute(matrix["r"], matrix["inv"], ytilde, modulation)
    shared = expand(matrix["r"], ytilde, estimates, modulation)
    best = None
    for index in range(60):
        dist, x1, others = candidate(matrix["r"], shared, index, modulation)
        if best is None or dist < best[0]:
            best = (dist, index, x1, others)
    dist, index, x1, (p2, p3, p4) = best
    layers = [x1, p2, p3, p4]
    decisions = [None] * 4
    for k in range(4):
        decisions[matrix["perm"][k]] = layers[k]
    return {"decisions": decisions, "distance": dist, "index": index,
            "ytilde": ytilde, "estimates": estimates, "shared": shared}


# STREAM FORMATS

def level_index(level, modulation):
    return (level + max_level(modulation)) // 2


def pack_decision(decisions, modulation):
    word = 0
    for antenna, (re, im) in enumerate(decisions):
        symbol = (level_index(re, modulation) << 3) | level_index(im, modulation)
        word |= symbol << (6 * antenna)
    return word


def pack_config(noise_var, modulation, length):
    return (noise_var & 0xFFFFFF) | ((modulation & 1) << 24) | ((length & 0x3FF) << 32)


def unpack_matrix(word384):
    channel = [[None] * 4 for _ in range(4)]
    for element in range(16):
        field = (word384 >> (24 * element)) & 0xFFFFFF
        channel[element // 4][element % 4] = (to_signed(field, 12), to_signed(field >> 12, 12))
    return channel


def pack_matrix(channel):
    word = 0
    for element in range(16):
        re, im = channel[element // 4][element % 4]
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * element)
    return word


def unpack_vector(word96):
    return [(to_signed(word96 >> (24 * i), 12), to_signed(word96 >> (24 * i + 12), 12)) for i in range(4)]


def pack_vector(y):
    word = 0
    for i, (re, im) in enumerate(y):
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * i)
    return word


STATUS_LEN_CLAMPED = 7
STATUS_CFG_DROPPED = 8
STATUS_ORPHAN_BEATS = 9
STATUS_CHAN_TLAST = 10
STATUS_VEC_TLAST = 11


def pack_status(chunk_index, modulation, flags):
    word = (chunk_index & 0x3F) | ((modulation & 1) << 6)
    for bit in flags:
        word |= 1 << bit
    return word


# STREAM MODEL

def parse_channel_stream(beats):
    """Split channel beats (tdata, tuser, tlast, chunk_index) into chunks.

    A configuration beat (tuser) at a chunk boundary opens a chunk of
    ceil(min(L, 512) / 2) matrices. One that arrives while matrices are still
    due is dropped and flagged. Matrix beats outside a chunk are dropped and
    flagged on the next chunk.
    """
    chunks = []
    current = None
    orphans = False
    pending_half = None
    for tdata, tuser, tlast, chunk_index in beats:
        if current is not None and current["due"] == 0:
            chunks.append(current)
            current = None
        if tuser:
            if current is not None:
                current["flags"].add(STATUS_CFG_DROPPED)
                if tlast:
                    current["flags"].add(STATUS_CHAN_TLAST)
                continue
            noise_var = tdata & 0xFFFFFF
            modulation = (tdata >> 24) & 1
            length = (tdata >> 32) & 0x3FF
            flags = set()
            if length > MAX_CHUNK:
                flags.add(STATUS_LEN_CLAMPED)
                length = MAX_CHUNK
            if orphans:
                flags.add(STATUS_ORPHAN_BEATS)
                orphans = False
            due = 2 * ((length + 1) // 2)
            if (tlast != 0) != (due == 0):
                flags.add(STATUS_CHAN_TLAST)
            current = {"noise_var": noise_var, "modulation": modulation, "length": length,
                       "chunk_index": chunk_index, "flags": flags, "due": due, "matrices": []}
            continue
        if current is None:
            orphans = True
            continue
        current["due"] -= 1
        if (tlast != 0) != (current["due"] == 0):
            current["flags"].add(STATUS_CHAN_TLAST)
        if pending_half is None:
            pending_half = tdata
        else:
            current["matrices"].append(unpack_matrix(pending_half | (tdata << 192)))
            pending_half = None
    if current is not None and current["due"] == 0:
        chunks.append(current)
    return chunks


def run_streams(channel_beats, vector_beats):
    """Expected decision stream: a list of (tdata, tuser, tlast) beats.

    Only chunks whose matrices and vectors are complete produce output.
    """
    output = []
    vectors = list(vector_beats)
    position = 0
    for chunk in parse_channel_stream(channel_beats):
        count = SYMBOLS_PER_SLOT * chunk["length"]
        if position + count > len(vectors):
            break
        modulation = chunk["modulation"]
        flags = set(chunk["flags"])
        matrices = [sorted_qr(h, chunk["noise_var"]) for h in chunk["matrices"]]
        for number in range(count):
            tdata, tlast = vectors[position + number]
            if (tlast != 0) != (number == count - 1):
                flags.add(STATUS_VEC_TLAST)
            subcarrier = number % chunk["length"]
            result = detect(matrices[subcarrier // 2], unpack_vector(tdata), modulation)
            output.append((pack_decision(result["decisions"], modulation), 0, 0))
        position += count
        output.append((pack_status(chunk["chunk_index"], modulation, flags), 1, 1))
    return output
