"""Unit tests of the reference model."""

import random
import unittest

import zmc_model as zmc
from make_cases import (
    CASES, EXPECT_KIND, GENERATION_FLAG, KIND_LOW, SET_ZONES, STIMULUS_KIND, Case, CaseError,
    build, fill_order_errors, physical, waited_count,
)


def new_block():
    block = zmc.ZoneMapCache()
    block.both_resets()
    return block


class HashTest(unittest.TestCase):

    def test_every_zone_has_its_own_slot(self):
        seen = set()
        for zone in range(zmc.ZONES):
            place = (zmc.zone_slice(zone), zmc.zone_slot(zone))
            self.assertEqual(zmc.zone_from(*place), zone)
            seen.add(place)
        self.assertEqual(len(seen), zmc.ZONES)

    def test_set_zones_share_set_zero_of_slice_zero(self):
        for zone in SET_ZONES:
            self.assertEqual(zmc.zone_slice(zone), 0)
            self.assertEqual(zmc.zone_slot(zone) & 63, 0)


class TraceTest(unittest.TestCase):
    """Port words worked out by hand from the field layouts."""

    def test_append_window_and_lookup(self):
        block = new_block()
        self.assertEqual(block.host_command(zmc.pack_command(zmc.APPEND, 7, 5, 3)),
                         0x0000140000000007)
        self.assertEqual(block.host_command(zmc.pack_command(zmc.APPEND, 8, 5, 64)),
                         0x0000140003000008)
        self.assertEqual(block.host_command(zmc.pack_command(zmc.WRITE, 9, 5, 1, 66)),
                         0x0000140043030009)
        block.completion(zmc.pack_completion(5, 1, 0x123))
        block.completion(zmc.pack_completion(5, 0, 0x122))
        self.assertEqual(block.lookup(zmc.pack_lookup(0x21, 5, 1)),
                         (0x123 << 52) | (1 << 34) | (5 << 23) | (1 << 19) | 0x21)
        self.assertEqual(block.lookup(zmc.pack_lookup(0x22, 5, 2)),
                         (2 << 34) | (5 << 23) | (1 << 19) | (1 << 16) | 0x22)
        self.assertEqual(block.lookup(zmc.pack_lookup(0x23, 5, 67)),
                         (67 << 34) | (5 << 23) | (1 << 19) | (2 << 16) | 0x23)

    def test_reservation_record(self):
        block = new_block()
        first, second, third, fourth = SET_ZONES

        def status(zone, blocks=1):
            return zmc.field(block.host_command(zmc.pack_command(zmc.APPEND, 1, zone, blocks)),
                             16, 3)

        self.assertEqual(status(first, 2), zmc.OK)
        block.completion(zmc.pack_completion(first, 0, 0))
        block.completion(zmc.pack_completion(first, 1, 1))
        self.assertEqual([status(first, blocks) for blocks in (64, 64, 64, 63)], [zmc.OK] * 4)
        self.assertEqual([status(second), status(third)], [zmc.OK, zmc.OK])
        self.assertEqual(status(fourth), zmc.WINDOW_FULL)
        block.completion(zmc.pack_completion(third, 0, 0))
        self.assertEqual(status(third), zmc.WINDOW_FULL)
        self.assertEqual(status(fourth), zmc.OK)
        self.assertEqual(block.counters["CMD_RETRY"], 2)

    def test_wrapped_generation_fill_changes_nothing(self):
        block = new_block()
        zone = 21
        stored = zmc.pack_page(zone, 0, 1, {0: (0x500, 1)})
        for _ in range(16):
            block.host_command(zmc.pack_command(zmc.APPEND, 1, zone, 1))
            block.completion(zmc.pack_completion(zone, 0, 0x900))
            block.host_command(zmc.pack_command(zmc.RESET, 2, zone, 1))
        block.host_command(zmc.pack_command(zmc.APPEND, 3, zone, 1))
        block.fill(stored)
        self.assertEqual(block.counters["FILL_DROPPED"], 0)
        block.completion(zmc.pack_completion(zone, 0, 0x700))
        result = block.lookup(zmc.pack_lookup(4, zone, 0))
        self.assertEqual(zmc.field(result, 19, 4), 1)
        self.assertEqual(zmc.field(result, 52, 35), 0x700)
        self.assertEqual(block.counters["EXTENT_CONFLICT"], 0)


class FillTest(unittest.TestCase):
    """Fills on set 0 of one slice, whose zones are slots 0, 64, 128 and 192."""

    def setUp(self):
        self.block = zmc.Slice()
        self.block.reset()

    def fill(self, slot, page, extents, generation=None):
        zone = self.block.zones[slot]
        if generation is None:
            generation = zone.generation
        before = len(self.block.events)
        self.block.fill(zmc.pack_page(zmc.slice_zone_field(slot), page, generation, extents))
        return self.block.events[before:].count("evt_fill_dropped")

    def written(self, slot, blocks):
        self.block.command(zmc.APPEND, 0, slot, blocks, 0)
        for offset in range(blocks):
            self.block.completion(slot, offset, 0x1000 * slot + offset)

    def line(self, slot, page):
        way = self.block._find(slot & 63, slot >> 6, page)
        return None if way is None else self.block.lines[slot & 63][way]

    def test_drop_counts(self):
        self.written(0, 1)
        self.block.reset()
        current = self.block.zones[0].generation
        self.assertEqual(self.fill(0, 0, {0: (0x5000, current)}, generation=current + 1), 1)
        self.assertEqual(self.fill(0, 0, {}), 0)
        self.assertEqual(self.fill(0, 0, {0: (0x5000, current - 1), 1: (0x6000, current + 16)}), 0)
        self.assertIsNone(self.line(0, 0))
        self.assertEqual(self.fill(0, 0, {0: (0x5000, current)}), 0)
        self.assertEqual(self.line(0, 0).mask, 1)

    def test_no_unpinned_way(self):
        for slot in (0, 64, 128, 192):
            self.block.command(zmc.APPEND, 0, slot, 2, 0)
            self.block.completion(slot, 1, 0x1000 * slot + 1)
        self.assertEqual(self.fill(0, 3, {0: (0x5000, self.block.zones[0].generation)}), 1)
        self.assertEqual(self.fill(0, 3, {}), 0)

    def test_dirty_flag_is_kept(self):
        self.written(0, 64)
        generation = self.block.zones[0].generation
        self.assertTrue(self.line(0, 0).dirty)
        self.assertEqual(self.fill(0, 0, {1: (0x7000, generation)}), 0)
        self.assertEqual((self.line(0, 0).mask, self.line(0, 0).dirty), (3, True))
        self.assertEqual(self.fill(0, 1, {1: (0x7000, generation)}), 0)
        self.assertEqual((self.line(0, 1).mask, self.line(0, 1).dirty), (2, False))

    def test_recency_changes_only_on_a_gain(self):
        # Four clean lines, oldest first, then a fill that brings only what the oldest holds
        self.block.configure(65536, 0, 0)
        for slot in (0, 64, 128, 192):
            self.written(slot, 1)
            while self.block.idle():
                pass
        self.assertEqual(self.block.dirty_count(), 0)
        self.assertEqual(self.fill(0, 0, {0: (0x0, self.block.zones[0].generation)}), 0)

        # A completion on a new page of another zone evicts the least recent clean line
        for _ in range(4):
            self.block.command(zmc.APPEND, 0, 64, 64, 0)
        self.block.completion(64, 256, 0x9000)
        self.assertIsNone(self.line(0, 0))
        self.assertIsNotNone(self.line(128, 0))

        # A fill that adds an extent makes the line the most recent
        generation = self.block.zones[128].generation
        self.assertEqual(self.fill(128, 0, {1: (0xA000, generation)}), 0)
        self.block.completion(64, 257, 0x9001)
        self.block.command(zmc.APPEND, 0, 0, 1, 0)
        self.block.completion(0, 1, 0xB001)
        self.assertIsNone(self.line(192, 0))
        self.assertIsNotNone(self.line(128, 0))


class FlushEngineTest(unittest.TestCase):

    def dirty_lines(self, count):
        block = zmc.Slice()
        block.reset()
        for slot in range(1, count + 1):
            block.command(zmc.APPEND, 0, slot, 1, 0)
            block.completion(slot, 0, slot << 12)
        return block

    def run_engine(self, block, high, low):
        block.configure(65536, high, low)
        flushed = 0
        while block.idle():
            flushed += 1
            block.acknowledge()
        return flushed

    def test_hysteresis(self):
        block = self.dirty_lines(3)
        self.assertEqual(self.run_engine(block, 3, 0), 0)
        self.assertEqual(self.run_engine(block, 2, 0), 3)
        self.assertEqual(block.dirty_count(), 0)

    def test_low_at_or_above_high(self):
        block = self.dirty_lines(3)
        self.assertEqual(self.run_engine(block, 1, 3), 2)
        self.assertEqual(self.run_engine(block, 0, 0), 1)
        block = self.dirty_lines(3)
        self.assertEqual(self.run_engine(block, 2, 2), 1)


class RegisterTest(unittest.TestCase):

    def test_defaults_widths_and_errors(self):
        block = new_block()
        self.assertEqual(block.axi_read(0x000), (zmc.AXI_OKAY, 0x5A4D4301))
        self.assertEqual(block.axi_read(0x008), (zmc.AXI_OKAY, 65536))
        self.assertEqual(block.axi_write(0x008, 0xFFFFFFFF, strobes=0b0001), zmc.AXI_OKAY)
        self.assertEqual(block.axi_read(0x008), (zmc.AXI_OKAY, 0x100FF))
        self.assertEqual(block.axi_write(0x000, 0), zmc.AXI_OKAY)
        self.assertEqual(block.axi_read(0x000), (zmc.AXI_OKAY, 0x5A4D4301))
        self.assertEqual(block.axi_write(0x018, 1), zmc.AXI_SLVERR)
        self.assertEqual(block.axi_read(0x01C), (zmc.AXI_SLVERR, 0))

    def test_resets(self):
        block = new_block()
        block.axi_write(0x004, 20)
        block.host_command(zmc.pack_command(zmc.APPEND, 1, 3, 1))
        block.axi_reset()
        self.assertEqual(block.axi_read(0x004)[1], 20)
        self.assertEqual(block.axi_read(0x020)[1], 1)
        block.core_reset()
        self.assertEqual(block.axi_read(0x004)[1], 20)
        self.assertEqual(block.axi_read(0x020)[1], 0)
        block.both_resets()
        self.assertEqual(block.axi_read(0x004)[1], 18)


class RandomTrafficTest(unittest.TestCase):
    """Random traffic on one set against a back end store and a plain record of blocks."""

    def run_traffic(self, seed, window_blocks):
        rng = random.Random(seed)
        block = zmc.Slice(window_blocks)
        block.reset()
        capacity = rng.choice((700, 1024, 65536))
        block.configure(capacity, rng.choice((0, 1, 2, 192)), rng.choice((0, 1, 128)))
        slots = [owner << 6 for owner in range(4)] + [1]
        store = {}
        truth = {}
        conflicted = set()
        persisted = {slot: set() for slot in slots}
        ends = {slot: 0 for slot in slots}

        for _ in range(6000):
            slot = rng.choice(slots)
            zone = block.zones[slot]
            choice = rng.random()
            if choice < 0.18:
                blocks = rng.choice((1, 5, 64, 64, rng.randint(1, 64)))
                _, status, _, position = block.command(zmc.APPEND, 0, slot, blocks, 0)
                if status == zmc.OK:
                    self.assertEqual(position, ends[slot])
                    ends[slot] = position + blocks
                    self.assertLessEqual(ends[slot], capacity)
            elif choice < 0.68:
                pick = rng.random()
                if zone.write_pointer > zone.durable and pick < 0.6:
                    offset = zone.durable
                elif zone.write_pointer > zone.durable and pick < 0.8:
                    offset = rng.randrange(zone.durable,
                                           min(zone.write_pointer, zone.durable + 16))
                elif zone.write_pointer > zone.durable and pick < 0.9:
                    offset = rng.randrange(zone.durable, zone.write_pointer)
                else:
                    offset = rng.randrange(0, zone.write_pointer + 4)
                base = 0x1000 * (offset >> 6) + (0x400000 if rng.random() < 0.02 else 0)
                before = len(block.events)
                block.completion(slot, offset, base + (offset & 63))
                if "evt_cpl_dropped" not in block.events[before:]:
                    persisted[slot].add(offset)
                    key = (slot, zone.generation, offset >> 6)
                    if truth.setdefault(key, base) != base:
                        conflicted.add(key)
                expected = 0
                while expected in persisted[slot]:
                    expected += 1
                self.assertEqual(zone.durable, min(expected, zone.write_pointer))
            elif choice < 0.83:
                offset = rng.randrange(0, zone.write_pointer + 2)
                _, status, _, _, _, address = block.lookup(0, slot, offset)
                key = (slot, zone.generation, offset >> 6)
                if status == zmc.MAPPED and key not in conflicted:
                    self.assertEqual(address, truth[key] + (offset & 63))
                if status == zmc.MISS and (slot, offset >> 8) in store:
                    generation, extents = store[(slot, offset >> 8)]
                    if rng.random() < 0.2:
                        generation -= 1
                    block.fill(zmc.pack_page(zmc.slice_zone_field(slot), offset >> 8,
                                             generation, extents))
            elif choice < 0.86:
                if zone.durable == zone.write_pointer or rng.random() < 0.1:
                    if block.command(zmc.RESET, 0, slot, 1, 0)[1] == zmc.OK:
                        persisted[slot].clear()
                        ends[slot] = 0
            elif choice < 0.861:
                block.command(zmc.FINISH, 0, slot, 1, 0)
            elif choice < 0.93 and block.queue:
                block.acknowledge()
            else:
                block.idle()

            # Back end store: merge within a generation, replace across
            for word in block.flushes:
                page = zmc.unpack_page(word)
                key = (zmc.field(word, 259, 8), page["page"])
                owner = block.zones[key[0]]
                for index in page["extents"]:
                    self.assertLess((page["page"] << 8) + (index << 6), owner.durable)
                generation = page["extents"][min(page["extents"])][1]
                if key in store and store[key][0] == generation:
                    merged = dict(store[key][1])
                    merged.update(page["extents"])
                    store[key] = (generation, merged)
                else:
                    store[key] = (generation, dict(page["extents"]))
            block.flushes.clear()
            block.events.clear()
            block.check(sets=(0, 1))

    def test_random_traffic(self):
        for seed in range(12):
            with self.subTest(seed=seed):
                self.run_traffic(seed, 256)
        for seed in range(4):
            with self.subTest(seed=seed, window=128):
                self.run_traffic(seed, 128)


class UncheckedCase(Case):
    """A case without the flush-before-fill guard or the wait after the flush engine, to build
    bad files."""

    def _require_flush(self, zone):
        pass

    def _settle(self):
        self.model.settle()
        return False


class CaseGuardTest(unittest.TestCase):

    def test_unspaced_transfers_are_refused(self):
        case = Case("unspaced")
        case.append(5)
        case.complete(5, 0)
        with self.assertRaises(CaseError):
            case.lookup(5, 0, idle=0)

    def test_fill_before_flush_is_refused(self):
        case = Case("early_fill")
        case.append(5)
        case.complete(5, 0)
        with self.assertRaises(CaseError):
            case.fill(5, 0, {0: (physical(5, 0), 0)})

    def test_order_check_finds_early_fills(self):
        first, second = SET_ZONES[:2]
        case = UncheckedCase("early_fill")
        case.axi_write("FLUSH_LOW", 0)
        case.axi_write("FLUSH_HIGH", 0)

        # Before any flush, after a flush of another zone only, and before a wait line has
        # seen the zone's own flush; the last fill is in order
        page = {0: (physical(first, 256), 0)}
        case.fill(first, 1, page)
        case.append(second)
        case.complete(second, 0)
        case.wait()
        case.fill(first, 1, page)
        case.append(first)
        case.complete(first, 0)
        case.fill(first, 1, page)
        case.wait()
        case.fill(first, 1, page)
        errors = fill_order_errors(*case.lines())
        self.assertEqual([error.split(":")[0] for error in errors],
                         ["stimulus word 3", "stimulus word 7", "stimulus word 10"])


    def test_engine_choice_is_refused(self):
        case = Case("engine_choice")
        for zone in (9, 18):
            case.append(zone)
            case.complete(zone, 0)
        case.axi_write("FLUSH_LOW", 0)
        case.axi_write("FLUSH_HIGH", 0)
        with self.assertRaises(CaseError):
            case.lookup(9, 0)

    def test_engine_flush_is_waited_for(self):
        case = Case("engine_wait")
        case.axi_write("FLUSH_LOW", 0)
        case.axi_write("FLUSH_HIGH", 0)
        case.append(9)
        case.complete(9, 0)
        case.lookup(9, 0)
        stimulus, _ = case.lines()
        kinds = [word >> KIND_LOW for word in stimulus]
        self.assertEqual(kinds[-3:], [STIMULUS_KIND["wait"], STIMULUS_KIND["rdp_lkp"],
                                      STIMULUS_KIND["wait"]])
        self.assertEqual(waited_count(stimulus[-3], "fbe_flush"), 1)


class GeneratedCaseTest(unittest.TestCase):

    def test_fills_follow_a_flush_of_their_zone(self):
        for builder in CASES:
            with self.subTest(case=builder.__name__):
                self.assertEqual(fill_order_errors(*build(builder).lines()), [])

    def test_generation_flags(self):
        flagged_stimulus = {STIMULUS_KIND["fbe_fill"]}
        flagged_expected = {EXPECT_KIND["rdp_res"], EXPECT_KIND["fbe_flush"]}
        for builder in CASES:
            stimulus, expected = build(builder).lines()
            for words, kinds in ((stimulus, flagged_stimulus), (expected, flagged_expected)):
                for word in words:
                    with self.subTest(case=builder.__name__, word=f"{word:x}"):
                        self.assertEqual(bool(word & GENERATION_FLAG), word >> KIND_LOW in kinds)

    def test_files_do_not_depend_on_power_up_generations(self):
        rng = random.Random(7)
        starts = {
            "all ones": [zmc.GENERATION_MASK] * zmc.ZONES,
            "random": [rng.getrandbits(24) for _ in range(zmc.ZONES)],
        }
        for builder in CASES:
            reference = build(builder).lines()
            for start, generations in starts.items():
                with self.subTest(case=builder.__name__, start=start):
                    self.assertEqual(build(builder, generations).lines(), reference)


if __name__ == "__main__":
    unittest.main()
