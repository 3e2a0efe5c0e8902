import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dgr_model as model
import gen_phasor_table

CHANNELS = 2


# independent slow reference

def reference_sine(i):
    table = [math.floor(511 * math.sin(math.pi * m / 512) + 0.5) for m in range(257)]
    if i >= 512:
        return -reference_sine(i - 512)
    return table[i] if i <= 256 else table[512 - i]


def reference_tile(pixels, n_table, fields, channels, shift):
    def wrap18(value):
        return (value + 2**17) % 2**18 - 2**17

    def half_up(value, bits):
        return math.floor(value / 2**bits + 0.5)

    u0, v0, w0, du, dv, dw = fields
    words = []
    for c in range(channels):
        u, v, w = wrap18(u0 + c * du), wrap18(v0 + c * dv), wrap18(w0 + c * dw)
        sums = [0j] * 4
        for y in range(32):
            for x in range(32):
                k = 32 * y + x
                turns = (u * x + v * y + math.floor(w * n_table[k] / 2**15)) % 2**20
                i = turns // 1024
                rotation = complex(reference_sine((i + 256) % 1024), reference_sine(i))
                for p in range(4):
                    re = pixels[k] >> (32 * p) & 0xFFFF
                    im = pixels[k] >> (32 * p + 16) & 0xFFFF
                    z = complex(re - (re >> 15 << 16), im - (im >> 15 << 16)) * rotation
                    sums[p] += complex(half_up(z.real, 10), half_up(z.imag, 10))
        word = 0
        for p, total in enumerate(sums):
            parts = [total.real, total.imag]
            if shift:
                parts = [half_up(part, shift) for part in parts]
            re, im = [int(min(32767, max(-32768, part))) for part in parts]
            word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * p)
        words.append(word)
    return words


# stimulus

def random_subgrid(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(128) for _ in range(model.PIXELS)]


def random_fields(rng):
    return tuple(rng.randrange(-2**17, 2**17) for _ in range(6))


def random_n_table(seed):
    rng = random.Random(seed)
    return [rng.randrange(-32768, 32768) for _ in range(model.PIXELS)]


def coefficient_events(slot, coefficients):
    return [("link", 2, model.pack_coef(tile, slot, *fields)) for tile, fields in enumerate(coefficients)]


def subgrid_events(pixels):
    return [("link", 1, pixels[0])] + [("link", 0, word) for word in pixels[1:]]


def command_event(slot, new_subgrid):
    return ("link", 3, model.pack_command(slot, new_subgrid))


def wterm_events(n_table):
    return [("wterm", a, model.pack_wterm(n_table[2 * a], n_table[2 * a + 1])) for a in range(512)]


def expected_pass(pixels, n_table, coefficients, shift):
    return model.pass_words(pixels, n_table, coefficients, CHANNELS, shift)


# table and phasor

def test_table_values():
    assert len(model.TABLE) == 257
    assert model.TABLE[:6] == (0, 3, 6, 9, 13, 16)
    assert model.TABLE[128] == 361
    assert model.TABLE[250:] == (511,) * 7
    assert all(a <= b for a, b in zip(model.TABLE, model.TABLE[1:]))


def test_phasor_symmetry():
    for i in range(1024):
        cosine, sine = model.phasor(i << 10)
        assert model.phasor(((i + 512) % 1024) << 10) == (-cosine, -sine)
        assert model.phasor(((i + 256) % 1024) << 10) == (-sine, cosine)
        assert (cosine, sine) == (reference_sine((i + 256) % 1024), reference_sine(i))
        assert -511 <= cosine <= 511 and -511 <= sine <= 511


def test_phasor_points():
    assert model.phasor(0) == (511, 0)
    assert model.phasor(1023) == (511, 0)
    assert model.phasor(1 << 17) == (361, 361)
    assert model.phasor(1 << 18) == (0, 511)
    assert model.phasor(1 << 19) == (-511, 0)
    assert model.phasor(3 << 18) == (0, -511)
    assert model.phasor((1 << 20) - 1) == (511, -3)


def test_generated_table_matches_model():
    with open(gen_phasor_table.TARGET) as source:
        text = source.read()
    assert text == gen_phasor_table.render()
    assert gen_phasor_table.mismatches(text) == []
    assert "default: value = 9'd0;" in text


def test_table_check_rejects_mutation():
    text = gen_phasor_table.render()
    assert gen_phasor_table.mismatches(text.replace("9'd128: value = 9'd361;", "9'd128: value = 9'd360;")) == [128]
    assert gen_phasor_table.mismatches(text.replace("      9'd256: value = 9'd511;\n", "")) == [256]


# words

def test_word_layouts():
    assert model.pack_pixel([(1, -1), (0, 0), (0, 0), (-32768, 32767)]) == 0x7FFF8000 << 96 | 0xFFFF0001
    pols = [(-1, 2), (3, -4), (32767, -32768), (0, -1)]
    assert model.unpack_visibility(model.pack_pixel(pols)) == pols

    word = model.pack_coef(5, 9, -1, 1, -2**17, 2**17 - 1, 0, -2)
    assert word >> 108 & 15 == 5 and word >> 112 == 9
    assert word & 0x3FFFF == 0x3FFFF and word >> 18 & 0x3FFFF == 1
    assert model.unpack_coef(word) == (5, 9, (-1, 1, -2**17, 2**17 - 1, 0, -2))

    assert model.pack_command(3, True) == 0x13
    assert model.unpack_command(0xFFE7) == (7, 0)


# arithmetic

def test_channel_terms_wrap():
    assert model.channel_terms((2**17 - 1, 0, -2**17, 1, 0, -1), 1) == (-2**17, 0, 2**17 - 1)
    assert model.channel_terms((10, 20, 30, 1, 2, 3), 5) == (15, 30, 45)


def test_phase():
    assert model.phase(0, 0, -1, 0, 1) == 2**20 - 1
    assert model.phase(0, 0, 1, 0, -1) == 2**20 - 1
    assert model.phase(0, 0, 2**15, 0, 3) == 3
    assert model.phase(5, 7, 0, 33, 0) == 12
    assert model.phase(-2**17, -2**17, 0, 1023, 0) == (-2**17 * 62) % 2**20


def test_product_rounds_half_up():
    cases = {512: 1, 511: 0, 1536: 2, -512: 0, -513: -1, -1536: -1, -1537: -2, 0: 0}
    for x, rounded in cases.items():
        assert model.round_product(x) == rounded
    assert model.cmul(2, 0, 256, 0) == (1, 0)
    assert model.cmul(-2, 0, 256, 0) == (0, 0)
    assert model.cmul(0, 1, 0, 511) == (0, 0)
    assert model.cmul(-32768, -32768, 361, 361) == (0, -23104)


def test_output_rounding_and_saturation():
    assert model.output(3, 0) == 3
    assert model.output(5, 1) == 3
    assert model.output(-5, 1) == -2
    assert model.output(-7, 2) == -2
    assert model.output(2**26 - 1, 0) == 32767
    assert model.output(-2**26, 0) == -32768
    assert model.output(65535, 1) == 32767
    assert model.output(-65537, 1) == -32768
    assert model.output(-65539, 1) == -32768
    assert model.output(-2**26, 15) == -2048
    assert model.output(2**26 - 1, 15) == 2048


def test_accumulator_worst_case():
    largest = max(abs(part) for i in range(1024)
                  for a in (-32768, 32767) for b in (-32768, 32767)
                  for part in model.cmul(a, b, *model.phasor(i << 10)))
    assert largest == 23136
    assert model.PIXELS * 32704 < 2**26

    total = 0
    for k in range(model.PIXELS):
        total = model.accumulate(total, -largest, k == 0)
    assert total == -largest * model.PIXELS
    assert model.accumulate(2**26 - 1, 1) == -2**26

    # n = -1.0 and w = -1/8 turn put every pixel at C = S = 361
    n_table = [-32768] * model.PIXELS
    pixels = [model.pack_pixel([(-32768, -32768)] * 4)] * model.PIXELS
    words = model.tile_pass(pixels, n_table, (0, 0, -2**17, 0, 0, 0), 1, 15)
    assert model.unpack_visibility(words[0]) == [(0, -722)] * 4


# passes

def test_tile_pass_against_reference():
    rng = random.Random(7)
    pixels = random_subgrid(1)
    n_table = random_n_table(2)
    for shift in (0, 5):
        fields = random_fields(rng)
        words = model.tile_pass(pixels, n_table, fields, 3, shift)
        assert words == reference_tile(pixels, n_table, fields, 3, shift)

    mutated = list(pixels)
    mutated[517] ^= 1 << 40
    assert model.tile_pass(mutated, n_table, fields, 3, shift) != words


def test_three_subgrids_back_to_back():
    rng = random.Random(11)
    n_table = random_n_table(3)
    engine = model.Engine(CHANNELS)
    events = wterm_events(n_table) + [("control", 2)]
    expected = []
    for number in range(3):
        coefficients = [random_fields(rng) for _ in range(model.TILES)]
        pixels = random_subgrid(100 + number)
        events += coefficient_events(number, coefficients) + [command_event(number, True)] + subgrid_events(pixels)
        expected += expected_pass(pixels, n_table, coefficients, 2)

    words = list(engine.run(events))
    assert len(words) == 3 * model.TILES * CHANNELS
    assert words == expected
    assert engine.dropped_pixels == 0 and engine.dropped_passes == 0
    assert engine.passes_done == 3


def test_several_passes_per_subgrid_and_shift_per_pass():
    rng = random.Random(12)
    n_table = random_n_table(4)
    first, second = random_subgrid(200), random_subgrid(201)
    slots = {slot: [random_fields(rng) for _ in range(model.TILES)] for slot in (4, 5, 6)}
    engine = model.Engine(CHANNELS)
    events = wterm_events(n_table)
    for slot, coefficients in slots.items():
        events += coefficient_events(slot, coefficients)

    # the shift in force when each command is taken is the one it keeps
    events += [("control", 1), command_event(4, True), ("control", 3)]
    events += subgrid_events(first)[:300]
    events += [command_event(5, False), ("control", 0)]
    events += subgrid_events(first)[300:]
    events += [command_event(6, False), ("control", 7), command_event(5, True), ("control", 4)]
    events += subgrid_events(second)

    expected = (expected_pass(first, n_table, slots[4], 1) + expected_pass(first, n_table, slots[5], 3)
                + expected_pass(first, n_table, slots[6], 0) + expected_pass(second, n_table, slots[5], 7))
    assert list(engine.run(events)) == expected


def test_resync_after_compute_reset():
    rng = random.Random(13)
    n_table = random_n_table(5)
    old = [random_fields(rng) for _ in range(model.TILES)]
    new = [random_fields(rng) for _ in range(model.TILES)]
    pixels, lost = random_subgrid(300), random_subgrid(301)
    engine = model.Engine(CHANNELS)

    events = wterm_events(n_table) + coefficient_events(3, old)
    events += [("control", 6), command_event(3, True)] + subgrid_events(lost)[:500]
    assert list(engine.run(events)) == []

    # words before the reset do not count towards the slot, and the w-term table is kept
    events = [("reset",)] + subgrid_events(lost)[500:520]
    events += [command_event(3, True), ("link", 1, lost[0]), ("link", 0, lost[1])]
    events += coefficient_events(3, new)[:15] + [command_event(3, True)]
    events += coefficient_events(3, new)[15:] + [command_event(3, False), command_event(3, True)]
    events += [("link", 0, pixels[5])] + subgrid_events(pixels)
    assert list(engine.run(events)) == expected_pass(pixels, n_table, new, 0)
    assert engine.dropped_pixels == 23
    assert engine.dropped_passes == 3
    assert not engine.resynchronizing

    extra = list(engine.run([("link", 0, 0)]))
    assert extra == [] and engine.dropped_pixels == 24
