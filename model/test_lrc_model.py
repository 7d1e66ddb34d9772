import unittest

import numpy as np

import lrc_model as m


def baseline():
    """Every pixel matches at disparity 0, with a distant second candidate."""
    d1 = np.zeros(m.W, dtype=np.int32)
    c1 = np.zeros(m.W, dtype=np.int32)
    d2 = np.ones(m.W, dtype=np.int32)
    c2 = np.full(m.W, 20, dtype=np.int32)
    e1 = np.zeros(m.W, dtype=np.int32)
    d2[0] = 0
    c2[0] = m.NO_SECOND
    return d1, c1, d2, c2, e1


def run(d1, c1, d2, c2, e1, passes=3, margin=8, tolerance=1):
    solver = m.Solver(m.Candidates(d1, c1, d2, c2, e1), passes, margin, tolerance)
    left, right = solver.run()
    return solver, left, right


class CostTest(unittest.TestCase):

    def test_against_direct_sum(self):
        rng = np.random.default_rng(5)
        left = rng.integers(0, 1 << 24, m.W)
        right = rng.integers(0, 1 << 24, m.W)
        table = m.cost_table(left, right)

        def census(values, x):
            return int(values[x]) if 0 <= x < m.W else 0

        for x, d in [(0, 0), (1, 1), (3, 2), (47, 47), (700, 13), (1919, 0), (1918, 47), (1919, 30)]:
            expect = sum(bin(census(left, x + k) ^ census(right, x - d + k)).count("1")
                         for k in range(-2, 3))
            self.assertEqual(table[x, d], expect, (x, d))
        self.assertEqual(table[5, 6], m.BIG)

    def test_flat_census_ties_go_low(self):
        left = np.full(m.W, 0x123456)
        right = np.full(m.W, 0x123456)
        cand = m.candidates(left, right)
        self.assertEqual(cand.d1[600], 0)
        self.assertEqual(cand.d2[600], 1)
        self.assertEqual(cand.c2[0], m.NO_SECOND)
        self.assertEqual(cand.e1[600], 0)
        self.assertEqual(cand.k2[m.W - 1], m.NO_SECOND)

    def test_fan_steals_its_partner(self):
        rng = np.random.default_rng(9)
        left = rng.integers(0, 1 << 24, m.W)
        right = rng.integers(0, 1 << 24, m.W)
        x0, r0 = 300, 280
        left[x0:x0 + 20] = 0xABCDEF
        right[r0 - 2:r0 + 3] = 0xABCDEF
        cand = m.candidates(left, right)
        for x in range(x0 + 2, x0 + 18):
            self.assertEqual(cand.d1[x], x - r0)
            self.assertEqual(cand.c1[x], 0)
        self.assertEqual(cand.e1[r0], x0 + 2 - r0)
        left_entries, right_entries, solver = m.solve_row(left, right)
        self.assertGreaterEqual(solver.events.get("steal", 0), 1)
        self.assertEqual(left_entries[x0 + 2], x0 + 2 - r0)
        self.assertEqual(right_entries[r0], x0 + 2 - r0)


class SolverTest(unittest.TestCase):

    def occlusion_row(self):
        d1, c1, d2, c2, e1 = baseline()
        # 99 mismatches for good, 100 falls back onto the free partner 99
        d1[99], c1[99], c2[99] = 3, 10, 60
        e1[99] = 1
        d1[100], c1[100], d2[100], c2[100] = 0, 10, 1, 14
        e1[100] = 2
        # 101 claims 100, 102 steals it, 103 is occluded
        d1[101], c1[101], d2[101], c2[101] = 1, 10, 0, 15
        d1[102], c1[102], c2[102] = 2, 10, 40
        d1[103], c1[103], c2[103] = 3, 10, 40
        return d1, c1, d2, c2, e1

    def test_hand_worked_occlusion(self):
        solver, left, right = run(*self.occlusion_row())
        self.assertEqual(solver.events["steal"], 1)
        self.assertEqual(list(left[98:105]), [0x00, 0x80, 0x01, 0x41, 0x02, 0x40, 0x00])
        self.assertEqual(list(right[98:105]), [0x00, 0x01, 0x02, 0x40, 0x40, 0x40, 0x00])
        self.assertEqual(solver.claim[100], 2)
        self.assertEqual(solver.claim[99], 1)
        self.assertEqual(solver.state[101], m.INVALID)

    def test_two_passes_drop_the_late_fallback(self):
        solver, left, right = run(*self.occlusion_row(), passes=2)
        self.assertEqual(list(left[98:105]), [0x00, 0x80, 0x40, 0x40, 0x02, 0x40, 0x00])
        self.assertEqual(list(right[98:105]), [0x00, 0x40, 0x02, 0x40, 0x40, 0x40, 0x00])
        self.assertEqual(solver.state[101], m.PENDING)

    def test_zero_margin_blocks_fallback(self):
        solver, left, right = run(*self.occlusion_row(), margin=0)
        self.assertEqual(left[100], 0x80)
        self.assertEqual(right[99], 0x40)

    def test_zero_tolerance(self):
        solver, left, right = run(*self.occlusion_row(), tolerance=0)
        # 101 falls back onto its own column, 102 claims without a steal
        self.assertNotIn("steal", solver.events)
        self.assertEqual(left[102], 0x02)
        self.assertEqual(left[101], 0x00)
        self.assertEqual(left[103] >> 6, m.MISMATCH)

    def test_seam_checks(self):
        d1, c1, d2, c2, e1 = baseline()
        d1[478], c1[478], c2[478] = 5, 10, 60
        d1[479], c1[479], c2[479] = 0, 10, 60
        e1[478] = 3
        e1[479] = 6
        # two pixels of stripe 1 find the same partner across the seam
        d1[481] = 3
        d1[482] = 4
        # a seam mismatch that falls back into the stripe
        d1[483], c1[483], d2[483], c2[483] = 9, 10, 0, 12
        # 486 steals from 485 in pass 2, so 485 is found by the last seam step
        d1[484], c1[484], c2[484] = 0, 10, 60
        e1[484] = 2
        d1[485], c1[485], d2[485], c2[485] = 1, 10, 6, 15
        d1[486], c1[486], d2[486], c2[486] = 10, 10, 2, 12

        solver, left, right = run(d1, c1, d2, c2, e1)
        self.assertEqual(solver.state[481], m.VALID_SEAM)
        self.assertEqual(solver.state[482], m.VALID_SEAM)
        self.assertEqual(solver.state[485], m.VALID_SEAM)
        self.assertEqual(solver.events["seam_valid_last"], 1)
        self.assertEqual(list(left[477:488]),
                         [0x00, 0x80, 0x80, 0x00, 0x03, 0x04, 0x00, 0x80, 0x06, 0x02, 0x00])
        self.assertEqual(list(right[477:488]),
                         [0x00, 0x03, 0x06, 0x00, 0x40, 0x40, 0x00, 0x02, 0x40, 0x40, 0x00])
        self.assertEqual(solver.claim[478], 3)
        self.assertEqual(solver.claim[479], 6)

    def test_right_check_keeps_a_claim(self):
        d1, c1, d2, c2, e1 = baseline()
        e1[479] = 1
        d1[480] = 1
        solver, left, right = run(d1, c1, d2, c2, e1)
        # 479 owns its own partner, so the seam leaves the claim alone
        self.assertEqual(solver.claim[479], 0)
        self.assertEqual(solver.state[480], m.VALID_SEAM)
        self.assertEqual(solver.events["right_check_claimed@1"], 3)

    def test_column_zero_has_no_second(self):
        d1, c1, d2, c2, e1 = baseline()
        e1[0] = 5
        solver, left, right = run(d1, c1, d2, c2, e1, margin=127)
        self.assertEqual(solver.state[0], m.INVALID)
        self.assertFalse(solver.second[0])


class FillTest(unittest.TestCase):

    def test_lower_side_wins(self):
        valid = np.zeros(m.W, dtype=bool)
        disp = np.zeros(m.W, dtype=np.int32)
        label = np.full(m.W, m.OCCLUDED, dtype=np.int32)
        valid[10], disp[10] = True, 30
        valid[20], disp[20] = True, 12
        valid[1000], disp[1000] = True, 40
        entries = m.fill(valid, label, disp)
        self.assertEqual(entries[0], 0x40 | 30)
        self.assertEqual(entries[15], 0x40 | 12)
        self.assertEqual(entries[600], 0x40 | 12)
        self.assertEqual(entries[1919], 0x40 | 40)
        self.assertEqual(entries[20], 12)

    def test_empty_row_is_unfilled(self):
        valid = np.zeros(m.W, dtype=bool)
        label = np.full(m.W, m.MISMATCH, dtype=np.int32)
        entries = m.fill(valid, label, np.zeros(m.W, dtype=np.int32))
        self.assertTrue((entries == 0xC0).all())


class FormatTest(unittest.TestCase):

    def test_word_layout(self):
        left = np.arange(m.W) % 64
        right = (np.arange(m.W) + 1) % 64 | 0x40
        words = m.map_words(left, right)
        x = 480 + 8
        expect = 0
        for i in range(4):
            expect |= int(left[x + i]) << (16 * i) | int(right[x + i]) << (16 * i + 8)
        self.assertEqual(words[1][2], expect)
        self.assertEqual(words[0][0] & 0xFFFF, 0x4100)

    def test_config(self):
        self.assertEqual(m.decode_config(m.CONFIG_RESET), (3, 8, 1))
        self.assertEqual(m.decode_config(0x0001_0800)[0], 2)
        self.assertEqual(m.decode_config(0x0001_0801)[0], 2)
        self.assertEqual(m.decode_config(0xFFFF_FFFF), (3, 127, 1))

    def test_streams(self):
        self.assertEqual((m.stream_columns(0)[0], m.stream_columns(0)[-1]), (0, 528))
        self.assertEqual((m.stream_columns(1)[0], m.stream_columns(1)[-1]), (431, 1008))
        self.assertEqual(len(m.stream_columns(2)), 578)
        self.assertEqual((m.stream_columns(3)[0], m.stream_columns(3)[-1]), (1391, 1919))


if __name__ == "__main__":
    unittest.main()
