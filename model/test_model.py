#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ctu_model import (ADDR_THRESHOLD, ADDR_WIDTH, COARSE_MOD, LATENCY, Registers, column_header, event_header,
                       hit_word, readout_hit, trailer)
from gen_cases import ADDR_ADMIT_OFFSET, ADDR_LATENCY, Case


def new_case(threshold, width, offset=0, latency=64):
    case = Case("test")
    writes = [(ADDR_THRESHOLD, threshold), (ADDR_WIDTH, width), (ADDR_ADMIT_OFFSET, offset), (ADDR_LATENCY, latency)]
    done = case.ahb(20, [case.write(addr, data) for addr, data in writes])
    case.sync(done + 5)
    return case


def pair(case, coarse, fine, count=2):
    for column in range(count):
        case.hit(case.zero_edge(coarse), column, hit_word(column, coarse, fine, 10))


def run(case, edges=200):
    case.end(case.last_sync + edges)
    case.run()
    return case.model


def decode(word):
    return {"coarse": word >> 15, "fine": (word >> 12) & 7, "sum": (word >> 4) & 0xFF,
            "collision": (word >> 2) & 1, "offset": word & 3}


class Trigger(unittest.TestCase):
    def test_one_cluster(self):
        case = new_case(threshold=3, width=4)
        for column in range(3):
            case.hit(case.zero_edge(40) + column, column, hit_word(1, 40, 5, 10))
        model = run(case)
        self.assertEqual(len(model.words), 1)
        edge, word = model.words[0]
        self.assertEqual(decode(word), {"coarse": 40, "fine": 5, "sum": 3, "collision": 0, "offset": 0})
        self.assertEqual(edge, case.zero_edge(40) + LATENCY)
        self.assertEqual(model.counter("triggers", edge + 1), 1)

    def test_width_2_pair_at_slice_start(self):
        case = new_case(threshold=2, width=2)
        pair(case, 50, 0)
        model = run(case)
        self.assertEqual([decode(w) for _, w in model.words],
                         [{"coarse": 50, "fine": 0, "sum": 2, "collision": 0, "offset": 1}])
        self.assertEqual(model.words[0][0], case.zero_edge(50) + LATENCY)

    def test_width_16_pair_late_in_slice(self):
        case = new_case(threshold=2, width=16)
        pair(case, 60, 5)
        model = run(case)
        self.assertEqual([decode(w) for _, w in model.words],
                         [{"coarse": 60, "fine": 5, "sum": 2, "collision": 0, "offset": 2}])
        self.assertEqual(model.words[0][0], case.zero_edge(60) + LATENCY)

    def test_review_collision_case(self):
        case = new_case(threshold=4, width=2)
        for column in range(6):
            case.hit(case.zero_edge(70), column, hit_word(column, 70, 2, 10))
            case.hit(case.zero_edge(71), column, hit_word(column, 71, 0, 10))
        model = run(case)
        words = [decode(w) for _, w in model.words]
        self.assertEqual(words, [{"coarse": 70, "fine": 2, "sum": 6, "collision": 0, "offset": 0},
                                 {"coarse": 71, "fine": 0, "sum": 6, "collision": 0, "offset": 1}])
        self.assertEqual(model.words[1][0] - model.words[0][0], 1)
        self.assertEqual(model.collisions, [])

    def test_same_slice_collision(self):
        case = new_case(threshold=4, width=2)
        pair(case, 80, 1, 4)
        pair(case, 80, 5, 4)
        model = run(case)
        self.assertEqual([decode(w) for _, w in model.words],
                         [{"coarse": 80, "fine": 1, "sum": 4, "collision": 1, "offset": 0}])
        self.assertEqual(len(model.collisions), 1)

    def test_wrap(self):
        case = new_case(threshold=3, width=2, offset=200)
        for coarse, fine in ((COARSE_MOD - 2, 2), (COARSE_MOD - 1, 5), (0, 3), (1, 6)):
            pair(case, coarse, fine, 3)
        model = run(case, 300)
        self.assertEqual([(decode(w)["coarse"], decode(w)["fine"]) for _, w in model.words],
                         [(COARSE_MOD - 2, 2), (COARSE_MOD - 1, 5), (0, 3), (1, 6)])
        self.assertEqual([e - case.last_sync for e, _ in model.words], [198 + 18, 199 + 18, 200 + 18, 201 + 18])

    def test_next_turn_keeps_its_own_slice(self):
        case = new_case(threshold=3, width=2)
        pair(case, 100, 4, 3)
        case.hit(case.zero_edge(100) + COARSE_MOD, 0, hit_word(0, 100, 4, 10))
        model = run(case, COARSE_MOD + 200)
        self.assertEqual([(e - case.last_sync, decode(w)["sum"]) for e, w in model.words], [(100 + LATENCY, 3)])

    def test_late_and_early(self):
        case = new_case(threshold=8, width=4)
        case.hit(case.zero_edge(90) + 7, 0, hit_word(0, 90, 0, 10))
        case.hit(case.zero_edge(90) + 8, 1, hit_word(0, 90, 0, 10))
        case.hit(case.zero_edge(90), 2, hit_word(0, 91, 0, 10))
        model = run(case)
        end = case.end_edge
        self.assertEqual((model.counter("late", end), model.counter("early", end)), (1, 1))


class Readout(unittest.TestCase):
    def test_event(self):
        case = new_case(threshold=8, width=4, latency=20)
        words = {}
        for coarse in range(100, 110):
            word = hit_word(coarse % 64, coarse, 3, 12)
            case.hit(case.zero_edge(coarse), 4, word)
            words[coarse] = word
        case.accept(case.zero_edge(125))
        model = run(case)
        event = model.events[0]
        self.assertEqual(event["header"], event_header(0, 0, 105))
        self.assertEqual(event["columns"][4]["hits"], [readout_hit(words[c]) for c in range(105, 109)])
        self.assertEqual(column_header(4, 0, 4) >> 30, 3)


class Formats(unittest.TestCase):
    def test_interface_examples(self):
        self.assertEqual(hit_word(17, 936, 3, 40), 0x440750E8)
        self.assertEqual(readout_hit(hit_word(17, 936, 3, 40)), 0x110750E8)
        self.assertEqual(readout_hit(hit_word(42, 938, 6, 12)), 0x2A07558C)
        self.assertEqual(event_header(0, 5, 936), 0x800A03A8)
        self.assertEqual(column_header(0, 0, 2), 0xC0000002)
        self.assertEqual(trailer(0, 3, 5), 0x40000C05)

    def test_interface_trigger_example(self):
        case = new_case(threshold=9, width=4)
        for column in range(8):
            case.hit(case.zero_edge(936), column, hit_word(column, 936, 3, 10))
        case.hit(case.zero_edge(936) + 1, 0, hit_word(0, 936, 3, 10))
        model = run(case, 1000)
        self.assertEqual(model.words, [(case.zero_edge(936) + 18, 0x01D43090)])
        self.assertEqual(model.words[0][0] - case.last_sync, 954)


class Bank(unittest.TestCase):
    def test_clamps(self):
        bank = Registers()
        bank.write(ADDR_THRESHOLD, 0)
        bank.write(ADDR_WIDTH, 1)
        self.assertEqual((bank.read(ADDR_THRESHOLD), bank.read(ADDR_WIDTH)), (1, 2))
        bank.write(ADDR_WIDTH, 31)
        bank.write(ADDR_ADMIT_OFFSET, 0x1FF)
        bank.write(ADDR_LATENCY, 0xFFFF)
        self.assertEqual((bank.width, bank.admit_offset, bank.latency), (16, 0xFF, 0xFFF))


if __name__ == "__main__":
    unittest.main()
