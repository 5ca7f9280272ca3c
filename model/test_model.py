import math
from decimal import ROUND_HALF_UP, Decimal
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases
from sfn_echo_model import (BINS, COSINE, CORDIC_ANGLES, PILOTS, SINE, SITES, SUBCARRIERS, SfnEcho, copy_site,
                            correlate, cordic_angle, descramble, extract_site, gold_registers, gold_sequence,
                            reference_type, signed)
from signal_generator import (FREQUENCY_STEP_HZ, Path as ChannelPath, SignalGenerator, Site, reference_times,
                              symbol_tags)

X1_JUMP_1600_MASK = 35263098
X2_JUMP_1600_MASK = 10031374


def parity(value):
    return bin(value).count("1") & 1


def window(register, start):
    return sum(register[start + index] << index for index in range(31))


# SINE TABLE

def nearest_away(value):
    return int(Decimal(value).quantize(Decimal(1), rounding=ROUND_HALF_UP))


def test_sine_table_matches_direct_rounding():
    for phase in range(1024):
        angle = 2 * math.pi * phase / 1024
        assert COSINE[phase] == nearest_away(2048 * math.cos(angle)), phase
        assert SINE[phase] == nearest_away(2048 * math.sin(angle)), phase
    assert COSINE.max() == 2048 and COSINE.min() == -2048


# GOLD SEQUENCE

def test_gold_registers_follow_published_jump_masks():
    # Masks of the 1600-step jump, derived outside this project: x(n + 1600) is the parity of x(n..n+30) & mask.
    x1, x2 = gold_registers(0x2A5F1C3, 2400)
    for start in range(0, 760, 7):
        assert x1[start + 1600] == parity(window(x1, start) & X1_JUMP_1600_MASK), start
        assert x2[start + 1600] == parity(window(x2, start) & X2_JUMP_1600_MASK), start


def jump_matrix(taps, steps):
    rows = [1 << (index + 1) for index in range(30)] + [sum(1 << tap for tap in taps)]
    result = [1 << index for index in range(31)]
    power = rows
    while steps:
        if steps & 1:
            result = [multiply_row(row, power) for row in result]
        power = [multiply_row(row, power) for row in power]
        steps >>= 1
    return result


def multiply_row(row, matrix):
    value = 0
    for index in range(31):
        if (row >> index) & 1:
            value ^= matrix[index]
    return value


def test_gold_jump_of_1960_steps_matches_stepping():
    for initial in (1, 0x7FFFFFFF, 0x12345678 & 0x7FFFFFFF):
        x1, x2 = gold_registers(initial, 2600)
        for register, taps in ((x1, (0, 3)), (x2, (0, 1, 2, 3))):
            matrix = jump_matrix(taps, 1960)
            state = window(register, 0)
            jumped = sum(parity(row & state) << index for index, row in enumerate(matrix))
            assert jumped == window(register, 1960)
        direct = gold_sequence(initial, 960)
        assert all(direct[index] == x1[1600 + index] ^ x2[1600 + index] for index in range(960))


# CORRELATION

def single_path_profile(delay, gain, slot, symbol, seed=0x1234567):
    sites = {0: Site(seed, [ChannelPath(delay, gain)])}
    generator = SignalGenerator(sites, n_id=5, noise=0, data_level=3000, rng=np.random.default_rng(1))
    time = 12 * 10 * 3 + 12 * (slot // 2) + 6 * (slot % 2) + symbol
    words = generator.words(time)
    stored_i, stored_q = descramble(words, slot, symbol, 5)
    seeds = [seed] + [0] * (SITES - 1)
    return correlate(stored_i, stored_q, reference_type(slot, symbol), seeds)


def test_single_path_peaks_in_its_bin_with_expected_power():
    gain = 1000 * np.exp(0.7j)
    for delay in (0, 17, 64, 127):
        for slot, symbol in ((8, 2), (9, 0), (9, 4)):
            sum_i, sum_q = single_path_profile(delay, gain, slot, symbol)
            power = sum_i[0].astype(float) ** 2 + sum_q[0].astype(float) ** 2
            expected = (PILOTS * abs(gain)) ** 2
            assert int(np.argmax(power)) == delay, (delay, slot, symbol)
            assert abs(power[delay] / expected - 1) < 0.01, (delay, power[delay], expected)
            angle = math.atan2(sum_q[0][delay], sum_i[0][delay])
            assert abs(angle - 0.7) < 0.01


# EXTRACTION

def test_argmax_takes_lowest_bin_on_tie_and_subtraction_saturates():
    residual_i = np.zeros(BINS, dtype=np.int64)
    residual_q = np.zeros(BINS, dtype=np.int64)
    residual_i[[40, 20]] = [-30000, 30000]
    residual_q[[40, 20]] = [10000, -10000]
    residual_i[41] = -20000
    psf = [0] * 17
    psf[8] = 32767
    psf[9] = (-16384) & 0xFFFF
    echoes = extract_site(residual_i, residual_q, threshold=1, iterations=2, psf=psf)
    assert [echo[0] for echo in echoes] == [20, 40]
    assert residual_i[20] == 1 and residual_i[40] == -1
    assert residual_i[21] == 15000 and residual_i[41] == -32768


def test_copy_pass_rounds_and_saturates():
    values = np.array([3, -3, 5, -5, 2 ** 31 - 1, -2 ** 31], dtype=np.int64)
    rounded_i, _ = copy_site(values, values, 1)
    assert list(rounded_i) == [2, -1, 3, -2, 32767, -32768]
    plain_i, _ = copy_site(values, values, 0)
    assert list(plain_i) == [3, -3, 5, -5, 32767, -32768]
    shifted_i, _ = copy_site(np.array([2 ** 31 - 1, -2 ** 31]), np.zeros(2, dtype=np.int64), 15)
    assert list(shifted_i) == [32767, -32768]


# CORDIC

def test_cordic_close_to_atan2():
    # Rounding of the angle table adds up to sum |T[i] - exact| (2.68 units) and 14 steps leave up to
    # atan(2^-13) (1.27 units). Half a unit more covers the truncated shifts above half scale.
    exact = [65536 * math.atan(2.0 ** -index) / (2 * math.pi) for index in range(14)]
    bound = sum(abs(table - value) for table, value in zip(CORDIC_ANGLES, exact)) + exact[13] + 0.5
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(20000):
        radius = rng.uniform(16384, 32767)
        angle = rng.uniform(-math.pi, math.pi)
        in_phase = int(round(radius * math.cos(angle)))
        quadrature = int(round(radius * math.sin(angle)))
        ideal = math.atan2(quadrature, in_phase) * 65536 / (2 * math.pi)
        error = (cordic_angle(in_phase, quadrature) - ideal + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    print(f"    cordic worst error {worst:.2f} units, bound {bound:.2f}")
    assert worst <= bound


# INTEGRATION RULES

def run_symbols(block, times):
    zeros = np.zeros(SUBCARRIERS, dtype=np.int64)
    for time in times:
        frame, slot, symbol = symbol_tags(time)
        block.symbol(frame, slot, symbol, zeros)
    return [summary["symbols"] for summary in block.history]


def test_integrations_close_at_limit_last_position_and_outsider():
    block = SfnEcho()
    block.write(0x050, 0x3FFFFFFF)
    block.write(0x054, 0x3FF)
    block.write(0x048, 2 | 5 << 8)
    block.write(0x040, 1)
    times = (reference_times(7, 0) + reference_times(7, 1) + reference_times(7, 2) + reference_times(7, 5)[:2]
             + reference_times(7, 8)[:1])
    counts = run_symbols(block, times)
    assert counts == [5, 4, 2], counts
    assert block.integration is not None and block.integration.symbols == 1


def test_stream_errors_and_long_symbols():
    block = SfnEcho()
    block.write(0x050, 0x3FFFFFFF)
    block.write(0x054, 0x3FF)
    block.write(0x040, 1)
    zeros = np.zeros(SUBCARRIERS, dtype=np.int64)
    even, odd, last = [symbol_tags(time) for time in reference_times(3, 0)]
    assert block.symbol(*even, None, count=450) is False
    assert block.symbol(*odd, None, count=599) is False
    assert block.symbol(*last, zeros, count=1000) is True
    assert block.symbol(*even, zeros, count=599) is True
    assert block.stream_errors == 2 and block.status & 2


# CASES

def case_block(name, **options):
    case = next(case for case in generate_cases.all_cases() if case.name == name)
    block, _ = generate_cases.run_model(case, SfnEcho(fifo_words=case.fifo_words, **options))
    return block


def test_full_scale_accumulator_does_not_wrap():
    block = case_block("full_scale")
    expected = 120 * PILOTS * 16383
    assert block.profile_i[0][0] == expected and block.profile_q[0][0] == expected
    assert expected < 2 ** 31
    assert int(np.abs(block.profile_i).max()) == expected


def test_doppler_frames_keep_peak_power():
    ideal = (12 * PILOTS * 1500 / 2 ** 8) ** 2
    powers = {}
    for label, options in (("frames", {}), ("without frames", {"frame_time": False})):
        echoes = case_block("doppler_frames", **options).history[-1]["sites"][3]["echoes"]
        powers[label] = echoes[0][1] if echoes and echoes[0][0] == 37 else 0
    print(f"    doppler_frames peak power {powers['frames']:.4g} with frame numbers, "
          f"{powers['without frames']:.4g} without, ideal {ideal:.4g}")
    assert powers["frames"] > 0.95 * ideal
    assert powers["without frames"] < 0.5 * ideal


def test_doppler_loop_converges():
    block = case_block("doppler_loop")
    target = generate_cases.DOPPLER_LOOP_HZ / FREQUENCY_STEP_HZ
    start = generate_cases.DOPPLER_LOOP_START_HZ / FREQUENCY_STEP_HZ
    estimates = [signed(entry["record"][5] >> 16, 16) for summary in block.history
                 for entry in summary["sites"].values()]
    print(f"    doppler_loop estimates {estimates}, target {target:.1f}")
    assert abs(start - target) > 200
    assert abs(estimates[-1] - target) < 5


def test_fifo_full_keeps_first_whole_records():
    block = case_block("fifo_full")
    assert len(block.reports) == 30 and block.status & 1
    assert [word & 0xF for word in block.reports[0::6]] == [0, 1, 2, 3, 4]


def test_cases_regenerate_byte_for_byte():
    script = Path(__file__).resolve().parent / "generate_cases.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    print("    " + result.stdout.strip().splitlines()[-1])
    assert result.returncode == 0, result.stdout + result.stderr


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
