import numpy as np

ZONE_PIXELS = 60
ZONE_COLUMNS = 64
ZONE_ROWS = 36
STRIPES = 4
STRIPE_COLUMNS = 960
PANEL_LINES = 2160
KERNELS = 24
POSITIONS = 64
TAPS = 16
FIELD_MAX = 16383
ID_CODE = 0x4C53
ID_VERSION = 2

OP_LEVEL = 1
OP_KERNEL = 2
OP_TABLE = 3
OP_WRITE = 4
OP_READ = 5
OP_COMMIT = 6

REG_ID = 0x00
REG_STATUS = 0x01
REG_ERROR = 0x02
REG_BIST_FAIL = 0x03
REG_BIST_CYCLES = 0x04
REG_BIST_CTRL = 0x08


# window and sub-pixel position

def window(px, py):
    ix = (px - 30) // ZONE_PIXELS
    iy = (py - 30) // ZONE_PIXELS
    dx = px - 30 - ZONE_PIXELS * ix
    dy = py - 30 - ZONE_PIXELS * iy
    position = 8 * ((2 * dy) // 15) + (2 * dx) // 15
    return ix - 1, iy - 1, position


def clamp(value, low, high):
    return min(max(value, low), high)


def zone_kernels(col_table, row_table, x, y):
    """Tile lookup of one window zone: kernels a and b and the weight."""
    xc = clamp(x, 0, ZONE_COLUMNS - 1)
    yc = clamp(y, 0, ZONE_ROWS - 1)
    tile_column = min(col_table[xc][0], 4)
    weight = min(col_table[xc][1], 16)
    tile_row = row_table[yc]
    a = 6 * tile_row + tile_column
    return a, a + 1, weight


def pixel_position(stripe, col, line):
    px = STRIPE_COLUMNS * stripe + min(col, STRIPE_COLUMNS - 1)
    py = min(line, PANEL_LINES - 1)
    return px, py


def normalize(total, shift):
    if shift > 0:
        total = (total + (1 << (shift - 1))) >> shift
    return min(FIELD_MAX, total)


def field(levels, col_table, row_table, kernels, shift, stripe, col, line):
    """Field word of one pixel.

    levels: 36 x 64 zone levels (row y, column x); col_table: 64 entries of
    (tile column, weight) as written; row_table: 36 tile rows; kernels:
    24 x 64 x 16 taps; shift: normalization shift; col: column in the stripe.
    """
    px, py = pixel_position(stripe, col, line)
    x0, y0, position = window(px, py)
    total = 0
    for wy in range(4):
        for wx in range(4):
            j = 4 * wy + wx
            x = x0 + wx
            y = y0 + wy
            if x < 0 or x >= ZONE_COLUMNS or y < 0 or y >= ZONE_ROWS:
                continue
            a, b, weight = zone_kernels(col_table, row_table, x, y)
            tap_a = int(kernels[a][position][j])
            tap_b = int(kernels[b][position][j])
            tap = (tap_a * (16 - weight) + tap_b * weight + 8) >> 4
            total += int(levels[y][x]) * tap
    return normalize(total, shift)


def window_kernels(col_table, row_table, stripe, col, line):
    """Every kernel word the pixel's window refers to, as (kernel, position)."""
    px, py = pixel_position(stripe, col, line)
    x0, y0, position = window(px, py)
    needed = set()
    for wy in range(4):
        for wx in range(4):
            a, b, _ = zone_kernels(col_table, row_table, x0 + wx, y0 + wy)
            needed.add(a)
            needed.add(b)
    return needed, position


def kernel_macro(kernel):
    tile_row, tile_column = divmod(kernel, 6)
    return (tile_column + 3 * tile_row) % 6


def read_rounds(col_table, row_table, stripe, col, line):
    """Kernel read rounds of a pixel: the most kernels that share one macro."""
    needed, _ = window_kernels(col_table, row_table, stripe, col, line)
    per_macro = [0] * 6
    for kernel in needed:
        per_macro[kernel_macro(kernel)] += 1
    return max(per_macro)


def window_zones(stripe, col, line):
    px, py = pixel_position(stripe, col, line)
    x0, y0, _ = window(px, py)
    return [(x0 + wx, y0 + wy) for wy in range(4) for wx in range(4)]


# table rules

def run_rule_broken(values):
    """Step or run-length rule over consecutive entries of one table."""
    changes = []
    for i in range(1, len(values)):
        step = values[i] - values[i - 1]
        if abs(step) > 1:
            return True
        if step != 0:
            changes.append(i)
    for first, second in zip(changes, changes[1:]):
        if second - first < 4:
            return True
    return False


def stripe_columns(stripe):
    low = max(16 * stripe - 2, 0)
    high = min(16 * stripe + 17, ZONE_COLUMNS - 1)
    return range(low, high + 1)


def column_table_error(col_table, stripe):
    columns = stripe_columns(stripe)
    for x in columns:
        if col_table[x][0] > 4 or col_table[x][1] > 16:
            return True
    return run_rule_broken([col_table[x][0] for x in columns])


def row_table_error(row_table):
    return run_rule_broken(list(row_table))


# link packets

def level_packet(row, group, four_levels):
    word = (OP_LEVEL << 60) | (row << 54) | (group << 50)
    for k, level in enumerate(four_levels):
        word |= (int(level) & 0xFFF) << (12 * k)
    return word


def kernel_packet(kernel, position, quarter, four_taps):
    word = (OP_KERNEL << 60) | (kernel << 55) | (position << 49) | (quarter << 47)
    for i, tap in enumerate(four_taps):
        word |= (int(tap) & 0xFF) << (8 * i)
    return word


def column_entry_packet(column, tile_column, weight):
    return (OP_TABLE << 60) | (0 << 58) | (column << 52) | (weight << 8) | tile_column


def row_entry_packet(row, tile_row):
    return (OP_TABLE << 60) | (1 << 58) | (row << 52) | tile_row


def shift_packet(shift):
    return (OP_TABLE << 60) | (2 << 58) | shift


def ceiling_packet(stream, ceiling):
    return (OP_TABLE << 60) | (3 << 58) | (stream << 52) | ceiling


def write_packet(address, data):
    return (OP_WRITE << 60) | (address << 52) | (data & 0xFFFFFFFF)


def read_packet(address):
    return (OP_READ << 60) | (address << 52)


def commit_packet():
    return OP_COMMIT << 60


def kernel_word_packets(kernel, position, taps):
    return [kernel_packet(kernel, position, q, taps[4 * q:4 * q + 4]) for q in range(4)]


# frame-level behaviour

class Larch:
    """State seen at the ports: level sets, tables, kernels, strobe counters.

    Contents that the interface leaves undefined (after power-up or BIST) are
    tracked, and a field word computed from them is returned as None.
    """

    def __init__(self):
        self.kernels = np.zeros((KERNELS, POSITIONS, TAPS), dtype=np.int64)
        self.kernel_defined = np.zeros((KERNELS, POSITIONS), dtype=bool)
        self.buffers = np.zeros((2, ZONE_ROWS, ZONE_COLUMNS), dtype=np.int64)
        self.buffer_defined = np.zeros((2, ZONE_ROWS, ZONE_COLUMNS), dtype=bool)
        self.reset()

    def reset(self):
        """Reset leaves the kernels and both level buffers as they were, and sets
        both copies of every ceiling to 16383."""
        self.front = 0
        self.quarters = [None, None, None]
        self.shadow_columns = [(0, 0)] * ZONE_COLUMNS
        self.shadow_rows = [0] * ZONE_ROWS
        self.shadow_shift = 0
        self.shadow_ceilings = [FIELD_MAX] * STRIPES
        self.col_table = list(self.shadow_columns)
        self.row_table = list(self.shadow_rows)
        self.shift = 0
        self.ceilings = [FIELD_MAX] * STRIPES
        self.commit_pending = False
        self.line = 0
        self.col = 0
        self.error = 0

    # link

    def packet(self, word):
        opcode = (word >> 60) & 0xF
        if opcode == OP_LEVEL:
            row = (word >> 54) & 0x3F
            group = (word >> 50) & 0xF
            if row < ZONE_ROWS:
                for k in range(4):
                    self.buffers[1 - self.front][row][4 * group + k] = (word >> (12 * k)) & 0xFFF
                    self.buffer_defined[1 - self.front][row][4 * group + k] = True
        elif opcode == OP_KERNEL:
            kernel = (word >> 55) & 0x1F
            position = (word >> 49) & 0x3F
            quarter = (word >> 47) & 0x3
            taps = [(word >> (8 * i)) & 0xFF for i in range(4)]
            if quarter < 3:
                self.quarters[quarter] = taps
            elif kernel < KERNELS:
                full = []
                for q in range(3):
                    full += self.quarters[q] if self.quarters[q] is not None else [0] * 4
                full += taps
                self.kernels[kernel][position] = full
                self.kernel_defined[kernel][position] = all(q is not None for q in self.quarters)
        elif opcode == OP_TABLE:
            table = (word >> 58) & 0x3
            index = (word >> 52) & 0x3F
            if table == 0:
                self.shadow_columns[index] = (word & 0x7, (word >> 8) & 0x1F)
            elif table == 1 and index < ZONE_ROWS:
                self.shadow_rows[index] = word & 0x3
            elif table == 2:
                self.shadow_shift = word & 0xF
            elif index < STRIPES:
                self.shadow_ceilings[index] = word & FIELD_MAX
        elif opcode == OP_WRITE:
            if (word >> 52) & 0xFF == REG_ERROR:
                self.error &= ~(word & 0xFFFFFFFF)
                self.error |= self.table_errors()
        elif opcode == OP_COMMIT:
            self.commit_pending = True

    def bist(self):
        self.kernel_defined[:] = False
        self.buffer_defined[:] = False

    # stripe timing

    @property
    def levels(self):
        return self.buffers[self.front]

    @property
    def level_defined(self):
        return self.buffer_defined[self.front]

    def frame(self):
        if self.commit_pending:
            self.front = 1 - self.front
            self.col_table = list(self.shadow_columns)
            self.row_table = list(self.shadow_rows)
            self.shift = self.shadow_shift
            self.ceilings = list(self.shadow_ceilings)
            self.commit_pending = False
            self.error |= self.table_errors()
        self.line = 0
        self.col = 0

    def new_line(self):
        self.line = min(self.line + 1, PANEL_LINES - 1)
        self.col = 0

    def pixel(self):
        """Field words of the four stripes for the current pixel, then advance."""
        words = []
        for stripe in range(STRIPES):
            words.append(self.stripe_word(stripe))
            if read_rounds(self.col_table, self.row_table, stripe, self.col, self.line) > 1:
                self.error |= 4 << (4 * stripe)
        self.col = min(self.col + 1, STRIPE_COLUMNS - 1)
        return words

    def stripe_word(self, stripe):
        needed, position = window_kernels(self.col_table, self.row_table, stripe, self.col, self.line)
        for kernel in needed:
            if not self.kernel_defined[kernel][position]:
                return None
        for x, y in window_zones(stripe, self.col, self.line):
            if 0 <= x < ZONE_COLUMNS and 0 <= y < ZONE_ROWS and not self.level_defined[y][x]:
                return None
        word = field(self.levels, self.col_table, self.row_table, self.kernels, self.shift,
                     stripe, self.col, self.line)
        return min(word, self.ceilings[stripe])

    def table_errors(self):
        """Error bits 0 and 1 of every stripe for the active tables."""
        value = 0
        for stripe in range(STRIPES):
            if column_table_error(self.col_table, stripe):
                value |= 1 << (4 * stripe)
            if row_table_error(self.row_table):
                value |= 2 << (4 * stripe)
        return value
