import glob
import os
import random
import unittest

from cases import CASES, MARCH_C_MINUS
from mbist_model import (
    Fault, run, PASS, REPAIRED, UNREPAIRABLE, BUS_ERROR, Descriptor, FailRecord, RowTable, allocate,
    coupling, dead_column, element_word, exhaustive_verdict, fuse_word, log_record,
    missing_word, operation_count, operation_sequence, run_bus, stuck, SOLID, CHECKERBOARD,
    COLUMN_STRIPE, ROW_STRIPE)


def fail(row, *columns, count=None):
    count = len(columns) if count is None else count
    second = columns[1] if len(columns) > 1 else 0
    return FailRecord(row, count, columns[0], second, 1, 0)


def merged(*fails):
    table = RowTable()
    for record in fails:
        table.merge(record)
    return table


class MergeRules(unittest.TestCase):
    def test_third_column_makes_row_must_repair(self):
        table = merged(fail(3, 4), fail(3, 4, 9), fail(3, 1), fail(3, 20))
        self.assertEqual(table.count[3], 3)
        self.assertEqual(table.column_count[4], 1)
        self.assertEqual(table.column_count[9], 1)
        self.assertEqual(table.column_count[1], 0)
        self.assertEqual(table.column_count[20], 0)

    def test_two_new_columns_on_one_recorded(self):
        table = merged(fail(8, 7), fail(8, 2, 3))
        self.assertEqual(table.count[8], 3)
        self.assertEqual(table.column_count[2], 0)
        self.assertEqual(table.column_count[3], 0)
        self.assertEqual(table.column_count[7], 1)

    def test_two_new_columns_recorded_ascending(self):
        table = merged(fail(4, 3, 8))
        self.assertEqual((table.count[4], table.columns[4]), (2, [3, 8]))
        self.assertEqual((table.column_count[3], table.column_count[8]), (1, 1))

    def test_wide_fail_touches_no_column(self):
        table = merged(fail(11, 0, 1, count=5))
        self.assertEqual(table.count[11], 3)
        self.assertEqual(sum(table.column_count), 0)

    def test_recorded_order_and_residual_order(self):
        table = merged(fail(6, 9), fail(6, 2, 9), fail(6, 9))
        self.assertEqual(table.columns[6], [9, 2])
        self.assertEqual(table.scan(511), ([], [], [(6, 9), (6, 2)]))

    def test_column_saturates_and_hides_residuals(self):
        table = merged(*[fail(row, 6) for row in range(1, 6)], fail(9, 6, 7))
        self.assertEqual(table.column_count[6], 3)
        self.assertEqual(table.scan(511), ([], [6], [(9, 7)]))

    def test_counts_kept_after_row_turns_must_repair(self):
        table = merged(fail(20, 1, 3), fail(20, 2), fail(50, 1), fail(60, 1))
        self.assertEqual(table.scan(511), ([20], [1], []))


class Words(unittest.TestCase):
    def test_fuse_word_layout(self):
        # status 1, bus 2, select a5, rows 3 and 500, columns 0 and 63
        self.assertEqual(fuse_word(REPAIRED, 2, 0xA5, [3, 500], [0, 63]), 0x0000_3F81_FA40_7A59)

    def test_log_record_layout(self):
        record = FailRecord(row=1, count=2, col0=7, col1=40, element=5, operation=3)
        self.assertEqual(log_record(1, 0x3C, record), 0x0000_5038_200B_14F1)

    def test_element_encoding(self):
        self.assertEqual(element_word("down", SOLID, "r1 w0"), 0x189)


class Operations(unittest.TestCase):
    def test_march_c_minus_count(self):
        self.assertEqual(operation_count(MARCH_C_MINUS, 0, 5, 511), 5120)
        result = run_bus(0, Descriptor(True, 2, 0, 511, 63), MARCH_C_MINUS, 0, 5, [], False)
        self.assertEqual((result.operations, result.reads, result.writes), (5120, 2560, 2560))
        self.assertEqual(result.status, PASS)

    def test_background_data(self):
        store = [element_word("down", CHECKERBOARD, "w0 r1"), element_word("up", ROW_STRIPE, "w1"),
                 element_word("up", COLUMN_STRIPE, "r0")]
        expected = [
            (0, 0, 1, True, 0x5555_5555_5555_5555), (0, 1, 1, False, 0xAAAA_AAAA_AAAA_AAAA),
            (0, 0, 0, True, 0xAAAA_AAAA_AAAA_AAAA), (0, 1, 0, False, 0x5555_5555_5555_5555),
            (1, 0, 0, True, 0xFFFF_FFFF_FFFF_FFFF), (1, 0, 1, True, 0),
            (2, 0, 0, False, 0xAAAA_AAAA_AAAA_AAAA), (2, 0, 1, False, 0xAAAA_AAAA_AAAA_AAAA)]
        self.assertEqual(list(operation_sequence(store, 0, 2, 1)), expected)

    def test_coupling_seen_only_by_last_element(self):
        result = run_bus(3, Descriptor(True, 6, 0x63, 511, 63), MARCH_C_MINUS, 0, 5,
                         [coupling(0, 1, 12, 1)], True)
        self.assertEqual(result.fails, [FailRecord(1, 1, 12, 0, 5, 0)])
        self.assertEqual((result.status, result.rows, result.columns), (REPAIRED, [1], []))

    def test_missing_word_fails_and_errors(self):
        result = run_bus(0, Descriptor(True, 4, 0, 511, 39), MARCH_C_MINUS, 0, 5,
                         [missing_word(700)], False)
        self.assertEqual(result.fails, [FailRecord(188, 40, 0, 1, 2, 0)])
        self.assertEqual(result.status, BUS_ERROR)

    def test_fault_above_last_bit(self):
        result = run_bus(2, Descriptor(True, 4, 0, 511, 15), MARCH_C_MINUS, 0, 5,
                         [stuck(3, 16, 1), dead_column(63, 1)], False)
        self.assertEqual((result.status, result.fails), (PASS, []))


class Allocation(unittest.TestCase):
    def test_search_backs_up(self):
        residual = [(1, 5), (2, 5), (3, 6), (3, 7), (4, 8)]
        self.assertEqual(allocate([], [], residual), (REPAIRED, [1, 3], [5, 8]))

    def test_limits(self):
        self.assertEqual(allocate([1, 2, 3], [], [])[0], UNREPAIRABLE)
        self.assertEqual(allocate([], [4, 5, 6], [])[0], UNREPAIRABLE)
        diagonal = [(k, k) for k in range(5)]
        self.assertEqual(allocate([], [], diagonal[:4]), (REPAIRED, [0, 1], [2, 3]))
        self.assertEqual(allocate([], [], diagonal)[0], UNREPAIRABLE)

    def test_search_against_exhaustive_on_merged_fails(self):
        generator = random.Random(1)
        outcomes = set()
        for _ in range(400):
            table = RowTable()
            for _ in range(generator.randint(1, 14)):
                row = generator.randrange(12)
                columns = sorted(generator.sample(range(10), generator.choice((1, 1, 2))))
                count = len(columns) if generator.random() < 0.9 else 4
                table.merge(fail(row, *columns, count=count))
            must_rows, must_columns, residual = table.scan(11)
            status, rows, columns = allocate(must_rows, must_columns, residual)
            self.assertEqual(status, exhaustive_verdict(must_rows, must_columns, residual))
            if status == REPAIRED:
                self.assertTrue(all(row in rows or col in columns for row, col in residual))
                self.assertTrue(set(must_rows) <= set(rows) and set(must_columns) <= set(columns))
            outcomes.add(status)
        self.assertEqual(outcomes, {REPAIRED, UNREPAIRABLE})

    def test_search_against_exhaustive_on_collar_faults(self):
        generator = random.Random(2)
        outcomes = set()
        for _ in range(150):
            faults = {}
            for _ in range(generator.randint(1, 8)):
                faults[(generator.randrange(16), generator.randrange(8))] = generator.randrange(2)
            cells = [stuck(row, col, value) for (row, col), value in faults.items()]
            result = run_bus(1, Descriptor(True, 3, 0x5A, 15, 7), MARCH_C_MINUS, 0, 5, cells, False)
            verdict = exhaustive_verdict(result.must_rows, result.must_columns, result.residual)
            self.assertEqual(result.status, verdict)
            outcomes.add(result.status)
        self.assertEqual(outcomes, {REPAIRED, UNREPAIRABLE})


class CaseFiles(unittest.TestCase):
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def replay(self, path):
        with open(path) as source:
            lines = source.read().splitlines()
        self.assertEqual(lines[0], "// generated by model/gen_cases.py from model/cases.py; do not edit")
        self.assertTrue(all(len(line) == 16 for line in lines[1:]))
        words = [int(line, 16) for line in lines[1:]]
        store = [None] * 64
        position = 0
        runs = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        while True:
            word = take()
            tag, number, payload = word >> 56, (word >> 48) & 0xFF, word & ((1 << 48) - 1)
            if tag == 0xFF:
                break
            if tag == 0x01:
                count = payload & 0x7F
                store[:count] = [take() for _ in range(count)]
                continue
            self.assertEqual(tag, 0x02)
            first, last, log_enable = payload & 0x3F, (payload >> 8) & 0x3F, bool((payload >> 16) & 1)
            descriptors = [Descriptor.decode(take() & 0xFFFF_FFFF) for _ in range(4)]
            faults, fuses, fails, operations, logs = {}, [], {}, {}, {}
            while True:
                word = take()
                tag, number, payload = word >> 56, (word >> 48) & 0xFF, word & ((1 << 48) - 1)
                if tag == 0x0F:
                    break
                if tag == 0x03:
                    faults.setdefault(number, []).append(Fault.decode(payload))
                elif tag == 0x10:
                    fuses.append(take())
                elif tag == 0x11:
                    logs.setdefault(number, []).append(take())
                elif tag == 0x12:
                    fails[number] = payload & 0xFFFF
                elif tag == 0x13:
                    operations[number] = payload & 0xFFFF_FFFF
                else:
                    self.fail(f"unknown tag {tag:#x}")
            result = run(store, first, last, log_enable, descriptors, faults)
            self.assertEqual(fuses, result.fuse_words)
            self.assertEqual(fails, {r.bus: r.fail_total for r in result.buses})
            self.assertEqual(operations, {r.bus: r.operations for r in result.buses})
            self.assertEqual(logs, {r.bus: r.log for r in result.buses if r.log})
            runs += 1
        self.assertEqual(position, len(words))
        return runs

    def test_files_replay(self):
        names = sorted(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(self.folder, "*.hex")))
        self.assertEqual(names, sorted(case.name for case in CASES))
        for name in names:
            with self.subTest(name=name):
                self.assertGreater(self.replay(os.path.join(self.folder, name + ".hex")), 0)


if __name__ == "__main__":
    unittest.main()
