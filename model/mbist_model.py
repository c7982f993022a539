from dataclasses import dataclass, field
from itertools import combinations

BUSES = 4
ROWS = 512
COLUMNS = 64
PROGRAM_SIZE = 64
WORD_MASK = (1 << 64) - 1
SPARE_ROWS = 2
SPARE_COLUMNS = 2
COUNTER_MAX = 0xFFFF

PASS = 0
REPAIRED = 1
UNREPAIRABLE = 2
BUS_ERROR = 3
STATUS_NAMES = ("PASS", "REPAIRED", "UNREPAIRABLE", "BUS_ERROR")

STUCK = 0
ROW_STUCK = 1
COL_STUCK = 2
COUPLING = 3
MISSING_WORD = 4
EXTRA_WORD = 5

SOLID = 0
CHECKERBOARD = 1
COLUMN_STRIPE = 2
ROW_STRIPE = 3

ODD_BITS = 0xAAAA_AAAA_AAAA_AAAA
EVEN_BITS = 0x5555_5555_5555_5555


def background_word(background, address):
    odd_address = address & 1
    if background == SOLID:
        return 0
    if background == CHECKERBOARD:
        return EVEN_BITS if odd_address else ODD_BITS
    if background == COLUMN_STRIPE:
        return ODD_BITS
    return WORD_MASK if odd_address else 0


# march elements

@dataclass(frozen=True)
class Operation:
    write: bool
    polarity: int


@dataclass(frozen=True)
class Element:
    down: bool
    background: int
    operations: tuple

    @classmethod
    def decode(cls, word):
        count = ((word >> 3) & 7) + 1
        operations = tuple(
            Operation(bool((word >> (6 + 2 * k)) & 1), (word >> (7 + 2 * k)) & 1)
            for k in range(count))
        return cls(bool(word & 1), (word >> 1) & 3, operations)

    def encode(self, unused=0):
        word = int(self.down) | self.background << 1 | (len(self.operations) - 1) << 3
        for k, operation in enumerate(self.operations):
            word |= int(operation.write) << (6 + 2 * k) | operation.polarity << (7 + 2 * k)
        return word | unused


def element_word(order, background, text, unused=0):
    operations = []
    for token in text.split():
        if token[0] not in "rw" or token[1:] not in ("0", "1"):
            raise ValueError(f"bad operation {token!r}")
        operations.append(Operation(token[0] == "w", int(token[1:])))
    if not 1 <= len(operations) <= 8:
        raise ValueError("an element has 1 to 8 operations")
    if order not in ("up", "down"):
        raise ValueError(f"bad order {order!r}")
    if unused & ((1 << (6 + 2 * len(operations))) - 1):
        raise ValueError("unused bits overlap the element's fields")
    element = Element(order == "down", background, tuple(operations))
    word = element.encode(unused)
    if Element.decode(word) != element:
        raise AssertionError("element does not decode to itself")
    return word


def program_register(first, last, log_enable):
    return first | last << 8 | int(log_enable) << 16


# descriptors and faults

@dataclass(frozen=True)
class Descriptor:
    enable: bool = False
    round_trip: int = 2
    select: int = 0
    last_address: int = ROWS - 1
    last_bit: int = COLUMNS - 1

    @property
    def word(self):
        return (int(self.enable) | self.round_trip << 1 | self.select << 8
                | self.last_address << 16 | self.last_bit << 25)

    @classmethod
    def decode(cls, word):
        return cls(bool(word & 1), (word >> 1) & 7, (word >> 8) & 0xFF,
                   (word >> 16) & 0x1FF, (word >> 25) & 0x3F)

    def check(self):
        if not 2 <= self.round_trip <= 6:
            raise ValueError(f"round trip {self.round_trip} outside 2..6")
        if not (0 <= self.select <= 0xFF and 0 <= self.last_address < ROWS
                and 0 <= self.last_bit < COLUMNS):
            raise ValueError(f"descriptor field out of range: {self}")


@dataclass(frozen=True)
class Fault:
    kind: int
    row: int = 0
    col: int = 0
    value: int = 0
    aggressor_row: int = 0
    n: int = 0

    @property
    def payload(self):
        return (self.kind << 44 | self.row << 35 | self.col << 29 | self.value << 28
                | self.aggressor_row << 19 | self.n)

    @classmethod
    def decode(cls, payload):
        return cls((payload >> 44) & 0xF, (payload >> 35) & 0x1FF, (payload >> 29) & 0x3F,
                   (payload >> 28) & 1, (payload >> 19) & 0x1FF, payload & 0x7FFFF)


def stuck(row, col, value):
    return Fault(STUCK, row=row, col=col, value=value)


def dead_row(row, value):
    return Fault(ROW_STUCK, row=row, value=value)


def dead_column(col, value):
    return Fault(COL_STUCK, col=col, value=value)


def coupling(aggressor_row, victim_row, col, value):
    return Fault(COUPLING, row=victim_row, col=col, value=value, aggressor_row=aggressor_row)


def missing_word(n):
    return Fault(MISSING_WORD, n=n)


def extra_word(n):
    return Fault(EXTRA_WORD, n=n)


# collar memory

class Collar:
    def __init__(self, faults):
        self.stored = [0] * ROWS
        self.force_mask = [0] * ROWS
        self.force_value = [0] * ROWS
        self.hold_mask = [0] * ROWS
        self.couplings = {}
        self.missing_reads = set()
        self.extra_writes = set()
        for fault in faults:
            self.add(fault)

    def force(self, row, mask, value):
        value_bits = mask if value else 0
        overlap = self.force_mask[row] & mask
        if (self.force_value[row] ^ value_bits) & overlap:
            raise ValueError(f"stuck faults disagree in row {row}")
        self.force_mask[row] |= mask
        self.force_value[row] = (self.force_value[row] & ~mask) | value_bits

    def add(self, fault):
        if not (0 <= fault.row < ROWS and 0 <= fault.col < COLUMNS and fault.value in (0, 1)
                and 0 <= fault.aggressor_row < ROWS and 0 <= fault.n < 1 << 19):
            raise ValueError(f"fault field out of range: {fault}")
        if fault.kind == STUCK:
            self.force(fault.row, 1 << fault.col, fault.value)
            self.hold_mask[fault.row] |= 1 << fault.col
        elif fault.kind == ROW_STUCK:
            self.force(fault.row, WORD_MASK, fault.value)
        elif fault.kind == COL_STUCK:
            for row in range(ROWS):
                self.force(row, 1 << fault.col, fault.value)
        elif fault.kind == COUPLING:
            if fault.row == fault.aggressor_row:
                raise ValueError("coupling victim equals its aggressor")
            self.couplings.setdefault(fault.aggressor_row, []).append(
                (fault.row, fault.col, fault.value))
        elif fault.kind == MISSING_WORD:
            self.missing_reads.add(fault.n)
        elif fault.kind == EXTRA_WORD:
            self.extra_writes.add(fault.n)
        else:
            raise ValueError(f"unknown fault kind {fault.kind}")

    def write(self, address, data):
        old = self.stored[address]
        hold = self.hold_mask[address]
        new = (data & ~hold) | (old & hold)
        self.stored[address] = new

        # couplings act on the stored word after the write and do not chain
        for victim, col, value in self.couplings.get(address, ()):
            if (old >> col) & 1 and not (new >> col) & 1:
                if value:
                    self.stored[victim] |= 1 << col
                else:
                    self.stored[victim] &= ~(1 << col)

    def read(self, address):
        return (self.stored[address] & ~self.force_mask[address]) | self.force_value[address]


# operation sequence

def operation_sequence(store, first, last, last_address):
    for element_index in range(first, last + 1):
        element = Element.decode(store[element_index])
        addresses = range(last_address, -1, -1) if element.down else range(last_address + 1)
        for address in addresses:
            background = background_word(element.background, address)
            for op_index, operation in enumerate(element.operations):
                data = background ^ (WORD_MASK if operation.polarity else 0)
                yield element_index, op_index, address, operation.write, data


def operation_count(store, first, last, last_address):
    return sum(len(Element.decode(store[k]).operations) for k in range(first, last + 1)) * (last_address + 1)


# compare and fail records

@dataclass(frozen=True)
class FailRecord:
    row: int
    count: int
    col0: int
    col1: int
    element: int
    operation: int

    @property
    def columns(self):
        return (self.col0,) if self.count == 1 else (self.col0, self.col1)


def compare(expected, actual, last_bit, row, element, operation):
    difference = (expected ^ actual) & ((1 << (last_bit + 1)) - 1)
    if not difference:
        return None
    failing = [b for b in range(last_bit + 1) if (difference >> b) & 1]
    second = failing[1] if len(failing) > 1 else 0
    return FailRecord(row, len(failing), failing[0], second, element, operation)


# row entries and column counts

class RowTable:
    def __init__(self):
        self.count = [0] * ROWS
        self.columns = [[] for _ in range(ROWS)]
        self.column_count = [0] * COLUMNS

    def merge(self, fail):
        row = fail.row
        if self.count[row] == 3:
            return
        if fail.count >= 3:
            self.count[row] = 3
            return
        new = [c for c in fail.columns if c not in self.columns[row]]
        if self.count[row] + len(new) >= 3:
            self.count[row] = 3
            return
        self.columns[row].extend(sorted(new))
        self.count[row] += len(new)
        for c in new:
            self.column_count[c] = min(3, self.column_count[c] + 1)

    def scan(self, last_address):
        must_columns = [c for c in range(COLUMNS) if self.column_count[c] == 3]
        must_rows = []
        residual = []
        for row in range(last_address + 1):
            if self.count[row] == 3:
                must_rows.append(row)
            elif self.count[row]:
                residual.extend((row, c) for c in self.columns[row] if c not in must_columns)
        return must_rows, must_columns, residual


# allocation

def cover_search(residual, rows, columns, spare_rows, spare_columns):
    for row, col in residual:
        if row not in rows and col not in columns:
            break
    else:
        return rows, columns
    if spare_rows:
        found = cover_search(residual, rows + [row], columns, spare_rows - 1, spare_columns)
        if found:
            return found
    if spare_columns:
        found = cover_search(residual, rows, columns + [col], spare_rows, spare_columns - 1)
        if found:
            return found
    return None


def allocate(must_rows, must_columns, residual):
    if len(must_rows) > SPARE_ROWS or len(must_columns) > SPARE_COLUMNS:
        return UNREPAIRABLE, [], []
    spare_rows = SPARE_ROWS - len(must_rows)
    spare_columns = SPARE_COLUMNS - len(must_columns)
    if len(residual) > 2 * spare_rows + 2 * spare_columns:
        return UNREPAIRABLE, [], []
    found = cover_search(residual, [], [], spare_rows, spare_columns)
    if found is None:
        return UNREPAIRABLE, [], []
    rows, columns = found
    return REPAIRED, sorted(must_rows + rows), sorted(must_columns + columns)


def exhaustive_verdict(must_rows, must_columns, residual):
    if len(must_rows) > SPARE_ROWS or len(must_columns) > SPARE_COLUMNS:
        return UNREPAIRABLE
    spare_rows = SPARE_ROWS - len(must_rows)
    spare_columns = SPARE_COLUMNS - len(must_columns)

    # rows and columns without a residual fault cannot help a cover
    candidate_rows = sorted({row for row, _ in residual})
    for row_count in range(spare_rows + 1):
        for rows in combinations(candidate_rows, row_count):
            left = sorted({col for row, col in residual if row not in rows})
            if len(left) > spare_columns:
                continue
            for column_count in range(len(left) + 1):
                for columns in combinations(left, column_count):
                    if all(row in rows or col in columns for row, col in residual):
                        return REPAIRED
    return UNREPAIRABLE


# fuse words and log records

def fuse_word(status, bus, select, rows=(), columns=()):
    if status != REPAIRED and (rows or columns):
        raise ValueError("spares are only reported with REPAIRED")
    if list(rows) != sorted(rows) or list(columns) != sorted(columns):
        raise ValueError("spares must be ascending")
    word = status | bus << 2 | select << 4
    for k, row in enumerate(rows):
        word |= 1 << (12 + 10 * k) | row << (13 + 10 * k)
    for k, col in enumerate(columns):
        word |= 1 << (32 + 7 * k) | col << (33 + 7 * k)
    return word


def decode_fuse_word(word):
    rows = [(word >> (13 + 10 * k)) & 0x1FF for k in range(2) if (word >> (12 + 10 * k)) & 1]
    columns = [(word >> (33 + 7 * k)) & 0x3F for k in range(2) if (word >> (32 + 7 * k)) & 1]
    return word & 3, (word >> 2) & 3, (word >> 4) & 0xFF, rows, columns


def log_record(bus, select, fail):
    col1 = fail.col1 if fail.count >= 2 else 0
    return (bus | select << 2 | fail.element << 10 | fail.operation << 16 | fail.row << 19
            | fail.count << 28 | fail.col0 << 35 | col1 << 41)


# runs

@dataclass
class BusResult:
    bus: int
    descriptor: Descriptor
    status: int
    rows: list
    columns: list
    fails: list
    operations: int
    reads: int
    writes: int
    bus_error: bool
    must_rows: list
    must_columns: list
    residual: list
    fuse: int
    log: list = field(default_factory=list)

    @property
    def fail_total(self):
        return min(len(self.fails), COUNTER_MAX)

    @property
    def status_name(self):
        return STATUS_NAMES[self.status]


@dataclass
class RunResult:
    buses: list

    @property
    def fuse_words(self):
        return [result.fuse for result in self.buses]


def run_bus(bus, descriptor, store, first, last, faults, log_enable):
    collar = Collar(faults)
    table = RowTable()
    fails = []
    reads = writes = operations = 0
    bus_error = False

    for element_index, op_index, address, write, data in operation_sequence(
            store, first, last, descriptor.last_address):
        operations += 1
        if write:
            if writes in collar.extra_writes:
                bus_error = True
            writes += 1
            collar.write(address, data)
            continue

        if reads in collar.missing_reads:
            bus_error = True
            answer = 0
        else:
            answer = collar.read(address)
        reads += 1
        fail = compare(data, answer, descriptor.last_bit, address, element_index, op_index)
        if fail:
            fails.append(fail)
            table.merge(fail)

    # a missing or extra word that never happens would make a silent case
    if any(n >= reads for n in collar.missing_reads) or any(n >= writes for n in collar.extra_writes):
        raise ValueError(f"bus {bus}: missing or extra word beyond the run's operations")
    if operations != operation_count(store, first, last, descriptor.last_address):
        raise AssertionError("operation count mismatch")

    # residual scan starts after the last merge
    must_rows, must_columns, residual = table.scan(descriptor.last_address)
    rows, columns = [], []
    if bus_error:
        status = BUS_ERROR
    elif not fails:
        status = PASS
    else:
        status, rows, columns = allocate(must_rows, must_columns, residual)
        reference = exhaustive_verdict(must_rows, must_columns, residual)
        if reference != status:
            raise AssertionError(f"bus {bus}: search gives {STATUS_NAMES[status]}, "
                                 f"exhaustive search gives {STATUS_NAMES[reference]}")
        if status == REPAIRED:
            check_cover(must_rows, must_columns, residual, rows, columns)

    result = BusResult(bus, descriptor, status, rows, columns, fails, operations, reads, writes,
                       bus_error, must_rows, must_columns, residual,
                       fuse_word(status, bus, descriptor.select, rows, columns))
    if log_enable:
        result.log = [log_record(bus, descriptor.select, fail) for fail in fails]
    return result


def check_cover(must_rows, must_columns, residual, rows, columns):
    if len(rows) > SPARE_ROWS or len(columns) > SPARE_COLUMNS:
        raise AssertionError("cover uses too many spares")
    if not (set(must_rows) <= set(rows) and set(must_columns) <= set(columns)):
        raise AssertionError("cover leaves a must-repair line")
    if any(row not in rows and col not in columns for row, col in residual):
        raise AssertionError("cover leaves a residual fault")


def run(store, first, last, log_enable, descriptors, faults):
    if len(descriptors) != BUSES:
        raise ValueError("four descriptors are needed")
    if not 0 <= first <= last < PROGRAM_SIZE:
        raise ValueError(f"FIRST {first} and LAST {last} are not a valid range")
    if not any(d.enable for d in descriptors):
        raise ValueError("no bus is enabled")
    for k in range(first, last + 1):
        if store[k] is None:
            raise ValueError(f"program store element {k} was never loaded")
    for descriptor in descriptors:
        descriptor.check()

    results = []
    for bus, descriptor in enumerate(descriptors):
        bus_faults = faults.get(bus, [])
        if not descriptor.enable:
            if bus_faults:
                raise ValueError(f"faults on disabled bus {bus}")
            continue
        results.append(run_bus(bus, descriptor, store, first, last, bus_faults, log_enable))
    return RunResult(results)
