import sys
import traceback
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.gen_vectors import Run, VectorError
from model.microcode import PROGRAMS, SPI, assemble
from model.sdt_model import (ADDR_CONTEXT, CRC17_POLY, CRC21_POLY, FIELD_TYPES, Model, context_words, crc_step,
                             lane_ctrl_word)
from model.waveforms import canfd_bits, lin_checksum, lin_pid

IMAGE = assemble()


def build(run):
    run.build(IMAGE)
    return run.result


def fields(result, context=None):
    return [(r.ftype, r.data) for r in result.fields if context is None or r.context == context]


# reference values

def test_crc_check_values():
    for width, poly, check in ((17, CRC17_POLY, 0x04F03), (21, CRC21_POLY, 0x0ED841)):
        crc = 0
        for byte in b"123456789":
            for k in range(7, -1, -1):
                crc = crc_step(crc, width, poly, (byte >> k) & 1)
        assert crc == check, f"CRC-{width} check value {crc:#x}"


def test_lin_reference_values():
    assert [lin_pid(i) for i in (0x10, 0x3C, 0x3D)] == [0x50, 0x3C, 0x7D]
    assert lin_checksum([0x4A, 0x55, 0x93, 0xE5]) == 0xE6


def test_canfd_frame_bits():
    bits, crc, width, code = canfd_bits(0x123, False, 1, 0, 0, [])
    values = [value for value, _, _ in bits]
    run = 1
    for previous, value, kind in zip(values, values[1:], [kind for _, _, kind in bits][1:]):
        run = run + 1 if value == previous else 1
        if kind not in ("fixed", "count", "crc", "delimiter"):
            assert run <= 5, "six equal bits in the stuffed part"
    assert width == 17 and sum(1 for _, _, kind in bits if kind == "fixed") == 6
    bits, _, width, _ = canfd_bits(0x123, False, 1, 0, 11, list(range(20)))
    assert width == 21 and sum(1 for _, _, kind in bits if kind == "fixed") == 7


# microcode

def test_microcode_layout():
    used = []
    for program in PROGRAMS:
        used += range(program.first, program.first + len(program.states))
    assert sorted(used) == list(range(64)), "the programs must share the 64 states without overlap"
    assert len(IMAGE) == 512 and all(0 <= word < 1 << 46 for word in IMAGE)
    assert IMAGE[SPI.state("BIT") << 3 | 5] & 0xFFF == SPI.state("BIT") * 65, "unused rows keep the state"


# protocol decode, each checked against the frame content the waveform encodes

def test_i2c():
    run = Run("i2c", 900)
    bus = run.i2c(3, scl=0, sda=1, half=80)
    time = bus.transfer(1024, 0x50, 0, [0xAA, 0x01], stop=False)
    time = bus.transfer(time, 0x50, 1, [0x5A, 0xFF], acks=[0, 0, 1], repeated=True)
    bus.transfer(time + 200, 0x3C, 0, [], acks=[1])
    result = build(run)
    assert fields(result)[0] == (FIELD_TYPES["ADDR"], 0x140)


def test_spi_modes():
    run = Run("spi", 1800)
    words = ((8, [0xA5, 0x3C]), (12, [0xABC]), (16, [0xBEEF]), (64, [0x0123456789ABCDEF]))
    for mode, (length, values) in enumerate(words):
        bus = run.spi(mode + 1, sck=4 * mode, mosi=4 * mode + 1, cs=4 * mode + 2, mode=mode, half=48,
                      word_length=length)
        bus.words(1024 + 6000 * mode, values, extra_bits=3 if mode == 2 else 0)
    build(run)


def test_uart():
    run = Run("uart", 1600)
    plain = run.uart(1, lane=0, period=64, rise=100)
    odd = run.uart(2, lane=1, period=90, data_bits=9, parity="odd", stop_bits=2, rise=3000)
    time = 1024
    for value in (0x55, 0x00, 0xFF):
        time = plain.character(time, value) + 13
    plain.character(time, 0x3C, stop_error=1)
    time = 4000
    time = odd.character(time, 0x1AA) + 40
    time = odd.character(time, 0x0F0, parity_error=True) + 40
    odd.character(time, 0x155, stop_error=2)
    result = build(run)
    assert (FIELD_TYPES["ERR_PARITY"], 0x0F0) in fields(result, 2)


def test_lin():
    run = Run("lin", 3200)
    enhanced = run.lin(1, lane=0, period=64, data_length=4, enhanced=True, rise=100)
    classic = run.lin(2, lane=1, period=80, data_length=2, enhanced=False, rise=100)
    enhanced.frame(1024, 0x10, [0x4A, 0x55, 0x93, 0xE5], enhanced=True)
    time = classic.frame(22000, 0x3C, [0x12, 0x34], enhanced=False, break_bits=15, delimiter_bits=2)
    classic.frame(time + 300, 0x3C, [0xFF, 0x00], enhanced=False, bad_checksum=True)
    build(run)


def test_canfd():
    run = Run("canfd", 5200)
    bus = run.canfd(1, lane=0, nominal=(320, 240), data=(64, 44))
    time = bus.frame(1024, 0x123, brs=1, dlc=0)
    time = bus.frame(time + 40, 0x1ABCDE01, extended=True, brs=0, dlc=1, data=[0x5A])
    time = bus.frame(time + 40, 0x555, brs=1, dlc=11, data=list(range(20)))
    bits, crc, width, code = canfd_bits(0x0F0, False, 1, 0, 2, [0xC3, 0x3C])
    flip = [index for index, bit in enumerate(bits) if bit[2] == "crc"][0]
    bus.frame(time + 40, 0x0F0, brs=1, dlc=2, data=[0xC3, 0x3C], flip=flip, record=False)
    for name, value in (("ID", 0x0F0), ("CTRL", 0x22), ("DATA", 0xC3), ("DATA", 0x3C),
                        ("CRC", code << width | crc ^ 1 << (width - 1)), ("ERR_CRC", 0)):
        run.wave.expect(1, name, value)
    result = build(run)
    assert result.status == 0


# front end and engine rules

def test_edge_blocks_point():
    run = Run("coincidence", 700)
    bus = run.uart(1, lane=0, period=64, rise=100)
    start = 1024
    bus.character(start, 0x0D, lengths={4: 32}, expect=0x85)
    point = start + 4 * 64 + 32
    run.allowed_coincidences.add((point // 16, 0, point % 16))
    result = build(run)
    at = [event for event in result.issues.values() if (event.line, event.sample) == (point // 16, point % 16)]
    assert [event.kind for event in at] == [0], "an edge on the sample of a point blocks the point"
    later = [16 * event.line + event.sample for event in result.issues.values()
             if event.kind == 1 and 16 * event.line + event.sample > point]
    assert min(later) == point + 32, "the points restart from the edge"


def test_stall_and_overflow():
    model = Model()
    model.load_microcode(IMAGE)
    for lane in range(8):
        model.write(0x100 + lane, 1)
        model.write(0x120 + lane, lane_ctrl_word())
    for word in range(4):
        model.write(ADDR_CONTEXT + 4 + word, context_words(state=SPI.state("IDLE"))[word])
    model.write(0x401, 31 | 31 << 5 | 31 << 10)
    model.write(0x481, 0)
    quiet = [0] * 32
    busy = [0xAAAA] * 2 + [0] * 30
    lines = [(1, quiet)] * 4 + [(1, busy if line % 2 == 0 else [0x5555] * 2 + [0] * 30) for line in range(6)]
    lines += [(1, quiet)] * 300
    result = model.run(lines)
    assert result.drops == [8, 9], result.drops
    assert result.status == 1
    stalls = len(result.stall_issues)
    assert stalls == result.events - 1, "every event of one context after the first waits one cycle"


def test_register_write_order():
    run = Run("order", 600)
    bus = run.spi(1, sck=0, mosi=1, cs=2, mode=0, half=40, word_length=8)
    bus.words(1024, [0x11, 0x22], gap=2000, record=False)
    run.wave.expect(1, "DATA", 0x11)
    run.wave.expect(1, "DATA", 0xCAFE22)
    run.op(120, 0, ADDR_CONTEXT + 6, 0xCAFE, label="sr low")
    run.op(190, 1, ADDR_CONTEXT + 6, expect=0xCAFE, label="read back")
    build(run)


def test_trigger_and_mode():
    run = Run("and", 1300)
    bus = run.i2c(3, scl=0, sda=1, half=60)
    run.comparator(0, 0x50 << 2, 0x1FC, context=3, field_type=FIELD_TYPES["ADDR"])
    run.comparator(1, 0xAA << 1, 0x1FE, context=3, field_type=FIELD_TYPES["DATA"])
    run.trigger(0, 0b11, context=3, and_mode=1)
    time = bus.transfer(1024, 0x50, 0, [0x01, 0xAA]) + 200
    time = bus.transfer(time, 0x50, 0, [0x01]) + 200
    bus.transfer(time, 0x33, 0, [0xAA])
    result = build(run)
    assert [(t.fired, t.comparators) for t in result.triggers] == [(1, 1)]


def test_arm_late():
    run = Run("late", 1500)
    bus = run.canfd(1, lane=0, nominal=(160, 112), data=(48, 34))
    noise = list(range(8, 16))
    run.sink([2, 3], noise, spare=31)
    bus.frame(1024, 0x321, brs=1, dlc=1, data=[0x44], record=False)
    res = [start for (_, _, kind), start in bus.last_bits if kind == "res"][0] + 112
    run.burst(noise, res // 16 - 1, 12)
    run.unchecked.add(1)
    result = build(run)
    assert result.status & 2, "an arm behind its target sets STATUS.arm_late"


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"ok    {name}")
        except (AssertionError, VectorError) as error:
            failed += 1
            print(f"FAIL  {name}: {error}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
