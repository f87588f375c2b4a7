import unittest

import vjet_model as model
from vjet_model import Config, Word, encode, decode


def stimulus_of(frames, length=None):
    end = max(start + len(words) for _, start, words in frames) + 2
    lines = [[(0, 0, 0, 0)] * 3 for _ in range(length or end)]
    for stream, start, words in frames:
        for index, data in enumerate(words):
            lines[start + index][stream] = (1, int(index == 0), int(index == len(words) - 1), data)
    return [tuple(line) for line in lines]


def event_frames(start, tracks, cand0, cand1, offsets=(0, 0, 0)):
    return [(stream, start + offsets[stream], words)
            for stream, words in enumerate((tracks, cand0, cand1))]


def candidate(pt, eta, phi, time=0, code=0):
    return Word(pt, eta, phi, time, code)


class Rounding(unittest.TestCase):
    def test_ties_go_up(self):
        self.assertEqual(model.rounded_quotient(1, 2), 1)
        self.assertEqual(model.rounded_quotient(-1, 2), 0)
        self.assertEqual(model.rounded_quotient(-3, 2), -1)
        self.assertEqual(model.rounded_quotient(5, 2), 3)

    def test_nearest(self):
        self.assertEqual(model.rounded_quotient(7, 3), 2)
        self.assertEqual(model.rounded_quotient(-7, 3), -2)
        self.assertEqual(model.rounded_quotient(-5, 3), -2)


class Vertex(unittest.TestCase):
    def test_two_refinements(self):
        # bin 15, first estimate -64, q = floor(3780 / 168) = 22, then q = 0
        tracks = [Word(20 + k, 0, 0, -50 + 3 * k, 1 + k) for k in range(7)]
        self.assertEqual(model.estimate_vertex(tracks, 128), (-42, 2))

    def test_lowest_bin_on_tie(self):
        tracks = [Word(5, 0, 0, 0, 1), Word(5, 0, 0, 500, 1)]
        self.assertEqual(model.estimate_vertex(tracks, 128), (0, 2))

    def test_empty_window_keeps_estimate(self):
        self.assertEqual(model.estimate_vertex([Word(5, 0, 0, 10, 1)], 0), (64, 1))

    def test_absent(self):
        untimed = [Word(5, 0, 0, 10, 0), Word(0, 0, 0, 10, 3)]
        self.assertEqual(model.estimate_vertex(untimed, 128), (None, 0))

    def test_four_refinements_at_most(self):
        tracks = [Word(1, 0, 0, 40 * k, 15) for k in range(-20, 21)] + [Word(1, 0, 0, 1500, 1)] * 3
        time, passes = model.estimate_vertex(tracks, 511)
        self.assertLessEqual(passes, 4)
        self.assertTrue(-2048 <= time <= 2047)


class Geometry(unittest.TestCase):
    def test_wrap(self):
        self.assertEqual(model.wrap_phi(719 - (-720)), -1)
        self.assertEqual(model.wrap_phi(-720 - 719), 1)
        self.assertEqual(model.wrap_phi(720), -720)
        self.assertEqual(model.wrap_phi(-721), 719)
        self.assertEqual(model.wrap_phi(719), 719)

    def test_sectors(self):
        self.assertEqual((model.sector_of(-720), model.halo_sector_of(-720)), (0, 7))
        self.assertEqual((model.sector_of(719), model.halo_sector_of(719)), (7, 0))
        self.assertEqual((model.sector_of(-631), model.halo_sector_of(-631)), (0, 7))
        self.assertEqual((model.sector_of(-630), model.halo_sector_of(-630)), (0, 1))
        self.assertEqual((model.sector_of(0), model.halo_sector_of(0)), (4, 3))

    def test_word_fields(self):
        data = encode(300, -5, -720, -2048, 15, 511)
        self.assertEqual(decode(data), Word(300, -5, -720, -2048, 15))


class Registers(unittest.TestCase):
    def test_r2_saturates(self):
        self.assertEqual(model.register_write(Config(), model.ADDRESS_R2, 10000)[1].r2, 8100)
        self.assertEqual(model.register_write(Config(), model.ADDRESS_R2, 8100)[1].r2, 8100)
        self.assertEqual(model.register_write(Config(), model.ADDRESS_R2, 8099)[1].r2, 8099)

    def test_widths_and_map(self):
        config = model.register_write(Config(), model.ADDRESS_WINDOW, 0x3FF)[1]
        self.assertEqual(config.window, 0x1FF)
        config = model.register_write(config, 0x07C, 0xFFFFF)[1]
        self.assertEqual(model.register_read(config, 0x07C), 0xFFF)
        self.assertEqual(model.register_read(Config(), 0x044), 24)
        self.assertFalse(model.register_write(Config(), model.ADDRESS_ID, 1)[0])
        self.assertIsNone(model.register_read(Config(), 0x020))


class Tile(unittest.TestCase):
    def test_filter_limits(self):
        config = Config()
        self.assertTrue(model.keep(candidate(5, 0, 0, 124, 5), 4, config))
        self.assertFalse(model.keep(candidate(5, 0, 0, 125, 5), 4, config))
        self.assertTrue(model.keep(candidate(5, 0, 0, 2047, 0), -2048, config))
        self.assertTrue(model.keep(candidate(5, 0, 0, 2047, 1), None, config))

    def test_seed_rules(self):
        config = Config(seed_threshold=20)
        survivors = [(candidate(20, 0, 0), False), (candidate(90, 0, 10), True)]
        self.assertEqual(model.build_jets(survivors, config), [])
        survivors = [(candidate(21, 0, 0), False), (candidate(21, 300, 0), False)]
        self.assertEqual(model.build_jets(survivors, config), [(21, 0, 0, 1), (21, 300, 0, 1)])

    def test_cone_edge_and_wrap(self):
        survivors = [(candidate(100, 0, 719), False), (candidate(1, 48, -657), True),
                     (candidate(2, 81, 719), False), (candidate(4, 0, -720), True)]
        self.assertEqual(model.build_jets(survivors, Config()), [(105, 0, 719, 3)])

    def test_saturation(self):
        survivors = [(candidate(30000, 0, 0), False)] * 3
        self.assertEqual(model.build_jets(survivors, Config()), [(65535, 0, 0, 3)])

    def test_six_jets_at_most(self):
        survivors = [(candidate(100, 100 * k, 0), False) for k in range(-4, 4)]
        self.assertEqual(len(model.build_jets(survivors, Config(r2=0))), 6)

    def test_losses(self):
        arrivals = [(cycle, candidate(5, 0, 0, 0, 1), False) for cycle in range(70)]
        result = model.run_tile(arrivals, 500, Config())
        self.assertEqual((result.stored, result.drop_sector, result.survivors), (64, 6, 0))
        arrivals = [(cycle, candidate(5, 0, 0, 0, 1 if cycle % 3 else 0), False) for cycle in range(64)]
        result = model.run_tile(arrivals, 500, Config())
        self.assertEqual((result.survivors, result.drop_store), (22, 0))
        result = model.run_tile(arrivals, 0, Config())
        self.assertEqual((result.survivors, result.drop_store), (32, 32))


class OutsideContract(unittest.TestCase):
    def one_word(self, start, time, pt, eta, phi, offsets=(0, 0, 0)):
        return event_frames(start, [encode(5, 0, 0, time, 2)], [encode(pt, eta, phi)], [0], offsets)

    def five_frames(self, gap=1500):
        frames = []
        for index in range(5):
            frames += self.one_word(40 + 3 * index, 7, 500, 10 * index, -180)
        for index in range(6):
            frames += self.one_word(52 + 1 + gap + 150 * index, 100 + index, 500 + index, 10 * (index + 5), 90)
        return stimulus_of(frames)

    def test_close_frames_need_the_option(self):
        with self.assertRaises(model.ContractError):
            model.run(self.five_frames())

    def test_five_frames(self):
        result = model.run(self.five_frames(), outside=True)
        self.assertFalse(result.aligned)
        self.assertEqual([event.guaranteed for event in result.events], [False] * 5 + [True] * 6)
        later = result.events[5:]
        self.assertEqual(result.vertex_words[5:], [model.vertex_word(100 + k, 5 + k) for k in range(6)])
        self.assertEqual([event.jet_words for event in later],
                         [[(model.jet_word(500 + k, 10 * (k + 5), 90, 1, 4, 0, 5 + k), True)] for k in range(6)])
        self.assertEqual(result.counters[0], 11)
        self.assertEqual(result.fixed_counters, (True, False, True, True, False))

    def test_idle_recovery(self):
        result = model.run(self.five_frames(gap=1049), outside=True)
        self.assertEqual([event.guaranteed for event in result.events], [False] * 11)
        result = model.run(self.five_frames(gap=1050), outside=True)
        self.assertEqual([event.guaranteed for event in result.events], [False] * 5 + [True] * 6)

    def test_event_before_a_close_pair(self):
        frames = self.one_word(40, 7, 500, 0, -180) + self.one_word(190, 7, 500, 0, -180)
        frames += self.one_word(339, 7, 500, 0, -180)
        result = model.run(stimulus_of(frames), outside=True)
        self.assertEqual([event.guaranteed for event in result.events], [True, False, False])

    def test_skew_pairs_by_count(self):
        frames = self.one_word(40, 7, 500, 0, -180, (0, 9, 0))
        for index in range(2):
            frames += self.one_word(1100 + 150 * index, 50 * index, 300 + index, 0, 90)
        result = model.run(stimulus_of(frames), outside=True)
        self.assertEqual([event.guaranteed for event in result.events], [False, True, True])
        self.assertEqual([event.vertex for event in result.events], [7, 0, 50])
        with self.assertRaises(model.ContractError):
            model.run(stimulus_of(frames))

    def test_counters_of_a_loaded_free_event(self):
        words = [encode(30, 0, -630) for _ in range(33)]
        frames = event_frames(40, [0] * 33, words, [0] * 33) + event_frames(100, [0], [0], [0])
        self.assertEqual(model.run(stimulus_of(frames), outside=True).fixed_counters,
                         (True, False, True, False, False))
        frames = event_frames(40, [0] * 65, words * 2, [0] * 65) + event_frames(120, [0], [0], [0])
        self.assertEqual(model.run(stimulus_of(frames), outside=True).fixed_counters,
                         (True, False, False, False, False))


class Block(unittest.TestCase):
    def simple_event(self, start, pt=100, phi=-630, length=4):
        tracks = [encode(10, 0, 0, 50, 2)] + [0] * (length - 1)
        cand0 = [encode(pt, 0, phi, 50, 2)] + [0] * (length - 1)
        cand1 = [0] * (length - 1) + [encode(15, 10, phi + 20, 0, 0)]
        return event_frames(start, tracks, cand0, cand1)

    def test_event_numbers_and_output(self):
        frames = []
        for index in range(18):
            frames += self.simple_event(40 + 150 * index, pt=100 if index % 2 else 10)
        result = model.run(stimulus_of(frames))
        self.assertEqual(len(result.events), 18)
        self.assertEqual([event.vertex_word & 0xF for event in result.events], [k % 16 for k in range(18)])
        first, second = result.events[0], result.events[1]
        self.assertEqual(first.jet_words, [(model.null_jet_word(0), True)])
        self.assertEqual(second.jet_words, [(model.jet_word(115, 0, -630, 2, 0, 0, 1), True)])
        self.assertEqual(result.counters[:2], (18, 9))

    def test_rank_then_tile_order(self):
        cand0 = [encode(100, 0, phi, 0, 0) for phi in (-630, 270)]
        cand1 = [encode(90, 400, phi, 0, 0) for phi in (-630, 270)]
        frames = event_frames(40, [0, 0], cand0, cand1)
        words = [word for word, _ in model.run(stimulus_of(frames)).jet_words]
        tiles_ranks = [(word >> 45 & 7, word >> 48 & 7) for word in words]
        self.assertEqual(tiles_ranks, [(0, 0), (5, 0), (0, 1), (5, 1)])

    def test_reset_and_quiet_rule(self):
        frames = self.simple_event(40, length=100) + self.simple_event(190, length=100)
        frames += self.simple_event(340, length=100, pt=200)
        stimulus = stimulus_of(frames)
        result = model.run(stimulus, reset_cycle=200)
        self.assertEqual(len(result.events), 1)
        self.assertEqual(result.events[0].first_cycle, 340)
        self.assertEqual(result.events[0].vertex_word & 0xF, 0)

    def test_skewed_pairing(self):
        frames = []
        for index in range(3):
            frames += event_frames(40 + 160 * index, [encode(10, 0, 0, 100 * index, 2)] * 12,
                                   [encode(50 + index, 0, 0, 100 * index, 2)] * 12, [0] * 12, (8, 0, 4))
        result = model.run(stimulus_of(frames))
        self.assertFalse(result.aligned)
        self.assertEqual([event.vertex for event in result.events], [0, 100, 200])
        self.assertEqual([event.candidate_last_cycle for event in result.events], [55, 215, 375])

    def test_contract(self):
        frames = self.simple_event(40) + self.simple_event(189)
        with self.assertRaises(model.ContractError):
            model.run(stimulus_of(frames))

    def test_config_from_next_event(self):
        frames = self.simple_event(40, pt=50) + self.simple_event(190, pt=50)
        write = model.AhbOperation(42, model.AHB_WRITE, model.ADDRESS_SEED_THRESHOLD, 60)
        read = model.AhbOperation(42, model.AHB_READ, model.ADDRESS_SEED_THRESHOLD)
        result = model.run(stimulus_of(frames), [write, read])
        self.assertEqual([len(event.tiles[0].jets) for event in result.events], [1, 0])
        self.assertEqual(result.operations[1].expected_data, 60)


if __name__ == "__main__":
    unittest.main()
