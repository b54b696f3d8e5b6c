# Reference model tests

import io
import math
import os
import random
import sys
import unittest
from contextlib import redirect_stdout

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmw_model as model

SATP = model.SATP


def fixed(value):
    return int(value * (1 << 20))


def make_ray(ox=0, oy=0, oz=0, dx=0, dy=0, dz=0, tmin=0, tmax=fixed(4.0), sub=0, tag=0):
    return {"ox": ox, "oy": oy, "oz": oz, "dx": dx, "dy": dy, "dz": dz,
            "tmin": tmin, "tmax": tmax, "sub": sub, "tag": tag}


def walk_cells(rec, heights, timeout=24):
    log = []
    res = model.walk(rec, heights, timeout, log)
    return res, log


# Hand-worked example. Every figure below was worked out on paper from the specification, not with the model.
HAND_RAY = make_ray(ox=fixed(-0.25), oy=fixed(0.125), oz=fixed(1.0), dx=fixed(0.5), dy=fixed(0.25), dz=fixed(-0.5),
                    tmin=0, tmax=fixed(4.0), sub=5, tag=0x1234)
HAND_RAY_WORD = 0x1234_05_400000_000000_F80000_040000_080000_100000_020000_FC0000
HAND_RECORD = {
    "te": 524286, "tx": 1572858, "tnu": 786429, "tnv": 1048572, "tnw": 699048,
    "incu": 262143, "incv": 524286, "incw": 174762, "oz": 1048576, "dz": -524288,
    "i0": 0, "j0": 2, "up0": 0, "su": 1, "sv": 1, "sw": 1, "miss": 0,
}
HAND_RECORD_WORD = 0x390_F80000_100000_02AAAA_07FFFE_03FFFF_0AAAA8_0FFFFC_0BFFFD_17FFFA_07FFFE
HAND_CELLS = [(0, 2, 2), (0, 2, 3), (1, 2, 3), (1, 2, 4), (2, 2, 4),
              (2, 3, 4), (2, 3, 5), (2, 3, 6), (3, 3, 6), (3, 3, 7)]
HAND_FAMILIES = "wuwuvwwuwu"


class NumberFormats(unittest.TestCase):

    def test_rnd_ties_away_from_zero(self):
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -2)
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), -1)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -2)
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(7, 2), 2)
        self.assertEqual(model.rnd(-7, 2), -2)
        self.assertEqual(model.rnd(1 << 19, 20), 1)
        self.assertEqual(model.rnd(-(1 << 19), 20), -1)
        self.assertEqual(model.rnd((1 << 19) - 1, 20), 0)
        self.assertEqual(model.rnd(-(1 << 19) + 1, 20), 0)
        self.assertEqual(model.rnd(0, 17), 0)

    def test_sat24(self):
        self.assertEqual(SATP, 8388607)
        self.assertEqual(model.sat24(1 << 23), SATP)
        self.assertEqual(model.sat24(1 << 40), SATP)
        self.assertEqual(model.sat24(-(1 << 23) - 1), -(1 << 23))
        self.assertEqual(model.sat24(-(1 << 23)), -(1 << 23))
        self.assertEqual(model.sat24(SATP), SATP)
        self.assertEqual(model.sat24(-12345), -12345)


class Reciprocal(unittest.TestCase):

    def test_seed_table_ends(self):
        self.assertEqual(model.recip_seed(0), 65408)
        self.assertEqual(model.recip_seed(128), 43633)
        self.assertEqual(model.recip_seed(255), 32800)

    def test_hand_values(self):
        self.assertEqual(model.recip(1 << 37), (16777152, 37))
        self.assertEqual(model.recip(3 << 38), (11184791, 39))
        self.assertEqual(model.recip(1), (16777152, 0))

        # The largest mantissa gives the smallest y, which falls just below 2^23.
        self.assertEqual(model.recip((1 << 48) - 1), (8388601, 47))

    def test_relative_error_over_random_inputs(self):
        # A sweep of all 2^23 mantissas gives a worst error of 3.83e-6 (2^-17.99).
        bound = 2.0 ** -17.9
        generator = random.Random(1)
        worst = 0.0
        for trial in range(20000):
            bits = generator.randint(1, 48)
            a = generator.getrandbits(bits) | (1 << (bits - 1))
            y, p = model.recip(a)
            self.assertEqual(p, bits - 1)
            self.assertTrue(0 < y < (1 << 24))
            exact = 2.0 ** 40 / a
            error = abs(y * 2.0 ** (16 - p) - exact) / exact
            worst = max(worst, error)
        print("reciprocal: 20000 inputs, worst relative error 2^%.2f" % math.log2(worst), file=sys.stderr)
        self.assertLess(worst, bound)

    def test_rejects_zero(self):
        with self.assertRaises(ValueError):
            model.recip(0)


class Increments(unittest.TestCase):

    def test_against_exact_reciprocal_of_rate(self):
        # Over 200000 measured pairs the error beyond half an lsb stayed under 3.73e-6 of the value.
        generator = random.Random(2)
        checked = 0
        for trial in range(4000):
            rates = []
            for family in range(2):
                bits = generator.randint(1, 23)
                rate = generator.getrandbits(bits) | (1 << (bits - 1))
                rates.append(rate if generator.random() < 0.5 else -rate)
            du, dv = rates
            if du + dv == 0:
                continue
            rec = model.setup(make_ray(dx=du, dy=dv))
            for increment, rate in ((rec["incu"], du), (rec["incv"], dv), (rec["incw"], du + dv)):
                exact = 2.0 ** 37 / abs(rate)
                if exact >= SATP:
                    self.assertGreaterEqual(increment, SATP * (1 - 4.1e-6) - 1)
                    self.assertLessEqual(increment, SATP)
                else:
                    self.assertLessEqual(abs(increment - exact), 0.5 + exact * 4.1e-6)
                checked += 1
        print("increments: %d checked against 1/(8|d|)" % checked, file=sys.stderr)

    def test_saturation(self):
        rec = model.setup(make_ray(dx=1, dy=0))
        self.assertEqual(rec["incu"], SATP)
        self.assertEqual(rec["incw"], SATP)
        rec = model.setup(make_ray(dx=1, dy=fixed(1.0)))
        self.assertEqual(rec["incu"], SATP)
        self.assertEqual(rec["incv"], 131072)

    def test_hand_increments(self):
        rec = model.setup(make_ray(dx=fixed(0.5), dy=fixed(0.25)))
        self.assertEqual((rec["incu"], rec["incv"], rec["incw"]), (262143, 524286, 174762))


class Records(unittest.TestCase):

    def test_ray_fields(self):
        self.assertEqual(model.pack_ray(HAND_RAY), HAND_RAY_WORD)
        self.assertEqual(model.unpack_ray(HAND_RAY_WORD), HAND_RAY)
        self.assertEqual(model.pack_ray(make_ray(tag=0xFFFF, tmax=0)), 0xFFFF << 200)
        self.assertEqual(model.pack_ray(make_ray(sub=0xFF, tmax=0)), 0xFF << 192)
        with self.assertRaises(ValueError):
            model.pack_ray(make_ray(ox=1 << 23))

    def test_record_flag_positions(self):
        empty = dict.fromkeys(HAND_RECORD, 0)
        positions = {"i0": 240, "j0": 243, "up0": 246, "su": 247, "sv": 248, "sw": 249, "miss": 250}
        for name, position in positions.items():
            self.assertEqual(model.pack_record(dict(empty, **{name: 1})), 1 << position)
        self.assertEqual(model.pack_record(dict(empty, dz=-1)), 0xFFFFFF << 216)

    def test_record_and_result_round_trip(self):
        generator = random.Random(3)
        for trial in range(500):
            word = generator.getrandbits(model.RECORD_BITS)
            self.assertEqual(model.pack_record(model.unpack_record(word)), word)
            word = generator.getrandbits(model.RESULT_BITS)
            if (word >> 16) & 3 == 3:
                continue
            fields = model.unpack_result(word)
            self.assertEqual(model.pack_result(fields["tag"], fields), word)
            word = generator.getrandbits(model.RAY_BITS)
            self.assertEqual(model.pack_ray(model.unpack_ray(word)), word)

    def test_height_halves(self):
        heights = [(37 * n + 5) % 2048 for n in range(45)]
        half0, half1 = model.halves_from_heights(heights)
        self.assertEqual(half0 & 0x7FF, heights[0])
        self.assertEqual((half0 >> 253) | ((half1 & 0xFF) << 3), heights[23])
        self.assertEqual(half1 >> (495 - 256), 0)
        self.assertEqual(model.heights_from_halves(half0, half1), heights)
        unused = 0x1FFFF << (495 - 256)
        self.assertEqual(model.heights_from_halves(half0, half1 | unused), heights)

    def test_lattice_numbering(self):
        row_starts = [model.vertex_index(0, b) for b in range(9)]
        self.assertEqual(row_starts, [0, 9, 17, 24, 30, 35, 39, 42, 44])
        cell_rows = [model.cell_index(0, j, 0) for j in range(8)]
        self.assertEqual(cell_rows, [0, 15, 28, 39, 48, 55, 60, 63])
        indices = set()
        for j in range(8):
            for i in range(8 - j):
                indices.add(model.cell_index(i, j, 0))
                if i + j < 7:
                    indices.add(model.cell_index(i, j, 1))
        self.assertEqual(indices, set(range(64)))
        self.assertEqual(model.cell_vertices(2, 3, 0), [26, 27, 32])
        self.assertEqual(model.cell_vertices(2, 3, 1), [27, 32, 33])


class HandWorkedRay(unittest.TestCase):

    def test_record(self):
        rec = model.setup(HAND_RAY)
        self.assertEqual(rec, HAND_RECORD)
        self.assertEqual(model.pack_record(rec), HAND_RECORD_WORD)
        self.assertEqual(model.unpack_record(HAND_RECORD_WORD), HAND_RECORD)

    def test_entry_point(self):
        values = model.setup_values(HAND_RAY)
        self.assertEqual((values["tu"], values["tv"], values["tw"]), (524286, -524286, 1572858))
        self.assertEqual((values["ue"], values["ve"], values["we"]), (-1, 262144, 262143))

    def test_results(self):
        # A flat surface at 0.5 is hit after the vertex, one code higher before it.
        self.assertEqual(model.run_ray(HAND_RAY, [1024] * 45), 0x12AAA6_0FFFFC_AD1234)
        self.assertEqual(model.run_ray(HAND_RAY, [1025] * 45), 0x0FFFFC_0D5552_7D1234)
        self.assertEqual(model.run_ray(HAND_RAY, [0] * 45), 0x1234)
        peak = [0] * 45
        peak[27] = 700
        self.assertEqual(model.run_ray(HAND_RAY, peak), 0x155550_13FFFB_B51234)
        self.assertEqual(model.run_ray(HAND_RAY_WORD, [0] * 45, 4), 0x021234)

    def test_entry_rounds_to_nearest(self):
        values = model.setup_values(make_ray(ox=131071, oy=fixed(0.25), dx=fixed(0.5), dy=fixed(0.25), tmin=1))
        self.assertEqual((values["te"], values["ue"], values["ve"]), (1, 131072, 262144))
        self.assertEqual((values["i0"], values["j0"], values["up0"]), (1, 2, 0))

    def test_crossing_through_lattice_vertex(self):
        # Lines u = 2/8, v = 3/8 and u + v = 5/8 all meet the ray at t = 1048572.
        res, log = walk_cells(HAND_RECORD, [0] * 45)
        self.assertEqual([entry["cell"] for entry in log], HAND_CELLS)
        self.assertEqual("".join(entry["family"] for entry in log), HAND_FAMILIES)
        self.assertEqual([entry["tc"] for entry in log[3:7]], [873810, 1048572, 1048572, 1048572])
        self.assertEqual([entry["tout"] for entry in log[3:7]], [1048572, 1048572, 1048572, 1223334])
        self.assertIsNone(log[5]["surface"])
        self.assertEqual(res, {"status": 0, "index": 0, "entry": 0, "exit": 0, "steps": 10})

    def test_trace_output(self):
        text = io.StringIO()
        with redirect_stdout(text):
            model.print_setup_trace(HAND_RAY_WORD)
        self.assertIn("record    0x%063x" % HAND_RECORD_WORD, text.getvalue())
        self.assertIn("p=39 an=0xc00000 idx=128 T=43633", text.getvalue())
        peak = [0] * 45
        peak[27] = 700
        text = io.StringIO()
        with redirect_stdout(text):
            model.print_walk_trace(HAND_RECORD_WORD, model.block_from_heights(peak), 24)
        self.assertIn("step  6  w  cell=(2,3,4) d=-1 index=-", text.getvalue())
        self.assertIn("result    status=hit index=45 entry=1310715 exit=1398096 steps=9", text.getvalue())


class DegenerateRays(unittest.TestCase):

    def test_zero_u_rate(self):
        rec = model.setup(make_ray(ox=fixed(0.3125), oy=fixed(-0.5), oz=fixed(0.5), dy=fixed(0.5)))
        self.assertEqual((rec["incu"], rec["tnu"], rec["su"]), (SATP, SATP, 0))
        self.assertEqual((rec["incv"], rec["incw"]), (262143, 262143))
        self.assertEqual((rec["te"], rec["tx"], rec["tnv"], rec["tnw"]), (1048572, 2490359, 1310715, 1179647))
        self.assertEqual((rec["i0"], rec["j0"], rec["up0"], rec["miss"]), (2, 0, 0, 0))
        rec = model.setup(make_ray(ox=-1, oy=fixed(-0.5), oz=fixed(0.5), dy=fixed(0.5)))
        self.assertEqual(rec["miss"], 1)

    def test_zero_v_rate(self):
        rec = model.setup(make_ray(ox=fixed(-0.5), oy=fixed(0.3125), oz=fixed(0.5), dx=fixed(0.5)))
        self.assertEqual((rec["incv"], rec["tnv"], rec["sv"]), (SATP, SATP, 0))
        self.assertEqual((rec["incu"], rec["incw"]), (262143, 262143))
        self.assertEqual((rec["te"], rec["tx"], rec["tnu"], rec["tnw"]), (1048572, 2490359, 1310715, 1179647))
        self.assertEqual((rec["i0"], rec["j0"], rec["up0"], rec["miss"]), (0, 2, 0, 0))
        rec = model.setup(make_ray(ox=fixed(-0.5), oy=-1, oz=fixed(0.5), dx=fixed(0.5)))
        self.assertEqual(rec["miss"], 1)

    def test_zero_sum_rate(self):
        rec = model.setup(make_ray(ox=fixed(-0.25), oy=fixed(0.8125), oz=fixed(0.5), dx=fixed(0.5), dy=fixed(-0.5)))
        self.assertEqual((rec["incw"], rec["tnw"], rec["sw"]), (SATP, SATP, 0))
        self.assertEqual((rec["incu"], rec["incv"]), (262143, 262143))
        self.assertEqual((rec["te"], rec["tx"], rec["tnu"], rec["tnv"]), (524286, 1703930, 786429, 655359))
        self.assertEqual((rec["i0"], rec["j0"], rec["up0"], rec["miss"]), (0, 4, 0, 0))
        rec = model.setup(make_ray(ox=fixed(0.5), oy=fixed(0.5) + 1, dx=fixed(0.5), dy=fixed(-0.5)))
        self.assertEqual(rec["miss"], 1)
        rec = model.setup(make_ray(ox=fixed(0.5), oy=fixed(0.5), dx=fixed(0.5), dy=fixed(-0.5)))
        self.assertEqual(rec["miss"], 0)

    def test_vertical_ray(self):
        ray = make_ray(ox=fixed(0.3125), oy=fixed(0.1875), oz=fixed(1.0), dz=fixed(-1.0), tmax=fixed(1.0))
        rec = model.setup(ray)
        self.assertEqual((rec["incu"], rec["incv"], rec["incw"]), (SATP, SATP, SATP))
        self.assertEqual((rec["tnu"], rec["tnv"], rec["tnw"]), (SATP, SATP, SATP))
        self.assertEqual((rec["te"], rec["tx"], rec["i0"], rec["j0"], rec["up0"]), (0, fixed(1.0), 2, 1, 1))
        res = model.walk(rec, [0] * 45, 24)
        self.assertEqual(res, {"status": 1, "index": 20, "entry": 0, "exit": fixed(1.0), "steps": 1})
        ray["tmax"] = fixed(0.5)
        self.assertEqual(model.walk(model.setup(ray), [1023] * 45, 24)["steps"], 1)
        self.assertEqual(model.walk(model.setup(ray), [1023] * 45, 24)["status"], 0)
        corner = model.setup(make_ray(ox=fixed(1.0), oz=fixed(1.0), dz=fixed(-1.0)))
        self.assertEqual((corner["miss"], corner["i0"], corner["j0"], corner["up0"]), (0, 7, 0, 0))
        self.assertEqual(model.setup(make_ray(ox=fixed(1.0), oy=1, dz=fixed(-1.0)))["miss"], 1)
        self.assertEqual(model.setup(make_ray(dz=fixed(-1.0)))["miss"], 0)
        edge = model.setup(make_ray(ox=fixed(0.5), oy=fixed(0.5), oz=fixed(1.0), dz=fixed(-1.0)))
        self.assertEqual((edge["miss"], edge["i0"], edge["j0"], edge["up0"]), (0, 4, 3, 0))
        self.assertEqual(model.setup(make_ray(ox=-1, dz=fixed(-1.0)))["miss"], 1)
        self.assertEqual(model.setup(make_ray(oy=-1, dz=fixed(-1.0)))["miss"], 1)

    def test_ray_missing_sub_triangle(self):
        beside = make_ray(ox=fixed(-0.5), oy=fixed(1.25), oz=fixed(1.0), dx=fixed(1.0), dy=fixed(0.25), dz=fixed(-0.25))
        away = make_ray(ox=fixed(-0.5), oy=fixed(0.25), oz=fixed(1.0), dx=fixed(-1.0), dy=fixed(0.25))
        short = make_ray(ox=fixed(-0.5), oy=fixed(0.25), oz=fixed(1.0), dx=fixed(1.0), dy=fixed(0.25), tmax=fixed(0.25))
        for ray in (beside, away, short):
            rec = model.setup(ray)
            self.assertEqual(rec["miss"], 1)
            self.assertEqual(model.walk(rec, [2047] * 45, 24)["steps"], 0)
            self.assertEqual(model.run_ray(dict(ray, tag=77), [2047] * 45), 77)

    def test_empty_t_range(self):
        inside = make_ray(ox=fixed(0.25), oy=fixed(0.25), oz=fixed(0.5), dx=fixed(0.125), dy=fixed(0.125), dz=fixed(-0.5))
        for tmin, tmax, miss in ((fixed(0.25), fixed(0.25), 1), (fixed(0.5), fixed(0.25), 1), (fixed(0.25) - 1, fixed(0.25), 0)):
            rec = model.setup(dict(inside, tmin=tmin, tmax=tmax))
            self.assertEqual(rec["miss"], miss)
            self.assertEqual((rec["te"], rec["tx"]), (tmin, tmax))

    def test_miss_flag_is_not_walked(self):
        rec = dict(HAND_RECORD, miss=1)
        self.assertEqual(model.walk(rec, [1024] * 45, 0),
                         {"status": 0, "index": 0, "entry": 0, "exit": 0, "steps": 0})

    def test_vertex_passage_never_hits(self):
        rec = {"te": 0, "tx": 300, "tnu": 100, "tnv": 100, "tnw": 300,
               "incu": 1000, "incv": 1000, "incw": 1000, "oz": 1024 << 9, "dz": 0,
               "i0": 0, "j0": 0, "up0": 0, "su": 1, "sv": 1, "sw": 1, "miss": 0}
        heights = [1024] * 45
        for vertex in (0, 1, 9):
            heights[vertex] = 0
        res, log = walk_cells(rec, heights)
        self.assertEqual([entry["cell"] for entry in log], [(0, 0, 0), (1, 0, 0), (1, 1, 0)])
        self.assertEqual([entry["d"] for entry in log], [0, -1, -2])
        self.assertEqual(res["status"], 0)
        self.assertEqual(res["steps"], 3)

    def test_walk_leaves_lattice(self):
        base = {"te": 0, "tx": 1000, "tnu": 100, "tnv": SATP, "tnw": SATP,
                "incu": 100, "incv": SATP, "incw": SATP, "oz": 0, "dz": 0,
                "i0": 0, "j0": 0, "up0": 0, "su": 0, "sv": 1, "sw": 1, "miss": 0}
        for start, upward in ((0, 0), (7, 1)):
            res = model.walk(dict(base, i0=start, su=upward), [100] * 45, 24)
            self.assertEqual(res, {"status": 0, "index": 0, "entry": 0, "exit": 0, "steps": 1})

    def test_edge_on_last_allowed_step(self):
        base = {"te": 0, "tx": 1000, "tnu": SATP, "tnv": SATP, "tnw": SATP,
                "incu": SATP, "incv": SATP, "incw": SATP, "oz": 0, "dz": 0,
                "i0": 0, "j0": 0, "up0": 0, "su": 1, "sv": 1, "sw": 1, "miss": 0}

        # Leave through each edge in each direction on the step that reaches TIMEOUT
        for family, cell, upward in (("u", {"i0": 0}, 0), ("u", {"i0": 7}, 1), ("v", {"j0": 0}, 0),
                                     ("v", {"j0": 7}, 1), ("w", {}, 0), ("w", {"j0": 7}, 1)):
            rec = dict(base, **cell)
            rec.update({"tn" + family: 100, "inc" + family: 100, "s" + family: upward})
            res = model.walk(rec, [100] * 45, 1)
            self.assertEqual(res, {"status": 0, "index": 0, "entry": 0, "exit": 0, "steps": 1}, family)

    def test_height_rounds_to_nearest(self):
        rec = {"te": 1, "tx": 3, "tnu": SATP, "tnv": SATP, "tnw": SATP,
               "incu": SATP, "incv": SATP, "incw": SATP, "oz": (1024 << 9) - 2, "dz": 1 << 19,
               "i0": 0, "j0": 0, "up0": 0, "su": 1, "sv": 1, "sw": 1, "miss": 0}
        res, log = walk_cells(rec, [1024] * 45)
        self.assertEqual((log[0]["z_in"], log[0]["z_out"]), (524287, 524288))
        self.assertEqual(res, {"status": 1, "index": 0, "entry": 1, "exit": 3, "steps": 1})

    def test_timeout_counting(self):
        self.assertEqual(model.walk(HAND_RECORD, [0] * 45, 10)["status"], 0)
        self.assertEqual(model.walk(HAND_RECORD, [0] * 45, 9),
                         {"status": 2, "index": 0, "entry": 0, "exit": 0, "steps": 9})
        self.assertEqual(model.walk(HAND_RECORD, [0] * 45, 0)["steps"], 0)
        self.assertEqual(model.walk(HAND_RECORD, [1024] * 45, 7)["status"], 1)
        self.assertEqual(model.walk(HAND_RECORD, [1024] * 45, 6)["status"], 2)


class FlatSurfaces(unittest.TestCase):
    # Horizontal ray at z = 0.5 from inside cell 20, worked out by hand

    ray = make_ray(ox=fixed(0.3125), oy=fixed(0.1875), oz=fixed(0.5), dx=fixed(-0.25), dy=fixed(0.5), tmin=0, tmax=fixed(2.0))

    def test_ray_starting_inside(self):
        rec = model.setup(self.ray)
        expected = {"te": 0, "tx": 1310715, "tnu": 262143, "tnv": 131072, "tnw": 524286,
                    "incu": 524286, "incv": 262143, "incw": 524286, "oz": 524288, "dz": 0,
                    "i0": 2, "j0": 1, "up0": 1, "su": 0, "sv": 1, "sw": 1, "miss": 0}
        self.assertEqual(rec, expected)
        res, log = walk_cells(rec, [0] * 45)
        self.assertEqual([entry["index"] for entry in log], [20, 32, 31, 41, 42, 50, 49, 55, 56, 60])
        self.assertEqual(res["steps"], 10)

    def test_flat_at_ray_height(self):
        res = model.walk(model.setup(self.ray), [1024] * 45, 24)
        self.assertEqual(res, {"status": 1, "index": 20, "entry": 0, "exit": 131072, "steps": 1})

    def test_flat_off_ray_height(self):
        for oz in (fixed(0.5) + 1, fixed(0.5) - 1):
            res = model.walk(model.setup(dict(self.ray, oz=oz)), [1024] * 45, 24)
            self.assertEqual(res, {"status": 0, "index": 0, "entry": 0, "exit": 0, "steps": 10})


class ParallelRays(unittest.TestCase):

    def test_parallel_to_v_zero_edge(self):
        rec = model.setup(make_ray(ox=fixed(-0.5), oy=fixed(0.3125), oz=fixed(0.5), dx=fixed(0.5)))
        res, log = walk_cells(rec, [0] * 45)
        self.assertEqual([entry["index"] for entry in log], list(range(28, 39)))
        self.assertEqual(log[-1]["tout"], 2490359)

    def test_parallel_to_u_zero_edge(self):
        rec = model.setup(make_ray(ox=fixed(0.3125), oy=fixed(-0.5), oz=fixed(0.5), dy=fixed(0.5)))
        res, log = walk_cells(rec, [0] * 45)
        self.assertEqual([entry["index"] for entry in log], [4, 5, 19, 20, 32, 33, 43, 44, 52, 53, 59])

    def test_parallel_to_w_edge(self):
        rec = model.setup(make_ray(ox=fixed(-0.25), oy=fixed(0.8125), oz=fixed(0.5), dx=fixed(0.5), dy=fixed(-0.5)))
        res, log = walk_cells(rec, [0] * 45)
        self.assertEqual([entry["index"] for entry in log], [48, 40, 41, 31, 32, 20, 21, 7, 8])
        self.assertEqual(res["steps"], 9)


class WalkProperties(unittest.TestCase):

    def test_random_rays(self):
        generator = random.Random(4)
        heights = [generator.randrange(2048) for n in range(45)]
        most_steps = 0
        for trial in range(3000):
            ray = {name: model.to_signed(generator.getrandbits(22), 22)
                   for name in ("ox", "oy", "oz", "dx", "dy", "dz", "tmin", "tmax")}
            ray.update(sub=0, tag=trial)
            rec = model.setup(ray)
            self.assertEqual(model.unpack_record(model.pack_record(rec)), rec)
            res = model.walk(rec, heights, 255)
            most_steps = max(most_steps, res["steps"])
            if res["status"] == model.HIT:
                self.assertTrue(rec["te"] <= res["entry"] <= res["exit"] <= rec["tx"])
            else:
                self.assertEqual((res["index"], res["entry"], res["exit"]), (0, 0, 0))
        print("walk: 3000 random rays, at most %d cells" % most_steps, file=sys.stderr)
        self.assertLessEqual(most_steps, 16)


if __name__ == "__main__":
    unittest.main()
