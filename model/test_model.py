import subprocess
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import dts_model as model
import gen_cases
from dts_model import Stub, encode_stub_word, encode_tile_stub, window_entry

MODEL = Path(__file__).resolve().parent
BUILD = MODEL.parent / "build" / "model"


# arithmetic

def test_shift_floors_and_sat_clamps():
    assert (-1) >> 8 == -1
    assert (-256) >> 8 == -1
    assert (-257) >> 8 == -2
    assert 255 >> 8 == 0
    assert model.sat(14, 8192) == 8191
    assert model.sat(14, -8193) == -8192
    assert model.sat(12, -5000) == -2048
    assert model.sat(8, 127) == 127
    assert model.signed(0x3FFF, 14) == -1
    assert model.signed(0x2000, 14) == -8192


def test_reciprocal_table():
    assert model.RECIP[0] == 0
    assert model.RECIP[1] == 65535
    assert model.RECIP[15] == 4369
    assert model.RECIP[23] == 2849
    assert model.RECIP[88] == 744
    assert model.RECIP[108] == 606
    assert model.RECIP[127] == 516
    assert model.recip(-5) == model.RECIP[123] == 532
    assert model.recip(128 + 23) == 2849


def test_straight_track_gives_phi0_exactly():
    # phi(r) = 1175 - 5 r, z(r) = 2 + r
    fit = model.fit_triplet(Stub(35, 1000, 37, 0), Stub(50, 925, 52, 0), Stub(68, 835, 70, 0))
    assert fit.geometry_ok
    assert fit.phi0 == 1000 + 5 * 35
    assert fit.curvature == 5 * 64
    assert fit.impact == 0
    assert fit.tan_lambda == 255
    assert fit.z0 == 8
    assert fit.projections == ((1060, 25), (735, 89), (635, 109))
    assert fit.saturated == 0


def test_curved_track_with_negative_values():
    # D12 170, D23 71, T -156, E 2, B2 -34, C8 238000, C 929, PHI0F -19990, Z0F 2900
    fit = model.fit_triplet(Stub(35, -100, -10, 0), Stub(50, -90, 0, 0), Stub(68, -85, -30, 0))
    assert fit.curvature == -9
    assert fit.impact == 3
    assert fit.tan_lambda == -156
    assert fit.phi0 == -79
    assert fit.z0 == 45
    assert fit.projections == ((-116, -3), (-77, -43), (-73, -55))


def test_projection_saturates_at_l6():
    # phi(r) = 4880 + 32 r passes 8191 between L5 and L6
    fit = model.fit_triplet(Stub(35, 6000, 0, 0), Stub(50, 6480, 0, 0), Stub(68, 7056, 0, 0))
    assert fit.curvature == -2048
    assert fit.phi0 == 4880
    assert fit.projections == ((5616, 0), (7695, 0), (8191, 0))
    assert fit.saturated == 0b100


def test_geometry_and_cuts():
    reversed_fit = model.fit_triplet(Stub(50, 0, 0, 0), Stub(35, 0, 0, 0), Stub(68, 0, 0, 0))
    assert not reversed_fit.geometry_ok
    assert not model.passes_cuts(reversed_fit, 0x3FFF, 0xFFF)
    fit = model.fit_triplet(Stub(35, -100, -10, 0), Stub(50, -90, 0, 0), Stub(68, -85, -30, 0))
    assert model.passes_cuts(fit, 9, 3)
    assert not model.passes_cuts(fit, 8, 3)
    assert not model.passes_cuts(fit, 9, 2)


# stub and seed words

def test_stub_word_fields():
    stub = Stub(r=50, phi=-8192, z=-128, bend=-47)
    word = encode_stub_word(True, True, 3, stub)
    decoded = model.decode_stub_word(word)
    assert decoded.valid and decoded.start and decoded.layer == 3 and decoded.stub == stub
    assert word >> 13 & 0x3FFF == 0x2000
    assert word >> 35 == 0x51
    layer, bank, back = model.decode_tile_stub(encode_tile_stub(2, 1, stub))
    assert (layer, bank, back) == (2, 1, stub)


def test_seed_layout():
    fit = model.fit_triplet(Stub(35, -100, -10, 0), Stub(50, -90, 0, 0), Stub(68, -85, -30, 0))
    seed = model.make_seed(13, 11, (7, 2, 5), Stub(35, -100, -10, -3), fit)
    assert seed >> 162 == 0
    fields = model.unpack_seed(seed)
    assert fields["event"] == 13 and fields["sector"] == 11
    assert fields["curvature"] == -9 and fields["phi0"] == -79 and fields["impact"] == 3
    assert (fields["index_l2"], fields["index_l3"], fields["index_l4"]) == (7, 2, 5)
    assert fields["inner_bend"] == -3
    assert seed >> 8 & 0x3FFF == 0x3FF7
    tile_word = model.tile_seed(seed)
    assert tile_word >> 158 == 0
    assert tile_word & 15 == 13
    assert tile_word >> 4 == seed >> 8
    assert model.top_seed(tile_word, 11) == seed


# sector decode

def test_sector_edges():
    assert model.SECTOR_EDGES == (0, 1365, 2730, 4096, 5461, 6826, 8192, 9557, 10922, 12288, 13653, 15018, 16384)
    for sector in range(12):
        assert model.home_sector(model.SECTOR_EDGES[sector] - 8192) == sector
        assert model.home_sector(model.SECTOR_EDGES[sector + 1] - 8193) == sector


def test_overlap_both_ends():
    width = 64
    edge = 1365
    assert model.sectors_of(edge - 8192, width) == [0, 1]
    assert model.sectors_of(edge + width - 1 - 8192, width) == [0, 1]
    assert model.sectors_of(edge + width - 8192, width) == [1]
    assert model.sectors_of(edge - width - 8192, width) == [0, 1]
    assert model.sectors_of(edge - width - 1 - 8192, width) == [0]
    assert model.sectors_of(edge - 1 - 8192, 0) == [0]
    assert model.sectors_of(edge - 8192, 0) == [1]


def test_nonant_ends_and_centre():
    assert model.sectors_of(-8192, 511) == [0]
    assert model.sectors_of(8191, 511) == [11]
    assert model.sectors_of(-1, 1) == [5, 6]
    assert model.sectors_of(0, 1) == [5, 6]
    assert model.sectors_of(0, 0) == [6]


# enumerator

def test_window_index_and_fields():
    assert model.window_index(3) == 0
    assert model.window_index(4) == 1
    assert model.window_index(-1) == 31
    assert model.window_index(-48) == 20
    assert model.window_fields(model.WINDOW_RESET) == (-2048, 2047, 255)
    assert model.window_fields(window_entry(-20, 60, 7)) == (-20, 60, 7)


def test_enumeration_order_and_budget():
    inner = [Stub(35, 0, 0, 0), Stub(35, 10, 0, 4)]
    middle = [Stub(50, 0, 0, 0), Stub(50, 5, 0, 0)]
    outer = [Stub(68, 0, 0, 0), Stub(68, 10, 0, 0)]
    windows = [model.WINDOW_RESET] * 32
    windows[1] = window_entry(-5, -5, 0)
    triplets, truncated = model.enumerate_triplets(inner, middle, outer, windows)
    assert triplets == [(0, 0, 0), (0, 0, 1), (0, 1, 0), (0, 1, 1), (1, 1, 0)]
    assert not truncated
    assert model.enumerate_triplets(inner, middle, outer, windows, budget=5) == (triplets, False)
    assert model.enumerate_triplets(inner, middle, outer, windows, budget=4) == (triplets[:4], True)


# router

def top_line(words):
    return sum(word << (42 * link) for link, word in enumerate(words))


def start_word(valid=False, layer=0):
    return encode_stub_word(valid, True, layer, Stub(35, 0, 0, 0))


def test_alignment_window():
    stub = encode_stub_word(True, False, 2, Stub(35, 100, 0, 0))
    lines = [0] * 1200
    lines[0] = top_line([start_word()] * 4)
    lines[500] = top_line([start_word(), 0, 0, 0])
    lines[515] = top_line([0, start_word(), 0, 0])
    lines[516] = top_line([0, 0, start_word(True, 1), stub])
    lines[520] = top_line([0, 0, stub, 0])
    lines[742] = top_line([0, 0, 0, start_word()])
    lines[743] = top_line([start_word()] * 4)
    router = model.Router()
    for cycle, line in enumerate(lines):
        router.step(cycle, model.split_links(line))
    assert router.open_cycles == [0, 500, 743]
    assert router.missing == [0, 0, 1, 1]
    assert router.discarded == [0, 0, 2, 1]
    assert router.late_starts == [(516, 2), (742, 3)]
    inputs = router.tile_inputs[model.home_sector(100)]
    assert inputs[500].open == (1, 1) and inputs[500].close is None
    assert inputs[516].close == 0
    assert inputs[516].valid == [False] * 4
    assert inputs[743].open == (0, 2)
    assert inputs[744].close == 1


def test_early_close_when_all_links_start():
    lines = [0] * 600
    lines[0] = top_line([start_word()] * 4)
    lines[486] = top_line([start_word(), start_word(), 0, 0])
    lines[488] = top_line([0, 0, start_word(), start_word()])
    router = model.Router()
    for cycle, line in enumerate(lines):
        router.step(cycle, model.split_links(line))
    assert router.open_cycles == [0, 486]
    assert router.tile_inputs[0][489].close == 0
    assert 488 not in router.tile_inputs[0] or router.tile_inputs[0][488].close is None
    assert router.missing == [0, 0, 0, 0]


def test_reset_discard_is_not_counted():
    stub = encode_stub_word(True, False, 2, Stub(35, 100, 0, 0))
    lines = [top_line([start_word(), start_word(), start_word(), stub]), top_line([0, 0, 0, stub]),
             top_line([0, 0, 0, start_word()]), top_line([0, 0, 0, stub])]
    router = model.Router()
    for cycle, line in enumerate(lines):
        router.step(cycle, model.split_links(line))
    assert router.discarded == [0, 0, 0, 0]
    assert router.missing == [0, 0, 0, 0]
    assert router.tile_inputs[model.home_sector(100)][3].valid == [False, False, False, True]


# tile

def tile_step(open_bank=None, close=None, stubs=()):
    step = model.TileInput()
    step.open = open_bank
    step.close = close
    for link, layer, bank, stub in stubs:
        step.words[link] = encode_tile_stub(layer, bank, stub)
        step.valid[link] = True
    return step


def test_drops_in_link_order():
    inputs = {0: tile_step(open_bank=(0, 0))}
    for cycle in range(1, 7):
        inputs[cycle] = tile_step(stubs=[(0, 2, 0, Stub(68, cycle, 0, 0))])
    inputs[7] = tile_step(stubs=[(link, 2, 0, Stub(68, 10 * link, 0, 0)) for link in range(4)])
    inputs[8] = tile_step(stubs=[(1, 0, 1, Stub(35, 0, 0, 0))])
    tile = model.Tile(stub_depth=8).run(inputs)
    buffer = tile.events[0].buffers[2]
    assert [stub.phi for stub in buffer] == [1, 2, 3, 4, 5, 6, 0, 10]
    assert tile.drops == [1, 0, 2]


def test_abort_of_filling_bank():
    inputs = {
        0: tile_step(open_bank=(0, 0), stubs=[(0, 0, 0, Stub(35, 0, 0, 0))]),
        5: tile_step(open_bank=(0, 1), stubs=[(0, 1, 0, Stub(50, 0, 0, 0))]),
    }
    tile = model.Tile().run(inputs)
    assert tile.aborted == 1
    assert tile.events[0].aborted == "filling"
    assert tile.events[1].buffers == [[], [Stub(50, 0, 0, 0)], []]


def test_cuts_in_force_at_enumeration_start():
    stubs = [(0, 0, 0, Stub(35, -100, -10, 0)), (1, 1, 0, Stub(50, -90, 0, 0)), (2, 2, 0, Stub(68, -85, -30, 0))]
    inputs = {0: tile_step(open_bank=(0, 0), stubs=stubs), 486: tile_step(open_bank=(1, 1), close=0)}
    early = [model.ConfigWrite(model.CFG_CUT_CURVATURE, 8, cycle=400)]
    late = [model.ConfigWrite(model.CFG_CUT_CURVATURE, 8, cycle=600)]
    assert len(model.Tile(config_writes=early).run(inputs).seeds()) == 0
    assert len(model.Tile(config_writes=late).run(inputs).seeds()) == 1


# generator

def test_generator_is_deterministic():
    BUILD.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=BUILD) as folder:
        outputs = []
        for run in ("first", "second"):
            target = Path(folder) / run
            subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "latency", "tile_drop", "--out", str(target)],
                           check=True, capture_output=True)
            outputs.append({path.relative_to(target): path.read_bytes() for path in sorted(target.rglob("*"))
                            if path.is_file()})
        assert outputs[0] == outputs[1]
        assert outputs[0][Path("latency/seed_count.hex")].split() == [b"00000000"] * 4 + [b"00000001"] + \
            [b"00000000"] * 7


def test_bunched_case():
    case, _ = gen_cases.case_bunched(model.STUB_DEPTH)
    first = model.decode_stub_word(model.split_links(case.lines[20])[0])
    assert first.valid and first.layer == 2 and first.stub == Stub(29, -7505, -7, -39)
    assert gen_cases.sector_centre(3) == -3414
    tile = gen_cases.run_top_case(case).tiles[3]
    assert [len(event.triplets) for event in tile.enumerated()] == [model.BUDGET] * 4
    assert [len(event.kept) for event in tile.enumerated()] == [17, 87, 52, 39]



def test_reciprocal_probes_see_entry_101():
    # 648 read as 647 changes a seed of the tile case, and without the probes that show it the
    # coverage check refuses the case
    case, _ = gen_cases.case_tile_reciprocal(model.STUB_DEPTH)
    events = gen_cases.run_tile_case(case).enumerated()
    seen = gen_cases.recip_coverage(events)
    assert (101, "-1") in seen and seen == gen_cases.recip_required()
    changed = list(model.RECIP)
    changed[101] = 647
    differing = 0
    for event in events:
        inner, middle, outer = event.buffers
        for position in event.kept:
            i, j, k = event.triplets[position]
            if model.fit_triplet(inner[i], middle[j], outer[k], changed) != \
                    model.fit_triplet(inner[i], middle[j], outer[k]):
                differing += 1
    assert differing > 0
    for event in events:
        inner, middle, outer = event.buffers
        event.kept = [position for position in event.kept
                      if (101, "-1") not in gen_cases.recip_observed(inner[event.triplets[position][0]],
                                                                    middle[event.triplets[position][1]],
                                                                    outer[event.triplets[position][2]])]
    try:
        gen_cases.check_recip("tile_reciprocal", gen_cases.recip_coverage(events))
    except AssertionError as error:
        assert "RECIP(101) -1" in str(error)
    else:
        raise AssertionError("the coverage check passed a case that cannot show RECIP(101) - 1")


def test_reciprocal_entry_zero_is_unseen():
    # dr12 = 0 or dr23 = 0 fails the geometry, so no seed can show RECIP(0)
    assert model.RECIP[0] == 0
    assert not model.fit_triplet(Stub(40, 0, 0, 0), Stub(40, 10, 0, 0), Stub(60, 20, 0, 0)).geometry_ok
    assert gen_cases.recip_observed(Stub(40, 0, 0, 0), Stub(40, 10, 0, 0), Stub(60, 20, 0, 0)) == set()
    assert all(entry >= 1 for entry, _ in gen_cases.recip_required())

if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
