"""Hand-worked cases for the reference model: python3 -m model.selftest"""

import sys

from model import fcm_model as fm
from model.cases import record, level_address, mask_address

failures = []


def expect(name, seen, wanted):
    if seen != wanted:
        failures.append(f"{name}: expected {wanted!r}, seen {seen!r}")


def armed_model(start=100):
    model = fm.FcmModel()
    model.t = start
    model.cycle = start
    return model


def run(model, records, until):
    while model.t < until:
        model.step(records.get(model.t, 0), model.t)


def test_statistics():
    # pin 0 fails at cycles 102 and 105, pin 33 in both polarities at 103
    model = armed_model()
    model.arm()
    run(model, {102: record((0, "h")), 103: record((33, "b")), 105: record((0, "l")), 106: record((0, "h")),
                107: record((0, "b"))}, 110)
    expect("count pin 0", model.fail_count[0], 4)
    expect("count pin 33", model.fail_count[33], 1)
    expect("tags pin 0", model.tags[0], [102, 105, 106])
    expect("tag word slot 1", model.tag_word(0, 1), 0x80000000 | 105)
    expect("tag word slot 2", model.tag_word(0, 2), 0x80000000 | 106)
    expect("one tag of pin 33", [model.tag_word(33, s) for s in range(3)], [0x80000000 | 103, 0, 0])
    expect("empty tag", model.tag_word(1, 0), 0)
    expect("pairs", model.pairs, 5)

    # arming clears counters and tags but not the cycle count
    model.arm()
    expect("cleared count", model.fail_count[0], 0)
    expect("cleared tags", model.tags[0], [])
    expect("cycle kept", model.cycle, 110)


def test_saturation():
    model = armed_model()
    model.arm()
    model.fail_count[9] = fm.COUNTER_MAX - 1
    run(model, {t: record((9, "h")) for t in range(100, 103)}, 103)
    expect("saturated", model.fail_count[9], 1048575)


def test_level_summary():
    mask = 0b1110  # pin 0 fail-low, pin 1 both
    part = record((0, "b"), (1, "b"), (2, "h"))
    expect("masked count pins", fm.masked_count(part, mask), 2)
    expect("masked count one pin", fm.masked_count(record((1, "b")), mask), 1)
    expect("masked out", fm.masked_count(record((0, "h")), mask), 0)


def test_trigger_and_freeze():
    # armed at 100 (even half); trigger on 109, so 113 is an odd half and the newest
    model = armed_model()
    model.levels[0].enable = fm.CONDITION_PIN
    model.masks[2][0] = 1 << 14
    model.arm()
    run(model, {109: record((71, "h"))}, 140)
    expect("trigger record", model.trigger_record, 109)
    expect("trigger_out", model.trigger_out_cycle(), 114)
    expect("newest", model.last_record, 113)
    expect("frozen", model.frozen, True)
    expect("pairs", model.pairs, 7)
    expect("latency", model.last_record - model.trigger_record + 2, 6)

    # armed at 101: 113 would be an even half, so 114 is written too
    model = armed_model(101)
    model.levels[0].enable = fm.CONDITION_PIN
    model.masks[2][0] = 1 << 14
    model.arm()
    run(model, {109: record((71, "h"))}, 140)
    expect("newest odd", model.last_record, 114)
    expect("latency odd", model.last_record - model.trigger_record + 2, 7)

    # post count 3 from the same trigger
    model = armed_model()
    model.levels[0].enable = fm.CONDITION_PIN
    model.masks[2][0] = 1 << 14
    model.post_count = 3
    model.arm()
    run(model, {109: record((71, "h"))}, 140)
    expect("newest post 3", model.last_record, 117)


def test_sequencer():
    # level 0 twice on pin 5, level 1 on a vector, level 2 unused
    model = armed_model()
    model.levels[0].enable = fm.CONDITION_PIN
    model.levels[0].occurrence = 2
    model.levels[1].enable = fm.CONDITION_VECTOR
    model.levels[1].vector_value = 104
    model.levels[1].vector_mask = 0xFFFFFFFF
    model.levels[3].enable = fm.CONDITION_PIN
    model.masks[0][0] = 0b11 << 10
    model.arm()
    run(model, {101: record((5, "l")), 104: record((5, "h")), 105: record((5, "h"))}, 106)
    expect("moved on record 104, vector judged later", (model.level, model.triggered), (1, False))

    model = armed_model()
    model.levels[0].enable = fm.CONDITION_PIN
    model.levels[0].occurrence = 2
    model.levels[1].enable = fm.CONDITION_VECTOR
    model.levels[1].vector_value = 105
    model.levels[1].vector_mask = 0xFFFFFFFF
    model.masks[0][0] = 0b11 << 10
    model.arm()
    run(model, {101: record((5, "l")), 104: record((5, "h"))}, 106)
    expect("triggered on 105", model.trigger_record, 105)
    expect("level after the trigger", model.status() >> 4 & 3, 1)

    # fail count with threshold 3 over two partitions, and cycle at least 108
    model = armed_model()
    model.levels[0].enable = fm.CONDITION_COUNT | fm.CONDITION_CYCLE
    model.levels[0].count = 3
    model.levels[0].cycle_lo = 108
    model.masks[0][0] = (1 << 64) - 1
    model.masks[1][0] = (1 << 64) - 1
    model.arm()
    three = record((0, "h"), (1, "l"), (40, "b"))
    run(model, {103: three, 106: record((0, "b"), (1, "b")), 108: record((0, "h"), (33, "h")), 110: three}, 120)
    expect("count and cycle", model.trigger_record, 110)

    # level 0 unused: no trigger
    model = armed_model()
    model.levels[1].enable = fm.CONDITION_PIN
    model.masks[0][1] = 1
    model.arm()
    run(model, {102: record((0, "h"))}, 110)
    expect("level 0 unused", model.triggered, False)


def test_unload():
    model = armed_model()
    model.arm()
    run(model, {100: 0xAB, 101: 0xCD << 64}, 104)
    model.software_freeze()
    run(model, {}, 110)
    expect("short capture pairs", model.pairs, 2)
    beats = model.unload_beats()
    expect("beats", len(beats), 4608)
    expect("zero pairs", beats[:9 * 510], [0] * 4590)
    expect("first vector beat", beats[4590], (101 << 32) | 100)
    expect("first even record", beats[4591:4595], [0xAB, 0, 0, 0])
    expect("first odd record", beats[4595:4599], [0, 0xCD, 0, 0])
    expect("last vector beat", beats[4599], (103 << 32) | 102)

    # a full history starts at the write pointer
    model = armed_model(0)
    model.arm()
    run(model, {}, 1030)
    model.software_freeze()
    run(model, {}, 1034)
    expect("full pairs", model.pairs, 512)
    expect("pointer", model.write_pointer, 3)
    beats = model.unload_beats()
    expect("oldest pair", beats[0], (7 << 32) | 6)
    expect("newest pair", beats[-9], (1029 << 32) | 1028)


def test_registers():
    model = fm.FcmModel()
    expect("unmapped", model.apb_read(0x5000), (0, True))
    expect("window gap", model.apb_write(0x1400, 1), True)
    expect("unnamed top", model.apb_read(0x0020), (0, False))
    expect("control two bits", model.apb_write(0x0000, 3), True)
    expect("unload not frozen", model.apb_write(0x0000, 4), True)
    expect("control zero", model.apb_write(0x0000, 0), False)
    model.apb_write(fm.ADDRESS_POST_COUNT, 1019)
    expect("post clamp", model.apb_read(fm.ADDRESS_POST_COUNT), (1018, False))
    model.apb_write(fm.ADDRESS_POST_COUNT, 0x405)
    expect("post clamp above bit 9", model.apb_read(fm.ADDRESS_POST_COUNT), (1018, False))
    model.apb_write(fm.ADDRESS_POST_COUNT, 0x8000_0000)
    expect("post clamp of bit 31", model.apb_read(fm.ADDRESS_POST_COUNT), (1018, False))
    model.apb_write(fm.ADDRESS_POST_COUNT, 1018)
    expect("post at its limit", model.apb_read(fm.ADDRESS_POST_COUNT), (1018, False))
    model.apb_write(level_address(2, 0x08), 0xFFFF)
    expect("count width", model.apb_read(level_address(2, 0x08)), (0x1FF, False))
    model.apb_write(mask_address(3, 1, True), 0x12345678)
    expect("mask high", model.masks[3][1], 0x12345678 << 32)
    model.cycle = 0x123456789ABC
    expect("cycle lo", model.apb_read(0x0008), (0x56789ABC, False))
    model.cycle = 0
    expect("cycle hi latched", model.apb_read(0x000C), (0x1234, False))

    model.arm()
    model.fail_count[31] = 7
    model.tags[31] = [0x10, 0x20]
    expect("second tag of pin 31", model.apb_read(0x1000 + 4 * 0xBD), (0x80000020, False))
    expect("empty third tag", model.apb_read(0x1000 + 4 * 0xBE), (0, False))
    model.tags[31].append(0x30)
    expect("last tag of pin 31", model.apb_read(0x1000 + 4 * 0xBE), (0x80000030, False))
    expect("byte offset 0x2F8", model.apb_read(0x1000 + 0x2F8), (0x80000030, False))
    expect("word after the last tag", model.apb_read(0x1000 + 4 * 0xBF), (0, False))
    expect("fail count pin 31", model.apb_read(0x1000 + 4 * 0x3F), (7, False))
    expect("status armed", model.apb_read(0x0004), (1, False))

    model.software_freeze()
    model.step(0, 0)
    model.step(0, 0)
    expect("status frozen", model.apb_read(0x0004)[0] & 0x7, 4)
    expect("unload accepted", model.apb_write(0x0000, 4), False)
    expect("arm refused during unload", model.apb_write(0x0000, 1), True)
    expect("unload refused during unload", model.apb_write(0x0000, 4), True)
    model.finish_unload()
    expect("arm after unload", model.apb_write(0x0000, 1), False)


def main():
    for test in (test_statistics, test_saturation, test_level_summary, test_trigger_and_freeze,
                 test_sequencer, test_unload, test_registers):
        test()
    for line in failures:
        print(line)
    print("selftest " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
