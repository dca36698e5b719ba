#!/usr/bin/env python3
# Reference model self-checks

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import programs  # noqa: E402
import rda_model as rm  # noqa: E402

INJECT_FAULT = "--inject-fault" in sys.argv


def random_pattern(seed, probability):
    rng = random.Random(seed)
    return lambda cycle: rng.random() < probability


def wrong_taps(taps):
    bad = list(taps)
    bad[17] = (bad[17] + 1) if bad[17] < 32767 else bad[17] - 1
    return bad


def check_fir_adc():
    case = programs.fir_adc()
    model, _ = programs.run_case(case)
    taps_a = wrong_taps(case.notes["taps_a"]) if INJECT_FAULT else None
    lag, mismatches = programs.check_filter(case, model.output, taps_a)
    assert not mismatches, "%d words differ, first %s" % (len(mismatches), mismatches[0])
    lead = next(i for i, w in enumerate(model.output) if w)
    rate = programs.macs_per_cycle(model, lead)
    print("    lag %d, %d lead zero words, %.2f MACs per cycle" % (lag, lead, rate))
    assert rate == 16.0


def check_fir_fifo():
    case = programs.fir_fifo()
    model, _ = programs.run_case(case)
    lag, mismatches = programs.check_filter(case, model.output)
    assert not mismatches, "%d words differ" % len(mismatches)
    assert lag == 6 and len(model.output) == len(case.sin)
    print("    lag %d, %d words" % (lag, len(model.output)))


def check_bad_coefficient_detected():
    case = programs.fir_fifo()
    model, _ = programs.run_case(case)
    bad_a = wrong_taps(case.notes["taps_a"])
    _, mismatches = programs.check_filter(case, model.output, bad_a)
    print("    wrong tap 17 of channel A: %d of %d words flagged" % (len(mismatches), len(model.output)))
    assert mismatches, "the filter check passed with a wrong coefficient"


def check_fir_fifo_stalls():
    case = programs.fir_fifo()
    steady, cycles = programs.run_case(case)
    for seed in (1, 2, 3):
        case = programs.fir_fifo()
        stalled, stall_cycles = programs.run_case(
            case, random_pattern(seed, 0.2), random_pattern(seed + 10, 0.3))
        assert stalled.output == steady.output, "stream changed with stalls (seed %d)" % seed
        assert stalled.flags == 0
        print("    seed %d: %d cycles against %d, stream unchanged" % (seed, stall_cycles, cycles))


def check_fir_adc_late_start():
    reference = programs.fir_adc()
    programs.evaluate(reference)
    for delay in (1, 6, 37):
        case = programs.fir_adc()
        model = programs.build_model(case)
        for _ in range(delay):
            model.clock()
        model.run()
        zeros = next(i for i, w in enumerate(model.output) if w)
        shift = reference.lead_words - zeros
        assert 0 <= shift <= reference.adc_zero_head
        wrong = [i for i, w in enumerate(model.output)
                 if 0 <= i + shift < len(reference.sout) and w != reference.sout[i + shift]]
        assert not wrong, "late start by %d cycles: %d words differ" % (delay, len(wrong))
        print("    start %d cycles after the ADC: shift %d, stream matches" % (delay, shift))


def check_copy_stream(model, case, constants):
    for j in range(programs.COPY_LATENCY, len(model.output)):
        expected = programs.copy_transform(case.sin[j - programs.COPY_LATENCY], constants)
        assert model.output[j] == expected, "word %d is %#x, expected %#x" % (j, model.output[j], expected)


def check_copy():
    case = programs.copy()
    model, cycles = programs.run_case(case)
    check_copy_stream(model, case, case.notes["constants"])
    stalled, stall_cycles = programs.run_case(programs.copy(), random_pattern(4, 0.5), random_pattern(5, 0.5))
    assert stalled.output == model.output and stalled.flags == 0
    print("    %d words, %d cycles, %d cycles with stalls" % (len(model.output), cycles, stall_cycles))


def check_copy_restart():
    case = programs.copy()
    rng = random.Random(7)
    case.sin += [rng.getrandbits(32) for _ in range(120)]
    model = programs.build_model(case)
    model.run(stop_cycle=60)
    first = len(model.output)
    model.run()
    assert model.flags == 0
    check_copy_stream(model, case, case.notes["constants"])
    print("    stopped after %d words, %d words in total, no word lost or repeated" % (first, len(model.output)))


def check_update():
    case = programs.update()
    model, _ = programs.run_case(case)
    images, outputs, flags = programs.update_reference(case)
    for r in range(rm.NUM_CLUSTERS):
        changed = sum(1 for a, b in zip(case.notes["images"][r], images[r]) if a != b)
        assert model.rams[r].mem == images[r], "RAM unit %d differs" % r
        print("    RAM unit %d: %d words changed, image matches" % (r, changed))
    assert model.output == outputs, "read words differ"
    assert model.flags == flags == rm.CONFLICT
    print("    %d read words and FLAGS %#x match" % (len(outputs), flags))


def check_update_hazards():
    case = programs.update()
    model, _ = programs.run_case(case)
    log = [entry for entry in model.rams[3].log if entry[1] != "read"]
    edges = [entry[0] for entry in log]
    assert all(b - a == 1 for a, b in zip(edges[1:], edges[2:])), "updates not one a cycle"
    same = sum(1 for a, b in zip(log, log[1:]) if a[2] == b[2] and b[0] - a[0] == 1)
    print("    RAM unit 3: %d back-to-back updates of one address" % same)
    assert same >= programs.UPDATE_BURST - 1
    log = [entry for entry in model.rams[1].log if entry[1] == "update"]
    pattern = [entry[2] for entry in log[:4]]
    assert pattern[0] == pattern[2] != pattern[1] == pattern[3]


def check_address_generators():
    setup = programs.Setup()
    base0, base1 = 10, 500
    ag1 = dict(s0=3, s1=7, s2=11, mod=20)
    setup.ag(0, 0, base0, s0=1, s1=5, s2=100)
    setup.ag(0, 1, base1, **ag1)
    setup.ram_ctx(0, [programs.ram_ctx(1, 1, 1, 1), programs.ram_ctx(1, 1)])
    setup.field_top([0, 15, 15, 15], 15)
    body = [programs.issue(0), programs.issue(1), programs.issue(0)]
    setup.program([programs.control_word({0: v}) for v in body])
    counts = (3, 2, 2)
    for k, count in enumerate(counts):
        setup.loop(k, 0, 2, count)
    model = rm.ArrayModel()
    for addr, data in setup.writes:
        model.write(addr, data)
    model.run()
    seen = [entry[2][2:] for entry in model.rams[0].log if entry[1] == "read"]

    expected = []
    for _ in range(counts[2]):
        for i1 in range(counts[1]):
            for i0 in range(counts[0]):
                steps = 0
                for ctx in body:
                    offset0 = (steps * 1 + i0 * 5 + i1 * 100) % 512
                    offset1 = (steps * ag1["s0"] + i0 * ag1["s1"] + i1 * ag1["s2"]) % ag1["mod"]
                    expected.append(((base0 + offset0) % 512, (base1 + offset1) % 512))
                    steps += 1 if ctx == programs.issue(0) else 0
    assert seen == expected, "first difference at %d" % next(
        i for i, (a, b) in enumerate(zip(seen, expected)) if a != b)
    print("    %d address pairs over three loop levels, AG1 wraps at 512" % len(seen))


def check_load():
    case = programs.load()
    model, cycles = programs.run_case(case)
    assert model.rams[programs.LOAD_UNIT].mem == programs.load_reference(case)
    assert model.rams[programs.LOAD_UNIT].load_count == 0
    assert model.rams[programs.LOAD_UNIT].load_addr == (programs.LOAD_ADDR + programs.LOAD_WORDS) % 512
    print("    %d words loaded from %#x across the wrap" % (programs.LOAD_WORDS, programs.LOAD_ADDR))


def check_random_stalls():
    steady, cycles = programs.run_case(programs.random_case())
    assert steady.flags == (rm.CONFLICT if programs.random_conflicts(programs.random_case()) else 0)
    pairs = len(steady.output) // programs.RANDOM_STARTS
    for seed in (21, 22, 23):
        stalled, stall_cycles = programs.run_case(
            programs.random_case(), random_pattern(seed, 0.3), random_pattern(seed + 10, 0.4))
        assert stall_cycles > cycles, "no wait happened (seed %d)" % seed
        assert stalled.output == steady.output, "stream changed with stalls (seed %d)" % seed
        for r in range(rm.NUM_CLUSTERS):
            assert stalled.rams[r].mem == steady.rams[r].mem, "RAM unit %d changed with stalls" % r
        assert stalled.flags == steady.flags
        print("    seed %d: %d cycles against %d, %d words per pair unchanged" % (
            seed, stall_cycles, cycles, pairs))


def check_random_coverage():
    case = programs.random_case()
    covered, missing = programs.random_coverage(case)
    print("    %d of %d unit, operand and data combinations driven" % (
        covered, len(programs.coverage_goals())))
    assert not missing, "never driven: %s" % missing[:8]


def check_sweep():
    case = programs.sweep()
    seen, missing = programs.sweep_coverage(case)
    assert not missing, "%d combinations driven less than twice, first %s" % (len(missing), missing[:4])
    modes = {(c, t, (programs.sweep_west(c, start) >> (2 * t)) & 3)
             for c in range(rm.NUM_CLUSTERS) for t in range(rm.NUM_TRACKS) for start in range(case.starts)}
    assert len(modes) == rm.NUM_CLUSTERS * rm.NUM_TRACKS * 4, "a track misses a west mode"
    for r in range(rm.NUM_CLUSTERS):
        for g in range(2):
            strides = [case.restarts[start - 1] if start else case.setup for start in range(2)]
            bits = set()
            for setup in strides:
                offset = 0x114 + 64 * r + 16 * g
                value = [d for a, d in setup.writes if a == offset][-1]
                bits.add(value >> 16 & 0x1FF)
            assert len(bits) == 2 and 0x1FF in {x ^ y for x in bits for y in bits}, "S1 bits not both ways"
    shifts = min(n for goal, n in seen.items() if goal[0] == "shift")
    print("    every shift amount of every ALU shown at least %d times, every west mode of every track" % shifts)


def check_alu():
    assert rm.alu_result(rm.ALU_SRA, 0x8000, 3) == 0xF000
    assert rm.alu_result(rm.ALU_SHR, 0x8000, 3) == 0x1000
    assert rm.alu_result(rm.ALU_MIN, 0xFFFF, 1) == 0xFFFF
    assert rm.alu_result(rm.ALU_MAX, 0xFFFF, 1) == 1
    assert rm.alu_result(rm.ALU_SUB, 0, 1) == 0xFFFF
    assert rm.alu_result(12, 1, 1) is None


CHECKS = [
    check_fir_adc,
    check_fir_fifo,
    check_bad_coefficient_detected,
    check_fir_fifo_stalls,
    check_fir_adc_late_start,
    check_copy,
    check_copy_restart,
    check_update,
    check_update_hazards,
    check_address_generators,
    check_load,
    check_random_stalls,
    check_random_coverage,
    check_sweep,
    check_alu,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        print("%s" % check.__name__, flush=True)
        try:
            check()
        except Exception as error:
            failed += 1
            print("    FAIL %s: %s" % (type(error).__name__, error), flush=True)
        else:
            passed += 1
            print("    pass", flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
