import random
from dataclasses import dataclass, field

from mbist_model import (
    CHECKERBOARD, COLUMN_STRIPE, ROW_STRIPE, SOLID, Descriptor, coupling, dead_column, dead_row,
    element_word, extra_word, missing_word, stuck)


@dataclass
class Program:
    elements: list


@dataclass
class Run:
    label: str
    first: int
    last: int
    buses: dict
    log_enable: bool = False


@dataclass
class Case:
    name: str
    items: list = field(default_factory=list)


def march_c_minus(background=SOLID):
    return [
        element_word("up", background, "w0"),
        element_word("up", background, "r0 w1"),
        element_word("up", background, "r1 w0"),
        element_word("down", background, "r0 w1"),
        element_word("down", background, "r1 w0"),
        element_word("down", background, "r0"),
    ]


MARCH_C_MINUS = march_c_minus()


def bus(select, round_trip=2, words=512, width=64, faults=()):
    return Descriptor(True, round_trip, select, words - 1, width - 1), list(faults)


IDLE = Descriptor(False, 3, 0xEE, 511, 63)


def diagonal(first, count, value=1):
    return [stuck(first + k, first + k, value) for k in range(count)]


# workload

workload = Case("workload", [
    Program(MARCH_C_MINUS),
    Run("march c- on four 512x64 memories", 0, 5, {
        0: bus(0x11, 2, faults=[stuck(100, 17, 1)]),
        1: bus(0x52, 3, faults=[stuck(10, 3, 0), stuck(300, 60, 1)]),
        2: bus(0x93, 5),
        3: bus(0xD4, 6, faults=[stuck(511, 0, 1), stuck(511, 63, 1)]),
    }, log_enable=True),
])


# repair

BACK_TO_BACK = [
    element_word("up", SOLID, "w0"),
    element_word("up", SOLID, "r0 r0 w1 r1 r1 w0 r0 r0"),
    element_word("down", SOLID, "r0 w1 r1 r1"),
]

BACKGROUNDS = [
    element_word("up", CHECKERBOARD, "w0"),
    element_word("up", CHECKERBOARD, "r0 w1 r1"),
    element_word("down", COLUMN_STRIPE, "w0 r0 w1"),
    element_word("up", ROW_STRIPE, "w1 r1 w0 r0"),
    element_word("down", ROW_STRIPE, "r0"),
]

REPAIR_STORE = MARCH_C_MINUS + march_c_minus(CHECKERBOARD) + BACK_TO_BACK + BACKGROUNDS

repair = Case("repair", [
    Program(REPAIR_STORE),
    Run("back-to-back fails, two cells in one row", 12, 14, {
        0: bus(0x20, 4, faults=[stuck(5, 2, 1), stuck(5, 9, 0)]),
    }, log_enable=True),

    # row 5 turns must-repair on its second fail, so column 9 stays at two rows
    Run("back-to-back fails, row turns must-repair", 12, 14, {
        0: bus(0x21, 5, faults=[stuck(5, 2, 1), stuck(5, 11, 1), stuck(5, 9, 0),
                                stuck(100, 9, 0), stuck(200, 9, 0)]),
        3: bus(0x22, 2, faults=[dead_row(300, 1)]),
    }, log_enable=True),

    Run("dead lines", 0, 5, {
        0: bus(0x30, 2, faults=[dead_row(0, 1)]),
        1: bus(0x31, 3, faults=[dead_column(63, 0)]),
        2: bus(0x32, 4, faults=[dead_row(7, 1), dead_row(400, 1),
                                dead_column(3, 1), dead_column(60, 1)]),
        3: bus(0x33, 6, faults=[dead_row(1, 1), dead_row(2, 0), dead_row(511, 1)]),
    }),

    # row 20 marks columns 1 and 3 before it turns must-repair, which makes column 1 must-repair on bus 2
    Run("must-repair row and column", 0, 5, {
        0: bus(0x40, 5, faults=[dead_column(0, 1), dead_column(31, 0), dead_column(63, 1)]),
        1: bus(0x41, 2, faults=[stuck(20, 10, 1), stuck(20, 11, 1), stuck(20, 12, 1),
                                stuck(7, 40, 1), stuck(100, 40, 0), stuck(300, 40, 1)]),
        2: bus(0x42, 3, faults=[stuck(20, 1, 1), stuck(20, 2, 0), stuck(20, 3, 1),
                                stuck(50, 1, 1), stuck(60, 1, 1)]),
        3: bus(0x43, 4, faults=[stuck(row, 5 + (row - 1) // 3, 1) for row in range(1, 10)]),
    }),

    # bus 0 needs the search to back up twice before rows 1 and 3 with columns 5 and 8
    Run("diagonals and search", 0, 5, {
        0: bus(0x50, 6, faults=[stuck(1, 5, 1), stuck(2, 5, 1), stuck(3, 6, 1),
                                stuck(3, 7, 1), stuck(4, 8, 1)]),
        1: bus(0x51, 4, faults=diagonal(16, 4)),
        2: bus(0x52, 2, faults=diagonal(40, 5, 0)),
    }),

    Run("scattered faults and coupling", 0, 5, {
        0: bus(0x60, 3, faults=[stuck(9 + 50 * k, (7 * k + 3) % 64, k & 1) for k in range(9)]),
        3: bus(0x63, 6, faults=[coupling(0, 1, 12, 1)]),
    }, log_enable=True),

    Run("widths and depths", 0, 5, {
        0: bus(0x70, 2, words=512, width=1, faults=[stuck(77, 0, 1), stuck(78, 0, 0),
                                                    stuck(79, 0, 1), stuck(10, 1, 1)]),
        1: bus(0x71, 6, words=1, width=64, faults=[dead_row(0, 1)]),
        2: bus(0x72, 4, words=512, width=16, faults=[stuck(3, 16, 1), dead_column(63, 1)]),
        3: bus(0x73, 5, words=1, width=1, faults=[stuck(0, 0, 1)]),
    }, log_enable=True),

    Run("checkerboard march c-", 6, 11, {
        1: bus(0x80, 3, words=300, width=32, faults=[stuck(5, 3, 1), stuck(6, 3, 1)]),
        2: bus(0x81, 5, words=64, width=64, faults=[stuck(33, 0, 0), stuck(33, 1, 0),
                                                    stuck(34, 62, 1)]),
    }, log_enable=True),

    Run("all backgrounds", 15, 19, {
        0: bus(0x90, 2, words=128, width=8, faults=[stuck(0, 0, 1), stuck(127, 7, 0)]),
        1: bus(0x91, 3, words=2, width=64, faults=[stuck(1, 1, 0)]),
        2: bus(0x92, 4, words=511, width=63, faults=[stuck(0, 62, 0), stuck(510, 62, 1),
                                                     stuck(255, 63, 1)]),
        3: bus(0x93, 6, words=512, width=64, faults=[stuck(256, 32, 1), stuck(257, 33, 0)]),
    }, log_enable=True),
])


# limits

READ_HEAVY = [
    element_word("up", SOLID, "w0"),
    element_word("up", SOLID, "r0 r0 r0 r0 r0 r0 r0 r0"),
    element_word("down", SOLID, "r0 r0"),
]


SINGLE_ELEMENT = 41


# reads always expect what the previous writes left, so a fault-free memory passes
def long_program():
    generator = random.Random(64)
    background, polarity = SOLID, 0
    elements = []
    for k in range(64):
        count = 8 if k == SINGLE_ELEMENT else generator.randint(1, 8)
        starts_with_write = k == SINGLE_ELEMENT or generator.random() < 0.6
        if starts_with_write:
            background = generator.randrange(4)
        tokens = []
        for index in range(count):
            if (index == 0 and starts_with_write) or (index > 0 and generator.random() < 0.4):
                polarity = generator.randrange(2)
                tokens.append(f"w{polarity}")
            else:
                tokens.append(f"r{polarity}")
        unused = 0
        if k % 3 == 0:
            unused = generator.getrandbits(42) << 22
            unused |= generator.getrandbits(2 * (8 - count)) << (6 + 2 * count)
        elements.append(element_word(generator.choice(("up", "down")), background,
                                     " ".join(tokens), unused))
    return elements


limits = Case("limits", [
    Program(MARCH_C_MINUS + READ_HEAVY),
    Run("dead column, every read fails", 6, 7, {
        0: bus(0xA0, 6, faults=[dead_column(17, 1)]),
    }),
    Run("first element reads during the clear", 7, 8, {
        0: bus(0xA1, 6, faults=[dead_column(0, 1)]),
        2: bus(0xA2, 2, faults=[dead_column(40, 1)]),
    }),

    # read 700 is an r1 of element 2, read 5 an r0 of element 1, write 1000 a w1 of element 1
    Run("missing and extra words", 0, 5, {
        0: bus(0xB0, 4, width=40, faults=[missing_word(700)]),
        1: bus(0xB1, 2, faults=[missing_word(5)]),
        2: bus(0xB2, 6, faults=[extra_word(1000)]),
        3: bus(0xB3, 3),
    }, log_enable=True),

    Run("one-word memories", 0, 5, {
        0: bus(0xC0, 2, words=1, faults=[stuck(0, 63, 1)]),
        1: bus(0xC1, 3, words=1, width=1, faults=[stuck(0, 0, 0)]),
        2: bus(0xC2, 5, words=1, width=8),
        3: bus(0xC3, 6, words=1, faults=[stuck(0, 4, 1), stuck(0, 5, 1), stuck(0, 6, 0)]),
    }, log_enable=True),

    Program(long_program()),
    Run("64 elements on one-word memories", 0, 63, {
        0: bus(0xD0, 6, words=1, faults=[stuck(0, 0, 1), stuck(0, 9, 0)]),
        1: bus(0xD1, 2, words=1, width=32, faults=[stuck(0, 31, 1)]),
        2: bus(0xD2, 3, words=1),
        3: bus(0xD3, 4, words=1, width=1),
    }, log_enable=True),
    Run("single element", SINGLE_ELEMENT, SINGLE_ELEMENT, {
        0: bus(0xD4, 5, words=512, faults=[stuck(200, 21, 1), stuck(200, 22, 0)]),
        1: bus(0xD5, 2, words=3, width=64, faults=[dead_row(2, 1)]),
    }, log_enable=True),
])


# four dead columns

FULL_RATE = [
    element_word("up", SOLID, "w0"),
    element_word("up", SOLID, "r0 r0"),
    element_word("down", SOLID, "r0 r0"),
]


# columns 2k and 2k+1, offset by 16 on each further bus, fail in rows 0 to 4 and are must-repair.
# One more column fails in row 5 (even k) or in rows 5 and 6 (odd k) and takes the spare rows.
# Taking that column as must-repair, or either walked column as not, changes the fuse word.
def column_walk_runs():
    runs = []
    for k in range(32):
        buses = {}
        for number in range(4):
            first = (2 * k + 16 * number) % 64
            second = first + 1
            extra = (first + 32 + (k & 1)) % 64
            faults = [stuck(row, column, 1) for row in range(5) for column in (first, second)]
            faults += [stuck(row, extra, 1) for row in range(5, 6 + (k & 1))]
            buses[number] = bus(0x40 + 4 * k + number, 2 + (k + number) % 5, words=8, faults=faults)
        runs.append(Run(f"must-repair columns {2 * k} and {2 * k + 1}", 3, 8, buses))
    return runs


deadcols = Case("deadcols", [
    Program(FULL_RATE + MARCH_C_MINUS),
    Run("one dead column per bus, reads only", 0, 2, {
        0: bus(0xE0, 2, words=128, faults=[dead_column(0, 1)]),
        1: bus(0xE1, 3, words=128, faults=[dead_column(21, 1)]),
        2: bus(0xE2, 5, words=128, faults=[dead_column(42, 1)]),
        3: bus(0xE3, 6, words=128, faults=[dead_column(63, 1)]),
    }, log_enable=True),
    Run("two dead columns per bus, march c-", 3, 8, {
        0: bus(0xE4, 6, words=64, faults=[dead_column(1, 0), dead_column(2, 1)]),
        1: bus(0xE5, 5, words=64, faults=[dead_column(30, 1), dead_column(31, 0)]),
        2: bus(0xE6, 3, words=64, faults=[dead_column(50, 0), dead_column(51, 1)]),
        3: bus(0xE7, 2, words=64, faults=[dead_column(61, 1), dead_column(62, 0)]),
    }, log_enable=True),
] + column_walk_runs())


# two buses at full rate

TWO_BUS = [
    element_word("up", SOLID, "w0"),
    element_word("up", SOLID, "r0 r0 r0"),
]

twobus = Case("twobus", [
    Program(TWO_BUS),
    Run("buses 1 and 2 fail every read", 0, 1, {
        1: bus(0xF1, 4, words=32, faults=[dead_column(33, 1)]),
        2: bus(0xF2, 2, words=32, faults=[dead_column(5, 1), dead_column(40, 1)]),
    }, log_enable=True),
    Run("buses 0 and 3 fail every read", 0, 1, {
        0: bus(0xF0, 6, words=32, width=48, faults=[dead_column(47, 1)]),
        3: bus(0xF3, 3, words=32, faults=[dead_column(0, 1), dead_column(1, 1), dead_column(2, 1)]),
    }, log_enable=True),
])


# results table full

def results_runs():
    runs = []
    for k in range(65):
        buses = {}
        for number in range(4):
            width = 1 + (5 * k + 11 * number) % 64
            column = (7 * k + 13 * number) % width
            choice = (k + number) % 3
            faults = []
            if choice == 1:
                faults = [stuck(0, column, (k >> 1) & 1)]
            elif choice == 2:
                faults = [dead_row(0, number & 1)]
            buses[number] = bus((4 * k + number) & 0xFF, 2 + (k + number) % 5, words=1,
                                width=width, faults=faults)
        runs.append(Run(f"one-word run {k}", 0, 5, buses))
    return runs


results = Case("results", [Program(MARCH_C_MINUS)] + results_runs())


# review cases

review = Case("review", [
    Program(MARCH_C_MINUS),
    Run("fault-free, 512x64", 0, 5, {
        0: bus(0x01, 2), 1: bus(0x02, 3), 2: bus(0x03, 5), 3: bus(0x04, 6),
    }, log_enable=True),
    Run("fault-free, mixed sizes", 0, 5, {
        0: bus(0x05, 6, words=100, width=32), 1: bus(0x06, 4, words=1, width=8),
        2: bus(0x07, 2, words=300), 3: bus(0x08, 3, words=512, width=1),
    }, log_enable=True),
    Run("fault-free, 512x64 again", 0, 5, {
        0: bus(0x09, 3), 1: bus(0x0A, 2), 2: bus(0x0B, 6), 3: bus(0x0C, 5),
    }),
    Run("bus 2 alone", 0, 5, {
        2: bus(0x10, 4, faults=[stuck(42, 42, 1)]),
    }, log_enable=True),
    Run("buses 0 and 3", 0, 5, {
        0: bus(0x11, 2, faults=[stuck(1, 1, 0), stuck(2, 2, 0)]),
        3: bus(0x12, 6, faults=[dead_row(9, 0)]),
    }, log_enable=True),
    Run("buses 0, 1 and 3", 0, 5, {
        0: bus(0x13, 3, words=256, faults=[stuck(255, 0, 1)]),
        1: bus(0x14, 5, faults=[dead_column(8, 1)]),
        3: bus(0x15, 2, faults=diagonal(0, 5)),
    }),
    Run("held fuse link, first", 0, 5, {
        0: bus(0x16, 2, faults=[stuck(3, 4, 1)]),
        1: bus(0x17, 3, faults=[dead_row(10, 1), dead_row(11, 1)]),
        2: bus(0x18, 4, faults=[dead_row(1, 1), dead_row(2, 1), dead_row(3, 1)]),
        3: bus(0x19, 6),
    }, log_enable=True),
    Run("held fuse link, second", 0, 5, {
        0: bus(0x1A, 6, faults=[stuck(500, 7, 0)]),
        1: bus(0x1B, 5, faults=[stuck(12, 30, 1), stuck(13, 31, 1)]),
        2: bus(0x1C, 3, faults=[coupling(0, 1, 12, 1)]),
        3: bus(0x1D, 2, faults=[dead_column(0, 1), dead_column(63, 0)]),
    }),
    Run("held fuse link, third", 0, 5, {
        0: bus(0x1E, 4, words=64, faults=[missing_word(100)]),
        1: bus(0x1F, 2, faults=[stuck(64, 16, 1)]),
        2: bus(0x20, 3, words=2, faults=[stuck(1, 1, 1)]),
        3: bus(0x21, 5, faults=[dead_row(77, 0), stuck(78, 5, 1)]),
    }, log_enable=True),
])


CASES = [workload, repair, limits, deadcols, twobus, results, review]
