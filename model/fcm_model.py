# one call of step() is one clk cycle at the ports, and a control action acts on the next record stepped

PARTITIONS = 4
PINS = 32
CHANNELS = PARTITIONS * PINS
LEVELS = 4
DEPTH = 512
PAIRS_MAX = 512
BEATS = 9 * DEPTH
COUNTER_MAX = (1 << 20) - 1
POST_MAX = 1018
CYCLE_MASK = (1 << 48) - 1
TAG_MASK = (1 << 24) - 1
FIRST_FAIL_SLOTS = 3

CONDITION_PIN = 1
CONDITION_COUNT = 2
CONDITION_VECTOR = 4
CONDITION_CYCLE = 8

CONTROL_ARM = 1
CONTROL_FREEZE = 2
CONTROL_UNLOAD = 4
CONTROL_CYCLE_CLEAR = 8

ADDRESS_CONTROL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_CYCLE_LO = 0x008
ADDRESS_CYCLE_HI = 0x00C
ADDRESS_POST_COUNT = 0x010
ADDRESS_LEVEL = 0x100
LEVEL_STRIDE = 0x20

WORD_MASK = 0x00
WORD_HISTORY_STATUS = 0x08
WORD_FAIL_COUNT = 0x20
WORD_TAG = 0x40

# offset within a level's block: (name, width in bits)
LEVEL_FIELDS = {
    0x00: ("enable", 4),
    0x04: ("occurrence", 16),
    0x08: ("count", 9),
    0x0C: ("vector_value", 32),
    0x10: ("vector_mask", 32),
    0x14: ("cycle_lo", 32),
    0x18: ("cycle_hi", 16),
}


def partition_slice(record, k):
    return (record >> (64 * k)) & ((1 << 64) - 1)


def failing_pins(part_record):
    # one bit per pin, set when fail-high or fail-low is set
    high = part_record & 0x5555555555555555
    low = (part_record >> 1) & 0x5555555555555555
    either = high | low
    pins = 0
    for p in range(PINS):
        if (either >> (2 * p)) & 1:
            pins |= 1 << p
    return pins


def masked_count(part_record, mask):
    return bin(failing_pins(part_record & mask)).count("1")


class Level:
    def __init__(self):
        self.enable = 0
        self.occurrence = 0
        self.count = 0
        self.vector_value = 0
        self.vector_mask = 0
        self.cycle_lo = 0
        self.cycle_hi = 0

    @property
    def cycle(self):
        return (self.cycle_hi << 32) | self.cycle_lo


class FcmModel:
    def __init__(self, slots=FIRST_FAIL_SLOTS):
        self.slots = slots
        self.reset()

    # resets

    def reset(self):
        self.levels = [Level() for _ in range(LEVELS)]
        self.masks = [[0] * LEVELS for _ in range(PARTITIONS)]
        self.post_count = 0
        self.cycle = 0
        self.cycle_hi_latch = 0
        self.t = 0
        self.even = [None] * DEPTH
        self.odd = [None] * DEPTH
        self._clear_capture()
        self.armed = False
        self.capturing = False
        self.frozen = False
        self.unloading = False

    def _clear_capture(self):
        self.write_pointer = 0
        self.pairs = 0
        self.half = 0
        self.written = [False] * DEPTH
        self.fail_count = [0] * CHANNELS
        self.tags = [[] for _ in range(CHANNELS)]
        self.level = 0
        self.occurrences = 0
        self.triggered = False
        self.trigger_record = None
        self.freeze_from = None
        self.freeze_pin = False
        self.first_record = None
        self.last_record = None

    # control

    def arm(self):
        self._clear_capture()
        self.armed = True
        self.capturing = True
        self.frozen = False

    def software_freeze(self):
        if self.capturing and not self.freeze_pin:
            self.freeze_pin = True

    def cycle_clear(self):
        self.cycle = 0

    def used_levels(self):
        used = 0
        while used < LEVELS and self.levels[used].enable:
            used += 1
        return used

    # one clk cycle

    def step(self, record, vector):
        t = self.t
        if self.freeze_from is not None and t >= self.freeze_from:
            self.freeze_pin = True
        if self.capturing:
            if self.freeze_pin and self.half == 0:
                self.capturing = False
                self.armed = False
                self.frozen = True
            else:
                self._capture(record, vector)
        self.t += 1
        self.cycle = (self.cycle + 1) & CYCLE_MASK

    def _capture(self, record, vector):
        entry = ([partition_slice(record, k) for k in range(PARTITIONS)], vector, self.t)
        if self.half == 0:
            self.even[self.write_pointer] = entry
            self.half = 1
        else:
            self.odd[self.write_pointer] = entry
            self.written[self.write_pointer] = True
            self.half = 0
            self.write_pointer = (self.write_pointer + 1) % DEPTH
            self.pairs = min(self.pairs + 1, PAIRS_MAX)
        if self.first_record is None:
            self.first_record = self.t
        self.last_record = self.t

        for k in range(PARTITIONS):
            pins = failing_pins(entry[0][k])
            p = 0
            while pins:
                if pins & 1:
                    channel = PINS * k + p
                    self.fail_count[channel] = min(self.fail_count[channel] + 1, COUNTER_MAX)
                    if len(self.tags[channel]) < self.slots:
                        self.tags[channel].append(self.cycle & TAG_MASK)
                pins >>= 1
                p += 1

        self._judge(entry[0], vector)

    def condition(self, n, parts, vector, cycle=None):
        level = self.levels[n]
        if cycle is None:
            cycle = self.cycle
        holds = True
        if level.enable & CONDITION_PIN:
            holds &= any(parts[k] & self.masks[k][n] for k in range(PARTITIONS))
        if level.enable & CONDITION_COUNT:
            total = sum(masked_count(parts[k], self.masks[k][n]) for k in range(PARTITIONS))
            holds &= total >= level.count
        if level.enable & CONDITION_VECTOR:
            holds &= (vector & level.vector_mask) == (level.vector_value & level.vector_mask)
        if level.enable & CONDITION_CYCLE:
            holds &= cycle >= level.cycle
        return holds

    def _judge(self, parts, vector):
        used = self.used_levels()
        if self.triggered or self.level >= used:
            return
        if not self.condition(self.level, parts, vector):
            return
        self.occurrences += 1
        if self.occurrences < max(self.levels[self.level].occurrence, 1):
            return
        self.occurrences = 0
        if self.level + 1 == used:
            self.triggered = True
            self.trigger_record = self.t
            self.freeze_from = self.t + 5 + self.post_count
        else:
            self.level += 1

    # observations

    def trigger_out_cycle(self):
        if self.trigger_record is None:
            return None
        return self.trigger_record + 5

    def history(self):
        """Captured records in the frozen history, oldest first, as (parts, vector, t)."""
        order = []
        if self.pairs < PAIRS_MAX:
            addresses = range(self.pairs)
        else:
            addresses = [(self.write_pointer + i) % DEPTH for i in range(DEPTH)]
        for a in addresses:
            order.append(self.even[a])
            order.append(self.odd[a])
        return order

    def unload_beats(self):
        beats = []
        for _ in range(PAIRS_MAX - self.pairs):
            beats.extend([0] * 9)
        history = self.history()
        for i in range(0, len(history), 2):
            even, odd = history[i], history[i + 1]
            beats.append((odd[1] << 32) | even[1])
            beats.extend(even[0])
            beats.extend(odd[0])
        return beats

    def status(self):
        value = 0
        value |= int(self.armed)
        value |= int(self.triggered) << 1
        value |= int(self.frozen) << 2
        value |= int(self.unloading) << 3
        value |= (self.level & 3) << 4
        value |= self.pairs << 16
        return value

    def tag_word(self, channel, slot):
        if slot < len(self.tags[channel]):
            return (1 << 31) | self.tags[channel][slot]
        return 0

    # register bus, as seen at the apb port: (read data, pslverr)

    def apb_write(self, address, data):
        return self._access(address, True, data & 0xFFFFFFFF)[1]

    def apb_read(self, address):
        return self._access(address, False, 0)

    def _access(self, address, write, data):
        address &= 0xFFFC
        if address >= 0x5000:
            return 0, True
        if address >= 0x1000:
            k = (address >> 12) - 1
            offset = address & 0xFFF
            if offset >> 10:
                return 0, True
            return self._partition_access(k, offset >> 2, write, data)
        return self._top_access(address, write, data)

    def _top_access(self, offset, write, data):
        if offset == ADDRESS_CONTROL:
            if not write:
                return 0, False
            return 0, not self.control(data)
        if offset == ADDRESS_STATUS:
            return (0 if write else self.status()), False
        if offset == ADDRESS_CYCLE_LO:
            if write:
                return 0, False
            self.cycle_hi_latch = self.cycle >> 32
            return self.cycle & 0xFFFFFFFF, False
        if offset == ADDRESS_CYCLE_HI:
            return (0 if write else self.cycle_hi_latch), False
        if offset == ADDRESS_POST_COUNT:
            if write:
                self.post_count = min(data, POST_MAX)
                return 0, False
            return self.post_count, False
        if ADDRESS_LEVEL <= offset < ADDRESS_LEVEL + LEVELS * LEVEL_STRIDE:
            n = (offset - ADDRESS_LEVEL) // LEVEL_STRIDE
            field = LEVEL_FIELDS.get((offset - ADDRESS_LEVEL) % LEVEL_STRIDE)
            if field is None:
                return 0, False
            name, width = field
            if write:
                setattr(self.levels[n], name, data & ((1 << width) - 1))
                return 0, False
            return getattr(self.levels[n], name), False
        return 0, False

    def control(self, data):
        """Acts on a CONTROL write; returns False when it is refused."""
        bits = data & 0xF
        if bin(bits).count("1") > 1:
            return False
        if bits == CONTROL_ARM:
            if self.unloading:
                return False
            self.arm()
        elif bits == CONTROL_FREEZE:
            self.software_freeze()
        elif bits == CONTROL_UNLOAD:
            if not self.frozen or self.unloading:
                return False
            self.unloading = True
        elif bits == CONTROL_CYCLE_CLEAR:
            self.cycle_clear()
        return True

    def _partition_access(self, k, word, write, data):
        if word < 2 * LEVELS:
            n, high = divmod(word, 2)
            shift = 32 * high
            if write:
                mask = self.masks[k][n] & ~(0xFFFFFFFF << shift)
                self.masks[k][n] = mask | (data << shift)
                return 0, False
            return (self.masks[k][n] >> shift) & 0xFFFFFFFF, False
        if write:
            return 0, False
        if word == WORD_HISTORY_STATUS:
            return self.write_pointer | (self.pairs << 16), False
        if WORD_FAIL_COUNT <= word < WORD_FAIL_COUNT + PINS:
            return self.fail_count[PINS * k + word - WORD_FAIL_COUNT], False
        if WORD_TAG <= word < WORD_TAG + 4 * PINS:
            p, slot = divmod(word - WORD_TAG, 4)
            if slot >= self.slots:
                return 0, False
            return self.tag_word(PINS * k + p, slot), False
        return 0, False

    def finish_unload(self):
        self.unloading = False
