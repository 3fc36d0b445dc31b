"""Transaction-level reference model of the zone map cache (zmc_top and its eight slices)."""

from collections import deque

# Sizes
ZONES = 2048
SLICES = 8
SLOTS = 256
SETS = 64
WAYS = 4
PAGE_BLOCKS = 256
GROUP_BLOCKS = 64
FLUSH_QUEUE_PAGES = 4
RESERVATION_LIMIT = 4

GENERATION_MASK = (1 << 24) - 1
ADDRESS_MASK = (1 << 35) - 1
LBA_MASK = (1 << 40) - 1
COUNTER_MASK = (1 << 32) - 1

# Opcodes
APPEND = 0
WRITE = 1
RESET = 2
FINISH = 3

# Append response status
OK = 0
OVER_CAPACITY = 1
ZONE_FULL = 2
BAD_WRITE_OFFSET = 3
ZONE_BUSY = 4
BAD_OPCODE = 5
WINDOW_FULL = 6

# Lookup result status
MAPPED = 0
IN_FLIGHT = 1
UNWRITTEN = 2
MISS = 3
RETRY = 4

# Zone states
EMPTY = 0
OPEN = 1
FULL = 2

# AXI responses
AXI_OKAY = 0
AXI_SLVERR = 2

# Register map: address, name, writable width (None for read-only), reset value
ID_VALUE = 0x5A4D4301
REGISTER_MAP = {
    0x000: ("ID", None, ID_VALUE),
    0x004: ("ZONE_SHIFT", 5, 18),
    0x008: ("ZONE_CAP", 18, 65536),
    0x00C: ("FLUSH_HIGH", 9, 192),
    0x010: ("FLUSH_LOW", 9, 128),
    0x014: ("STATUS", None, 0),
    0x020: ("CMD_OK", None, 0),
    0x024: ("CMD_RETRY", None, 0),
    0x028: ("CPL_DROPPED", None, 0),
    0x02C: ("EXTENT_CONFLICT", None, 0),
    0x030: ("FILL_DROPPED", None, 0),
    0x034: ("LOOKUP_MISS", None, 0),
}
REGISTER_ADDRESS = {name: address for address, (name, _, _) in REGISTER_MAP.items()}
CONFIGURATION = ("ZONE_SHIFT", "ZONE_CAP", "FLUSH_HIGH", "FLUSH_LOW")
SLICE_CONFIGURATION = ("ZONE_CAP", "FLUSH_HIGH", "FLUSH_LOW")

# Slice event strobes and the counters they feed
EVENT_COUNTER = {
    "evt_cmd_ok": "CMD_OK",
    "evt_cmd_retry": "CMD_RETRY",
    "evt_cpl_dropped": "CPL_DROPPED",
    "evt_extent_conflict": "EXTENT_CONFLICT",
    "evt_fill_dropped": "FILL_DROPPED",
    "evt_lookup_miss": "LOOKUP_MISS",
}


class ModelError(Exception):
    """A rule of the design was broken, or the model was driven outside its use."""


# Bit fields

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def place(value, low, width):
    if value < 0 or value >> width:
        raise ModelError(f"value {value:#x} does not fit {width} bits")
    return value << low


# Zone hash

def zone_slice(zone):
    return (zone & 7) ^ ((zone >> 3) & 7) ^ ((zone >> 6) & 7)


def zone_slot(zone):
    return zone >> 3


def zone_from(slice_index, slot):
    return (slot << 3) | (slice_index ^ (slot & 7) ^ ((slot >> 3) & 7))


def slice_zone_field(slot):
    # What a slice puts in an 11-bit zone field: the merger XORs its index into bits [2:0].
    return zone_from(0, slot)


def pages_in_flight(durable, write_pointer):
    if durable == write_pointer:
        return 0
    return ((write_pointer - 1) >> 8) - (durable >> 8) + 1


# Port words

def pack_command(opcode, tag, zone, blocks, offset=0):
    return (place(opcode, 0, 4) | place(tag, 4, 16) | place(zone, 20, 11)
            | place(blocks - 1, 31, 6) | place(offset, 37, 18))


def pack_completion(zone, offset, address):
    return place(zone, 0, 11) | place(offset, 11, 18) | place(address, 29, 35)


def pack_lookup(tag, zone, offset):
    return place(tag, 0, 16) | place(zone, 16, 11) | place(offset, 27, 18)


def pack_page(zone, page, generation, extents):
    """extents maps an extent index to (physical base, 24-bit generation)."""
    word = place(zone, 256, 11) | place(page, 267, 10) | place(generation & 15, 277, 4)
    mask = 0
    for index, (base, extent_generation) in extents.items():
        word |= place(base, 64 * index, 35) | place(extent_generation, 64 * index + 35, 24)
        mask |= 1 << index
    return word | place(mask, 281, 4)


def unpack_page(word):
    mask = field(word, 281, 4)
    extents = {}
    for index in range(4):
        if mask >> index & 1:
            extents[index] = (field(word, 64 * index, 35), field(word, 64 * index + 35, 24))
    return {
        "zone": field(word, 256, 11),
        "page": field(word, 267, 10),
        "generation": field(word, 277, 4),
        "mask": mask,
        "extents": extents,
    }


def move_page_generations(word, amount):
    """Add amount to the header bits and to every extent generation inside the mask."""
    mask = field(word, 281, 4)
    header = (field(word, 277, 4) + amount) & 15
    word = word & ~(15 << 277) | header << 277
    for index in range(4):
        if mask >> index & 1:
            low = 64 * index + 35
            generation = (field(word, low, 24) + amount) & GENERATION_MASK
            word = word & ~(GENERATION_MASK << low) | generation << low
    return word


def pack_response(tag, status, lba):
    return place(tag, 0, 16) | place(status, 16, 3) | place(lba, 24, 40)


def pack_result(tag, status, generation, zone, offset, address):
    return (place(tag, 0, 16) | place(status, 16, 3) | place(generation & 15, 19, 4)
            | place(zone, 23, 11) | place(offset, 34, 18) | place(address, 52, 35))


def move_result_generation(word, amount):
    generation = (field(word, 19, 4) + amount) & 15
    return word & ~(15 << 19) | generation << 19


class Zone:
    __slots__ = ("write_pointer", "durable", "state", "generation")

    def __init__(self):
        self.write_pointer = 0
        self.durable = 0
        self.state = EMPTY
        self.generation = 0


class Line:
    __slots__ = ("valid", "owner", "page", "bases", "generations", "mask", "dirty")

    def __init__(self):
        self.valid = False
        self.owner = 0
        self.page = 0
        self.bases = [0] * 4
        self.generations = [0] * 4
        self.mask = 0
        self.dirty = False


class Slice:
    """One zmc_slice, applying one operation at a time in the order given."""

    def __init__(self, window_blocks=256):
        if window_blocks not in (128, 256):
            raise ModelError("WINDOW_BLOCKS must be 128 or 256")
        self.window_blocks = window_blocks
        self.window_shift = window_blocks.bit_length() - 1
        self.window_ones = (1 << window_blocks) - 1
        self.zones = [Zone() for _ in range(SLOTS)]
        self.windows = [self.window_ones] * SLOTS
        self.zone_capacity = REGISTER_MAP[0x008][2]
        self.flush_high = REGISTER_MAP[0x00C][2]
        self.flush_low = REGISTER_MAP[0x010][2]
        self._clear_control()

    # Core reset and sweep

    def _clear_control(self):
        self.lines = [[Line() for _ in range(WAYS)] for _ in range(SETS)]
        self.recency = [list(range(WAYS)) for _ in range(SETS)]
        self.refused = [None] * SETS
        self.queue = deque()
        self.engine_active = False
        self.events = []
        self.flushes = []

    def reset(self):
        self._clear_control()
        self.sweep()

    def sweep(self):
        for slot in range(SLOTS):
            zone = self.zones[slot]
            zone.write_pointer = 0
            zone.durable = 0
            zone.state = EMPTY
            zone.generation = (zone.generation + 1) & GENERATION_MASK
            self.windows[slot] = self.window_ones

    def configure(self, zone_capacity, flush_high, flush_low):
        self.zone_capacity = zone_capacity
        self.flush_high = flush_high
        self.flush_low = flush_low
        self._update_engine()

    # Window with lap parity

    def persisted(self, slot, block):
        position = block & (self.window_blocks - 1)
        parity = block >> self.window_shift & 1
        return (self.windows[slot] >> position & 1) == parity

    def _mark(self, slot, block):
        position = block & (self.window_blocks - 1)
        parity = block >> self.window_shift & 1
        word = self.windows[slot] & ~(1 << position)
        self.windows[slot] = word | parity << position

    # Reservation

    def reservation(self, set_index):
        total = 0
        for owner in range(4):
            zone = self.zones[set_index | owner << 6]
            total += pages_in_flight(zone.durable, zone.write_pointer)
        return total

    def _reservation_allows(self, slot, zone, blocks):
        set_index = slot & 63
        owner = slot >> 6
        before = pages_in_flight(zone.durable, zone.write_pointer)
        after = pages_in_flight(zone.durable, zone.write_pointer + blocks)
        if after == before:
            return True
        recorded = self.refused[set_index]
        if recorded is not None and recorded != owner:
            return False
        if self.reservation(set_index) - before + after > RESERVATION_LIMIT:
            if recorded is None:
                self.refused[set_index] = owner
            return False
        return True

    def _clear_refusal(self, slot):
        if self.refused[slot & 63] == slot >> 6:
            self.refused[slot & 63] = None

    # Map cache

    def pinned(self, set_index, line):
        if not line.valid or line.mask == 0:
            return False
        zone = self.zones[set_index | line.owner << 6]
        start = line.page << 8
        return (zone.durable < zone.write_pointer and zone.durable < start + PAGE_BLOCKS
                and zone.write_pointer > start)

    def _find(self, set_index, owner, page):
        for way, line in enumerate(self.lines[set_index]):
            if line.valid and line.owner == owner and line.page == page:
                return way
        return None

    def _victim(self, set_index):
        lines = self.lines[set_index]
        for way in range(WAYS):
            if not lines[way].valid:
                return way
        for want_dirty in (False, True):
            for way in self.recency[set_index]:
                line = lines[way]
                if line.dirty == want_dirty and not self.pinned(set_index, line):
                    return way
        return None

    def _touch(self, set_index, way):
        self.recency[set_index].remove(way)
        self.recency[set_index].append(way)

    def _install(self, set_index, way, owner, page):
        line = self.lines[set_index][way]
        if line.valid and line.dirty:
            self._flush(set_index, way)
        line.valid = True
        line.owner = owner
        line.page = page
        line.bases = [0] * 4
        line.generations = [0] * 4
        line.mask = 0
        line.dirty = False

    def dirty_count(self):
        return sum(1 for lines in self.lines for line in lines if line.valid and line.dirty)

    def _queued(self, slot, page):
        return any(entry[0] == slot and entry[1] == page for entry in self.queue)

    # Flush queue

    def _take_credits(self, count):
        # The port model acknowledges the oldest page, as a slice waiting for credits would see.
        while FLUSH_QUEUE_PAGES - len(self.queue) < count:
            self.queue.popleft()

    def _flush(self, set_index, way):
        line = self.lines[set_index][way]
        slot = set_index | line.owner << 6
        extents = {index: (line.bases[index], line.generations[index])
                   for index in range(4) if line.mask >> index & 1}
        word = pack_page(slice_zone_field(slot), line.page, self.zones[slot].generation, extents)
        if len(self.queue) >= FLUSH_QUEUE_PAGES:
            raise ModelError("flush queue overrun")
        self.queue.append((slot, line.page))
        self.flushes.append(word)
        line.dirty = False

    def acknowledge(self):
        if not self.queue:
            raise ModelError("flush_ack with no page sent")
        self.queue.popleft()

    # Flush engine

    def _update_engine(self):
        # The engine runs above FLUSH_HIGH whatever FLUSH_LOW is, so with FLUSH_LOW at or above
        # FLUSH_HIGH it stops at FLUSH_HIGH.
        count = self.dirty_count()
        if count > self.flush_high:
            self.engine_active = True
        elif count <= self.flush_low:
            self.engine_active = False

    def engine_candidates(self):
        if not self.engine_active:
            return []
        candidates = []
        for set_index in range(SETS):
            for way in self.recency[set_index]:
                line = self.lines[set_index][way]
                if line.valid and line.dirty and not self.pinned(set_index, line):
                    candidates.append((set_index, way))
        return candidates

    def engine_candidate(self):
        # The block may take any candidate. The model takes the lowest set, then its LRU way.
        candidates = self.engine_candidates()
        return candidates[0] if candidates else None

    def idle(self):
        """One idle issue slot. Returns True when the flush engine used it."""
        self._update_engine()
        candidate = self.engine_candidate()
        if candidate is None:
            return False
        self._take_credits(1)
        self._flush(*candidate)
        self._update_engine()
        return True

    # Commands

    def command(self, opcode, tag, slot, blocks, offset):
        zone = self.zones[slot]
        position = None
        if opcode > FINISH:
            status = BAD_OPCODE
        elif opcode == RESET:
            if zone.durable != zone.write_pointer:
                status = ZONE_BUSY
            else:
                self._reset_zone(slot)
                status = OK
        elif opcode == FINISH:
            zone.state = FULL
            self._clear_refusal(slot)
            status = OK
        elif zone.state == FULL:
            status = ZONE_FULL
        elif opcode == WRITE and offset != zone.write_pointer:
            status = BAD_WRITE_OFFSET
        elif zone.write_pointer + blocks > self.zone_capacity:
            status = OVER_CAPACITY
        elif zone.write_pointer + blocks - zone.durable > self.window_blocks:
            status = WINDOW_FULL
        elif not self._reservation_allows(slot, zone, blocks):
            status = WINDOW_FULL
        else:
            position = zone.write_pointer
            zone.write_pointer += blocks
            zone.state = FULL if zone.write_pointer == self.zone_capacity else OPEN
            self._clear_refusal(slot)
            status = OK
        if position is None:
            position = zone.write_pointer
        if status == OK:
            self.events.append("evt_cmd_ok")
        elif status == WINDOW_FULL:
            self.events.append("evt_cmd_retry")
        self._update_engine()
        return tag, status, slot, position

    def _reset_zone(self, slot):
        zone = self.zones[slot]
        if zone.write_pointer > 0:
            zone.generation = (zone.generation + 1) & GENERATION_MASK
        zone.write_pointer = 0
        zone.durable = 0
        zone.state = EMPTY
        self.windows[slot] = self.window_ones
        for line in self.lines[slot & 63]:
            if line.valid and line.owner == slot >> 6:
                line.valid = False
                line.dirty = False
        self._clear_refusal(slot)

    # Completions

    def completion(self, slot, offset, address):
        self._take_credits(2)
        zone = self.zones[slot]
        if (offset >= zone.write_pointer or offset < zone.durable
                or self.persisted(slot, offset)):
            self.events.append("evt_cpl_dropped")
            return

        # Map cache
        set_index = slot & 63
        owner = slot >> 6
        page = offset >> 8
        group = offset >> 6 & 3
        base = (address - (offset & 63)) & ADDRESS_MASK
        way = self._find(set_index, owner, page)
        if way is None:
            way = self._victim(set_index)
            if way is None:
                raise ModelError(f"completion to slot {slot} found no unpinned way")
            self._install(set_index, way, owner, page)
        line = self.lines[set_index][way]
        if line.mask >> group & 1:
            if line.bases[group] != base:
                self.events.append("evt_extent_conflict")
        else:
            line.bases[group] = base
            line.generations[group] = zone.generation
            line.mask |= 1 << group
            line.dirty = True
        self._touch(set_index, way)

        # Window and durable pointer
        self._mark(slot, offset)
        previous = zone.durable
        while zone.durable < zone.write_pointer and self.persisted(slot, zone.durable):
            zone.durable += 1
        page_end = (page + 1) << 8
        if previous < page_end <= zone.durable and line.dirty:
            self._flush(set_index, way)
        self._update_engine()

    # Lookups

    def lookup(self, tag, slot, offset):
        zone = self.zones[slot]
        address = 0
        if offset >= zone.write_pointer:
            status = UNWRITTEN
        elif offset >= zone.durable:
            status = IN_FLIGHT
        else:
            set_index = slot & 63
            group = offset >> 6 & 3
            way = self._find(set_index, slot >> 6, offset >> 8)
            line = None if way is None else self.lines[set_index][way]
            if line is not None and line.mask >> group & 1:
                status = MAPPED
                address = (line.bases[group] + (offset & 63)) & ADDRESS_MASK
                self._touch(set_index, way)
            elif self._queued(slot, offset >> 8):
                status = RETRY
            else:
                status = MISS
                self.events.append("evt_lookup_miss")
        return tag, status, zone.generation & 15, slot, offset, address

    # Fills

    def fill(self, word):
        self._take_credits(1)
        slot = field(word, 259, 8)
        page = field(word, 267, 10)
        zone = self.zones[slot]
        offered = unpack_page(word)

        # Header check, counted
        if offered["generation"] != zone.generation & 15:
            self.events.append("evt_fill_dropped")
            return

        # Full generation check, not counted
        usable = {index: extent for index, extent in offered["extents"].items()
                  if extent[1] == zone.generation}
        if not usable:
            return

        # Merge or install. A held line keeps its dirty flag and is touched only when it gains.
        set_index = slot & 63
        owner = slot >> 6
        way = self._find(set_index, owner, page)
        if way is None:
            way = self._victim(set_index)
            if way is None:
                self.events.append("evt_fill_dropped")
                return
            self._install(set_index, way, owner, page)
        line = self.lines[set_index][way]
        taken = [index for index in usable if not line.mask >> index & 1]
        if not taken:
            return
        for index in taken:
            line.bases[index], line.generations[index] = usable[index]
            line.mask |= 1 << index
        self._touch(set_index, way)
        self._update_engine()

    # Checks used by the tests

    def check(self, sets=range(SETS)):
        for set_index in sets:
            if self.reservation(set_index) > RESERVATION_LIMIT:
                raise ModelError(f"set {set_index} reserves more than {RESERVATION_LIMIT} pages")
            seen = set()
            for line in self.lines[set_index]:
                if not line.valid:
                    continue
                key = (line.owner, line.page)
                if key in seen:
                    raise ModelError(f"set {set_index} holds page {key} twice")
                seen.add(key)
                zone = self.zones[set_index | line.owner << 6]
                if line.dirty and not self.pinned(set_index, line):
                    for index in range(4):
                        first = (line.page << 8) + (index << 6)
                        if line.mask >> index & 1 and first >= zone.durable:
                            raise ModelError("dirty unpinned line holds an extent above dp")
            for owner in range(4):
                zone = self.zones[set_index | owner << 6]
                if not zone.durable <= zone.write_pointer <= zone.durable + self.window_blocks:
                    raise ModelError("pointers out of order")
        if len(self.queue) > FLUSH_QUEUE_PAGES:
            raise ModelError("flush queue overrun")


class ZoneMapCache:
    """zmc_top: hash, mergers, register block and counters around eight slices.

    A new instance holds the zone words found at power-up. The macros start with random words,
    so generations gives each zone's power-up generation (zero when left out) and only
    differences between generations are meaningful. Call both_resets() for the power-up reset
    and sweep.
    """

    def __init__(self, window_blocks=256, generations=None):
        self.slices = [Slice(window_blocks) for _ in range(SLICES)]
        if generations is not None:
            for zone, generation in enumerate(generations):
                self.zone(zone).generation = generation & GENERATION_MASK
        self.registers = {name: REGISTER_MAP[REGISTER_ADDRESS[name]][2] for name in CONFIGURATION}
        self.counters = {counter: 0 for counter in EVENT_COUNTER.values()}
        self.outputs = []

    def zone(self, zone):
        return self.slices[zone_slice(zone)].zones[zone_slot(zone)]

    # Outputs in the order the model produced them: (port, word)

    def _collect(self, slice_index):
        block = self.slices[slice_index]
        for event in block.events:
            counter = EVENT_COUNTER[event]
            self.counters[counter] = (self.counters[counter] + 1) & COUNTER_MASK
        block.events.clear()
        for word in block.flushes:
            self.outputs.append(("fbe_flush", word ^ (slice_index << 256)))
        block.flushes.clear()

    # Ports of the core domain

    def host_command(self, data):
        opcode = field(data, 0, 4)
        zone = field(data, 20, 11)
        slice_index = zone_slice(zone)
        tag, status, slot, position = self.slices[slice_index].command(
            opcode, field(data, 4, 16), zone_slot(zone), field(data, 31, 6) + 1, field(data, 37, 18))
        lba = ((zone_from(slice_index, slot) << self.registers["ZONE_SHIFT"]) + position) & LBA_MASK
        response = pack_response(tag, status, lba)
        self.outputs.append(("host_resp", response))
        self._collect(slice_index)
        return response

    def completion(self, data):
        zone = field(data, 0, 11)
        slice_index = zone_slice(zone)
        self.slices[slice_index].completion(zone_slot(zone), field(data, 11, 18), field(data, 29, 35))
        self._collect(slice_index)

    def lookup(self, data):
        zone = field(data, 16, 11)
        slice_index = zone_slice(zone)
        tag, status, generation, slot, offset, address = self.slices[slice_index].lookup(
            field(data, 0, 16), zone_slot(zone), field(data, 27, 18))
        result = pack_result(tag, status, generation, zone_from(slice_index, slot), offset, address)
        self.outputs.append(("rdp_res", result))
        self._collect(slice_index)
        return result

    def fill(self, data):
        zone = field(data, 256, 11)
        slice_index = zone_slice(zone)
        self.slices[slice_index].fill(data)
        self._collect(slice_index)

    def acknowledge(self, slice_index):
        self.slices[slice_index].acknowledge()

    def idle(self, slice_index):
        used = self.slices[slice_index].idle()
        self._collect(slice_index)
        return used

    def engine_pending(self):
        return [index for index, block in enumerate(self.slices)
                if block.engine_candidate() is not None]

    def settle(self):
        """Long idle time: every page is acknowledged and every flush engine has run."""
        for slice_index, block in enumerate(self.slices):
            while True:
                while block.queue:
                    block.acknowledge()
                if not self.idle(slice_index):
                    break
        busy = [index for index, block in enumerate(self.slices) if block.queue]
        if busy:
            raise ModelError(f"flush queues not empty after settling: {busy}")

    # Resets

    def core_reset(self):
        for block in self.slices:
            block.reset()
            block.configure(self.registers["ZONE_CAP"], self.registers["FLUSH_HIGH"],
                            self.registers["FLUSH_LOW"])
        self.counters = {counter: 0 for counter in self.counters}

    def axi_reset(self):
        pass

    def both_resets(self):
        for name in CONFIGURATION:
            self.registers[name] = REGISTER_MAP[REGISTER_ADDRESS[name]][2]
        self.core_reset()

    # AXI4-Lite register block

    def axi_write(self, address, data, strobes=0xF):
        entry = REGISTER_MAP.get(address & 0xFFC)
        if entry is None:
            return AXI_SLVERR
        name, width, _ = entry
        if width is None:
            return AXI_OKAY
        byte_mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                byte_mask |= 0xFF << 8 * byte
        value = (self.registers[name] & ~byte_mask) | (data & byte_mask)
        self.registers[name] = value & ((1 << width) - 1)
        if name in SLICE_CONFIGURATION:
            for block in self.slices:
                block.configure(self.registers["ZONE_CAP"], self.registers["FLUSH_HIGH"],
                                self.registers["FLUSH_LOW"])
        return AXI_OKAY

    def axi_read(self, address):
        entry = REGISTER_MAP.get(address & 0xFFC)
        if entry is None:
            response, data = AXI_SLVERR, 0
        else:
            name = entry[0]
            response = AXI_OKAY
            if name == "ID":
                data = ID_VALUE
            elif name == "STATUS":
                data = 0
            elif name in self.counters:
                data = self.counters[name]
            else:
                data = self.registers[name]
        self.outputs.append(("axil_r", response << 32 | data))
        return response, data
