#!/usr/bin/env python3
"""Writes the clip status run under tests/cases/clip_status."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import Case, Sample, acc_addr, part, tap_addr  # noqa: E402
from gen_clamp import impulse  # noqa: E402

mm = gen_cases.mm

PCLIP = mm.PART_PCLIP

# With unity taps and beam 0 alone, every path carries beam 0's sample. These
# gains drive it unchanged, negated, halved, or far past both limits, so a
# beam part of -2048 is the only one that clips under PASS and NEGATE.
PASS = (16384, 0)
NEGATE = (-16384, 0)
HALF = (8192, 0)
LOUD = (32767, 32767)

# beam 0 samples that put both drive parts exactly on a limit
EDGES = [(2047, 2047), (-2047, -2047), (2047, -2047), (-2047, 2047)]

# dwells, with one for each path and one for each partition above the bases
ALL_PASS = 1
ALL_NEGATE = 2
ALL_LOUD = 3
PATH_ALONE = 10
PARTITION_ALONE = 20

# a sample every second cycle, long enough to outlast the accesses made
# while it plays
BACKGROUND_SAMPLES = 1500


def samples_of(case, index, values, monitor_cycles=0):
    samples = [Sample(strobe=index)] + [Sample() for _ in range(9)]
    for a, b in values:
        samples += [Sample(beams=impulse(a, b)), Sample()]
    for t in range(monitor_cycles):
        samples.append(Sample(monitor=case.random_monitor()) if t % 2 == 0 else Sample())
    return samples


def play(case, index, values):
    case.stream(samples_of(case, index, values))


def expect(case, clips):
    assert case.model.clips == list(clips), "clips %s, expected %s" % (case.model.clips, list(clips))


def one_partition(q, bits):
    clips = [0] * 4
    clips[q] = bits
    return clips


def read_all(case):
    for q in range(4):
        case.read(part(q, PCLIP))


def clear_all(case):
    for q in range(4):
        case.write(part(q, PCLIP), 3)


def run_clip_status(name):
    case = Case(name, 1212)
    unity = [16384] + [0] * (case.taps - 1)
    case.load_dwell(ALL_PASS, [(unity,) + PASS] * 8)
    case.load_dwell(ALL_NEGATE, [(unity,) + NEGATE] * 8)
    case.load_dwell(ALL_LOUD, [(unity,) + LOUD] * 8)
    for path in range(8):
        case.load_dwell(PATH_ALONE + path, [(unity,) + (PASS if other == path else HALF) for other in range(8)])
    for q in range(4):
        case.load_dwell(PARTITION_ALONE + q, [(unity,) + (NEGATE if other // 2 == q else HALF) for other in range(8)])

    # zero from reset, and no error at the address
    read_all(case)
    case.write(part(0, PCLIP), 0xFFFFFFFF, expect=False)
    read_all(case)

    # drives on the limits set nothing
    for index in (ALL_PASS, ALL_NEGATE):
        play(case, index, EDGES)
    expect(case, [0] * 4)
    read_all(case)

    # each path alone, in I and then in Q; writes of 0 and of the other bit
    # leave the bit, and a write of 1 clears it
    for path in range(8):
        q, bit = divmod(path, 2)
        for value in ((-2048, 1), (-1, -2048)):
            play(case, PATH_ALONE + path, [value])
            expect(case, one_partition(q, 1 << bit))
            read_all(case)
            for data in (0, 1 << (1 - bit), 1 << bit):
                case.write(part(q, PCLIP), data)
                case.read(part(q, PCLIP))

    # both paths of one partition at a time, negated to +2048
    for q in range(4):
        play(case, PARTITION_ALONE + q, [(-2048, 0)])
        read_all(case)
    expect(case, [3] * 4)

    # sticky through samples within the limits and through CONTROL writes,
    # and the partition's other answers unchanged while the bits are set
    play(case, ALL_PASS, [(100, -100)] + EDGES)
    case.write(gen_cases.TOP_CONTROL, 1)
    case.write(gen_cases.TOP_CONTROL, 0)
    read_all(case)
    for q in range(4):
        for offset in (mm.PART_PCONTROL, mm.PART_PSTATUS, mm.PART_WINDOWS0):
            case.read(part(q, offset))
        case.read_word(tap_addr(q, q % 2, 2 * ALL_LOUD + 1))
        case.read_word(acc_addr(q, 40))

    # each bit cleared alone, in both orders; PCONTROL and PSTATUS unchanged
    writes = {0: (0, 0xFFFFFFFC, 1, 1, 2), 1: (2, 1), 2: (3,), 3: (0xFFFFFFFF,)}
    for q, sequence in writes.items():
        for data in sequence:
            case.write(part(q, PCLIP), data)
            case.read(part(q, PCLIP))
        case.read(part(q, mm.PART_PCONTROL))
        case.read(part(q, mm.PART_PSTATUS))
    expect(case, [0] * 4)

    # far past the limits, in I alone and then in Q alone
    for value in ((2047, -2048), (2047, 2047)):
        play(case, ALL_LOUD, [value])
        expect(case, [3] * 4)
        read_all(case)
        clear_all(case)
        read_all(case)

    # a clipping sample right after an accepted one is dropped and sets nothing
    samples = samples_of(case, ALL_PASS, []) + [Sample(beams=impulse(5, 5)), Sample(beams=impulse(-2048, -2048))]
    case.stream(samples)
    expect(case, [0] * 4)
    read_all(case)
    case.read(gen_cases.TOP_OVERRUN)
    case.write(gen_cases.TOP_OVERRUN, 1)

    # a core reset clears every bit; the first access after it reads zero
    play(case, ALL_LOUD, [(2047, -2048)])
    case.read(part(3, PCLIP))
    case.command(gen_cases.OP_CORE_RESET, b=5, c=10)
    case.model.core_reset()
    read_all(case)

    # accesses while the core is held in reset fail
    play(case, PARTITION_ALONE + 2, [(-2048, 0)])
    case.command(gen_cases.OP_ACCESS_IN_CORE_RESET, part(2, PCLIP), 3, 10)
    case.model.core_reset()
    read_all(case)

    # presetn alone keeps the bits; the first access after it reads them
    play(case, PARTITION_ALONE + 1, [(-2048, 0)])
    case.command(gen_cases.OP_APB_RESET, b=3, flags=gen_cases.TIME_LINK)
    read_all(case)
    clear_all(case)

    # presetn and clearing writes while every sample of a stream clips
    case.stream(samples_of(case, PARTITION_ALONE + 0, [(-2048, -2048)] * BACKGROUND_SAMPLES), background=True)
    stream_clips = list(case.model.clips)
    assert stream_clips == one_partition(0, 3)
    case.idle(500)
    case.command(gen_cases.OP_APB_RESET, b=3, flags=gen_cases.TIME_LINK)
    read_all(case)
    for _ in range(4):
        case.write(part(0, PCLIP), 3)
        case.read(part(0, PCLIP), mask=0xFFFFFFFC)
    # The stream clips for about 2,000 cycles after the last of these
    # writes, and the model has already played all of it, so the bits it
    # cleared are set again by the samples that follow.
    case.model.clips = list(stream_clips)
    case.wait_stream()
    read_all(case)
    clear_all(case)

    # a core reset while the monitor streams, after clipping beams
    case.write(gen_cases.TOP_CONTROL, 1)
    samples = samples_of(case, PARTITION_ALONE + 3, [(-2048, 0)] * 200, monitor_cycles=900)
    case.stream(samples, background=True)
    case.idle(700)
    case.command(gen_cases.OP_CORE_RESET, b=5, c=10)
    case.model.core_reset(forget_acc=True)
    case.wait_stream()
    read_all(case)

    # the bits set again after the reset
    play(case, ALL_LOUD, [(-2048, 2047)])
    expect(case, [3] * 4)
    read_all(case)
    clear_all(case)
    read_all(case)
    case.read(gen_cases.TOP_OVERRUN)
    case.finish()


def main():
    gen_cases.HEADER = "// generated by tests/gen_clip.py\n"
    run_clip_status("clip_status")
    print("wrote", os.path.join("tests", "cases", "clip_status"))


if __name__ == "__main__":
    main()
