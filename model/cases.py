"""Directed cases of the testbench, written by the reference model into tests/cases."""

import argparse
import pathlib
import random
import sys

from model import fcm_model as fm

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"

OP_END = 0x00
OP_CASE = 0x01
OP_WRITE = 0x02
OP_WRITE_CYCLE = 0x03
OP_RECORD = 0x04
OP_ARM = 0x05
OP_WAIT = 0x06
OP_FREEZE = 0x07
OP_EXPECT = 0x08
OP_CHECK = 0x09

CHECK_UNLOAD = 1
CHECK_ALL_TAGS = 2
CHECK_READY_TOGGLE = 4

# cycles of lead per configuration write, and for the arming itself
LEAD_PER_WRITE = 40
LEAD_BASE = 160

# every case runs in its own frame so that vector addresses never repeat
FRAME = 0x100000

# quiet records before the case start that the model arms on, per parity
ARM_OFFSETS = {0: (-2, -4, -30), 1: (-1, -3, -31)}


def channel_bit(channel, low):
    return 1 << (2 * channel + int(low))


def record(*fails):
    """fails: (channel, 'h' | 'l' | 'b')"""
    value = 0
    for channel, polarity in fails:
        if polarity in ("h", "b"):
            value |= channel_bit(channel, False)
        if polarity in ("l", "b"):
            value |= channel_bit(channel, True)
    return value


def level_address(n, offset):
    return fm.ADDRESS_LEVEL + fm.LEVEL_STRIDE * n + offset


def mask_address(k, n, high):
    return 0x1000 * (k + 1) + 4 * (2 * n + int(high))


class Case:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.start = FRAME * (index + 1)
        self.settings = {}
        self.masks = [[0] * fm.LEVELS for _ in range(fm.PARTITIONS)]
        self.cycle_thresholds = {}
        self.records = {}
        self.end = 0
        self.software_freeze = False
        self.flags = CHECK_UNLOAD

    def level(self, n, enable, occurrence=0, count=0, vector_value=0, vector_mask=0):
        self.settings[level_address(n, 0x00)] = enable
        self.settings[level_address(n, 0x04)] = occurrence
        self.settings[level_address(n, 0x08)] = count
        self.settings[level_address(n, 0x0C)] = vector_value & 0xFFFFFFFF
        self.settings[level_address(n, 0x10)] = vector_mask
        if n not in self.cycle_thresholds:
            self.cycle_thresholds[n] = None

    def cycle(self, n, relative):
        self.cycle_thresholds[n] = relative

    def mask(self, n, channels, polarity="b"):
        for channel in channels:
            k, p = divmod(channel, fm.PINS)
            if polarity in ("h", "b"):
                self.masks[k][n] |= 1 << (2 * p)
            if polarity in ("l", "b"):
                self.masks[k][n] |= 1 << (2 * p + 1)

    def vector(self, relative):
        return self.start + relative

    def fail(self, relative, *fails):
        self.records[relative] = self.records.get(relative, 0) | record(*fails)


class Writer:
    def __init__(self):
        self.words = []
        self.state = {}

    def op(self, code, *args):
        self.words.append((code << 24) | len(args))
        self.words.extend(a & 0xFFFFFFFF for a in args)

    def write(self, address, data):
        if self.state.get(address) == data:
            return 0
        self.state[address] = data
        self.op(OP_WRITE, address, data)
        return 1


def configuration(case):
    writes = {}
    for n in range(fm.LEVELS):
        for offset in (0x00, 0x04, 0x08, 0x0C, 0x10):
            writes[level_address(n, offset)] = case.settings.get(level_address(n, offset), 0)
    for k in range(fm.PARTITIONS):
        for n in range(fm.LEVELS):
            writes[mask_address(k, n, False)] = case.masks[k][n] & 0xFFFFFFFF
            writes[mask_address(k, n, True)] = case.masks[k][n] >> 32
    writes[fm.ADDRESS_POST_COUNT] = case.settings.get(fm.ADDRESS_POST_COUNT, 0)
    return writes


def threshold(case, n):
    relative = case.cycle_thresholds.get(n)
    if relative is None:
        return (1 << 48) - 1
    return case.start + relative


def simulate(case, arm_offset):
    model = fm.FcmModel()
    for address, data in configuration(case).items():
        assert not model.apb_write(address, data)
    for n in range(fm.LEVELS):
        value = threshold(case, n)
        model.levels[n].cycle_lo = value & 0xFFFFFFFF
        model.levels[n].cycle_hi = value >> 32

    first = case.start - 64
    model.t = first
    model.cycle = first
    last = case.start + case.end + 5 + fm.POST_MAX + 8
    for t in range(first, last):
        if t == case.start + arm_offset:
            model.arm()
        if case.software_freeze and t == case.start + case.end + 2:
            model.software_freeze()
        model.step(case.records.get(t - case.start, 0), t & 0xFFFFFFFF)
        if model.frozen:
            break
    assert model.frozen, f"{case.name}: the history never freezes"
    return model


def outcome(case, model):
    pins = []
    base = case.start
    for channel in range(fm.CHANNELS):
        if model.fail_count[channel]:
            tags = [((1 << 31) | ((tag - base) & fm.TAG_MASK)) for tag in model.tags[channel]]
            tags += [0] * (fm.FIRST_FAIL_SLOTS - len(tags))
            pins.append((channel, model.fail_count[channel], *tags))
    triggered = int(model.triggered)
    n = (model.trigger_record - base) if triggered else 0
    if case.software_freeze:
        e = 0
    else:
        e = model.last_record - base
    level = model.level
    return triggered, n, e, level, tuple(pins)


def emit(writer, case):
    config = configuration(case)
    pending = [(a, d) for a, d in config.items() if writer.state.get(a) != d]
    lead = LEAD_BASE + LEAD_PER_WRITE * (len(pending) + 2 * fm.LEVELS)
    writer.op(OP_CASE, case.index, lead, case.start)
    for address, data in pending:
        writer.write(address, data)
    for n in range(fm.LEVELS):
        relative = case.cycle_thresholds.get(n)
        if relative is None:
            writer.write(level_address(n, 0x14), 0xFFFFFFFF)
            writer.write(level_address(n, 0x18), 0xFFFF)
        else:
            writer.op(OP_WRITE_CYCLE, n, relative)
            writer.state.pop(level_address(n, 0x14), None)
            writer.state.pop(level_address(n, 0x18), None)
    for relative in sorted(case.records):
        value = case.records[relative]
        writer.op(OP_RECORD, relative, *[(value >> (32 * i)) & 0xFFFFFFFF for i in range(8)])

    for parity in (0, 1):
        results = {outcome(case, simulate(case, offset)) for offset in ARM_OFFSETS[parity]}
        assert len(results) == 1, f"{case.name}: the outcome depends on the arming cycle"
        triggered, n, e, level, pins = results.pop()
        words = [parity, triggered, n, e, level, len(pins)]
        for pin in pins:
            words.extend(pin)
        writer.op(OP_EXPECT, *words)

    writer.op(OP_ARM)
    writer.op(OP_WAIT, case.end)
    if case.software_freeze:
        writer.op(OP_FREEZE)
    writer.op(OP_CHECK, case.flags)


def script(cases):
    writer = Writer()
    for case in cases:
        emit(writer, case)
    writer.op(OP_END)
    return writer.words


# directed cases

def sequencer_cases():
    cases = []

    case = Case("pin", len(cases))
    case.level(0, fm.CONDITION_PIN)
    case.mask(0, [71], "l")
    case.fail(1, (5, "h"))
    case.fail(2, (5, "b"))
    case.fail(3, (71, "h"))
    case.fail(6, (70, "l"), (5, "l"))
    case.fail(9, (71, "l"), (127, "h"))
    case.fail(12, (5, "h"))
    case.end = 16
    cases.append(case)

    case = Case("fail_count", len(cases))
    case.level(0, fm.CONDITION_COUNT, count=4)
    case.mask(0, [c for c in range(128) if c // 32 != 1])
    case.fail(4, (0, "b"), (40, "h"), (66, "b"), (127, "b"))
    case.fail(6, (1, "h"), (2, "l"), (33, "h"), (34, "h"), (35, "l"))
    case.fail(8, (3, "b"), (64, "h"), (96, "l"), (97, "b"))
    case.end = 12
    cases.append(case)

    case = Case("pin_counts_once", len(cases))
    case.level(0, fm.CONDITION_COUNT, count=2)
    case.mask(0, [5, 6])
    case.fail(3, (5, "b"))
    case.fail(4, (5, "b"), (7, "b"))
    case.fail(6, (5, "h"), (6, "l"))
    case.end = 10
    cases.append(case)

    case = Case("vector", len(cases))
    case.level(0, fm.CONDITION_VECTOR, vector_value=case.vector(13), vector_mask=0xFFFF)
    case.fail(5, (10, "h"))
    case.fail(13, (11, "l"))
    case.end = 16
    cases.append(case)

    case = Case("cycle", len(cases))
    case.level(0, fm.CONDITION_CYCLE)
    case.cycle(0, 21)
    case.fail(20, (90, "h"))
    case.fail(21, (91, "h"))
    case.end = 24
    cases.append(case)

    case = Case("occurrence", len(cases))
    case.level(0, fm.CONDITION_PIN, occurrence=3)
    case.mask(0, [33])
    case.settings[fm.ADDRESS_POST_COUNT] = 2
    for relative in (2, 5, 7, 11):
        case.fail(relative, (33, "h"))
    case.end = 14
    cases.append(case)

    case = Case("pin_and_vector", len(cases))
    case.level(0, fm.CONDITION_PIN | fm.CONDITION_VECTOR, vector_value=case.vector(6), vector_mask=0x3)
    case.mask(0, [120, 121])
    case.fail(3, (120, "h"))
    case.fail(7, (121, "l"))
    case.fail(10, (120, "l"))
    case.end = 14
    cases.append(case)

    case = Case("count_and_cycle", len(cases))
    case.level(0, fm.CONDITION_COUNT | fm.CONDITION_CYCLE, count=2)
    case.cycle(0, 10)
    case.mask(0, range(128))
    case.fail(5, (8, "h"), (9, "h"), (10, "l"))
    case.fail(11, (8, "b"))
    case.fail(12, (50, "l"), (80, "h"))
    case.end = 16
    cases.append(case)

    case = Case("four_levels", len(cases))
    case.level(0, fm.CONDITION_PIN, occurrence=2)
    case.level(1, fm.CONDITION_COUNT, occurrence=0, count=3)
    case.level(2, fm.CONDITION_VECTOR, occurrence=1, vector_value=case.vector(7), vector_mask=0x1)
    case.level(3, fm.CONDITION_CYCLE, occurrence=1)
    case.cycle(3, 9)
    case.mask(0, [17])
    case.mask(1, range(128))
    case.fail(2, (17, "l"))
    case.fail(4, (17, "h"), (18, "h"), (19, "h"))
    case.fail(7, (60, "h"), (61, "h"), (62, "l"))
    case.fail(10, (17, "h"))
    case.end = 14
    cases.append(case)

    case = Case("unused_level", len(cases))
    case.level(0, fm.CONDITION_PIN)
    case.level(1, 0)
    case.level(2, fm.CONDITION_PIN)
    case.mask(0, [99])
    case.mask(2, [99])
    case.fail(5, (99, "l"))
    case.end = 8
    cases.append(case)

    case = Case("level_order", len(cases))
    case.level(0, fm.CONDITION_PIN)
    case.level(1, fm.CONDITION_VECTOR, vector_value=case.vector(21), vector_mask=0xFFFFFFFF)
    case.mask(0, [100])
    case.fail(20, (100, "h"))
    case.fail(21, (101, "h"))
    case.end = 24
    cases.append(case)

    case = Case("level_same_record", len(cases))
    case.level(0, fm.CONDITION_PIN)
    case.level(1, fm.CONDITION_VECTOR, vector_value=case.vector(20), vector_mask=0xFFFFFFFF)
    case.mask(0, [100])
    case.fail(20, (100, "h"))
    case.fail(21, (100, "h"))
    case.end = 24
    case.software_freeze = True
    cases.append(case)

    # three tag slots fill in order and a fourth fail changes none
    case = Case("three_tags", len(cases))
    case.level(0, fm.CONDITION_PIN, occurrence=4)
    case.mask(0, [31, 63])
    case.settings[fm.ADDRESS_POST_COUNT] = 3
    for relative in (1, 2, 4, 7, 11):
        case.fail(relative, (31, "l"), (95, "h"))
    case.fail(3, (63, "h"), (127, "b"))
    case.fail(6, (63, "l"), (0, "h"))
    case.fail(9, (127, "l"), (63, "b"))
    case.fail(10, (0, "b"))
    case.end = 20
    case.flags = CHECK_UNLOAD | CHECK_ALL_TAGS
    cases.append(case)

    case = Case("level0_unused", len(cases))
    case.level(0, 0)
    case.level(1, fm.CONDITION_PIN)
    case.mask(1, range(128))
    case.fail(3, (7, "h"), (39, "l"))
    case.end = 8
    case.software_freeze = True
    cases.append(case)

    return cases


def post_cases():
    cases = []

    case = Case("post_max", len(cases))
    case.level(0, fm.CONDITION_PIN)
    case.mask(0, [64])
    case.settings[fm.ADDRESS_POST_COUNT] = fm.POST_MAX
    case.fail(300, (65, "h"))
    case.fail(1200, (64, "l"), (0, "h"))
    case.fail(1201, (1, "h"))
    case.end = 1204
    case.flags = CHECK_UNLOAD | CHECK_ALL_TAGS | CHECK_READY_TOGGLE
    cases.append(case)

    case = Case("wrap", len(cases))
    case.level(0, fm.CONDITION_PIN)
    case.mask(0, [64])
    case.settings[fm.ADDRESS_POST_COUNT] = 0
    case.fail(1015, (64, "h"), (65, "b"))
    case.end = 1020
    cases.append(case)

    return cases


def latency_cases():
    cases = []
    for index in range(6):
        case = Case(f"latency_{index}", index)
        case.level(0, fm.CONDITION_PIN)
        case.mask(0, [3 + 40 * (index % 3)])
        case.fail(7 + index % 2, (3 + 40 * (index % 3), "h"))
        case.end = 12
        cases.append(case)
    return cases


def random_masks(case, n, generator, density):
    for k in range(fm.PARTITIONS):
        value = 0
        for bit in range(64):
            if generator.random() < density:
                value |= 1 << bit
        case.masks[k][n] = value


def pass_levels_below(case, n):
    # every record from the case start meets the levels below n, one level per record
    for below in range(n):
        case.level(below, fm.CONDITION_CYCLE)
        case.cycle(below, 0)


def boundary_record(case, n, generator, target):
    """A record whose masked fail count over all partitions is exactly target."""
    masked = []
    unmasked = []
    for channel in range(fm.CHANNELS):
        k, p = divmod(channel, fm.PINS)
        bits = (case.masks[k][n] >> (2 * p)) & 3
        (masked if bits else unmasked).append(channel)
    if generator.random() < 0.5:
        group = generator.randrange(16)
        masked.sort(key=lambda channel: (channel // 8 != group, generator.random()))
    else:
        generator.shuffle(masked)
    value = 0
    for channel in masked[:target]:
        k, p = divmod(channel, fm.PINS)
        bits = (case.masks[k][n] >> (2 * p)) & 3
        choice = [b for b in (1, 2) if bits & b]
        if bits == 3 and generator.random() < 0.25:
            choice = [3]
        value |= generator.choice(choice) << (2 * channel)
        if bits != 3 and generator.random() < 0.3:
            value |= (3 ^ bits) << (2 * channel)
    for channel in masked[target:]:
        k, p = divmod(channel, fm.PINS)
        bits = (case.masks[k][n] >> (2 * p)) & 3
        if bits != 3 and generator.random() < 0.2:
            value |= (3 ^ bits) << (2 * channel)
    for channel in unmasked:
        if generator.random() < 0.1:
            value |= generator.choice((1, 2, 3)) << (2 * channel)
    return value


def level_cases():
    cases = []
    generator = random.Random(20260)

    # fail count near its threshold on every record, so one miscounted pin moves the trigger
    for n, threshold, density in ((0, 12, 0.75), (1, 45, 0.8), (2, 100, 1.0), (3, 128, 1.0)):
        case = Case(f"count_level{n}", len(cases))
        pass_levels_below(case, n)
        case.level(n, fm.CONDITION_COUNT, occurrence=40, count=threshold)
        random_masks(case, n, generator, density)
        for relative in range(n, n + 110):
            case.records[relative] = boundary_record(case, n, generator, threshold - generator.randrange(2))
        case.end = n + 112
        case.flags = 0
        cases.append(case)

    # pin condition on records with one masked fail or none
    for n in range(fm.LEVELS):
        case = Case(f"pin_level{n}", len(cases))
        pass_levels_below(case, n)
        case.level(n, fm.CONDITION_PIN, occurrence=45)
        random_masks(case, n, generator, 0.6)
        for relative in range(n, n + 110):
            case.records[relative] = boundary_record(case, n, generator, generator.randrange(2))
        case.end = n + 112
        case.flags = 0
        cases.append(case)

    # vector and cycle conditions that hold on different records before they hold together
    for n in range(fm.LEVELS):
        case = Case(f"vector_cycle_level{n}", len(cases))
        pass_levels_below(case, n)
        case.level(n, fm.CONDITION_VECTOR | fm.CONDITION_CYCLE, vector_value=case.vector(25), vector_mask=0x1F)
        case.cycle(n, 40)
        case.fail(60, (n, "h"))
        case.end = 62
        case.flags = 0
        cases.append(case)

    # an occurrence count above 255
    case = Case("long_occurrence", len(cases))
    case.level(0, fm.CONDITION_PIN, occurrence=300)
    case.mask(0, [2], "l")
    for relative in range(310):
        case.fail(relative, (2, "b"))
    case.end = 312
    case.flags = 0
    cases.append(case)

    return cases


SCRIPTS = {
    "sequencer": sequencer_cases,
    "levels": level_cases,
    "post": post_cases,
    "latency": latency_cases,
}


def render(name):
    lines = [f"// {name} cases, generated by python3 -m model.cases; do not edit"]
    lines += [f"{word:08x}" for word in script(SCRIPTS[name]())]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing them")
    arguments = parser.parse_args()
    stale = []
    CASE_DIR.mkdir(parents=True, exist_ok=True)
    for name in SCRIPTS:
        path = CASE_DIR / f"{name}.hex"
        text = render(name)
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            path.write_text(text)
    if stale:
        print("stale: " + " ".join(stale))
        return 1
    print("cases " + ("match" if arguments.check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
