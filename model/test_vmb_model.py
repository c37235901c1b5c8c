import random
import unittest

from vmb_model import (CONFIG, LINES, QUEUE_DEPTH, READ, RESPONSE, SQUASH, WRITE, Ideal, LinkSide, Replay, crc32,
                       crc_good, hash0, hash1, pack, unpack)
from vmb_model import BANKS, PASS_CYCLES, ROWS, pass_end, pass_start, scrub_grant, scrub_slots, write_barred


class LinkFormat(unittest.TestCase):

    @staticmethod
    def bitwise_crc(data):
        crc = 0xFFFFFFFF
        for byte in data:
            crc ^= byte
            for _ in range(8):
                crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
        return crc ^ 0xFFFFFFFF

    def test_crc_against_a_bitwise_reference(self):
        self.assertEqual(self.bitwise_crc(b"123456789"), 0xCBF43926)
        rng = random.Random(5)
        for _ in range(100):
            payload = rng.randrange(1 << 96)
            self.assertEqual(crc32(payload), self.bitwise_crc(payload.to_bytes(12, "little")))

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            fields = dict(sent=rng.randrange(16), freed=rng.randrange(16), addr=rng.randrange(2048),
                          cycle=rng.randrange(256), tag=rng.randrange(256), word=rng.randrange(1 << 56))
            flit = pack(WRITE, **fields)
            back = unpack(flit)
            self.assertTrue(back["crc_good"])
            for name, value in fields.items():
                self.assertEqual(back[name], value)

    def test_corrupted_flit_fails_its_crc(self):
        flit = pack(RESPONSE, sent=3, freed=5, stamp=7, tag=9, word=0x123456789ABCDE)
        for bit in range(128):
            self.assertFalse(crc_good(flit ^ (1 << bit)))

    def test_unused_bits_are_zero(self):
        self.assertEqual((pack(SQUASH, cycle=0x1FF) & ((1 << 84) - 1)) >> 8, 0)
        self.assertEqual(unpack(pack(CONFIG, enables=0xA5, seed=0x1234))["enables"], 0xA5)


class Credits(unittest.TestCase):

    def test_lost_flit_is_restored_by_the_next(self):
        sender = LinkSide()
        receiver = LinkSide()
        for _ in range(QUEUE_DEPTH):
            self.assertTrue(sender.can_send())
            sender.send(READ)
        self.assertFalse(sender.can_send())
        # The third flit is lost; the fourth brings its count
        lost = [receiver.receive(READ, n, 0) for n in (1, 2, 4)]
        self.assertEqual(lost, [0, 0, 1])
        receiver.free(3)
        sender.receive(0, 0, receiver.freed)
        self.assertEqual(receiver.freed, 4)
        self.assertTrue(sender.can_send())


class Hashes(unittest.TestCase):

    def test_pairs_differ_between_lines(self):
        for seed in (0x0000, 0x5A3C, 0xFFFF, 0x0180):
            pairs = {(hash0(a, seed), hash1(a)) for a in range(LINES)}
            self.assertEqual(len(pairs), LINES)

    def test_hand_worked_line(self):
        # a = 0x5A7, seed 0x1234: G = 0x34 ^ 0x41, H0 = 0xA7 ^ 0xB6 ^ G, H1 = 0x3D ^ 0xA0
        self.assertEqual(hash0(0x5A7, 0x1234), 0x64)
        self.assertEqual(hash1(0x5A7), 0x9D)
        self.assertEqual(hash0(0x0A7, 0xFFFF), 0xA5)

    @staticmethod
    def hits_after_reads(seed, reads, write):
        replay = Replay(configured_seed=seed)
        replay.clear()
        for a in reads:
            replay.insert(a)
        return replay.hits(write)

    # Two reads that set both bits of a third line under seed 0 must stop doing so under some other seed. A seed
    # that only inverted index bits would keep every such hit.
    def test_seed_moves_a_false_hit(self):
        third = 0x241
        seconds = [a for a in range(LINES) if hash1(a) == hash1(third) and a != third]
        moved = 0
        for first in range(LINES):
            if first == third or hash0(first, 0) != hash0(third, 0):
                continue
            for second in seconds:
                self.assertTrue(self.hits_after_reads(0x0000, (first, second), third))
                moved += not self.hits_after_reads(0x5A3C, (first, second), third)
        self.assertGreater(moved, 0)

    def test_true_hit_under_every_seed(self):
        for seed in (0x0000, 0x5A3C, 0xFFFF, 0x0180):
            for a in range(0, LINES, 7):
                self.assertTrue(self.hits_after_reads(seed, (a,), a))


class Scrubber(unittest.TestCase):

    def test_one_bank_pair_at_a_time(self):
        for cycle in range(2 * PASS_CYCLES):
            held = [bank for bank in range(BANKS) if scrub_slots(bank, cycle)]
            self.assertLessEqual(len(held), 1)

    def test_every_line_once_a_pass(self):
        grants = sorted(scrub_grant(row, bank) for row in range(ROWS) for bank in range(BANKS))
        self.assertEqual(len(set(grants)), ROWS * BANKS)
        self.assertLess(grants[-1], PASS_CYCLES)
        self.assertEqual(scrub_grant(0, 0, 1) - scrub_grant(0, 0), PASS_CYCLES)

    def test_passes_abut(self):
        for number in range(3):
            self.assertEqual(pass_end(number), pass_start(number + 1))
            self.assertEqual(pass_end(number) - pass_start(number), PASS_CYCLES)

    # A pass ends at the edge at which the next one starts. The end must act first, or the floor passes the stamp of a
    # cycle squashed during the ending pass while a line scrubbed before the squash still carries it.
    def test_squash_inside_a_pass(self):
        line = 0x010
        for end_first in (True, False):
            replay = Replay()
            replay.pass_start()
            for a in range(0x320):
                replay.scrub(a)
            squashed = replay.runahead_stamp
            replay.local_write(line, 0x77, squashed)
            replay.squash()
            for a in range(0x320, LINES):
                replay.scrub(a)
            if end_first:
                replay.pass_end()
                replay.pass_start()
            else:
                replay.pass_start()
                replay.pass_end()
            self.assertEqual(replay.next[line], (squashed, 0x77))
            self.assertEqual(replay.read(line)[0], 0)
            allocated = (replay.next_stamp - replay.floor_stamp) % 256
            self.assertEqual((squashed - replay.floor_stamp) % 256 < allocated, end_first)

    def test_write_bar(self):
        for bank in range(BANKS):
            for cycle in range(64):
                # A write granted at the end of cycle holds the issue slots of cycle + 1 and cycle + 2.
                overlaps = not scrub_slots(bank, cycle + 1) and scrub_slots(bank, cycle + 2)
                self.assertEqual(write_barred(bank, cycle), overlaps)
            self.assertTrue(write_barred(bank, (2 * bank - 1) % 16))


class Versions(unittest.TestCase):

    def run_sequence(self, rng, steps, passes=False):
        replay = Replay()
        ideal = Ideal()
        lines = [rng.randrange(LINES) for _ in range(6)]
        for step in range(steps):
            a = rng.choice(lines)
            choice = rng.random()
            if passes and step % 9 == 8:
                replay.scrub_pass()
            elif step % 13 == 12:
                replay.advance()
                ideal.advance()
            elif choice < 0.35:
                self.assertEqual(replay.read(a)[0], ideal.read(a), f"step {step} line {a:03x}")
                replay.insert(a)
            elif choice < 0.6:
                word = rng.randrange(1 << 56)
                replay.local_write(a, word, replay.runahead_stamp)
                ideal.local_write(a, word)
            elif replay.port_open_after_squash() or not replay.hits(a):
                word = rng.randrange(1 << 56)
                if replay.hits(a):
                    replay.squash()
                    ideal.squash()
                replay.remote_write(a, word)
                ideal.remote_write(a, word)

    def test_versions_match_the_ideal_memory(self):
        for seed in range(20):
            self.run_sequence(random.Random(seed), 300)

    def test_review_r1_example(self):
        replay = Replay()
        a = 0x123
        replay.current[a] = (0, 0xA)
        replay.next[a] = (0, 0xB)
        replay.local_write(a, 0x6, replay.runahead_stamp)
        replay.remote_write(a, 0x5)
        self.assertEqual(replay.read(a)[0], 0x5)
        replay.advance()
        self.assertEqual(replay.read(a)[0], 0x6)

    def test_squash_drops_the_runahead_write(self):
        replay = Replay()
        a = 0x40
        replay.local_write(a, 0x77, replay.runahead_stamp)
        replay.insert(a)
        self.assertTrue(replay.hits(a))
        replay.squash()
        replay.advance()
        self.assertEqual(replay.read(a)[0], 0)

    # Scrub passes between squashes: a relabel can fall between the allocation of the run-ahead stamp and its
    # squash, so the next squashed stamp is not the one after the range's last.
    def test_versions_with_scrub_passes(self):
        for seed in range(20):
            self.run_sequence(random.Random(seed), 300, passes=True)



class SquashedStamps(unittest.TestCase):

    @staticmethod
    def squashed_in_use(replay):
        allocated = (replay.next_stamp - replay.floor_stamp) % 256
        return sum(replay.squashed((replay.floor_stamp + k) % 256) for k in range(allocated))

    # A relabel falls between the allocation of the run-ahead stamp and its squash, so the next squashed stamp skips
    # the relabel's committed stamp. A line that carries that stamp stays committed, also after the next relabel.
    def test_relabel_between_squashes(self):
        replay = Replay()
        line = 0x21
        replay.squash()
        replay.pass_start()
        relabeled = replay.committed_stamp
        replay.remote_write(line, 0x55)
        replay.squash()
        replay.squash()
        self.assertEqual(relabeled, 3)
        self.assertEqual([replay.classify(stamp) for stamp in range(1, 6)],
                         ["squashed", "squashed", "committed", "squashed", "runahead"])
        self.assertEqual(replay.read(line)[0], 0x55)
        replay.pass_end()
        replay.pass_start()
        self.assertEqual(replay.classify(relabeled), "committed")
        self.assertEqual(replay.read(line)[0], 0x55)

    # One emulated cycle squashed again and again across many passes.
    def test_repeated_squashes_of_one_cycle(self):
        replay = Replay()
        for _ in range(8):
            replay.pass_start()
            for _ in range(20):
                self.assertTrue(replay.port_open())
                replay.squash()
                self.assertEqual(replay.classify(replay.committed_stamp), "committed")
            replay.pass_end()

    # Every emulated cycle is squashed once and then advanced, with a pass every sixteen cycles. The port stays open
    # while far more squashed stamps are in use than four ranges could hold.
    def test_many_cycles_squashed(self):
        replay = Replay()
        ideal = Ideal()
        line = 0x52
        most = 0
        for cycle in range(600):
            if cycle % 16 == 0:
                replay.scrub_pass()
            self.assertTrue(replay.port_open(), f"cycle {cycle}")
            replay.local_write(line, cycle, replay.runahead_stamp)
            ideal.local_write(line, cycle)
            replay.squash()
            ideal.squash()
            replay.remote_write(line, cycle + 1000)
            ideal.remote_write(line, cycle + 1000)
            replay.local_write(line, cycle + 2000, replay.runahead_stamp)
            ideal.local_write(line, cycle + 2000)
            replay.advance()
            ideal.advance()
            self.assertEqual(replay.read(line)[0], ideal.read(line), f"cycle {cycle}")
            most = max(most, self.squashed_in_use(replay))
        self.assertGreater(most, 4)

    # A squashed stamp is freed with its bit set. Allocated again, as the run-ahead stamp by a squash or as the
    # committed stamp by a relabel, it must read as that class, and lines written under it must be selected.
    def test_stamp_allocated_again_is_not_squashed(self):
        for relabel in (False, True):
            replay = Replay()
            line = 0x64
            first = replay.runahead_stamp
            replay.squash()
            while replay.next_stamp != first or replay.free_stamps() < 2:
                if replay.port_open() and replay.free_stamps() > 2:
                    replay.squash()
                else:
                    replay.scrub_pass()
            self.assertTrue(replay.squashed(first))
            if relabel:
                self.assertEqual(replay.label_state, "squashed")
                replay.pass_start()
                self.assertEqual(replay.committed_stamp, first)
            else:
                replay.squash()
                self.assertEqual(replay.runahead_stamp, first)
                replay.advance()
            self.assertEqual(replay.classify(first), "committed")
            replay.remote_write(line, 0x5A)
            self.assertEqual(replay.read(line), (0x5A, first))

    # A write waits in its queue while its stamp is squashed, freed and allocated again as the run-ahead stamp. Its
    # own stamp alone would then let it through, and its squashed bit stops it.
    def test_write_held_past_the_reuse_of_its_stamp(self):
        replay = Replay()
        ideal = Ideal()
        line = 0x33
        own = replay.runahead_stamp
        replay.squash()
        ideal.squash()
        while replay.runahead_stamp != own:
            if replay.port_open():
                replay.squash()
                ideal.squash()
            else:
                replay.scrub_pass()
        before = replay.next[line]
        replay.local_write(line, 0x99, own, squashed=True)
        self.assertEqual(replay.next[line], before)
        replay.advance()
        ideal.advance()
        self.assertEqual(replay.read(line)[0], ideal.read(line))


if __name__ == "__main__":
    unittest.main()
