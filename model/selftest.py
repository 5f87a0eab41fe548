import filecmp
import pathlib
import random
import subprocess
import sys
import tempfile

import bdu_model as bdu
import gen_cases
import tables

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"
CHECKS = []
SIGN_GROUP = range(122, 134)


def check(function):
    CHECKS.append(function)
    return function


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual}, expected {expected}")


# HAND-BUILT TABLES

def node_value(x, y, z):
    return 100 * x + 7 * y + 1000 * z - 5000, -(30 * x) + 11 * y - 200 * z + 9


def ramp_itab():
    itab = [0] * bdu.ITAB_WORDS
    for z in range(8):
        for x in range(16):
            for y in range(16):
                itab[bdu.itab_address(x, y, z)] = bdu.pack_itab_word(*node_value(x, y, z))
    return itab


def uniform_jacobian(forward, gain_water, gain_bone):
    return [bdu.pack_jacobian_node(forward, gain_water, gain_bone)] * bdu.JACOBIAN_NODES


def load_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


# INDEX SPLIT

@check
def index_split_plain():
    expect(bdu.split_index(0, 0, 0), (0, 0, 0, 0, 0, 0, False), "all zero")
    expect(bdu.split_index(15359, 1024, 14335), (14, 1023, 1, 0, 6, 2047, False), "last in-range codes")
    expect(bdu.split_index(1023, 2047, 2048), (0, 1023, 1, 1023, 1, 0, False), "cell edges")


@check
def index_split_clamps():
    expect(bdu.split_index(15360, 0, 0)[0:2] + (bdu.split_index(15360, 0, 0)[6],), (14, 1024, True), "x at 15360")
    expect(bdu.split_index(0, 16383, 0)[2:4] + (bdu.split_index(0, 16383, 0)[6],), (14, 1024, True), "y at 16383")
    expect(bdu.split_index(0, 0, 14336)[4:7], (6, 2048, True), "z at 14336")
    expect(bdu.split_index(0, 0, 16383)[4:7], (6, 2048, True), "z at 16383")


# INTERPOLATION

@check
def ray_on_node():
    itab = ramp_itab()
    for x, y, z in ((0, 0, 0), (3, 9, 2), (14, 14, 6), (7, 0, 5)):
        water, bone, clamped = bdu.interpolate(itab, x * 1024, y * 1024, z * 2048)
        expect((water, bone, clamped), node_value(x, y, z) + (False,), f"node {(x, y, z)}")


@check
def fraction_of_one_after_clamp():
    itab = ramp_itab()
    expect(bdu.interpolate(itab, 16383, 3 * 1024, 2 * 2048), node_value(15, 3, 2) + (True,), "x clamp")
    expect(bdu.interpolate(itab, 5 * 1024, 15360, 4 * 2048), node_value(5, 15, 4) + (True,), "y clamp")
    expect(bdu.interpolate(itab, 2 * 1024, 6 * 1024, 14336), node_value(2, 6, 7) + (True,), "z clamp")
    expect(bdu.interpolate(itab, 16383, 16383, 16383), node_value(15, 15, 7) + (True,), "all clamped")


@check
def interpolation_truncates_down():
    itab = [0] * bdu.ITAB_WORDS
    itab[bdu.itab_address(1, 0, 0)] = bdu.pack_itab_word(1, -1)
    # Halfway in x gives +0.5 and -0.5, which truncate to 0 and -1.
    expect(bdu.interpolate(itab, 512, 0, 0), (0, -1, False), "half of +1 and -1")
    expect(bdu.interpolate(itab, 1023, 0, 0), (0, -1, False), "1023/1024 of +1 and -1")


@check
def interpolation_midpoint():
    itab = ramp_itab()
    water, bone, _ = bdu.interpolate(itab, 2 * 1024 + 512, 4 * 1024 + 256, 1 * 2048 + 1024)
    # The ramp is linear, so the result is the ramp at (2.5, 4.25, 1.5) rounded down.
    expect((water, bone), (100 * 2 + 50 + 29 + 1500 - 5000, -75 + 46 - 300 + 9), "ramp at (2.5, 4.25, 1.5)")


@check
def interpolation_stays_inside_corners():
    generator = random.Random(5)
    itab = [generator.getrandbits(32) for _ in range(bdu.ITAB_WORDS)]
    itab[bdu.itab_address(0, 0, 0)] = bdu.pack_itab_word(32767, -32768)
    for _ in range(3000):
        bins = [generator.choice((0, 16383, generator.randrange(16384))) for _ in range(3)]
        ix, _, iy, _, iz, _, _ = bdu.split_index(*bins)
        corners = [bdu.unpack_itab_word(itab[bdu.itab_address(ix + dx, iy + dy, iz + dz)])
                   for dx in (0, 1) for dy in (0, 1) for dz in (0, 1)]
        estimate = bdu.interpolate(itab, *bins)
        for component in (0, 1):
            values = [corner[component] for corner in corners]
            if not min(values) <= estimate[component] <= max(values):
                raise AssertionError(f"bins {bins}: {estimate[component]} outside corners")


# GAUSS-NEWTON STAGE

@check
def node_formula():
    cases = {-32768: 0, -1025: 0, -1024: 0, -1: 0, 1023: 0, 1024: 1, 3071: 1, 3072: 2,
             29695: 14, 29696: 15, 31743: 15, 32767: 15}
    for thickness, node in cases.items():
        expect(bdu.node_index(thickness), node, f"node of {thickness}")


@check
def stage_identity_gain():
    nodes = uniform_jacobian((1000, 2000, 3000), (1024, 0, 0), (0, 1024, 0))
    expect(bdu.gauss_newton_stage(nodes, 4096, 2048, (1005, 1990, 0)), (4101, 2038, False), "node (2, 1)")
    expect(bdu.gauss_newton_stage(nodes, 5119, 3071, (1005, 1990, 0)), (4101, 2038, False), "same node")
    expect(bdu.gauss_newton_stage(nodes, 5120, 3072, (1005, 1990, 0)), (6149, 4086, False), "next node")


@check
def stage_negative_near_zero():
    nodes = uniform_jacobian((100, 100, 100), (1024, 0, 0), (1, 0, 0))
    water, bone, saturated = bdu.gauss_newton_stage(nodes, 20, -700, (97, 100, 100))
    # Bone sum is -3 at scale 2^10, which truncates to -1.
    expect((water, bone, saturated), (-3, -1, False), "small negative thicknesses")


@check
def stage_saturation():
    nodes = uniform_jacobian((0, 0, 0), (8191, 8191, 8191), (-8192, -8192, -8192))
    expect(bdu.gauss_newton_stage(nodes, 30720, 30720, (16383, 16383, 16383)), (32767, -32768, True), "full scale")

    nodes = uniform_jacobian((0, 0, 0), (1024, 0, 0), (0, 0, 0))
    expect(bdu.gauss_newton_stage(nodes, 30720, 0, (2047, 0, 0)), (32767, 0, False), "32767 exactly")
    expect(bdu.gauss_newton_stage(nodes, 30720, 0, (2048, 0, 0)), (32767, 0, True), "32768 saturates")

    nodes = uniform_jacobian((16383, 16383, 0), (2048, 1024, 0), (0, 0, 0))
    expect(bdu.gauss_newton_stage(nodes, 0, 0, (0, 16381, 0)), (-32768, 0, False), "-32768 exactly")
    expect(bdu.gauss_newton_stage(nodes, 0, 0, (0, 16380, 0)), (-32768, 0, True), "-32769 saturates")


@check
def second_stage_needs_node_change():
    built = tables.build_tile(0)
    generator = random.Random(11)
    moved = 0
    for _ in range(400):
        ray = generator.getrandbits(42)
        start, first, second = bdu.lane_trace(ray, built["itab"], built["jacobian"], 2)[0]
        same_node = all(bdu.node_index(a) == bdu.node_index(b) for a, b in zip(start, first))
        if same_node:
            expect(second, first, f"ray {ray:011x}")
        else:
            moved += 1
    if moved == 0:
        raise AssertionError("no ray changed node, so the check saw nothing")


# RESULT AND FLAGS

@check
def result_packing():
    expect(bdu.pack_result(-3, 5, True, False), 0x1_0005_FFFD, "pack")
    expect(bdu.unpack_result(0x2_8000_7FFF), (32767, -32768, 0, 1), "unpack")


@check
def input_and_range_flags():
    itab = ramp_itab()
    nodes = uniform_jacobian((0, 0, 0), (0, 0, 0), (0, 0, 0))
    plain = bdu.make_ray(1000, 2000, 3000)
    expect(bdu.lane_result(plain, itab, nodes), 0, "zero gains on node (0, 0)")
    for saturated, bad in ((1, 0), (0, 1), (1, 1)):
        ray = bdu.make_ray(1000, 2000, 3000, saturated, bad)
        expect(bdu.lane_result(ray, itab, nodes) >> 32, 1, f"input flag for {saturated}{bad}")
    clamped = bdu.make_ray(16383, 2000, 3000)
    expect(bdu.lane_result(clamped, itab, nodes, 1) >> 32, 2, "range flag from a clamp, 1 stage")


@check
def range_flag_on_negative_lengths():
    lengths = {(-1, 5): 1, (5, -1): 1, (-1, -1): 1, (-32768, 32767): 1, (0, 0): 0, (32767, 0): 0, (0, 1): 0}
    for (water, bone), negative in lengths.items():
        for input_flag in (0, 1):
            for range_flag in (0, 1):
                result = bdu.egress_result(bdu.pack_result(water, bone, input_flag, range_flag))
                expect(bdu.unpack_result(result), (water, bone, input_flag, range_flag | negative),
                       f"water {water} bone {bone} flags {input_flag}{range_flag}")


@check
def unit_result_adds_the_signs():
    itab = ramp_itab()
    nodes = uniform_jacobian((100, 100, 100), (1024, 0, 0), (1, 0, 0))
    ray = bdu.make_ray(97, 100, 100)
    # Node (0, 0) gives water -3 and bone -1, with no clamp and no saturation.
    expect(bdu.lane_result(ray, itab, nodes, 1), bdu.pack_result(-3, -1, False, False), "lane result")
    expect(bdu.unit_result(ray, itab, nodes, 1), bdu.pack_result(-3, -1, False, True), "unit result")


# RANGE FLAG TERMS

@check
def range_terms_alone():
    itab = ramp_itab()
    nodes = uniform_jacobian((0, 0, 0), (0, 0, 0), (0, 0, 0))
    # Zero gains on node (0, 0) give lengths of 0, so only the clamps set the flag.
    expect(bdu.range_terms(bdu.make_ray(1000, 2000, 3000), itab, nodes), (), "no term")
    expect(bdu.range_terms(bdu.make_ray(15360, 2000, 3000), itab, nodes), ("clamp_x",), "x clamp")
    expect(bdu.range_terms(bdu.make_ray(1000, 16383, 3000), itab, nodes), ("clamp_y",), "y clamp")
    expect(bdu.range_terms(bdu.make_ray(1000, 2000, 14336), itab, nodes), ("clamp_z",), "z clamp")
    expect(bdu.range_terms(bdu.make_ray(16383, 16383, 16383), itab, nodes), ("clamp_x", "clamp_y", "clamp_z"), "all clamps")

    nodes = uniform_jacobian((100, 100, 100), (1024, 0, 0), (1, 0, 0))
    expect(bdu.range_terms(bdu.make_ray(97, 100, 100), itab, nodes, 1), ("negative",), "negative lengths")
    # Only node (0, 0) has a gain, so the second stage lands on a node that gives 30720 and no flag.
    nodes = uniform_jacobian((0, 0, 0), (0, 0, 0), (0, 0, 0))
    nodes[0] = bdu.pack_jacobian_node((0, 0, 0), (4096, 0, 0), (0, 0, 0))
    zero_itab = [0] * bdu.ITAB_WORDS
    for stages in (1, 2):
        expect(bdu.range_terms(bdu.make_ray(7999, 0, 0), zero_itab, nodes, stages), (), f"31996 in stage 1, {stages} stages")
        expect(bdu.range_terms(bdu.make_ray(12000, 0, 0), zero_itab, nodes, stages), ("saturation",),
               f"48000 in stage 1, {stages} stages")


# COUNTERS

@check
def tile_of_pair_and_slot():
    expect([bdu.tile_of(pair, slot) for pair in (0, 1) for slot in (0, 1)], [0, 1, 2, 3], "tiles")
    for pair, slot in ((2, 0), (0, -1)):
        try:
            bdu.tile_of(pair, slot)
        except ValueError:
            continue
        raise AssertionError(f"pair {pair} slot {slot} was taken")


@check
def tile_counts_by_hand():
    plain = bdu.make_ray(1, 2, 3)
    saturated = bdu.make_ray(1, 2, 3, saturated=1)
    bad = bdu.make_ray(1, 2, 3, bad_pixel=1)
    both = bdu.make_ray(1, 2, 3, saturated=1, bad_pixel=1)
    ranged = bdu.pack_result(0, 0, False, True)
    events = [(0, saturated, 0), (0, plain, ranged), (1, bad, ranged), (3, both, 0), (3, plain, 0),
              (3, saturated, ranged), (2, plain, 0)]
    input_counts, range_counts = bdu.tile_flag_counts(events)
    expect((input_counts, range_counts), ([1, 1, 0, 2], [1, 1, 0, 1]), "counts")
    expect(bdu.unit_flag_counts(input_counts, range_counts), (4, 3), "unit-wide counts")


@check
def tile_counts_wrap():
    start = [0xFFFFFFFF, 5, 0, 0xFFFFFFFE, 0, 0xFFFFFFFF, 7, 0]
    flagged = bdu.make_ray(1, 2, 3, bad_pixel=1)
    ranged = bdu.pack_result(0, 0, False, True)
    input_counts, range_counts = bdu.tile_flag_counts([(0, flagged, 0), (3, flagged, 0), (1, 0, ranged)], start)
    expect((input_counts, range_counts), ([0, 5, 0, 0xFFFFFFFF], [0, 0, 7, 0]), "wrapped counts")
    expect(bdu.unit_flag_counts(input_counts, range_counts), (4, 7), "sums mod 2^32")
    expect(bdu.unit_flag_counts([0xFFFFFFFF, 1, 0, 0], [0x80000000] * 2 + [0] * 2), (0, 0), "sums that wrap")


@check
def tile_counts_refuse_bad_input():
    for events, start in (([(4, 0, 0)], None), ([(-1, 0, 0)], None), ([], [0] * 7)):
        try:
            bdu.tile_flag_counts(events, start)
        except ValueError:
            continue
        raise AssertionError(f"{events} with start {start} was taken")


# TABLE WORDS

@check
def jacobian_round_trip():
    generator = random.Random(3)
    samples = [((0, 0, 0), (0, 0, 0), (0, 0, 0), 0),
               ((16383, 1, 8192), (-8192, 8191, -1), (1, -2, 4095), 3)]
    for _ in range(200):
        samples.append((tuple(generator.randrange(16384) for _ in range(3)),
                        tuple(generator.randrange(-8192, 8192) for _ in range(3)),
                        tuple(generator.randrange(-8192, 8192) for _ in range(3)),
                        generator.randrange(4)))
    for fields in samples:
        word = bdu.pack_jacobian_node(*fields)
        expect(bdu.unpack_jacobian_node(word), fields, "unpack")
        expect(bdu.words_to_node(bdu.node_to_words(word)), word, "words")


@check
def jacobian_field_positions():
    expect(bdu.pack_jacobian_node((0, 0, 1), (0, 0, 0), (0, 0, 0)), 1 << 28, "f2 at bit 28")
    expect(bdu.pack_jacobian_node((0, 0, 0), (-1, 0, 0), (0, 0, 0)), 0x3FFF << 42, "g_w0 in [55:42]")
    expect(bdu.pack_jacobian_node((0, 0, 0), (0, 0, 0), (1, 0, 0)), 1 << 84, "g_b0 at bit 84")
    expect(bdu.pack_jacobian_node((0, 0, 0), (0, 0, 0), (0, 0, -8192)), 1 << 125, "g_b2 sign at bit 125")
    expect(bdu.node_to_words(bdu.pack_jacobian_node((0, 0, 0), (0, 0, 0), (0, 0, 0), 2)),
           [0, 0, 0, 0x80000000], "spare in word 3")


@check
def itab_word_fields():
    expect(bdu.pack_itab_word(-1, -32768), 0x8000FFFF, "pack")
    expect(bdu.unpack_itab_word(0x7FFF8000), (-32768, 32767), "unpack")
    expect(bdu.itab_address(15, 0, 7), 0x7F0, "address {iz, ix, iy}")


# GENERATED VECTORS

@check
def cases_regenerate_identically():
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    if len(committed) != 32:
        raise AssertionError(f"{len(committed)} hex files in tests/cases, expected 32")
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--output", folder, "--quiet"], check=True)
        generated = sorted(path.name for path in pathlib.Path(folder).glob("*.hex"))
        expect(generated, committed, "file names")
        _, mismatch, errors = filecmp.cmpfiles(CASES, folder, committed, shallow=False)
        if mismatch or errors:
            raise AssertionError(f"differ: {mismatch + errors}")


@check
def cases_match_model():
    for tile in range(4):
        itab = load_hex(CASES / f"tile{tile}_itab.hex")
        words = load_hex(CASES / f"tile{tile}_jac.hex")
        rays = load_hex(CASES / f"tile{tile}_rays.hex")
        expect((len(itab), len(words), len(rays)), (2048, 1024, 256), f"tile {tile} sizes")
        for stages in (1, 2):
            results = load_hex(CASES / f"tile{tile}_results_s{stages}.hex")
            computed = [bdu.unit_result(ray, itab, words, stages) for ray in rays]
            expect(computed == results, True, f"tile {tile}, {stages} stages")


@check
def range_group_terms():
    for tile in range(4):
        itab = load_hex(CASES / f"tile{tile}_itab.hex")
        words = load_hex(CASES / f"tile{tile}_jac.hex")
        rays = load_hex(CASES / f"tile{tile}_range_rays.hex")
        expect(len(rays), len(gen_cases.RANGE_GROUP) * gen_cases.RANGE_GROUP_RAYS, f"tile {tile} range group size")
        wanted = [(term,) for term in gen_cases.RANGE_GROUP for _ in range(gen_cases.RANGE_GROUP_RAYS)]
        for stages in (1, 2):
            results = load_hex(CASES / f"tile{tile}_range_results_s{stages}.hex")
            expect([bdu.range_terms(ray, itab, words, stages) for ray in rays], wanted, f"tile {tile}, {stages} stages")
            expect([bdu.unit_result(ray, itab, words, stages) for ray in rays], results, f"tile {tile} results, {stages} stages")
            _, range_counts = bdu.tile_flag_counts((tile, ray, result) for ray, result in zip(rays, results))
            expect(range_counts[tile], len(rays), f"tile {tile} range flags, {stages} stages")


@check
def sign_group_classes():
    for tile in range(4):
        itab = load_hex(CASES / f"tile{tile}_itab.hex")
        words = load_hex(CASES / f"tile{tile}_jac.hex")
        rays = load_hex(CASES / f"tile{tile}_rays.hex")
        for stages in (1, 2):
            classes = [gen_cases.sign_class(rays[number], itab, words, stages) for number in SIGN_GROUP]
            wanted = [key for key in gen_cases.SIGN_CLASSES for _ in range(2)]
            expect(classes, wanted, f"tile {tile}, {stages} stages")


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
