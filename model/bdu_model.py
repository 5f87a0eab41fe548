BIN_BITS = 14
BIN_MASK = (1 << BIN_BITS) - 1
RAY_SATURATED = 42
RAY_BAD_PIXEL = 43
RESULT_INPUT_FLAG = 32
RESULT_RANGE_FLAG = 33

GAIN_BITS = 14
JACOBIAN_NODES = 256
ITAB_WORDS = 2048
THICK_MIN = -32768
THICK_MAX = 32767


# FIELDS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    if value > THICK_MAX:
        return THICK_MAX, True
    if value < THICK_MIN:
        return THICK_MIN, True
    return value, False


def ray_bins(ray):
    return (ray & BIN_MASK, (ray >> 14) & BIN_MASK, (ray >> 28) & BIN_MASK)


def make_ray(b0, b1, b2, saturated=0, bad_pixel=0):
    for value in (b0, b1, b2):
        if not 0 <= value <= BIN_MASK:
            raise ValueError(f"bin {value} outside 14 bits")
    return (b0 | (b1 << 14) | (b2 << 28)
            | ((saturated & 1) << RAY_SATURATED)
            | ((bad_pixel & 1) << RAY_BAD_PIXEL))


def pack_result(water, bone, input_flag, range_flag):
    return ((water & 0xFFFF) | ((bone & 0xFFFF) << 16)
            | (int(input_flag) << RESULT_INPUT_FLAG)
            | (int(range_flag) << RESULT_RANGE_FLAG))


def unpack_result(result):
    return (signed(result, 16), signed(result >> 16, 16),
            (result >> RESULT_INPUT_FLAG) & 1, (result >> RESULT_RANGE_FLAG) & 1)


# TABLE WORDS

def itab_address(ix, iy, iz):
    return (iz << 8) | (ix << 4) | iy


def pack_itab_word(water, bone):
    for value in (water, bone):
        if not THICK_MIN <= value <= THICK_MAX:
            raise ValueError(f"thickness {value} outside 16 bits")
    return (water & 0xFFFF) | ((bone & 0xFFFF) << 16)


def unpack_itab_word(word):
    return signed(word, 16), signed(word >> 16, 16)


def jacobian_address(n_water, n_bone):
    return (n_water << 4) | n_bone


def pack_jacobian_node(forward, gain_water, gain_bone, spare=0):
    """Build the 128-bit node from f0..f2, the water and bone gain rows and the spare bits."""
    word = 0
    for k, value in enumerate(forward):
        if not 0 <= value <= BIN_MASK:
            raise ValueError(f"forward count {value} outside 14 bits")
        word |= value << (14 * k)
    for k, value in enumerate(list(gain_water) + list(gain_bone)):
        if not -(1 << 13) <= value < (1 << 13):
            raise ValueError(f"gain {value} outside 14 bits")
        word |= (value & 0x3FFF) << (42 + 14 * k)
    return word | ((spare & 3) << 126)


def unpack_jacobian_node(word):
    forward = tuple((word >> (14 * k)) & BIN_MASK for k in range(3))
    gains = [signed(word >> (42 + 14 * k), GAIN_BITS) for k in range(6)]
    return forward, tuple(gains[0:3]), tuple(gains[3:6]), (word >> 126) & 3


def node_to_words(word):
    return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def words_to_node(words):
    return sum((words[k] & 0xFFFFFFFF) << (32 * k) for k in range(4))


def jacobian_nodes(jacobian):
    """Accept 256 nodes of 128 bits or 1024 words indexed node*4+K."""
    if len(jacobian) == JACOBIAN_NODES:
        return list(jacobian)
    if len(jacobian) == 4 * JACOBIAN_NODES:
        return [words_to_node(jacobian[4 * n:4 * n + 4]) for n in range(JACOBIAN_NODES)]
    raise ValueError(f"Jacobian table has {len(jacobian)} entries")


def jacobian_words(nodes):
    return [word for node in nodes for word in node_to_words(node)]


# INDEX SPLIT

def split_index(b0, b1, b2):
    ix, fx = b0 >> 10, b0 & 0x3FF
    iy, fy = b1 >> 10, b1 & 0x3FF
    iz, fz = b2 >> 11, b2 & 0x7FF
    clamped = False
    if ix == 15:
        ix, fx, clamped = 14, 1024, True
    if iy == 15:
        iy, fy, clamped = 14, 1024, True
    if iz == 7:
        iz, fz, clamped = 6, 2048, True
    return ix, fx, iy, fy, iz, fz, clamped


# INTERPOLATION

def interpolate(itab, b0, b1, b2):
    """Start estimate (water, bone) and the clamp flag."""
    ix, fx, iy, fy, iz, fz, clamped = split_index(b0, b1, b2)
    wx = (1024 - fx, fx)
    wy = (1024 - fy, fy)
    wz = (2048 - fz, fz)
    estimate = []
    for shift in (0, 16):
        layers = []
        for k in (0, 1):
            total = 0
            for dx in (0, 1):
                for dy in (0, 1):
                    corner = signed(itab[itab_address(ix + dx, iy + dy, iz + k)] >> shift, 16)
                    total += corner * wx[dx] * wy[dy]
            layers.append(total)
        estimate.append((layers[0] * wz[0] + layers[1] * wz[1]) >> 31)
    return estimate[0], estimate[1], clamped


# GAUSS-NEWTON STAGE

def node_index(thickness):
    return min(max((thickness + 1024) >> 11, 0), 15)


def gauss_newton_stage(nodes, water, bone, bins):
    """One stage on 128-bit nodes: new (water, bone) and the saturation flag."""
    n_water = node_index(water)
    n_bone = node_index(bone)
    forward, gain_water, gain_bone, _ = unpack_jacobian_node(nodes[jacobian_address(n_water, n_bone)])
    residual = [bins[k] - forward[k] for k in range(3)]
    sum_water = sum(gain_water[k] * residual[k] for k in range(3))
    sum_bone = sum(gain_bone[k] * residual[k] for k in range(3))
    water_out, water_sat = sat16(((n_water << 21) + sum_water) >> 10)
    bone_out, bone_sat = sat16(((n_bone << 21) + sum_bone) >> 10)
    return water_out, bone_out, water_sat or bone_sat


# LANE RESULT

def lane_trace(ray, itab, jacobian, stages=2):
    """Start estimate and every stage's output, for checks and reports."""
    if stages not in (1, 2):
        raise ValueError("CORRECTION_STAGES is 1 or 2")
    nodes = jacobian_nodes(jacobian)
    bins = ray_bins(ray)
    water, bone, range_flag = interpolate(itab, *bins)
    trace = [(water, bone)]
    for _ in range(stages):
        water, bone, saturated = gauss_newton_stage(nodes, water, bone, bins)
        range_flag = range_flag or saturated
        trace.append((water, bone))
    input_flag = (ray >> RAY_SATURATED) & 1 or (ray >> RAY_BAD_PIXEL) & 1
    return trace, bool(input_flag), range_flag


def lane_result(ray, itab, jacobian, stages=2):
    trace, input_flag, range_flag = lane_trace(ray, itab, jacobian, stages)
    water, bone = trace[-1]
    return pack_result(water, bone, input_flag, range_flag)


# UNIT RESULT

def egress_result(result):
    """The lane's result as it leaves the unit, where a negative length also sets the range flag."""
    water, bone, input_flag, range_flag = unpack_result(result)
    return pack_result(water, bone, input_flag, range_flag or water < 0 or bone < 0)


def unit_result(ray, itab, jacobian, stages=2):
    return egress_result(lane_result(ray, itab, jacobian, stages))


# RANGE FLAG TERMS

RANGE_TERMS = ("clamp_x", "clamp_y", "clamp_z", "saturation", "negative")


def range_terms(ray, itab, jacobian, stages=2):
    """Names of the terms that set the range flag of the unit's result, in the order of RANGE_TERMS."""
    trace, _, _ = lane_trace(ray, itab, jacobian, stages)
    nodes = jacobian_nodes(jacobian)
    bins = ray_bins(ray)
    saturated = False
    for water, bone in trace[:-1]:
        saturated = gauss_newton_stage(nodes, water, bone, bins)[2] or saturated
    water, bone = trace[-1]
    present = {
        "clamp_x": bins[0] >> 10 == 15,
        "clamp_y": bins[1] >> 10 == 15,
        "clamp_z": bins[2] >> 11 == 7,
        "saturation": saturated,
        "negative": water < 0 or bone < 0,
    }
    return tuple(term for term in RANGE_TERMS if present[term])


# COUNTERS

TILES = 4
COUNTER_MASK = 0xFFFFFFFF


def tile_of(pair, slot):
    """Tile of a ray: in_pair (or out_pair) gives the pair, the slot the tile within it."""
    if pair not in (0, 1) or slot not in (0, 1):
        raise ValueError(f"pair {pair} slot {slot}")
    return 2 * pair + slot


def tile_flag_counts(results, start=None):
    """INPUT_FLAGGED_T and RANGE_FLAGGED_T after counting (tile, ray, result) triples of egress results.

    start gives the eight counter values before, input counts first. Each counter wraps at 2^32.
    """
    counts = list(start) if start is not None else [0] * (2 * TILES)
    if len(counts) != 2 * TILES:
        raise ValueError(f"{len(counts)} start values, expected {2 * TILES}")
    for tile, ray, result in results:
        if not 0 <= tile < TILES:
            raise ValueError(f"tile {tile}")
        if (ray >> RAY_SATURATED) & 1 or (ray >> RAY_BAD_PIXEL) & 1:
            counts[tile] = (counts[tile] + 1) & COUNTER_MASK
        if (result >> RESULT_RANGE_FLAG) & 1:
            counts[TILES + tile] = (counts[TILES + tile] + 1) & COUNTER_MASK
    return counts[:TILES], counts[TILES:]


def unit_flag_counts(input_counts, range_counts):
    """INPUT_FLAGGED and RANGE_FLAGGED as the sums of the tile counters."""
    return sum(input_counts) & COUNTER_MASK, sum(range_counts) & COUNTER_MASK
