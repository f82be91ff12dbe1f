import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import lsf_model as lsf  # noqa: E402


def zero_tables():
    return [(0, 0)] * lsf.ZONE_COLUMNS, [0] * lsf.ZONE_ROWS


def blank_kernels():
    return np.zeros((lsf.KERNELS, lsf.POSITIONS, lsf.TAPS), dtype=np.int64)


def test_window_and_position():
    assert lsf.window(0, 0) == (-2, -2, 36)
    assert lsf.window(30, 30) == (-1, -1, 0)
    assert lsf.window(89, 30) == (-1, -1, 7)
    assert lsf.window(90, 30) == (0, -1, 0)
    assert lsf.window(3839, 2159) == (62, 34, 27)
    assert lsf.window(210, 210) == (2, 2, 0)


def test_interior_saturates_and_shifts():
    kernels = blank_kernels()
    kernels[0, :, :] = 16
    levels = np.full((lsf.ZONE_ROWS, lsf.ZONE_COLUMNS), 100)
    columns, rows = zero_tables()
    # every tap blends to 16, so the sum is 16 zones x 100 x 16 = 25600
    assert lsf.field(levels, columns, rows, kernels, 0, 1, 500, 1000) == 16383
    assert lsf.field(levels, columns, rows, kernels, 2, 1, 500, 1000) == 6400


def test_window_outside_panel():
    kernels = blank_kernels()
    kernels[0, 36, :] = np.arange(1, 17)
    levels = np.zeros((lsf.ZONE_ROWS, lsf.ZONE_COLUMNS), dtype=np.int64)
    levels[0, 0] = 10
    levels[0, 1] = 20
    levels[1, 0] = 30
    levels[1, 1] = 40
    levels[0, 2] = 4095
    levels[2, 0] = 4095
    columns, rows = zero_tables()
    # pixel (0, 0): window zones 10, 11, 14, 15 are (0,0), (1,0), (0,1), (1,1)
    # 10 x 11 + 20 x 12 + 30 x 15 + 40 x 16 = 1440
    assert lsf.field(levels, columns, rows, kernels, 0, 0, 0, 0) == 1440


def test_bottom_right_corner():
    kernels = blank_kernels()
    kernels[0, 27, :] = np.arange(1, 17)
    levels = np.zeros((lsf.ZONE_ROWS, lsf.ZONE_COLUMNS), dtype=np.int64)
    levels[34, 62] = 1
    levels[34, 63] = 2
    levels[35, 62] = 3
    levels[35, 63] = 4
    columns, rows = zero_tables()
    # zones 0, 1, 4, 5 are in the panel: 1 x 1 + 2 x 2 + 3 x 5 + 4 x 6 = 44
    assert lsf.field(levels, columns, rows, kernels, 0, 3, 959, 2159) == 44
    assert lsf.field(levels, columns, rows, kernels, 0, 3, 2000, 5000) == 44


def test_tile_straddle():
    kernels = blank_kernels()
    for k in range(lsf.KERNELS):
        kernels[k, 0, :] = k + 1
    levels = np.ones((lsf.ZONE_ROWS, lsf.ZONE_COLUMNS), dtype=np.int64)
    columns = [(0 if x < 4 else 1, 8) for x in range(lsf.ZONE_COLUMNS)]
    rows = [0 if y < 4 else 1 for y in range(lsf.ZONE_ROWS)]
    # window zones 2 to 5 in both directions; T = ((a + 1) 8 + (a + 2) 8 + 8) >> 4 = a + 2
    # with a = 0, 1, 6 and 7 over four zones each: 4 x (2 + 3 + 8 + 9) = 88
    assert lsf.field(levels, columns, rows, kernels, 0, 0, 210, 210) == 88
    needed, position = lsf.window_kernels(columns, rows, 0, 210, 210)
    assert needed == {0, 1, 2, 6, 7, 8}
    assert position == 0
    assert sorted(lsf.kernel_macro(k) for k in needed) == [0, 1, 2, 3, 4, 5]
    assert lsf.read_rounds(columns, rows, 0, 210, 210) == 1


def test_blend_rounding():
    kernels = blank_kernels()
    kernels[0, 0, :] = 1
    kernels[1, 0, :] = 2
    levels = np.zeros((lsf.ZONE_ROWS, lsf.ZONE_COLUMNS), dtype=np.int64)
    levels[10, 10] = 1
    rows = [0] * lsf.ZONE_ROWS
    # pixel (630, 630) has window zones 9 to 12; zone (10, 10) is window zone 5
    half = [(0, 8)] * lsf.ZONE_COLUMNS
    assert lsf.field(levels, half, rows, kernels, 0, 0, 630, 630) == 2
    below = [(0, 7)] * lsf.ZONE_COLUMNS
    assert lsf.field(levels, below, rows, kernels, 0, 0, 630, 630) == 1


def test_normalization_rounding():
    assert lsf.normalize(1440, 6) == 23
    assert lsf.normalize(1439, 6) == 22
    assert lsf.normalize(1440, 4) == 90
    assert lsf.normalize(16383, 0) == 16383
    assert lsf.normalize(16384, 0) == 16383
    assert lsf.normalize(16 * 4095 * 255, 15) == 510
    assert lsf.normalize(16 * 4095 * 255, 5) == 16383


def test_entries_clamped():
    kernels = blank_kernels()
    kernels[4, 0, :] = 3
    kernels[5, 0, :] = 5
    levels = np.zeros((lsf.ZONE_ROWS, lsf.ZONE_COLUMNS), dtype=np.int64)
    levels[10, 10] = 1
    rows = [0] * lsf.ZONE_ROWS
    # C = 7 reads as 4 and W = 31 as 16, so the tap is kernel 5's
    columns = [(7, 31)] * lsf.ZONE_COLUMNS
    assert lsf.field(levels, columns, rows, kernels, 0, 0, 630, 630) == 5
    assert lsf.column_table_error(columns, 0)


def test_table_rules():
    pattern = [0, 1, 2, 3, 4, 3, 2, 1]
    legal = [(pattern[((x + 2) // 4) % 8], 16) for x in range(lsf.ZONE_COLUMNS)]
    for stripe in range(4):
        assert not lsf.column_table_error(legal, stripe)

    # C changes at 22 and again at 24, which only stripes 1 and 2 use
    short_run = list(legal)
    short_run[24] = (1, 16)
    short_run[25] = (1, 16)
    assert [c for c, _ in short_run[21:27]] == [3, 2, 2, 1, 1, 1]
    assert lsf.column_table_error(short_run, 1)
    assert not lsf.column_table_error(short_run, 3)
    heavy = list(legal)
    heavy[40] = (legal[40][0], 17)
    assert lsf.column_table_error(heavy, 2)
    assert not lsf.column_table_error(heavy, 0)
    assert lsf.row_table_error([y % 4 for y in range(lsf.ZONE_ROWS)])
    assert not lsf.row_table_error([min(y // 4, 3) for y in range(lsf.ZONE_ROWS)])


def test_illegal_table_rounds():
    columns = [(0, 5)] * lsf.ZONE_COLUMNS
    rows = [y % 4 for y in range(lsf.ZONE_ROWS)]
    # tile rows 0 to 3 in one window put kernels 0, 6, 12 and 18 in one macro pair
    assert lsf.read_rounds(columns, rows, 0, 500, 500) == 2
    columns = [(0 if x % 2 else 3, 5) for x in range(lsf.ZONE_COLUMNS)]
    assert lsf.read_rounds(columns, rows, 0, 500, 500) == 4


def test_packets():
    assert lsf.level_packet(35, 15, [1, 2, 3, 0xFFF]) == (
        (1 << 60) | (35 << 54) | (15 << 50) | (0xFFF << 36) | (3 << 24) | (2 << 12) | 1)
    assert lsf.kernel_packet(23, 63, 3, [1, 2, 3, 4]) == (
        (2 << 60) | (23 << 55) | (63 << 49) | (3 << 47) | 0x04030201)
    assert lsf.column_entry_packet(63, 4, 16) == (3 << 60) | (63 << 52) | (16 << 8) | 4
    assert lsf.row_entry_packet(35, 3) == (3 << 60) | (1 << 58) | (35 << 52) | 3
    assert lsf.shift_packet(9) == (3 << 60) | (2 << 58) | 9
    assert lsf.ceiling_packet(3, 16383) == (3 << 60) | (3 << 58) | (3 << 52) | 16383
    assert lsf.write_packet(0x08, 1) == (4 << 60) | (0x08 << 52) | 1
    assert lsf.read_packet(0x03) == (5 << 60) | (0x03 << 52)
    assert lsf.commit_packet() == 6 << 60


def test_level_sets_and_strobes():
    model = lsf.Larch()
    rng = np.random.default_rng(3)
    kernels = rng.integers(0, 256, size=(lsf.KERNELS, lsf.POSITIONS, lsf.TAPS))
    for k in range(lsf.KERNELS):
        for p in range(lsf.POSITIONS):
            for word in lsf.kernel_word_packets(k, p, kernels[k][p]):
                model.packet(word)
    first = rng.integers(0, 4096, size=(lsf.ZONE_ROWS, lsf.ZONE_COLUMNS))
    for y in range(lsf.ZONE_ROWS):
        for g in range(16):
            model.packet(lsf.level_packet(y, g, first[y][4 * g:4 * g + 4]))
    model.packet(lsf.shift_packet(12))
    columns, rows = zero_tables()

    # words before the first commit use undefined levels
    assert model.pixel() == [None] * 4
    model.packet(lsf.commit_packet())
    model.frame()
    words = model.pixel()
    assert words == [lsf.field(first, columns, rows, kernels, 12, s, 0, 0) for s in range(4)]

    # a partial set keeps the zones of the set that its buffer held two commits earlier
    second = rng.integers(0, 4096, size=(lsf.ZONE_ROWS, lsf.ZONE_COLUMNS))
    for y in range(lsf.ZONE_ROWS):
        for g in range(16):
            model.packet(lsf.level_packet(y, g, second[y][4 * g:4 * g + 4]))
    model.packet(lsf.commit_packet())
    model.frame()
    second_words = model.pixel()
    assert second_words == [lsf.field(second, columns, rows, kernels, 12, s, 0, 0) for s in range(4)]
    model.packet(lsf.level_packet(0, 0, [4095] * 4))
    model.frame()
    assert model.pixel() == second_words
    model.packet(lsf.commit_packet())
    model.frame()
    third = first.copy()
    third[0][0:4] = 4095
    assert model.pixel() == [lsf.field(third, columns, rows, kernels, 12, s, 0, 0)
                             for s in range(4)]

    # the column stays at 959 and the line at 2159
    for _ in range(1200):
        model.pixel()
    assert model.col == 959
    for _ in range(2200):
        model.new_line()
    assert model.line == 2159 and model.col == 0

    # BIST leaves every word undefined
    model.bist()
    assert model.pixel() == [None] * 4


def test_reset_keeps_macros():
    model = lsf.Larch()
    rng = np.random.default_rng(5)
    kernels = rng.integers(0, 256, size=(lsf.KERNELS, lsf.POSITIONS, lsf.TAPS))
    for k in range(lsf.KERNELS):
        for p in range(lsf.POSITIONS):
            for word in lsf.kernel_word_packets(k, p, kernels[k][p]):
                model.packet(word)
    sets = [rng.integers(0, 4096, size=(lsf.ZONE_ROWS, lsf.ZONE_COLUMNS)) for _ in range(2)]
    columns = [(1, 5)] * lsf.ZONE_COLUMNS
    for levels in sets:
        for y in range(lsf.ZONE_ROWS):
            for g in range(16):
                model.packet(lsf.level_packet(y, g, levels[y][4 * g:4 * g + 4]))
        for x in range(lsf.ZONE_COLUMNS):
            model.packet(lsf.column_entry_packet(x, *columns[x]))
        model.packet(lsf.shift_packet(12))
        model.packet(lsf.commit_packet())
        model.frame()

    # the second set is in buffer 0, which is the front buffer again after reset
    assert model.front == 0
    model.frame()
    model.pixel()
    before = model.pixel()
    assert before == [lsf.field(sets[1], columns, [0] * lsf.ZONE_ROWS, kernels, 12, s, 1, 0)
                      for s in range(4)]

    # after reset the tables and the shift are 0, so every zone takes kernel 0's taps
    model.reset()
    zero_columns, zero_rows = zero_tables()
    model.pixel()
    after = model.pixel()
    assert after == [lsf.field(sets[1], zero_columns, zero_rows, kernels, 0, s, 1, 0)
                     for s in range(4)]
    assert after != before

    # a commit after reset makes buffer 1 the front
    model.packet(lsf.commit_packet())
    model.frame()
    assert model.pixel() == [lsf.field(sets[0], zero_columns, zero_rows, kernels, 0, s, 0, 0)
                             for s in range(4)]


def test_kernel_quarters_shared():
    model = lsf.Larch()
    first = list(range(1, 17))
    second = list(range(101, 117))
    for q in range(3):
        model.packet(lsf.kernel_packet(4, 9, q, first[4 * q:4 * q + 4]))

    # a quarter 0 of another word replaces the staged one before quarter 3 of the first
    model.packet(lsf.kernel_packet(7, 2, 0, second[0:4]))
    model.packet(lsf.kernel_packet(4, 9, 3, first[12:16]))
    assert list(model.kernels[4][9]) == second[0:4] + first[4:16]
    assert model.kernel_defined[4][9]

    # quarters of a kernel over 23 are staged, and its quarter 3 writes nothing
    model.packet(lsf.kernel_packet(27, 0, 1, [0, 0, 0, 0]))
    model.packet(lsf.kernel_packet(25, 9, 3, [9, 9, 9, 9]))
    assert list(model.kernels[4][9]) == second[0:4] + first[4:16]
    model.packet(lsf.kernel_packet(4, 9, 3, [7, 7, 7, 7]))
    assert list(model.kernels[4][9]) == second[0:4] + [0, 0, 0, 0] + first[8:12] + [7, 7, 7, 7]


def write_levels(model, levels):
    for y in range(lsf.ZONE_ROWS):
        for g in range(16):
            model.packet(lsf.level_packet(y, g, levels[y][4 * g:4 * g + 4]))


def loaded_model(rng, shift):
    """Kernels, and the same levels in both buffers, so that every commit keeps them."""
    model = lsf.Larch()
    kernels = rng.integers(0, 256, size=(lsf.KERNELS, lsf.POSITIONS, lsf.TAPS))
    for k in range(lsf.KERNELS):
        for p in range(lsf.POSITIONS):
            for word in lsf.kernel_word_packets(k, p, kernels[k][p]):
                model.packet(word)
    levels = rng.integers(0, 4096, size=(lsf.ZONE_ROWS, lsf.ZONE_COLUMNS))
    write_levels(model, levels)
    model.packet(lsf.commit_packet())
    model.frame()
    write_levels(model, levels)
    model.packet(lsf.shift_packet(shift))
    return model, kernels, levels


def test_ceiling():
    rng = np.random.default_rng(7)
    model, kernels, levels = loaded_model(rng, 10)
    columns, rows = zero_tables()
    assert model.shadow_ceilings == [16383] * 4 and model.ceilings == [16383] * 4
    model.packet(lsf.commit_packet())
    model.frame()
    free = [lsf.field(levels, columns, rows, kernels, 10, s, 0, 0) for s in range(4)]
    assert model.pixel() == free
    assert min(free) > 100

    # a ceiling is shadowed until a frame takes a commit, and each stream has its own
    ceilings = [free[0] - 1, free[1], 100, 0]
    for stream, ceiling in enumerate(ceilings):
        model.packet(lsf.ceiling_packet(stream, ceiling))
    model.frame()
    assert model.pixel() == [lsf.field(levels, columns, rows, kernels, 10, s, 1, 0)
                             for s in range(4)]
    model.packet(lsf.commit_packet())
    model.frame()
    assert model.pixel() == [min(free[s], ceilings[s]) for s in range(4)]

    # an index over 3 is discarded, and bits 51 to 14 are ignored
    for index in range(4, 64):
        model.packet(lsf.ceiling_packet(index, 1))
    model.packet(lsf.ceiling_packet(2, 200) | (0x3FFFFFFFFF << 14))
    model.packet(lsf.commit_packet())
    model.frame()
    assert model.ceilings == [free[0] - 1, free[1], 200, 0]

    # reset sets both copies to 16383
    model.packet(lsf.ceiling_packet(1, 5))
    model.reset()
    assert model.shadow_ceilings == [16383] * 4 and model.ceilings == [16383] * 4
    model.packet(lsf.commit_packet())
    model.frame()
    assert model.ceilings == [16383] * 4


def test_ceiling_at_saturation():
    rng = np.random.default_rng(8)
    model, kernels, levels = loaded_model(rng, 0)

    # with the cleared tables and shift 0, words saturate and the reset ceiling leaves them
    model.packet(lsf.commit_packet())
    model.frame()
    assert model.pixel() == [16383] * 4
    model.packet(lsf.ceiling_packet(0, 16383))
    model.packet(lsf.ceiling_packet(1, 16382))
    model.packet(lsf.commit_packet())
    model.frame()
    assert model.pixel()[:2] == [16383, 16382]
