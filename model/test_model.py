#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : self-test of the reference model and generators
# ---------------------------------------------------------------------------

import pathlib
import re
import sys
import traceback

import numpy

import gen_cases
import gen_coeff_pkg
from channel import ChannelSettings, simulate_part
from detector import (COEFFICIENTS, DetectorConfig, clamp, detect_part, level, metric_smaller, pack_pair,
                      pad_part, smallest_index, tap_offsets, unpack_pair)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


# ---------------------------------------------------------------------------
# Independent reference
# ---------------------------------------------------------------------------

def slow_detect(pairs, config, taps, depth, extra=0):
    """Second reading of the specification, written for clarity, not speed."""
    count = len(pairs)
    ha0, ha1, ga0, ga1 = config.target_a
    hb0, hb1, gb0, gb1 = config.target_b
    table = COEFFICIENTS[taps]

    def sample_b(n):
        return pairs[n][1] if 0 <= n < count else 0

    def prior_cost(prior, bit):
        return max(0, -prior) if bit else max(0, prior)

    # each path: list of (dtau, dgain) per step, metric, bit and reliability histories
    paths = [[] for _ in range(4)]
    metrics = [0] * 4
    history = [[[(0, 31)] * depth for _ in range(4)] for _ in range(2)]
    result = []
    steps = []
    status = None
    for k in range(count + depth - 1 + extra):
        z_values = []
        for q in range(4):
            tau, gain = config.offset_init, config.gain_init
            for step, (dtau, dgain) in enumerate(paths[q]):
                if step <= k - 5:
                    tau = clamp(tau + dtau, 0, 255)
                    gain = clamp(gain + dgain, 0, 255)
            total = sum(table[tau // 16][j] * sample_b(k + offset) for j, offset in enumerate(tap_offsets(taps)))
            z_values.append(clamp(gain * clamp(total // 64, -128, 127) // 64, -64, 63))

        candidates = [[0] * 4 for _ in range(4)]
        for s in range(4):
            a_now, b_now = s // 2, s % 2
            for q in range(4):
                a_old, b_old = q // 2, q % 2
                z = z_values[q]
                ya = ha0 * level(a_now) + ha1 * level(a_old) + ga0 * level(b_now) + ga1 * level(b_old)
                yb = hb0 * level(b_now) + hb1 * level(b_old) + gb0 * level(a_now) + gb1 * level(a_old)
                branch = 0
                if k < count:
                    sample_a, _, prior_a, prior_b = pairs[k]
                    branch = (sample_a - ya) ** 2 // 16 + yb ** 2 // 16
                    branch += 4 * (prior_cost(prior_a, a_now) + prior_cost(prior_b, b_now))
                    branch += z * z // 16
                    branch -= level(b_now) * (z * hb0 // 8) + level(b_old) * (z * hb1 // 8)
                    branch -= level(a_now) * (z * gb0 // 8) + level(a_old) * (z * gb1 // 8)
                candidates[s][q] = (metrics[q] + branch) % 65536

        winners = []
        new_paths = []
        new_history = [[None] * 4 for _ in range(2)]
        for s in range(4):
            w = 0
            for q in range(1, 4):
                if (candidates[s][q] - candidates[s][w]) % 65536 >= 32768:
                    w = q
            winners.append(w)
            yb = hb0 * level(s % 2) + hb1 * level(w % 2) + gb0 * level(s // 2) + gb1 * level(w // 2)
            error = z_values[w] - yb
            error_sign = (error > 0) - (error < 0)
            dtau = -config.step_offset * error_sign * (s % 2 - w % 2)
            dgain = -config.step_gain * error_sign * ((yb > 0) - (yb < 0))
            new_paths.append(paths[w] + [(dtau, dgain)])
            for track, bit in ((0, s // 2), (1, s % 2)):
                entries = [(bit, 31)]
                for j in range(1, depth):
                    winner_bit, reliability = history[track][w][j - 1]
                    for q in range(4):
                        if q != w and history[track][q][j - 1][0] != winner_bit:
                            difference = min(31, ((candidates[s][q] - candidates[s][w]) % 65536) // 4)
                            reliability = min(reliability, difference)
                    entries.append((winner_bit, reliability))
                new_history[track][s] = entries

        metrics = [candidates[s][winners[s]] for s in range(4)]

        # best state's offset and gain, all updates before this step applied
        best = 0
        for s in range(1, 4):
            if (metrics[s] - metrics[best]) % 65536 >= 32768:
                best = s
        tau, gain = config.offset_init, config.gain_init
        for dtau, dgain in paths[winners[best]]:
            tau = clamp(tau + dtau, 0, 255)
            gain = clamp(gain + dgain, 0, 255)
        status = [tau, gain]

        paths = new_paths
        history = new_history
        steps.append((list(metrics), list(winners), list(z_values)))

        decided = k - depth + 1
        if max(0, 12 * config.warmup) <= decided < count:
            pair = []
            for track in range(2):
                bit, reliability = history[track][best][depth - 1]
                pair.append(reliability if bit else -reliability)
            result.append(tuple(pair))
    if extra:
        return result, steps, status
    return result, steps


def ideal_pairs(bits_a, bits_b, config):
    ha0, ha1, ga0, ga1 = config.target_a
    hb0, hb1, gb0, gb1 = config.target_b
    pairs = []
    for k in range(len(bits_a)):
        a_old = bits_a[k - 1] if k else 0
        b_old = bits_b[k - 1] if k else 0
        ya = ha0 * level(bits_a[k]) + ha1 * level(a_old) + ga0 * level(bits_b[k]) + ga1 * level(b_old)
        yb = hb0 * level(bits_b[k]) + hb1 * level(b_old) + gb0 * level(bits_a[k]) + gb1 * level(a_old)
        pairs.append((clamp(ya, -32, 31), clamp(yb, -32, 31), 0, 0))
    return pairs


def hard_bits(llrs, track):
    return numpy.array([1 if pair[track] > 0 else 0 for pair in llrs])


# ---------------------------------------------------------------------------
# Coefficients and package
# ---------------------------------------------------------------------------

def test_unit_tap_at_phase_zero():
    for taps in (3, 4, 5):
        row = COEFFICIENTS[taps][0]
        for j, offset in enumerate(tap_offsets(taps)):
            assert row[j] == (64 if offset == 0 else 0), (taps, row)


def test_rows_sum_to_64_within_rounding():
    for taps in (3, 4, 5):
        for phase, row in enumerate(COEFFICIENTS[taps]):
            assert abs(sum(row) - 64) <= taps // 2, (taps, phase, row)


def test_coefficients_near_float_lagrange():
    for taps in (3, 4, 5):
        offsets = tap_offsets(taps)
        for phase, row in enumerate(COEFFICIENTS[taps]):
            mu = phase / 16.0
            for j, offset_j in enumerate(offsets):
                weight = 1.0
                for offset_m in offsets:
                    if offset_m != offset_j:
                        weight *= (mu - offset_m) / (offset_j - offset_m)
                assert abs(row[j] - 64.0 * weight) <= 0.5 + 1e-9, (taps, phase, j)
                assert -128 <= row[j] <= 127


def test_half_rounds_away_from_zero():
    # 3 taps, tap at -1: phase 2 gives -3.5, which rounds to -4, and phase 4 gives -6 exactly
    assert COEFFICIENTS[3][2][0] == -4
    assert COEFFICIENTS[3][4][0] == -6


def test_package_matches_table():
    text = (REPOSITORY / "rtl" / "engine" / "interp_coeff_pkg.sv").read_text()
    assert text == gen_coeff_pkg.package_text(), "package is stale, run model/gen_coeff_pkg.py"
    entries = re.findall(r"'h(\d)_([0-9a-f])_(\d):\s+interp_coeff = (-?)8'sd(\d+);", text)
    assert len(entries) == 16 * (3 + 4 + 5)
    for taps, phase, index, minus, magnitude in entries:
        value = -int(magnitude) if minus else int(magnitude)
        assert COEFFICIENTS[int(taps)][int(phase, 16)][int(index)] == value


# The sign-off coverage exclusion of the interpolator's clamp rests on this bound.
def test_interpolation_sum_within_clamp():
    for taps, table in COEFFICIENTS.items():
        for row in table:
            highest = sum(c * (31 if c > 0 else -32) for c in row) >> 6
            lowest = sum(c * (-32 if c > 0 else 31) for c in row) >> 6
            assert -45 <= lowest and highest <= 45, (taps, row)


# ---------------------------------------------------------------------------
# Formats
# ---------------------------------------------------------------------------

def test_pair_packing():
    for pair in [(-32, 31, -8, 7), (0, -1, 3, -4), (5, 0, 0, 0)]:
        assert unpack_pair(pack_pair(*pair)) == pair
    assert pack_pair(-1, 0, 0, 0) == 0x3F
    assert pack_pair(0, 0, 0, -1) == 0xF0000


def test_register_decode():
    config = DetectorConfig.from_registers(0x00084210, gen_cases.target_word((22, 8, 5, -3)), 0x0023B018, 1)
    assert config.target_a == (16, 8, 4, 2)
    assert config.target_b == (22, 8, 5, -3)
    assert (config.offset_init, config.gain_init, config.step_offset, config.step_gain) == (24, 176, 3, 2)
    assert config.warmup_pairs == 12
    assert DetectorConfig.from_registers() == DetectorConfig()


# ---------------------------------------------------------------------------
# Detection
# ---------------------------------------------------------------------------

def test_noiseless_decisions_equal_bits():
    rng = numpy.random.default_rng(5)
    for targets in [(24, 12, 6, 3), (16, 6, -3, 2)]:
        config = DetectorConfig(target_a=targets, target_b=targets, offset_init=0)
        bits_a = rng.integers(0, 2, 600)
        bits_b = rng.integers(0, 2, 600)
        llrs = detect_part(ideal_pairs(bits_a, bits_b, config), config)
        payload = slice(config.warmup_pairs, None)
        assert len(llrs) == 600 - config.warmup_pairs
        assert (hard_bits(llrs, 0) == bits_a[payload]).all()
        assert (hard_bits(llrs, 1) == bits_b[payload]).all()


def test_noiseless_channel_offset_zero():
    settings = ChannelSettings(noise_a=0.0, noise_b=0.0, offset_start=0.0)
    part = simulate_part(480, settings, 21)
    config = DetectorConfig(offset_init=0, warmup=1)
    llrs = detect_part(part.pairs, config)
    assert (hard_bits(llrs, 0) == part.bits_a[12:]).all()
    assert (hard_bits(llrs, 1) == part.bits_b[12:]).all()


def test_tie_break_two_steps():
    # Zero targets and samples leave only the prior costs. Step 0: prior_a = 2 costs 8 where a = 0, every
    # state ties over its four candidates, so every winner is 0 and the metrics are 8, 8, 0, 0. Step 1:
    # prior_b = -3 costs 12 where b = 1, states 2 and 3 tie at 0 for every s, so every winner is 2.
    config = DetectorConfig(target_a=(0, 0, 0, 0), target_b=(0, 0, 0, 0), warmup=0)
    trace = []
    detect_part([(0, 0, 2, 0), (0, 0, 0, -3)], config, depth=2, trace=trace)
    assert trace[0]["winner"] == [0, 0, 0, 0]
    assert trace[0]["metric"] == [8, 8, 0, 0]
    assert trace[1]["winner"] == [2, 2, 2, 2]
    assert trace[1]["metric"] == [0, 12, 0, 12]


def test_modular_compare():
    assert metric_smaller(0xFFF0, 0x0010)
    assert not metric_smaller(0x0010, 0xFFF0)
    assert not metric_smaller(5, 5)
    assert metric_smaller(0x8000, 0) and metric_smaller(0, 0x8000)
    assert smallest_index([0x0005, 0xFFFE, 0xFFFE, 0x0001]) == 1
    assert smallest_index([7, 7, 7, 7]) == 0


def test_tail_has_zero_branch_metrics():
    part = simulate_part(48, ChannelSettings(), 3)
    trace = []
    detect_part(part.pairs, DetectorConfig(), trace=trace)
    assert len(trace) == 48 + 15
    for step in trace[48:]:
        previous = trace[step["step"] - 1]["metric"]
        for s in range(4):
            assert step["candidate"][s] == previous
    assert not all(trace[47]["candidate"][s] == trace[46]["metric"] for s in range(4))


def test_loop_latency_is_five():
    # Rebuild each survivor's offset from its own path in the trace, and find the delay that explains it.
    settings = ChannelSettings(noise_a=3.0, noise_b=3.0, offset_start=0.3, offset_swing=0.1, offset_period=100.0)
    part = simulate_part(400, settings, 8)
    config = DetectorConfig(offset_init=60, step_offset=3, step_gain=2, warmup=0)
    trace = []
    detect_part(part.pairs, config, trace=trace)

    def explained(latency):
        mismatches = 0
        for k in range(1, len(trace)):
            for q in range(4):
                state = q
                updates = []
                for step in range(k - 1, -1, -1):
                    updates.append((step, trace[step]["dtau"][state], trace[step]["dgain"][state]))
                    state = trace[step]["winner"][state]
                tau, gain = config.offset_init, config.gain_init
                for step, dtau, dgain in reversed(updates):
                    if step <= k - latency:
                        tau = clamp(tau + dtau, 0, 255)
                        gain = clamp(gain + dgain, 0, 255)
                if (tau, gain) != (trace[k]["tau"][q], trace[k]["gain"][q]):
                    mismatches += 1
        return mismatches

    assert explained(5) == 0
    assert explained(4) > 0
    assert explained(6) > 0


def test_against_independent_model():
    settings = ChannelSettings(noise_a=4.0, noise_b=4.0, offset_swing=0.1, offset_period=40.0,
                               gain_swing=0.2, gain_period=50.0, prior_mean=1.0, prior_noise=2.0)
    configs = [
        (DetectorConfig(), 4, 16),
        (DetectorConfig(offset_init=250, gain_init=200, step_offset=7, step_gain=7, warmup=1), 3, 8),
        (DetectorConfig(target_a=(20, 10, -4, 2), target_b=(22, 8, 5, -3), offset_init=5, gain_init=30,
                        step_offset=5, step_gain=6, warmup=0), 5, 5),
        (DetectorConfig(target_a=(31, -32, 0, 7), target_b=(-20, 15, 3, -1), warmup=1), 4, 16),
    ]
    for seed, (config, taps, depth) in enumerate(configs):
        part = simulate_part(72, settings, 100 + seed)
        trace = []
        fast = detect_part(part.pairs, config, taps=taps, depth=depth, trace=trace)
        slow, steps = slow_detect(part.pairs, config, taps, depth)
        assert fast == slow, (seed, taps, depth)
        for k, (metrics, winners, z_values) in enumerate(steps):
            assert trace[k]["metric"] == metrics and trace[k]["winner"] == winners and trace[k]["z"] == z_values


def test_status_against_independent_model():
    settings = ChannelSettings(noise_a=4.0, noise_b=4.0, offset_start=0.9, gain_start=0.6, prior_noise=2.0)
    configs = [
        (DetectorConfig(), 4, 16),
        (DetectorConfig(offset_init=250, gain_init=200, step_offset=7, step_gain=7, warmup=1), 3, 8),
        (DetectorConfig(target_b=(12, 4, 6, 2), offset_init=3, gain_init=250, step_offset=6, step_gain=5), 4, 16),
    ]
    for seed, (config, taps, depth) in enumerate(configs):
        part = simulate_part(48, settings, 200 + seed)
        status = []
        fast = detect_part(part.pairs, config, taps=taps, depth=depth, status=status)
        slow, _, slow_status = slow_detect(part.pairs, config, taps, depth, extra=3)
        assert fast == slow and status == slow_status, (seed, status, slow_status)
        assert status != [config.offset_init, config.gain_init], seed
        assert fast == detect_part(part.pairs, config, taps=taps, depth=depth)

    # a part of exactly the warm-up gives no LLR and still a status
    part = simulate_part(24, settings, 210)
    status = []
    fast = detect_part(part.pairs, DetectorConfig(), status=status)
    slow, _, slow_status = slow_detect(part.pairs, DetectorConfig(), 4, 16, extra=3)
    assert fast == slow == [] and status == slow_status, (status, slow_status)
    assert status != [DetectorConfig().offset_init, DetectorConfig().gain_init]


def test_reliabilities_vary():
    part = simulate_part(240, ChannelSettings(noise_a=5.0, noise_b=5.0), 4)
    llrs = detect_part(part.pairs, DetectorConfig())
    magnitudes = {abs(value) for pair in llrs for value in pair}
    assert len(magnitudes) > 8 and 31 in magnitudes
    assert all(-31 <= value <= 31 for pair in llrs for value in pair)


def test_offset_moves_toward_reader_timing():
    settings = ChannelSettings(noise_a=1.0, noise_b=1.0, offset_start=0.7)
    part = simulate_part(1500, settings, 12)
    config = DetectorConfig(offset_init=77, warmup=0)
    trace = []
    detect_part(part.pairs, config, trace=trace)
    final = trace[1499]["tau_path"][smallest_index(trace[1499]["metric"])]
    assert final > 77 + (179 - 77) // 2, final


def test_padding():
    padded = pad_part([(1, 2, 3, 4)] * 30)
    assert len(padded) == 36 and padded[30:] == [(0, 0, 0, 0)] * 6
    assert len(pad_part([(1, 2, 3, 4)] * 24)) == 24


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path, digits):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    assert all(len(line) == digits for line in lines), path
    words = [int(line, 16) for line in lines]
    assert words[0] == len(words) - 1, path
    return words[1:]


def test_case_files_consistent():
    folder = REPOSITORY / "tests" / "cases"
    manifest = [line.split() for line in (folder / "cases.txt").read_text().splitlines() if not line.startswith("#")]
    assert [row[0] for row in manifest] == [case.name for case in gen_cases.case_list()]
    for name, sectors, beats_in, beats_out in manifest:
        case = gen_cases.find_case(name)
        ended = int(sectors) - len(case.open_sectors)
        warmup_pairs = 12 * gen_cases.register_file(case.writes)["WARMUP"]
        with_llr = sum(-(-pairs // 12) * 12 > warmup_pairs for pairs in case.sectors)
        ingest = read_hex(folder / f"{name}.in.hex", 81)
        llr = read_hex(folder / f"{name}.llr.hex", 97)
        read_hex(folder / f"{name}.cfg.hex", 11)
        assert len(read_hex(folder / f"{name}.track.hex", 32)) == int(sectors)
        assert len(ingest) == int(beats_in) and len(llr) == int(beats_out)
        assert sum(word >> 321 & 1 for word in ingest) == int(sectors)
        assert sum(word >> 322 & 1 for word in ingest) == ended
        assert sum(word >> 384 & 1 for word in llr) == with_llr
        assert sum(word >> 385 & 1 for word in llr) == with_llr
        assert all(word >> 323 == 0 for word in ingest) and all(word >> 386 == 0 for word in llr)


def test_small_cases_up_to_date():
    folder = REPOSITORY / "tests" / "cases"
    for case in gen_cases.case_list():
        if case.name == "workload":
            continue
        writes, ingest, llr, track = gen_cases.build_case(case, 4, 16)
        assert read_hex(folder / f"{case.name}.cfg.hex", 11) == writes, case.name
        assert read_hex(folder / f"{case.name}.in.hex", 81) == ingest, case.name
        assert read_hex(folder / f"{case.name}.llr.hex", 97) == llr, case.name
        assert read_hex(folder / f"{case.name}.track.hex", 32) == track, case.name


def test_disabled_lanes_zero():
    llr = read_hex(REPOSITORY / "tests" / "cases" / "config.llr.hex", 97)
    for word in llr:
        for engine in range(8):
            lane = word >> (48 * engine) & ((1 << 48) - 1)
            if 0x5A >> engine & 1:
                continue
            assert lane == 0, engine
    assert any(word >> 48 & ((1 << 48) - 1) for word in llr)


def test_case_lane_decode():
    # odd_end: 15 beats give 30 pairs, padded to 36, two warm-up units leave 12 LLR pairs per engine
    folder = REPOSITORY / "tests" / "cases"
    ingest = read_hex(folder / "odd_end.in.hex", 81)
    llr = read_hex(folder / "odd_end.llr.hex", 97)
    engine = 5
    pairs = []
    for word in ingest:
        lane = word >> (40 * engine) & ((1 << 40) - 1)
        pairs += [unpack_pair(lane & 0xFFFFF), unpack_pair(lane >> 20)]
    expected = detect_part(pad_part(pairs), DetectorConfig())
    decoded = []
    for word in llr:
        lane = word >> (48 * engine) & ((1 << 48) - 1)
        for slot in range(4):
            field = lane >> (12 * slot) & 0xFFF
            decoded.append(tuple(value - 64 if value >= 32 else value for value in (field & 0x3F, field >> 6)))
    assert decoded == expected


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
