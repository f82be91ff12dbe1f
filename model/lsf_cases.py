import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lsf_model as lsf  # noqa: E402

CMD_END = 0x00
CMD_LINK = 0x01
CMD_LINK_WAIT = 0x02
CMD_READ = 0x03
CMD_EXPECT = 0x04
CMD_RESPONSE_WAIT = 0x05
CMD_POLL = 0x06
CMD_FRAME = 0x10
CMD_LINE = 0x11
CMD_PIXEL = 0x12
CMD_IDLE = 0x20
CMD_DRAIN = 0x21
CMD_STROBE_GAP = 0x22
CMD_LINK_GAP = 0x23
CMD_STROBE_WAIT = 0x24
CMD_ALIGN = 0x25
CMD_STALL_MODE = 0x30
CMD_STALL_PULSE = 0x31
CMD_LATENCY = 0x32
CMD_RESET_ARM = 0x40
CMD_SEGMENT = 0x41
CMD_FAULT = 0x50
CMD_FAULT_CLEAR = 0x51
CMD_MEASURE_START = 0x60
CMD_MEASURE_END = 0x61

FLAG_EARLY = 0x01
FLAG_EITHER = 0x02

# frame strobe argument: words that must still be in flight on every stream when
# it transfers, whether one of them must come from before the previous frame, and
# the most cycles after the previous frame
FRAME_OLDER_SET = 1 << 16
FRAME_WITHIN = 32

# strobe that starts a stall pulse
PULSE_ON_PIXEL = 0x00
PULSE_ON_LINE = 0x01
PULSE_ON_FRAME = 0x02

# read flags
READ_ID = 0x01
READ_FIGURE_BIST = 0x02
READ_FAULT = 0x04
READ_HELD = 0x08

DONT_CARE = 1 << 14
ID_VALUE = (lsf.ID_CODE << 16) | (lsf.ID_VERSION << 8)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


class Run:
    """A command stream and the model that predicts its results."""

    def __init__(self, name, seed):
        self.name = name
        self.model = lsf.Larch()
        self.commands = []
        self.pixels = 0

    def emit(self, command, argument=0, flags=0):
        self.commands.append((command, flags, argument))

    # link

    def link(self, word):
        self.model.packet(word)
        self.emit(CMD_LINK, word)

    def read(self, address, mask, value, flags=0):
        self.emit(CMD_READ, lsf.read_packet(address), flags)
        self.emit(CMD_EXPECT, (mask << 32) | value)

    def poll(self, address, mask, value):
        self.emit(CMD_POLL, lsf.read_packet(address))
        self.emit(CMD_EXPECT, (mask << 32) | value)

    def sync(self):
        """Wait until every word sent has been decoded."""
        self.emit(CMD_LINK_WAIT)
        self.read(lsf.REG_ID, 0xFFFFFF00, ID_VALUE)
        self.emit(CMD_RESPONSE_WAIT)

    def check_id(self):
        self.read(lsf.REG_ID, 0xFFFFFF00, ID_VALUE, READ_ID)

    def check_errors(self, mask=0xFFFFFFFF):
        self.read(lsf.REG_ERROR, mask, self.model.error & mask)

    def clear_errors(self):
        """Write 1 to every ERROR bit, then give the level bits time to set again."""
        self.link(lsf.write_packet(lsf.REG_ERROR, 0xFFFFFFFF))
        self.emit(CMD_LINK_WAIT)
        self.emit(CMD_IDLE, 40)

    def load_kernels(self, kernels, which=None):
        for k in range(lsf.KERNELS) if which is None else which:
            for p in range(lsf.POSITIONS):
                for word in lsf.kernel_word_packets(k, p, kernels[k][p]):
                    self.link(word)

    def load_levels(self, levels, rows=None, groups=None):
        for y in range(lsf.ZONE_ROWS) if rows is None else rows:
            for g in range(16) if groups is None else groups:
                self.link(lsf.level_packet(y, g, levels[y][4 * g:4 * g + 4]))

    def load_tables(self, col_table, row_table, shift):
        for x, (c, w) in enumerate(col_table):
            self.link(lsf.column_entry_packet(x, c, w))
        for y, r in enumerate(row_table):
            self.link(lsf.row_entry_packet(y, r))
        self.link(lsf.shift_packet(shift))

    def update_tables(self, col_table, row_table, shift):
        """Write only the shadow entries that differ from the tables given."""
        for x, entry in enumerate(col_table):
            if tuple(self.model.shadow_columns[x]) != tuple(entry):
                self.link(lsf.column_entry_packet(x, *entry))
        for y, r in enumerate(row_table):
            if self.model.shadow_rows[y] != r:
                self.link(lsf.row_entry_packet(y, r))
        if self.model.shadow_shift != shift:
            self.link(lsf.shift_packet(shift))

    def commit(self):
        self.link(lsf.commit_packet())
        self.sync()

    def set_ceilings(self, ceilings):
        for stream, ceiling in enumerate(ceilings):
            self.link(lsf.ceiling_packet(stream, ceiling))

    # stripe timing

    def frame(self, early=False, in_flight=0, older_set=False, within=0):
        self.model.frame()
        argument = in_flight | (FRAME_OLDER_SET if older_set else 0) | (within << FRAME_WITHIN)
        self.emit(CMD_FRAME, argument, FLAG_EARLY if early else 0)

    def line(self, early=False):
        self.model.new_line()
        self.emit(CMD_LINE, 0, FLAG_EARLY if early else 0)

    def pixel(self, early=False):
        words = self.model.pixel()
        argument = 0
        for stripe, word in enumerate(words):
            slot = DONT_CARE if word is None else word
            argument |= slot << (16 * stripe)
        self.emit(CMD_PIXEL, argument, FLAG_EARLY if early else 0)
        self.pixels += 1
        return words

    def pixels_to(self, count):
        for _ in range(count):
            self.pixel()

    def pixel_either(self, other):
        """A pixel whose words may come from this model or from the other one,
        which follows the same strobes."""
        first = self.model.pixel()
        second = other.pixel()
        arguments = []
        for words in (first, second):
            argument = 0
            for stripe, word in enumerate(words):
                slot = DONT_CARE if word is None else word
                argument |= slot << (16 * stripe)
            arguments.append(argument)
        self.emit(CMD_PIXEL, arguments[0], FLAG_EITHER)
        self.emit(CMD_EXPECT, arguments[1])
        self.pixels += 1

    def stall_pulse(self, delay, length, trigger=PULSE_ON_PIXEL):
        self.emit(CMD_STALL_PULSE, (length << 16) | delay, trigger)

    def go_to_line(self, line):
        """Frame strobe, then line strobes without pixels up to the line."""
        self.frame()
        for _ in range(line):
            self.line(early=False)

    def drain(self):
        self.emit(CMD_DRAIN)

    def write(self, path):
        # one $readmemh entry a command: [79:72] command, [71:64] flags, [63:0] argument
        with open(path, "w") as out:
            out.write("// generated by model/lsf_cases.py, run %s; do not edit\n" % self.name)
            for command, flags, argument in self.commands + [(CMD_END, 0, 0)]:
                out.write("%02x%02x%016x\n" % (command, flags, argument & ((1 << 64) - 1)))


# configurations

def random_kernels(rng, low=0, high=255):
    return np.array(rng.integers(low, high + 1, size=(lsf.KERNELS, lsf.POSITIONS, lsf.TAPS)),
                    dtype=np.int64)


def random_levels(rng, low=0, high=4095):
    return np.array(rng.integers(low, high + 1, size=(lsf.ZONE_ROWS, lsf.ZONE_COLUMNS)),
                    dtype=np.int64)


def dense_column_table(rng, offset=0):
    """Densest legal column table: C changes every 4 zone columns."""
    pattern = [0, 1, 2, 3, 4, 3, 2, 1]
    table = []
    for x in range(lsf.ZONE_COLUMNS):
        c = pattern[((x + offset) // 4) % len(pattern)]
        table.append((c, int(rng.integers(0, 17))))
    return table


def dense_row_table(offset=0):
    pattern = [0, 1, 2, 3, 2, 1]
    return [pattern[((y + offset) // 4) % len(pattern)] for y in range(lsf.ZONE_ROWS)]


def illegal_column_table(rng):
    """C steps every zone column, weights kept off 0 and 16, some out of range."""
    pattern = [0, 2, 4, 1, 3]
    table = [(pattern[x % 5], int(rng.integers(1, 16))) for x in range(lsf.ZONE_COLUMNS)]
    table[20] = (7, 9)
    table[37] = (5, 31)
    table[50] = (2, 17)
    return table


def random_row_table(rng):
    """Legal row table with runs of 4 to 7 zone rows, each a step of one tile row,
    mostly in the direction of the step before so that all four tile rows occur."""
    table = []
    value = int(rng.integers(0, 4))
    direction = 1 if value < 2 else -1
    while len(table) < lsf.ZONE_ROWS:
        table += [value] * int(rng.integers(4, 8))
        if rng.integers(0, 4) == 0:
            direction = -direction
        if not 0 <= value + direction <= 3:
            direction = -direction
        value += direction
    return table[:lsf.ZONE_ROWS]


def row_violation(rng, row, kind):
    """Row table with one break of the rules: a step of two at the row, or a run
    of 1 to 3 zone rows that ends at it."""
    base = int(rng.integers(0, 4))
    table = [base] * lsf.ZONE_ROWS
    if kind == "step":
        other = base + 2 if base < 2 else base - 2
        for y in range(row, lsf.ZONE_ROWS):
            table[y] = other
    else:
        length = 1 + row % 3
        inner = base + 1 if base < 3 and (row % 2 or base == 0) else base - 1
        after = base if rng.integers(0, 2) else min(max(2 * inner - base, 0), 3)
        if after == inner:
            after = base
        for y in range(max(row - length, 1), row):
            table[y] = inner
        for y in range(row, lsf.ZONE_ROWS):
            table[y] = after
    return table


def column_violation(rng, column, kind):
    """Column table, constant apart from one break of the rules at the column."""
    base = int(rng.integers(0, 5))
    table = [(base, int(rng.integers(0, 17))) for _ in range(lsf.ZONE_COLUMNS)]
    if kind == "tile":
        table[column] = (int(rng.integers(5, 8)), table[column][1])
    elif kind == "weight":
        table[column] = (table[column][0], int(rng.integers(17, 32)))
    elif kind == "step":
        other = base + 2 if base < 2 else base - 2
        for x in range(column, lsf.ZONE_COLUMNS):
            table[x] = (other, table[x][1])
    else:
        inner = base + 1 if base < 4 else base - 1
        for x in range(max(column - 1 - column % 3, 1), column):
            table[x] = (inner, table[x][1])
    return table


def illegal_row_table():
    return [y % 4 for y in range(lsf.ZONE_ROWS)]


def shift_for(levels_max, taps_max):
    """A shift that leaves most words unsaturated and some saturated."""
    total = 16 * levels_max * taps_max
    shift = 0
    while (total >> shift) > 3 * lsf.FIELD_MAX // 2 and shift < 15:
        shift += 1
    return shift


def configure(run, kernels, levels, col_table, row_table, shift):
    run.load_kernels(kernels)
    run.load_tables(col_table, row_table, shift)
    run.load_levels(levels)
    run.commit()


# runs

def run_workload():
    run = Run("workload", 1)
    rng = np.random.default_rng(11)
    kernels = random_kernels(rng)
    levels = random_levels(rng)
    col_table = dense_column_table(rng)
    row_table = dense_row_table()
    run.check_id()
    configure(run, kernels, levels, col_table, row_table, shift_for(4095, 255))
    run.emit(CMD_LATENCY, 1)
    run.emit(CMD_STROBE_GAP, 0)

    # rows 3 and 4 change tile row, so lines 210 to 269 have windows on rows 2 to 5
    run.go_to_line(214)
    run.emit(CMD_MEASURE_START)
    for index in range(4):
        if index:
            run.line()
        run.pixels_to(960)
    run.emit(CMD_MEASURE_END)
    run.check_errors(0x77777777)
    return run


def run_boundaries():
    run = Run("boundaries", 2)
    rng = np.random.default_rng(12)
    kernels = random_kernels(rng)
    first = random_levels(rng)
    second = random_levels(rng)
    col_table = dense_column_table(rng, offset=2)
    row_table = dense_row_table(offset=1)
    run.check_id()
    configure(run, kernels, first, col_table, row_table, shift_for(4095, 255))
    run.emit(CMD_LATENCY, 1)

    # frame, line and pixel strobes raised together, then back-to-back lines
    run.frame()
    run.line(early=True)
    run.pixel(early=True)
    run.pixels_to(99)
    for line in range(2, 34):
        run.line()
        if line < 5 or 27 <= line:
            run.pixels_to(95)
    run.line()
    run.pixels_to(960)
    run.line()
    run.pixels_to(40)

    # a frame without commit reuses the set, then a commit takes the second set
    run.frame()
    run.pixels_to(70)
    run.line()
    run.pixels_to(70)
    run.load_levels(second)
    run.link(lsf.commit_packet())
    run.pixels_to(10)
    run.sync()
    run.frame()
    run.pixels_to(70)
    for _ in range(28):
        run.line()
    run.pixels_to(35)
    run.line()
    run.pixels_to(35)
    run.frame(early=False)
    run.pixels_to(35)

    # pixels alone in the lanes, each well after the one before
    for gap in range(12):
        run.pixel()
        run.emit(CMD_STROBE_WAIT)
        run.emit(CMD_IDLE, 24 + 3 * gap)
    run.drain()

    ceiling_swaps(run, rng)
    middle = middle_ceilings(run.model, 12)
    double_swap(run, [c // 2 for c in middle], [lsf.FIELD_MAX, middle[1], 0, middle[3]])
    ceiling_below_frame(run)
    return run


def run_stall():
    run = Run("stall", 3)
    rng = np.random.default_rng(13)
    kernels = random_kernels(rng)
    levels = random_levels(rng)
    col_table = dense_column_table(rng, offset=1)
    row_table = dense_row_table(offset=2)
    run.check_id()
    configure(run, kernels, levels, col_table, row_table, shift_for(4095, 255))
    run.emit(CMD_LATENCY, 1)
    run.go_to_line(40)

    # one stall pulse placed at each cycle after a pixel strobe
    for length in (1, 2, 3, 6):
        for delay in range(0, 26):
            run.emit(CMD_STALL_PULSE, (length << 16) | delay)
            run.pixels_to(6)
        run.drain()
        run.line()

    # stall in steady streaming, then random stalls over a full line
    for delay in range(0, 26, 3):
        run.emit(CMD_STALL_PULSE, (4 << 16) | (delay + 40))
        run.pixels_to(60)
    run.line()
    run.emit(CMD_STALL_MODE, (6 << 16) | (30 << 8) | 1)
    run.pixels_to(960)
    run.drain()
    run.emit(CMD_STALL_MODE, (12 << 16) | (70 << 8) | 1)
    run.line()
    run.pixels_to(200)
    run.emit(CMD_STALL_MODE, 0)
    run.drain()

    # a frame strobe that takes a commit while it waits behind stalled pixels,
    # so the buffers swap between the two level sets at every frame
    run.load_levels(random_levels(rng))
    for index in range(12):
        run.commit()
        run.emit(CMD_STALL_PULSE, ((24 + 6 * (index % 4)) << 16) | (index % 3))
        run.pixels_to(3 + index % 6)
        run.frame()
        run.pixels_to(36)
        run.drain()

    stall_beside_marks(run)

    # ceilings changed at frame strobes under stalls held across the swap
    ceiling_swaps(run, rng, stalls=[(1, 0, 20), (1, 2, 30), (2, 1, 12), (3, 0, 40)])
    for stall in ((4, 30), (10, 20)):
        middle = middle_ceilings(run.model, 12)
        double_swap(run, [c // 2 for c in middle], [lsf.FIELD_MAX, 0, middle[2], middle[3]],
                    stall=stall)
    return run


def stall_beside_marks(run):
    """A stall pulse at each cycle after a line strobe and after a frame strobe,
    every second frame taking a commit, then pulses that start on the pixel just
    before a line or frame strobe."""
    for trigger in (PULSE_ON_LINE, PULSE_ON_FRAME):
        for delay in range(14):
            run.pixels_to(6)
            if trigger == PULSE_ON_FRAME and delay % 2 == 0:
                run.commit()
            run.stall_pulse(delay, 1 + delay % 3, trigger)
            if trigger == PULSE_ON_LINE:
                run.line()
            else:
                run.frame()
            run.pixels_to(8)
        run.drain()
    for delay in range(8):
        run.pixels_to(5)
        run.stall_pulse(delay, 2)
        run.pixel()
        if delay % 2:
            run.frame()
        else:
            run.line()
        run.pixels_to(8)
    run.drain()


def bist_block(run, fault=None, ceilings=None):
    # the last strobe before the start is admitted first, while its word is in flight
    run.emit(CMD_STROBE_WAIT)
    run.link(lsf.write_packet(lsf.REG_BIST_CTRL, 1))
    run.model.bist()
    run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0)

    # ceiling words are held until the run ends, and the READ behind them with them
    if ceilings is not None:
        run.set_ceilings(ceilings)
        run.read(lsf.REG_STATUS, 0x3, 0x2, READ_HELD)
    for _ in range(30):
        run.pixel()
    run.emit(CMD_LINK_WAIT)
    run.poll(lsf.REG_STATUS, 0x3, 0x2)
    run.read(lsf.REG_BIST_CYCLES, 0, 0, READ_FIGURE_BIST)
    if fault == "one":
        run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0, READ_FAULT)
    elif fault == "every":
        run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0xFFFFFFFF)
    else:
        run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0)
    run.drain()


def run_bist():
    run = Run("bist", 4)
    rng = np.random.default_rng(14)
    kernels = random_kernels(rng)
    levels = random_levels(rng)
    col_table = dense_column_table(rng)
    row_table = dense_row_table()
    run.check_id()
    configure(run, kernels, levels, col_table, row_table, shift_for(4095, 255))
    run.read(lsf.REG_STATUS, 0x3, 0x0)
    run.go_to_line(100)
    run.pixels_to(200)
    bist_block(run, ceilings=[1500, lsf.FIELD_MAX, 800, 3000])

    # reload everything and check video again
    second = random_kernels(rng)
    configure(run, second, random_levels(rng), dense_column_table(rng, 3), dense_row_table(2), 11)
    run.emit(CMD_LATENCY, 1)
    run.go_to_line(700)
    run.pixels_to(300)
    run.drain()

    bist_with_configuration(run, rng)
    return run


def bist_with_configuration(run, rng):
    """A run started while a stall holds the streams, with packets of every kind
    sent while it is busy: reads, a second start, a commit, and the whole reload."""
    run.emit(CMD_LATENCY, 0)
    run.go_to_line(300)
    run.pixels_to(196)
    run.stall_pulse(2, 150)
    run.pixels_to(4)
    run.emit(CMD_STROBE_WAIT)
    run.link(lsf.write_packet(lsf.REG_BIST_CTRL, 1))
    run.model.bist()
    run.read(lsf.REG_STATUS, 0x1, 0x1)
    run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0)

    # a commit is not held by BIST, so the first frame after the run swaps
    run.link(lsf.commit_packet())
    run.read(lsf.REG_STATUS, 0x7, 0x7)

    # a second start about 1,100 cycles into the run is ignored, so the count goes on
    run.emit(CMD_IDLE, 1100)
    run.link(lsf.write_packet(lsf.REG_BIST_CTRL, 1))
    run.read(lsf.REG_BIST_CYCLES, 0xFC00, 0x0400)

    # kernels, tables and levels wait at the decoder until the run ends, and
    # tables and levels then wait for the frame that takes the commit
    kernels = random_kernels(rng)
    levels = random_levels(rng)
    col_table = dense_column_table(rng, 1)
    row_table = dense_row_table(1)
    run.load_kernels(kernels)
    held = [lsf.column_entry_packet(x, c, w) for x, (c, w) in enumerate(col_table)]
    held += [lsf.row_entry_packet(y, r) for y, r in enumerate(row_table)]
    held.append(lsf.shift_packet(12))
    held += [lsf.ceiling_packet(s, c) for s, c in enumerate([lsf.FIELD_MAX, 700, 2500, 0])]
    held += [lsf.level_packet(y, g, levels[y][4 * g:4 * g + 4])
             for y in range(lsf.ZONE_ROWS) for g in range(16)]
    for word in held:
        run.emit(CMD_LINK, word)
    for _ in range(30):
        run.pixel()
    run.frame()
    for word in held:
        run.model.packet(word)
    run.pixels_to(10)
    run.link(lsf.commit_packet())
    run.emit(CMD_LINK_WAIT)
    run.poll(lsf.REG_STATUS, 0x3, 0x2)

    # the drain waited for the stall, so the run took longer than the 20,529 cycles of an idle start
    run.read(lsf.REG_BIST_CYCLES, 0xFF80, 0x5080)
    run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0)
    run.sync()
    run.emit(CMD_LATENCY, 1)
    run.go_to_line(900)
    run.pixels_to(300)
    run.drain()


def run_bist_fault():
    run = Run("bist_fault", 5)
    run.check_id()
    run.emit(CMD_FAULT, 128)
    bist_block(run, "one")
    run.emit(CMD_FAULT, 64)
    bist_block(run, "one")

    # a stuck bit in every macro sets all 32 flags, once through each byte compare
    for byte in range(8):
        run.emit(CMD_FAULT, byte << 16)
        bist_block(run, "every")
    run.emit(CMD_FAULT_CLEAR)
    return run


def run_config():
    run = Run("config", 6)
    rng = np.random.default_rng(16)
    kernels = random_kernels(rng)
    levels = random_levels(rng)

    # the first tables use tile rows 0 and 1 only, so kernels 12 to 23 are free
    col_table = dense_column_table(rng)
    row_table = [0 if y < 18 else 1 for y in range(lsf.ZONE_ROWS)]
    run.check_id()
    configure(run, kernels, levels, col_table, row_table, 10)
    run.emit(CMD_STROBE_GAP, 30)
    run.emit(CMD_LINK_GAP, 20)
    run.frame()
    run.pixels_to(120)

    # unchanged rewrites of kernels in use and new contents for the free ones
    for k in (0, 3, 7):
        for p in range(0, 64, 5):
            for word in lsf.kernel_word_packets(k, p, kernels[k][p]):
                run.link(word)
        run.pixels_to(40)
    fresh = random_kernels(rng)
    for k in range(12, 24):
        kernels[k] = fresh[k]
    run.load_kernels(kernels, range(12, 24))
    run.pixels_to(200)

    # ignored fields and discarded words
    run.link((0x7 << 60) | 0x123456789)
    run.link((0xF << 60) | 0xFFFF)
    run.link(lsf.level_packet(40, 3, [4095] * 4))
    run.link(lsf.ceiling_packet(4, 0xFFF))
    run.link(lsf.row_entry_packet(50, 3))
    run.emit(CMD_READ, lsf.read_packet(0x77) | (0x0ABC_DEAD_BEEF & ((1 << 52) - 1)))
    run.emit(CMD_EXPECT, (0xFFFFFFFF << 32) | 0)
    run.read(0x05, 0xFFFFFFFF, 0)
    run.link(lsf.write_packet(lsf.REG_ID, 0x12345678))
    run.check_id()

    # shadow tables using tile rows 2 and 3, written during video
    # every weight differs from the active one, so an entry applied early shows
    second_col = dense_column_table(rng, offset=1)
    second_col = [(c, (w + 1) % 17 if w == col_table[x][1] else w)
                  for x, (c, w) in enumerate(second_col)]
    second_row = [2 if y < 20 else 3 for y in range(lsf.ZONE_ROWS)]
    run.load_tables(second_col, second_row, 12)
    run.pixels_to(100)
    run.sync()
    run.pixels_to(420)

    # a frame without commit keeps the active tables
    run.frame()
    run.pixels_to(960)
    run.line()
    run.pixels_to(50)

    # partial level set, then commit
    second_levels = levels.copy()
    for y in range(0, 36, 3):
        for g in range(1, 16, 2):
            second_levels[y][4 * g:4 * g + 4] = rng.integers(0, 4096, size=4)
            run.link(lsf.level_packet(y, g, second_levels[y][4 * g:4 * g + 4]))
    run.pixels_to(50)
    run.commit()
    run.frame()
    for _ in range(60):
        run.line()
    run.pixels_to(240)
    run.drain()
    run.check_errors(0x33333333)

    # illegal tables: every word still follows the function
    run.load_tables(illegal_column_table(rng), illegal_row_table(), 12)
    run.commit()
    run.frame()
    for _ in range(31):
        run.line()
    run.pixels_to(120)
    run.line()
    run.pixels_to(60)
    run.drain()
    run.check_errors(0x77777777)
    run.clear_errors()
    run.check_errors()

    # back to legal tables, and the sticky conflict bit is cleared by W1C
    run.load_tables(second_col, second_row, 13)
    run.commit()
    run.frame()
    run.pixels_to(80)
    run.drain()
    run.clear_errors()
    run.check_errors()

    table_sweep(run, rng, second_col)
    out_of_range_video(run, rng)

    col_table = dense_column_table(rng, 2)
    row_table = random_row_table(rng)
    run.update_tables(col_table, row_table, 12)
    run.load_levels(random_levels(rng))
    run.commit()
    run.frame()
    run.pixels_to(40)
    kernel_staging(run, rng)
    kernel_rewrite(run, rng)
    held_behind_commit(run, rng)
    commit_frame_alignment(run)
    ceiling_entries(run)
    return run


def kernel_staging(run, rng):
    """Quarters of two kernel words interleaved, and quarters of a kernel over 23,
    for two words that the next pixels use."""
    run.drain()
    needed, position = lsf.window_kernels(run.model.col_table, run.model.row_table, 0,
                                          run.model.col, run.model.line)
    first, second = sorted(needed)[:2]
    taps = random_kernels(rng)[0][:4]
    packets = [lsf.kernel_packet(first, position, q, taps[0][4 * q:4 * q + 4]) for q in range(3)]
    packets.append(lsf.kernel_packet(second, position, 0, taps[1][0:4]))
    packets.append(lsf.kernel_packet(first, position, 3, taps[0][12:16]))
    packets += [lsf.kernel_packet(second, position, q, taps[1][4 * q:4 * q + 4]) for q in (1, 2, 3)]
    packets += [lsf.kernel_packet(27, 63, q, taps[2][4 * q:4 * q + 4]) for q in range(3)]
    packets.append(lsf.kernel_packet(25, position, 3, taps[2][12:16]))
    packets.append(lsf.kernel_packet(first, position, 3, taps[3][12:16]))
    for word in packets:
        run.link(word)
    expected = list(taps[2][0:12]) + list(taps[3][12:16])
    assert list(run.model.kernels[first][position]) == expected
    assert list(run.model.kernels[second][position]) == list(taps[1])
    run.emit(CMD_LINK_WAIT)
    run.emit(CMD_IDLE, 16)
    run.pixels_to(40)


def kernel_rewrite(run, rng, count=100):
    """New contents for the kernel that the next pixels use most, written while
    they stream. A pixel strobed between the drain and 16 cycles after the last
    packet may take the old or the new word, and every later one the new."""
    run.drain()
    uses = {}
    for i in range(count + 60):
        for stripe in range(lsf.STRIPES):
            needed, _ = lsf.window_kernels(run.model.col_table, run.model.row_table, stripe,
                                           min(run.model.col + i, lsf.STRIPE_COLUMNS - 1),
                                           run.model.line)
            for kernel in needed:
                uses[kernel] = uses.get(kernel, 0) + 1
    kernel = max(sorted(uses), key=lambda k: uses[k])
    fresh = random_kernels(rng)[0]
    packets = []
    for p in range(lsf.POSITIONS):
        packets += lsf.kernel_word_packets(kernel, p, fresh[p])
    other = copy.deepcopy(run.model)
    for word in packets:
        other.packet(word)
        run.emit(CMD_LINK, word)
    for _ in range(count):
        run.pixel_either(other)

    # the next strobe is raised 16 cycles after the cycle in which the last packet transferred
    run.emit(CMD_LINK_WAIT)
    run.emit(CMD_IDLE, 15)
    for word in packets:
        run.model.packet(word)
    run.pixels_to(60)
    run.drain()


def held_behind_commit(run, rng):
    """Level and table words sent behind a COMMIT wait until the frame has swapped
    the buffers, then land in the new back buffer. A second COMMIT waits the same way
    and takes the following frame."""
    run.line()
    run.load_levels(random_levels(rng))
    run.link(lsf.commit_packet())
    run.read(lsf.REG_STATUS, 0xC, 0x4)
    run.emit(CMD_RESPONSE_WAIT)
    held = [lsf.level_packet(y, g, rng.integers(0, 4096, size=4))
            for y in range(6) for g in range(16)]
    held.append(lsf.shift_packet(11))
    for word in held:
        run.emit(CMD_LINK, word)
    run.read(lsf.REG_STATUS, 0xC, 0x0, READ_HELD)
    run.pixels_to(30)
    run.frame()
    for word in held:
        run.model.packet(word)
    run.pixels_to(60)
    run.emit(CMD_RESPONSE_WAIT)
    run.commit()
    run.frame()
    run.pixels_to(60)

    # two commits in a row
    run.drain()
    run.emit(CMD_LINK, lsf.commit_packet())
    run.emit(CMD_LINK, lsf.commit_packet())
    run.emit(CMD_LINK_WAIT)
    run.emit(CMD_IDLE, 12)
    run.model.packet(lsf.commit_packet())
    run.frame()
    run.pixels_to(40)
    run.model.packet(lsf.commit_packet())
    run.read(lsf.REG_STATUS, 0xC, 0x4, READ_HELD)
    run.emit(CMD_RESPONSE_WAIT)
    run.frame()
    run.pixels_to(40)
    run.drain()


def commit_frame_alignment(run):
    """A COMMIT and a frame strobe offered a few cycles apart, with the link FIFO
    empty. The frame takes the COMMIT if it transferred two or more cycles after it,
    and otherwise the COMMIT waits for the next frame. Then a READ of STATUS in the
    cycle of a frame strobe that takes a commit."""
    for offset in (-2, -1, 0, 1, 2, 3):
        run.drain()
        run.sync()
        run.emit(CMD_ALIGN, lsf.commit_packet())
        run.emit(CMD_EXPECT, offset & 0xFFFF)
        if offset >= 2:
            run.model.packet(lsf.commit_packet())
            run.model.frame()
        else:
            run.model.frame()
            run.model.packet(lsf.commit_packet())
        run.pixels_to(20)
        run.read(lsf.REG_STATUS, 0xC, 0x4 if offset < 2 else 0)
        run.emit(CMD_RESPONSE_WAIT)
        if offset < 2:
            run.frame()
            run.pixels_to(20)

    # a READ decoded in the second cycle after a frame strobe that takes a commit sees the swap
    run.drain()
    run.commit()
    run.emit(CMD_ALIGN, lsf.read_packet(lsf.REG_STATUS))
    run.emit(CMD_EXPECT, 0)
    run.emit(CMD_EXPECT, (0xC << 32) | 0x8)
    run.model.frame()
    run.pixels_to(20)
    run.drain()


def ceiling_entries(run):
    """Ceilings of 0 and 16383 with bits 51 to 14 of the words set, each written
    over an earlier entry of the same set, ceiling words with an index over 3,
    which change nothing, and ceilings held behind a pending COMMIT."""
    run.drain()
    middle = middle_ceilings(run.model, 200)
    ceilings = [0, lsf.FIELD_MAX, middle[2], middle[3] // 2]
    ignored = ((1 << 38) - 1) << 14
    run.set_ceilings([1, 1, 1, 1])
    for stream, ceiling in enumerate(ceilings):
        run.link(lsf.ceiling_packet(stream, ceiling) | ignored)
    for index in range(4, 64):
        run.link(lsf.ceiling_packet(index, 1))
    run.commit()
    run.frame()
    run.pixels_to(200)
    run.line()
    run.pixels_to(200)

    # the held words belong to the set after the one that the pending COMMIT ends
    run.link(lsf.commit_packet())
    run.read(lsf.REG_STATUS, 0xC, 0x4)
    run.emit(CMD_RESPONSE_WAIT)
    second = [middle[0], middle[1] // 2, lsf.FIELD_MAX, 0]
    held = [lsf.ceiling_packet(s, c) for s, c in enumerate(second)]
    for word in held:
        run.emit(CMD_LINK, word)
    run.read(lsf.REG_STATUS, 0xC, 0x0, READ_HELD)
    run.pixels_to(30)
    run.frame()
    for word in held:
        run.model.packet(word)
    run.pixels_to(60)
    run.emit(CMD_RESPONSE_WAIT)
    run.commit()
    run.frame()
    run.pixels_to(60)

    # a ceiling word decoded in the cycle before its COMMIT, and a frame strobe
    # in the cycle that the COMMIT is decoded or in the one before
    for offset, stream, ceiling in ((2, 2, middle[2] // 3), (1, 1, 0)):
        run.drain()
        run.sync()
        run.link(lsf.ceiling_packet(stream, ceiling))
        run.emit(CMD_ALIGN, lsf.commit_packet())
        run.emit(CMD_EXPECT, offset)
        if offset >= 2:
            run.model.packet(lsf.commit_packet())
            run.model.frame()
        else:
            run.model.frame()
            run.model.packet(lsf.commit_packet())
        run.pixels_to(30)
        if offset < 2:
            run.frame()
            run.pixels_to(30)
    run.drain()


def apply_tables(run, col_table, row_table, shift):
    """Commit new tables, take them at a frame, then read back the error bits."""
    run.update_tables(col_table, row_table, shift)
    run.commit()
    run.frame()
    run.emit(CMD_STROBE_WAIT)
    run.emit(CMD_IDLE, 20)
    run.clear_errors()
    run.check_errors()


def table_sweep(run, rng, col_table):
    """One break of the table rules at a time, at every zone row and column."""
    run.emit(CMD_STROBE_GAP, 0)
    run.emit(CMD_LINK_GAP, 0)

    # rows: a step of two at each row, and a short run that ends at each row
    for kind in ("step", "run"):
        for row in range(2 if kind == "run" else 1, lsf.ZONE_ROWS):
            rows = row_violation(rng, row, kind)
            assert lsf.row_table_error(rows), (kind, row)
            apply_tables(run, col_table, rows, 13)

    # legal row tables with changes at random rows
    for _ in range(12):
        rows = random_row_table(rng)
        assert not lsf.row_table_error(rows)
        apply_tables(run, col_table, rows, 13)
    legal_rows = rows

    # columns: one kind of break at each column, and all four near the edges of
    # the stripes' ranges
    kinds = ["tile", "weight", "step", "run"]
    for column in range(lsf.ZONE_COLUMNS):
        near_edge = column % 16 in (13, 14, 15, 0, 1, 2)
        for kind in kinds if near_edge else [kinds[column % 4]]:
            columns = column_violation(rng, column, kind)
            if not any(lsf.column_table_error(columns, stripe) for stripe in range(4)):
                continue
            apply_tables(run, columns, legal_rows, 13)


def out_of_range_video(run, rng):
    """Column entries over 4 and weights over 16 read as 4 and 16 in the windows."""
    columns = dense_column_table(rng, offset=2)
    for x in range(0, lsf.ZONE_COLUMNS, 3):
        c, w = columns[x]
        if x % 2:
            columns[x] = (int(rng.integers(5, 8)), w)
        else:
            columns[x] = (c, int(rng.integers(17, 32)))
    rows = random_row_table(rng)
    apply_tables(run, columns, rows, 12)
    for line in (0, 1, 400):
        while run.model.line < line:
            run.line()
        run.pixels_to(960)
    run.drain()
    run.check_errors()


# field ceilings

def unbounded_words(model, count):
    """Words F of the next pixels of each stream, before any ceiling."""
    words = [[] for _ in range(lsf.STRIPES)]
    for i in range(count):
        col = min(model.col + i, lsf.STRIPE_COLUMNS - 1)
        for stripe in range(lsf.STRIPES):
            words[stripe].append(lsf.field(model.levels, model.col_table, model.row_table,
                                           model.kernels, model.shift, stripe, col, model.line))
    return words


def middle_ceilings(model, count):
    """For each stream, a ceiling in the middle of the next words, so that about
    half of them lie above it."""
    words = unbounded_words(model, count)
    return [sorted(stream)[len(stream) // 2] for stream in words]


def ceiling_swap(run, ceilings, before=12, after=24, stall=None):
    """New ceilings committed, then pixels and a frame strobe right behind the last
    one, which takes the COMMIT while the words of those pixels are in flight.
    stall, as (pixels before the frame, delay, length), holds the streams from a
    pulse that starts on that pixel. Returns how many of the last six words
    before the frame differ between the two ceilings."""
    old = list(run.model.ceilings)
    flight = unbounded_words(run.model, before)
    run.set_ceilings(ceilings)
    run.commit()
    for index in range(before):
        if stall is not None and index == before - stall[0]:
            run.stall_pulse(stall[1], stall[2])
        run.pixel()
    run.frame(in_flight=3)
    run.pixels_to(after)
    return sum(min(word, old[stream]) != min(word, ceilings[stream])
               for stream in range(lsf.STRIPES) for word in flight[stream][-6:])


def ceiling_swaps(run, rng, stalls=(None,)):
    """Ceilings lowered under the words in flight and raised over them at frame
    strobes, each stream its own."""
    top = lsf.FIELD_MAX
    for stall in stalls:
        differ = 0
        for step in range(5):
            lowest = [min(stream[-6:]) for stream in unbounded_words(run.model, 12)]
            low = [int(c * rng.uniform(0.4, 0.9)) for c in lowest]
            choices = [low, [top] * 4, [low[0], top, low[2], low[3] // 2], low,
                       [top, low[1], top, low[3]]]
            differ += ceiling_swap(run, choices[step], stall=stall)
        assert differ >= 5 * 12, differ
        run.drain()


def double_swap(run, first, second, stall=None):
    """Two frame strobes that each take a COMMIT, the second within 30 cycles of
    the first, while the words of the pixels between them are in flight. The
    second set's ceilings and COMMIT are sent behind the first COMMIT, so they wait
    for the first swap, and the READ behind them shows that they were decoded.
    stall, as (delay, length), holds the streams from a pulse that starts on the
    first frame strobe, so that words from before it are still in flight at the
    second."""
    run.set_ceilings(first)
    run.commit()
    held = [lsf.ceiling_packet(s, c) for s, c in enumerate(second) if c != first[s]]
    for word in held + [lsf.commit_packet()]:
        run.emit(CMD_LINK, word)
    run.read(lsf.REG_ID, 0xFFFFFF00, ID_VALUE, READ_HELD)
    run.pixels_to(12)
    if stall is not None:
        run.stall_pulse(stall[0], stall[1], PULSE_ON_FRAME)
    run.frame(in_flight=3)
    for word in held + [lsf.commit_packet()]:
        run.model.packet(word)
    run.pixels_to(2)
    run.emit(CMD_RESPONSE_WAIT)
    run.frame(in_flight=1, older_set=stall is not None, within=30)
    run.pixels_to(24)
    run.drain()


def ceiling_below_frame(run, count=240):
    """A ceiling under every word of the frame that takes it."""
    probe = copy.deepcopy(run.model)
    probe.shadow_ceilings = [lsf.FIELD_MAX] * lsf.STRIPES
    probe.packet(lsf.commit_packet())
    probe.frame()
    ceilings = [max(min(stream) - 1, 0) for stream in unbounded_words(probe, count)]
    run.set_ceilings(ceilings)
    run.commit()
    run.frame()
    for _ in range(count):
        assert run.pixel() == ceilings
    run.drain()


def run_reset():
    run = Run("reset", 7)
    rng = np.random.default_rng(17)
    kernels = random_kernels(rng, 0, 63)
    levels = random_levels(rng)
    col_table = [(0 if x < 30 else 1, int(rng.integers(0, 17))) for x in range(64)]
    row_table = [0] * lsf.ZONE_ROWS
    run.check_id()
    run.load_kernels(kernels, [0, 1, 2])
    run.load_tables(col_table, row_table, 10)
    run.set_ceilings([600, 1000, 1500, 0])
    run.load_levels(levels)
    run.commit()
    run.emit(CMD_STALL_MODE, (3 << 16) | (20 << 8) | 1)
    run.emit(CMD_LINK_GAP, 30)
    run.frame()
    run.pixels_to(100)

    # small levels in buffer 0, which is the front buffer when reset comes, with
    # full levels in zone rows 0 to 8 of four columns of each stripe, whose words
    # saturate after the reset and so show the active ceiling's reset value
    small = random_levels(rng, 0, 15)
    for x in range(8, lsf.ZONE_COLUMNS, 16):
        small[0:9, x:x + 4] = 4095
    run.load_levels(small)
    run.commit()
    run.frame()
    run.pixels_to(100)
    run.drain()

    # reset at a random cycle of traffic on the link, the strobes and the streams,
    # with new ceilings in the shadow copy, which reset sets to 16383 as the active one
    run.set_ceilings([7, 7, 7, 7])
    run.emit(CMD_RESET_ARM, (8 << 32) | (400 << 16) | 20)
    run.load_kernels(kernels, [0, 1, 2])
    run.load_levels(random_levels(rng))
    for _ in range(6):
        run.line()
        run.pixels_to(200)
    run.emit(CMD_SEGMENT)
    run.model.reset()

    # the word and the strobe wait through reset and are taken when ready rises
    run.check_id()
    run.pixel()
    run.emit(CMD_STALL_MODE, 0)
    run.emit(CMD_LINK_GAP, 0)

    # without a commit, video uses buffer 0, the kernels held and the cleared tables
    run.emit(CMD_LATENCY, 1)
    run.pixels_to(960)
    for line in (1, 95, 400):
        while run.model.line < line:
            run.line()
        run.pixels_to(120)
    run.frame()
    run.pixels_to(120)
    run.drain()
    run.read(lsf.REG_ERROR, 0xFFFFFFFF, 0)
    run.read(lsf.REG_STATUS, 0xF, 0x0)
    run.emit(CMD_LATENCY, 0)
    small = random_kernels(rng, 0, 15)
    small_levels = random_levels(rng, 0, 15)
    small_levels[5:8, 10:30] = 4095
    run.load_kernels(small, [0, 1])
    run.load_levels(small_levels)
    run.link(lsf.commit_packet())
    run.sync()
    run.read(lsf.REG_ERROR, 0xFFFFFFFF, 0)
    run.read(lsf.REG_STATUS, 0xF, 0x4)
    run.emit(CMD_RESPONSE_WAIT)
    run.emit(CMD_LATENCY, 1)
    run.frame()
    for _ in range(6):
        run.pixels_to(500)
        for _ in range(62):
            run.line()
    run.drain()

    reset_with_commit_pending(run, rng)
    reset_in_bist(run, rng)
    return run


def reset_with_commit_pending(run, rng):
    """Reset at a random cycle while a COMMIT waits for its frame: the commit is
    lost, so the frame after reset keeps buffer 0 as the front buffer."""
    run.emit(CMD_LATENCY, 0)
    run.load_levels(random_levels(rng, 0, 15))
    run.commit()
    run.read(lsf.REG_STATUS, 0xF, 0x4)
    run.emit(CMD_RESET_ARM, (8 << 32) | (300 << 16) | 20)
    run.line()
    run.pixels_to(400)
    run.emit(CMD_SEGMENT)
    run.model.reset()
    run.read(lsf.REG_STATUS, 0xF, 0x0)
    run.emit(CMD_LATENCY, 1)
    run.frame()
    run.pixels_to(200)
    run.line()
    run.pixels_to(100)
    run.drain()


def reset_in_bist(run, rng):
    """Reset at a random cycle of a BIST run: the run stops, its status, count and
    flags read 0, and the macros must be loaded again."""
    run.emit(CMD_LATENCY, 0)
    run.link(lsf.write_packet(lsf.REG_BIST_CTRL, 1))
    run.model.bist()
    run.read(lsf.REG_STATUS, 0x1, 0x1)
    run.emit(CMD_RESET_ARM, (8 << 32) | (20000 << 16) | 30)
    run.emit(CMD_IDLE, 30000)
    run.emit(CMD_SEGMENT)
    run.model.reset()
    run.read(lsf.REG_STATUS, 0xF, 0x0)
    run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0)
    run.read(lsf.REG_BIST_CYCLES, 0xFFFF, 0)
    kernels = random_kernels(rng, 0, 63)
    run.load_kernels(kernels, [0, 1])
    run.load_levels(random_levels(rng))
    run.set_ceilings([1000, 5000, 0, 12000])
    run.commit()
    run.emit(CMD_LATENCY, 1)
    run.frame()
    run.pixels_to(200)
    run.drain()


def run_edges():
    run = Run("edges", 8)
    rng = np.random.default_rng(18)
    kernels = random_kernels(rng)
    levels = random_levels(rng)
    col_table = dense_column_table(rng, offset=3)
    col_table[0] = (0, 16)
    col_table[63] = (col_table[63][0], 16)
    row_table = dense_row_table(offset=3)
    run.check_id()
    configure(run, kernels, levels, col_table, row_table, shift_for(4095, 255))
    run.emit(CMD_LATENCY, 1)
    run.frame()

    # whole lines at the panel edges, and the start of one line at each window row
    targets = [0, 31, 92, 1001, 2069, 2131, 2159]
    bursts = [60 * y + 30 for y in range(36)]
    line = 0
    for target in sorted(set(targets + bursts)):
        while line < target:
            run.line()
            line += 1
        run.pixels_to(965 if target in targets else 64)

    # the line counter stays at the panel's last line
    for _ in range(5):
        run.line()
    run.pixels_to(30)

    # a random legal row table over every window row
    run.update_tables(col_table, random_row_table(rng), shift_for(4095, 255))
    run.commit()
    run.frame()
    line = 0
    for target in bursts:
        while line < target:
            run.line()
            line += 1
        run.pixels_to(64)
    run.drain()
    return run


def run_bist_stall():
    """BIST starts while fs_stall holds the words of four admitted pixels inside
    the stripes, before any of them has reached the field return."""
    run = Run("bist_stall", 9)
    rng = np.random.default_rng(19)
    run.check_id()

    # Counting the cycle in which the first pixel strobe transfers as cycle 0, a
    # pulse with delay d starts the stall in cycle d + 1, and the WRITE that
    # follows an idle of n cycles after the fourth pixel transfers in cycle n + 3.
    for delay, length in ((6, 200), (3, 200)):
        configure(run, random_kernels(rng), random_levels(rng), dense_column_table(rng),
                  dense_row_table(), shift_for(4095, 255))
        run.go_to_line(100)
        run.drain()
        run.stall_pulse(delay, length)
        run.pixels_to(4)
        run.emit(CMD_IDLE, 6)
        bist_behind_stall(run)

    # the stall from two cycles after a line strobe, before the pixels transfer, until past the start
    configure(run, random_kernels(rng), random_levels(rng), dense_column_table(rng),
              dense_row_table(), shift_for(4095, 255))
    run.go_to_line(100)
    run.drain()
    run.stall_pulse(1, 250, PULSE_ON_LINE)
    run.line()
    run.pixels_to(4)
    run.emit(CMD_IDLE, 6)
    bist_behind_stall(run)
    return run


def bist_behind_stall(run):
    run.link(lsf.write_packet(lsf.REG_BIST_CTRL, 1))
    run.model.bist()
    run.emit(CMD_LINK_WAIT)
    run.poll(lsf.REG_STATUS, 0x3, 0x2)
    run.read(lsf.REG_BIST_CYCLES, 0, 0, READ_FIGURE_BIST)
    run.read(lsf.REG_BIST_FAIL, 0xFFFFFFFF, 0)
    run.drain()


RUNS = [run_workload, run_boundaries, run_stall, run_bist, run_bist_fault, run_config,
        run_reset, run_edges, run_bist_stall]


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for make in RUNS:
        run = make()
        path = os.path.join(CASES, run.name + ".hex")
        run.write(path)
        total += os.path.getsize(path)
        print("%-12s %7d commands %6d pixels" % (run.name, len(run.commands), run.pixels))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
