import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bsd_model  # noqa: E402
import stimulus  # noqa: E402

CASE_DIRECTORY = os.path.join(bsd_model.ROOT, "tests", "cases")

# Angle error allowed on theta. The angle is taken at the first crossing, where only half of the
# 520-sample sum is correlated, so its spread is about 600 (0.009 subcarrier) at any SNR above 5 dB.
THETA_TOLERANCE = 3000

BUILT = {}


def built(name):
    if name not in BUILT:
        case = stimulus.build(name)
        restarts = [] if case["restart"] is None else [case["restart"]]
        trace = {}
        records, results = bsd_model.run(case["re"], case["im"], case["registers"], restarts, trace)
        BUILT[name] = (case, records, results, trace)
    return BUILT[name]


def attempts(trace):
    return [attempt for segment in trace["segments"] for attempt in segment["attempts"]]


def expected_truths(case):
    truths = [truth for truth in case["truth"] if truth["whole"] and truth["record"]]
    if case["restart"] is not None:
        truths = [truth for truth in truths if truth["start"] >= case["restart"]]
    return truths


# TRUTH OF EVERY CASE

@pytest.mark.parametrize("name", stimulus.CASES)
def test_case_truth(name):
    case, records, results, _ = built(name)
    truths = expected_truths(case)
    assert len(results) == len(truths)
    base = 0 if case["restart"] is None else case["restart"]
    for result, truth in zip(results, truths):
        first_delay = truth["paths"][0][0]
        timing = truth["timing"] - base
        either = 200 if name == "steady_echo" else truth["either"]
        if either is not None:
            assert result["timing"] in (timing, timing + either)
        elif first_delay != int(first_delay):
            assert result["timing"] in (int(timing - 0.5), int(timing + 0.5))
        else:
            assert result["timing"] == timing
        shifted = any(len(path) > 2 for path in truth["paths"])
        assert result["offset"] in ((truth["integer"], truth["integer"] + 1) if shifted else (truth["integer"],))
        assert abs(result["theta"] - truth["theta"]) <= THETA_TOLERANCE
        slack = 1 if first_delay != int(first_delay) else 0
        for got, want in zip(result["signaling"], truth["signaling"]):
            error = min((got - want) % 2048, (want - got) % 2048)
            if truth["either"] is not None:
                error = min(error, abs(error - truth["either"]))
            assert error <= slack


@pytest.mark.parametrize("name", stimulus.CASES)
def test_case_files(name):
    case, records, _, _ = built(name)
    x_re, x_im, registers, restarts = bsd_model.load_case(name, CASE_DIRECTORY)
    assert np.array_equal(x_re, case["re"]) and np.array_equal(x_im, case["im"])
    assert registers == case["registers"]
    assert len(x_re) <= 65536  # the testbench's sample memory
    fresh, _ = bsd_model.run(x_re, x_im, registers, restarts)
    assert bsd_model.load_records(name, CASE_DIRECTORY) == fresh
    assert fresh == records
    info = bsd_model.read_hex(os.path.join(CASE_DIRECTORY, name + ".info.hex"))
    assert info[0] == len(x_re) and info[1] == len(fresh)
    for path in ("samples", "records", "info"):
        with open(os.path.join(CASE_DIRECTORY, "%s.%s.hex" % (name, path))) as handle:
            assert handle.readline().strip() == stimulus.HEADER


def test_record_fields():
    _, records, results, _ = built("workload")
    for sequence, (record, result) in enumerate(zip(records, results)):
        assert record[0] == 0xB5000004 | (sequence << 16)
        assert record[1] == result["timing"]
        assert bsd_model.signed(record[2] & 0xFFFF, 16) == result["theta"]
        assert bsd_model.signed(record[2] >> 16, 8) == result["offset"]
        assert record[3] == result["signaling"][0] | (result["signaling"][1] << 16)
        assert record[4] == result["signaling"][2] | (result["p0"] << 16)
        assert record[5] == 0


# DIRECTED CASES

def test_noise_gives_nothing():
    _, records, _, trace = built("noise")
    assert records == []
    correlator = trace["segments"][0]["correlator"]
    assert not correlator["sync_cross"].any()
    assert not correlator["b_cross"].any()


@pytest.mark.parametrize("name", stimulus.CASES)
def test_no_candidate_at_signaling_symbol(name):
    case, _, _, trace = built(name)
    base = 0 if case["restart"] is None else case["restart"]
    taken = [attempt["n_c"] + base * (k > 0) for k, segment in enumerate(trace["segments"])
             for attempt in segment["attempts"]]
    for truth in case["truth"]:
        if truth["signaling"]:
            first = truth["start"] + 3072
            assert not [n for n in taken if first <= n < first + 3 * 3072]


def test_mid_start_rejects_signaling_symbol():
    case, _, results, trace = built("mid_start")
    correlator = trace["segments"][0]["correlator"]
    first_whole = case["truth"][1]["start"]
    early = np.nonzero(correlator["sync_cross"][:first_whole])[0]
    assert len(early) > 0
    assert all(attempt["n_c"] >= first_whole for attempt in attempts(trace))
    assert len(results) == 1

    # The holdoff of 4 symbols makes the case tell: without the lag-504 test a signaling symbol of the cut
    # bootstrap is taken, fails, and its holdoff covers the whole bootstrap's sync symbol.
    registers = list(case["registers"])
    registers[2] = 0x7FF
    blind, _ = bsd_model.run(case["re"], case["im"], registers)
    assert blind == []


def test_echo_wraps():
    _, _, _, trace = built("echo_wrap")
    wrapped = False
    for symbol in attempts(trace)[0]["symbols"]:
        positions = sorted(position for position, _ in symbol["peaks"])
        if positions[1] - positions[0] > 1024:
            wrapped = True
            assert symbol["main"] == positions[1]
            assert (positions[0] - positions[1]) % 2048 == 200
    assert wrapped


def test_workload_wrap_and_moved_echo():
    _, _, _, trace = built("workload")
    symbols = attempts(trace)[0]["symbols"]
    assert [symbol["main"] for symbol in symbols[1:]] == [2047, 1024, 0]

    # the echo of the last symbol is the larger peak on the sync symbol's side, at another spacing
    sync, last = symbols[0], symbols[3]
    assert last["larger_later"] == sync["larger_later"]
    assert abs(last["spacing"] - sync["spacing"]) > 2 and not last["reused"]
    assert last["choice"] != sync["choice"]


def test_two_paths_are_two_peaks():
    _, _, _, trace = built("two_paths")
    adjacent = 0
    for symbol in attempts(trace)[0]["symbols"]:
        positions = [position for position, _ in symbol["peaks"]]
        assert abs(abs(positions[0] - positions[1]) - 200) <= 1
        largest = np.argsort(-symbol["magnitudes"], kind="stable")[:2]
        adjacent += abs(int(largest[0]) - int(largest[1])) == 1
    assert adjacent > 0


def test_steady_echo_keeps_choice():
    case, _, _, trace = built("steady_echo")
    symbols = attempts(trace)[0]["symbols"]
    ratio = case["registers"][7]
    fresh = []
    for symbol in symbols:
        (earlier, earlier_mag), (later, later_mag) = bsd_model.order_peaks(symbol["peaks"])
        fresh.append(later_mag * 16 > ratio * earlier_mag)
    assert len(set(fresh)) == 2
    assert all(symbol["reused"] for symbol in symbols[1:])
    assert len(set(symbol["choice"] for symbol in symbols)) == 1


def test_restart_discards_first_bootstrap():
    case, _, results, trace = built("restart")
    assert [result["segment"] for result in results] == [1]
    assert trace["segments"][0]["attempts"][0]["outcome"] != "record"


def test_low_level_range():
    case, _, results, _ = built("low_level")
    assert max(np.abs(case["re"]).max(), np.abs(case["im"]).max()) <= 127
    assert len(results) == 1


def test_low_level_lag_504_edges():
    case, records, _, trace = built("low_level")
    threshold = bsd_model.signed(case["registers"][2], 12)
    lone_start = case["truth"][-1]["start"]
    assert threshold == stimulus.lag_504_edge(case)
    assert stimulus.lone_sync_margin(case) == 0
    assert all(attempt["n_c"] < lone_start for attempt in attempts(trace))

    # one step lower loses the bootstrap, one step higher lets the lone sync symbol through
    registers = list(case["registers"])
    registers[2] = (threshold - 1) & 0xFFF
    lower, _ = bsd_model.run(case["re"], case["im"], registers)
    assert lower == []
    registers[2] = (threshold + 1) & 0xFFF
    higher_trace = {}
    higher, _ = bsd_model.run(case["re"], case["im"], registers, [], higher_trace)
    assert higher == records
    assert attempts(higher_trace)[-1]["n_c"] >= lone_start


def test_holdoff_sequence():
    case, records, results, trace = built("holdoff")
    tried = attempts(trace)
    holdoff = case["registers"][5]
    assert [attempt["outcome"] for attempt in tried] == ["sync invalid", "symbol 1 metric", "record"]
    correlator = trace["segments"][0]["correlator"]

    # the lone sync symbol's symbol 1 is valid, so its failure is the metric window's alone
    late = tried[1]["symbols"][1]
    assert late["valid"] and not late["metric_check"]

    # each later candidate lands exactly on the end of the holdoff, inside a crossing that began before it
    for failed, symbol, attempt in ((tried[0], 0, tried[1]), (tried[1], 1, tried[2])):
        resume = failed["w0"] + 3576 + 3072 * symbol + 3072 * holdoff
        assert attempt["n_c"] == resume
        assert correlator["sync_cross"][resume - 50:resume + 1].all()

    # the testbench places its pause inside symbol 1's metric window from the record alone
    first_end = results[0]["w0"] + 2043 - 3576 - 3072 * (1 + holdoff) + 3576 + 2047
    assert first_end == tried[1]["w0"] + 3576 + 2047

    # the committed ratios decide the outcome, and ECHO_RATIO, committed during the lone sync symbol, does not
    # matter before the record
    for register, value in ((6, 0x80), (7, 0x18)):
        registers = list(case["registers"])
        registers[register] = value
        other_trace = {}
        other, _ = bsd_model.run(case["re"], case["im"], registers, [], other_trace)
        assert other != records
        if register == 7:
            assert [(a["n_c"], a["outcome"]) for a in attempts(other_trace)[:2]] == \
                [(a["n_c"], a["outcome"]) for a in tried[:2]]


def test_uncommitted_values_change_the_records():
    # the values that the testbench writes after a commit, before a core reset makes the core load it again
    uncommitted = [0x0, 0x7FF, 0x800, 1000, 0x4321, 0xF, 0x10, 0x0]

    # the config case has no failure for HOLDOFF to act on, and its peaks stand far above any PEAK_RATIO
    for name, unchanged in (("config", (5, 6)), ("late_candidate", ())):
        case, records, _, _ = built(name)
        assert len(records) == 1
        for register, value in enumerate(uncommitted):
            assert value != case["registers"][register]
            registers = list(case["registers"])
            registers[register] = value
            other, _ = bsd_model.run(case["re"], case["im"], registers, [])
            assert (other == records) == (register in unchanged)


def test_late_candidate_timing():
    case, records, results, trace = built("late_candidate")
    tried = attempts(trace)
    holdoff = case["registers"][5]
    assert [attempt["outcome"] for attempt in tried] == ["sync invalid", "record"]
    resume = tried[0]["w0"] + 3576 + 3072 * holdoff
    assert tried[1]["n_c"] == resume
    assert trace["segments"][0]["correlator"]["sync_cross"][resume - 300:resume + 1].all()

    # the window starts after the first sample of A, so p0 is a negative offset
    result = results[0]
    truth = case["truth"][-1]["timing"]
    assert result["p0"] >= 1024
    assert result["w0"] > truth
    assert result["timing"] == truth
    assert result["w0"] + result["p0"] == truth + 2048
    assert records[0][1] == truth
    assert records[0][4] >> 16 == result["p0"]


@pytest.mark.parametrize("name", sorted(stimulus.OFFSET_TARGETS))
def test_offset_search_edge(name):
    case, records, results, _ = built(name)
    assert stimulus.offset_difference(case) == stimulus.OFFSET_TARGETS[name]

    # the record holds the upper candidate exactly when its magnitude is the larger
    truth, lower = stimulus.offset_edge(case)
    base = 0 if case["restart"] is None else case["restart"]
    record = [record for record, result in zip(records, results) if result["timing"] == truth["timing"] - base]
    assert len(record) == 1
    assert bsd_model.signed(record[0][2] >> 16, 8) == lower + (stimulus.OFFSET_TARGETS[name] > 0)


def test_ramp_phase_decides():
    case, records, results, trace = built("echo_wrap")
    sync = attempts(trace)[-1]["symbols"][0]
    forward_re, forward_im = sync["forward_stages"][-1]
    root = case["registers"][3]
    bits = bsd_model.symbol_bits(case["registers"][4], 0)
    direct = int(np.round(stimulus.RAMP_PHASE_OFFSET))

    # the copy one subcarrier up wins by at least 5%, and the record takes its offset and its delay
    offset, search = bsd_model.offset_search(forward_re, forward_im, root, bits)
    magnitudes = search["acc_mag"]
    assert offset == sync["offset"] == direct + 1
    assert magnitudes[direct + 6] >= 1.05 * max(np.delete(magnitudes, direct + 6))
    assert results[-1]["offset"] == direct + 1
    assert results[-1]["timing"] == case["truth"][-1]["timing"] + stimulus.RAMP_PHASE_DELAY

    # the same ramp from bin f + 5's phase turns every sum alike and gives the direct path by at least 5%
    turned, turned_search = bsd_model.offset_search(forward_re, forward_im, root, bits, ramp_element=754)
    magnitudes = turned_search["acc_mag"]
    assert turned == direct
    assert magnitudes[direct + 5] >= 1.05 * max(np.delete(magnitudes, direct + 5))


def test_equal_paths_within_one_lsb():
    case, _, results, trace = built("equal_paths")
    assert stimulus.peak_differences(case) == stimulus.EQUAL_PATH_TARGETS
    assert len(results) == 4
    assert attempts(trace)[-1]["outcome"] == "stream ended"

    # the core reset keeps ECHO_RATIO 0x10 for the restart case that follows it in the testbench
    x_re, x_im, registers, restarts = bsd_model.load_case("restart", CASE_DIRECTORY)
    registers = list(registers)
    registers[7] = 0x10
    assert bsd_model.run(x_re, x_im, registers, restarts)[0] == built("restart")[1]


# ARITHMETIC

def test_peak_tie_rule():
    mags = np.zeros(2048, dtype=np.int64)
    mags[100:102] = 50
    mags[500] = 80
    mags[900] = 80
    mags[0] = 30
    mags[2047] = 30
    mags[1000:1003] = [20, 20, 10]
    peaks = bsd_model.track_peaks(mags, np.zeros(2048, dtype=np.int64))[1]
    assert peaks == [(500, 80), (900, 80)]
    admitted = (mags > np.roll(mags, 1)) & (mags >= np.roll(mags, -1))
    assert list(np.nonzero(admitted)[0]) == [100, 500, 900, 1000, 2047]
    assert bsd_model.order_peaks([(2000, 9), (152, 8)])[0] == (2000, 9)
    assert bsd_model.order_peaks([(100, 9), (1124, 8)])[0] == (1124, 8)


def test_reuse_needs_same_side():
    sync = bsd_model.choose_main([(242, 11776), (237, 920)], 0x18, None)
    assert sync[0] == 242 and sync[2] == 1
    memory = (sync[1], sync[2], sync[3])
    signaling = bsd_model.choose_main([(1405, 11801), (1410, 895)], 0x18, memory)
    assert signaling[0] == 1405 and not signaling[4]


def test_transforms_against_numpy():
    rng = np.random.default_rng(5)
    x_re = rng.integers(-3000, 3000, 2048)
    x_im = rng.integers(-3000, 3000, 2048)
    re, im, scales = bsd_model.forward_transform(x_re, x_im)
    spectrum = (re + 1j * im)[bsd_model.BITREV11]
    reference = np.fft.fft(x_re + 1j * x_im) / 2 ** sum(scales)
    assert np.sqrt(np.mean(np.abs(spectrum - reference) ** 2)) < 0.005 * np.sqrt(np.mean(np.abs(reference) ** 2))
    back_re, back_im, back_scales = bsd_model.inverse_transform(re, im)
    reference = (x_re + 1j * x_im) * 2048 / 2 ** (sum(scales) + sum(back_scales))
    error = back_re + 1j * back_im - reference
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 0.005 * np.sqrt(np.mean(np.abs(reference) ** 2))


def test_phasor_table():
    angle = 2 * np.pi * np.arange(2048) / 2048
    assert np.array_equal(bsd_model.PHASOR_RE, np.round(32767 * np.cos(angle)).astype(np.int64))
    assert np.array_equal(bsd_model.PHASOR_IM, np.round(32767 * np.sin(angle)).astype(np.int64))


def test_cordic():
    for degrees in range(-179, 180, 7):
        angle = np.radians(degrees)
        theta = bsd_model.cordic(int(1e6 * np.cos(angle)), int(1e6 * np.sin(angle)))
        assert abs(theta - degrees / 360 * 65536) <= 4


def test_pn_register():
    bits = bsd_model.pn_bits(0x1234, 4 * 1499)
    assert bits[:16].tolist() == [(0x1234 >> k) & 1 for k in range(16)]
    assert np.array_equal(bits[16:], bits[:-16] ^ bits[1:-15] ^ bits[14:-2] ^ bits[15:-1])


def test_symbol_pn_layout():
    bits = bsd_model.pn_bits(0x19D, 4 * 749)
    for symbol in range(4):
        scrambling = bsd_model.symbol_bits(0x19D, symbol)
        values = bits[749 * symbol:749 * (symbol + 1)]
        assert np.array_equal(scrambling[:749], values)
        assert np.array_equal(scrambling[750:], values[::-1])

    # the generator's walk: forward to element 749, back from there
    state = 0x19D
    for symbol in range(4):
        walk = []
        for m in range(1499):
            walk.append(state & 1)
            if m < 749:
                state = (state >> 1) | ((state ^ (state >> 1) ^ (state >> 14) ^ (state >> 15)) & 1) << 15
            else:
                if m == 749:
                    base = state
                state = ((state << 1) & 0xFFFF) | (((state >> 15) ^ state ^ (state >> 13) ^ (state >> 14)) & 1)
        walk[749] = 0
        assert walk == bsd_model.symbol_bits(0x19D, symbol).tolist()
        state = base


def test_correlator_speed():
    rng = np.random.default_rng(9)
    x_re = rng.integers(-1500, 1500, 50000)
    x_im = rng.integers(-1500, 1500, 50000)
    start = time.time()
    bsd_model.correlate(x_re, x_im, -512, -512)
    assert time.time() - start < 3.0


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
