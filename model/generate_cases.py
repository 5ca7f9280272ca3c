import argparse
import shutil
import sys
import tempfile
from pathlib import Path

import numpy as np

from sfn_echo_model import (CONFIG_END, CTRL, INT_CONFIG, LOOP_CONFIG, MBSFN_ID, MBSFN_MAP0, MBSFN_MAP1, PSF,
                            REPORT_FIFO_WORDS, SITE_ENABLE, SITE_SEED, SITE_SHIFT0, SITE_SHIFT1, SITE_TRACK,
                            SITES, SUBCARRIERS, SYMBOLS_END, THRESHOLD, SfnEcho, compare_case, symbol_entry,
                            write_hex)
from signal_generator import (FREQUENCY_STEP_HZ, SYMBOLS_PER_FRAME, SYMBOLS_PER_SUBFRAME, Path as ChannelPath,
                              SignalGenerator, Site, frequency_word, is_reference_position, matched_full_scale_words,
                              point_spread_taps, reference_times, symbol_tags)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FILLERS = 4


class Case:
    def __init__(self, name, seed, fifo_words=None):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.fifo_words = fifo_words
        self.config = []
        self.entries = []
        self.last_time = None

    def write(self, address, data):
        self.config.append((address, data & 0xFFFFFFFF))

    def reference(self, time, words, count=SUBCARRIERS):
        self.entries.append((time, words, count))
        self.last_time = time

    def bench_data(self, time, count=SUBCARRIERS):
        self.entries.append((time, None, count))
        self.last_time = time

    def fillers(self, next_time):
        """Non-reference symbols after the last one sent, so that extraction and tracking end before next_time."""
        times = [time for time in range(self.last_time + 1, next_time) if not is_reference_position(time)]
        if len(times) < FILLERS:
            raise ValueError(f"{self.name}: only {len(times)} filler symbols fit before time {next_time}")
        for time in times[:FILLERS]:
            self.bench_data(time)


# CONFIGURATION

def map_words(subframes_by_group):
    fields = [sum(1 << subframe for subframe in group) for group in subframes_by_group]
    return fields[0] | fields[1] << 10 | fields[2] << 20, fields[3]


def shift_words(shifts):
    low = sum(shift << (4 * index) for index, shift in enumerate(shifts[:8]))
    high = sum(shift << (4 * index) for index, shift in enumerate(shifts[8:]))
    return low, high


def configure(case, sites, n_id, subframes, length, limit, threshold, shifts, site_enable=0xFFFF,
              delay_shift=2, doppler_shift=11, iterations=4, estimates=None):
    map_low, map_high = map_words([subframes] * 4)
    shift_low, shift_high = shift_words(shifts)
    case.write(MBSFN_ID, n_id)
    case.write(MBSFN_MAP0, map_low)
    case.write(MBSFN_MAP1, map_high)
    case.write(INT_CONFIG, length | limit << 8)
    case.write(THRESHOLD, threshold)
    case.write(LOOP_CONFIG, delay_shift | doppler_shift << 8 | iterations << 16)
    case.write(SITE_ENABLE, site_enable)
    case.write(SITE_SHIFT0, shift_low)
    case.write(SITE_SHIFT1, shift_high)
    for site in range(SITES):
        seed = sites[site].seed if site in sites else 0
        case.write(SITE_SEED + 4 * site, seed)
    for index, tap in enumerate(point_spread_taps()):
        case.write(PSF + 4 * index, tap)
    for site, estimate in (estimates or {}).items():
        case.write(SITE_TRACK + 4 * site, (estimate & 0xFFFF) << 16)
    case.write(CTRL, 1)


def random_seeds(rng, count):
    return [int(seed) for seed in rng.integers(1, 1 << 31, size=count)]


def random_gain(rng, magnitude):
    return magnitude * np.exp(2j * np.pi * rng.random())


# CASES

def workload():
    case = Case("workload", seed=101)
    rng = case.rng
    seeds = random_seeds(rng, SITES)
    sites = {}
    for site in range(SITES):
        main = float(rng.integers(4, 100))
        strength = float(rng.uniform(300, 550))
        doppler = float(rng.choice([-1, 1]) * rng.uniform(3, 60))
        paths = [ChannelPath(main, random_gain(rng, strength), doppler)]
        for _ in range(int(rng.integers(0, 3))):
            delay = main + float(rng.integers(3, 25)) + float(rng.choice([0.0, 0.5]))
            paths.append(ChannelPath(delay, random_gain(rng, strength * rng.uniform(0.3, 0.6)), doppler))
        sites[site] = Site(seeds[site], paths)
    generator = SignalGenerator(sites, n_id=77, noise=300, data_level=3000, rng=rng)
    mapped = [1, 2, 3, 6, 7, 8]
    configure(case, sites, n_id=77, subframes=mapped, length=2, limit=0, threshold=60_000_000,
              shifts=[5] * SITES, doppler_shift=7)

    first = 1023 * SYMBOLS_PER_FRAME + 6 * SYMBOLS_PER_SUBFRAME
    last = 1024 * SYMBOLS_PER_FRAME + 3 * SYMBOLS_PER_SUBFRAME
    for time in range(first, last):
        _, slot, _ = symbol_tags(time)
        if is_reference_position(time) and slot // 2 in mapped:
            case.reference(time, generator.words(time))
        else:
            case.bench_data(time)
    return case


def edge_sites(rng):
    seeds = random_seeds(rng, 6)
    layouts = [[(0.0, 1200)], [(127.0, 1200)], [(1.5, 1100)], [(126.0, 1000)], [(0.0, 900), (3.0, 500)],
               [(125.5, 900), (127.0, 600)]]
    sites = {site: Site(seeds[site], [ChannelPath(delay, random_gain(rng, gain)) for delay, gain in layout])
             for site, layout in enumerate(layouts)}
    # Bins 1 and 2 of this path get equal values at 45 degrees, so that with a shift of 1 both saturate and tie.
    sites[2].paths[0].gain = 1100 * np.exp(0.25j * np.pi)
    return sites


def short_integrations():
    case = Case("short_integrations", seed=102)
    sites = edge_sites(case.rng)
    generator = SignalGenerator(sites, n_id=12, noise=200, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=12, subframes=list(range(10)), length=40, limit=1, threshold=4_000_000,
              shifts=[4, 4, 1, 5, 4, 3] + [4] * 9 + [7], site_enable=0x803F)
    order = [0, 2, 1, 0, 2, 1]
    times = [reference_times(512 + 3 * index // 10, 3 * index % 10)[kind] for index, kind in enumerate(order)]
    for index, time in enumerate(times):
        if index:
            case.fillers(time)
        case.reference(time, generator.words(time))
    return case


def short_integrations_several():
    case = Case("short_integrations_several", seed=103)
    sites = edge_sites(case.rng)
    generator = SignalGenerator(sites, n_id=200, noise=200, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=200, subframes=list(range(10)), length=2, limit=5, threshold=4_000_000,
              shifts=[6] * SITES, site_enable=0x803F, delay_shift=1, iterations=3)
    frame = 300
    groups = [
        reference_times(frame, 0) + reference_times(frame, 1)[:2],
        reference_times(frame, 3)[2:] + reference_times(frame, 4),
        reference_times(frame, 7),
        reference_times(frame, 9) + reference_times(frame + 1, 0)[:2],
    ]
    for index, group in enumerate(groups):
        if index in (1, 2):
            case.fillers(group[0])
        for time in group:
            case.reference(time, generator.words(time))
    return case


def full_scale(name, subframes, shift):
    case = Case(name, seed=104)
    seed = random_seeds(case.rng, 1)[0]
    sites = {0: Site(seed)}
    configure(case, sites, n_id=3, subframes=list(range(10)), length=subframes, limit=0,
              threshold=1 << 20, shifts=[shift] * SITES, site_enable=0x0001)
    for index in range(subframes):
        for time in reference_times(200 + index // 10, index % 10):
            case.reference(time, matched_full_scale_words(seed, time, 3, case.rng))
    return case


def doppler_site(rng, frequency):
    seed = random_seeds(rng, 1)[0]
    return Site(seed, [ChannelPath(37.0, random_gain(rng, 1500), frequency),
                       ChannelPath(52.5, random_gain(rng, 400), frequency)])


DOPPLER_FRAMES_WORD = 2185


def doppler_frames():
    case = Case("doppler_frames", seed=105)
    frequency = DOPPLER_FRAMES_WORD * FREQUENCY_STEP_HZ
    sites = {3: doppler_site(case.rng, frequency)}
    generator = SignalGenerator(sites, n_id=150, noise=150, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=150, subframes=[1], length=40, limit=12, threshold=2_000_000,
              shifts=[8] * SITES, site_enable=0x0008, estimates={3: DOPPLER_FRAMES_WORD})
    for frame in range(1022, 1026):
        for time in reference_times(frame, 1):
            case.reference(time, generator.words(time))
    return case


DOPPLER_LOOP_HZ = 20.0
DOPPLER_LOOP_START_HZ = 17.0


def doppler_loop():
    case = Case("doppler_loop", seed=106)
    sites = {5: doppler_site(case.rng, DOPPLER_LOOP_HZ)}
    generator = SignalGenerator(sites, n_id=9, noise=150, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=9, subframes=[1], length=1, limit=0, threshold=2_000_000,
              shifts=[7] * SITES, site_enable=0x0020, doppler_shift=8, iterations=2,
              estimates={5: frequency_word(DOPPLER_LOOP_START_HZ)})
    for frame in range(100, 108):
        times = reference_times(frame, 1)
        if frame > 100:
            case.fillers(times[0])
        for time in times:
            case.reference(time, generator.words(time))
    return case


def stream_errors():
    case = Case("stream_errors", seed=107)
    seeds = random_seeds(case.rng, 4)
    sites = {site: Site(seeds[site], [ChannelPath(float(10 + 30 * site), random_gain(case.rng, 1000))])
             for site in range(4)}
    generator = SignalGenerator(sites, n_id=64, noise=200, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=64, subframes=list(range(10)), length=7, limit=0, threshold=4_000_000,
              shifts=[5] * SITES, site_enable=0x000F)
    frame = 40
    first, second, third = reference_times(frame, 0)
    case.reference(first, generator.words(first))
    case.bench_data(second, count=450)
    case.reference(third, generator.words(third), count=700)

    first, second, third = reference_times(frame, 3)
    case.fillers(first)
    case.bench_data(first, count=1)
    case.bench_data(second, count=599)
    case.reference(third, generator.words(third), count=1000)

    first, second, third = reference_times(frame, 6)
    case.fillers(first)
    case.reference(first, generator.words(first))
    case.reference(second, generator.words(second), count=601)
    case.reference(third, generator.words(third))
    return case


def fifo_full():
    case = Case("fifo_full", seed=108, fifo_words=REPORT_FIFO_WORDS)
    rng = case.rng
    seeds = random_seeds(rng, SITES)
    sites = {site: Site(seeds[site], [ChannelPath(float(rng.integers(0, 128)), random_gain(rng, 450))])
             for site in range(SITES)}
    generator = SignalGenerator(sites, n_id=31, noise=200, data_level=3000, rng=rng)
    configure(case, sites, n_id=31, subframes=[3], length=1, limit=0, threshold=1_000_000,
              shifts=[5] * SITES, iterations=7)
    for frame in (60, 61):
        times = reference_times(frame, 3)
        if frame == 61:
            case.fillers(times[0])
        for time in times:
            case.reference(time, generator.words(time))
    return case


# QUICK CASES FOR THE BENCH

def workload_quick():
    """The workload's three integrations at real spacing in 70 symbols instead of 84."""
    case = Case("workload_quick", seed=109)
    rng = case.rng
    seeds = random_seeds(rng, SITES)
    sites = {}
    for site in range(SITES):
        main = float(rng.integers(4, 100))
        strength = float(rng.uniform(300, 550))
        doppler = float(rng.choice([-1, 1]) * rng.uniform(3, 60))
        paths = [ChannelPath(main, random_gain(rng, strength), doppler)]
        for _ in range(int(rng.integers(0, 3))):
            delay = main + float(rng.integers(3, 25)) + float(rng.choice([0.0, 0.5]))
            paths.append(ChannelPath(delay, random_gain(rng, strength * rng.uniform(0.3, 0.6)), doppler))
        sites[site] = Site(seeds[site], paths)
    generator = SignalGenerator(sites, n_id=77, noise=300, data_level=3000, rng=rng)
    mapped = [1, 2, 7, 8, 9]
    configure(case, sites, n_id=77, subframes=mapped, length=2, limit=0, threshold=60_000_000,
              shifts=[5] * SITES, doppler_shift=7)

    first = 1023 * SYMBOLS_PER_FRAME + 7 * SYMBOLS_PER_SUBFRAME + 1
    last = 1024 * SYMBOLS_PER_FRAME + 2 * SYMBOLS_PER_SUBFRAME + 11
    for time in range(first, last):
        _, slot, _ = symbol_tags(time)
        if is_reference_position(time) and slot // 2 in mapped:
            case.reference(time, generator.words(time))
        else:
            case.bench_data(time)
    return case


def short_integrations_several_quick():
    """The closing rules of short_integrations_several with N = 3, in 9 symbols instead of 17."""
    case = Case("short_integrations_several_quick", seed=114)
    sites = edge_sites(case.rng)
    generator = SignalGenerator(sites, n_id=200, noise=200, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=200, subframes=list(range(10)), length=2, limit=3, threshold=4_000_000,
              shifts=[6] * SITES, site_enable=0x803F, delay_shift=1, iterations=3)
    frame = 300
    groups = [
        reference_times(frame, 0),
        reference_times(frame, 3)[2:] + reference_times(frame, 4)[2:],
        reference_times(frame, 7)[:1],
        reference_times(frame, 9)[2:] + reference_times(frame + 1, 0)[:2],
    ]
    for index, group in enumerate(groups):
        if index in (1, 2):
            case.fillers(group[0])
        for time in group:
            case.reference(time, generator.words(time))
    return case


def doppler_wrap():
    """doppler_frames over two frames, 1023 and 0."""
    case = Case("doppler_wrap", seed=111)
    frequency = DOPPLER_FRAMES_WORD * FREQUENCY_STEP_HZ
    sites = {3: doppler_site(case.rng, frequency)}
    generator = SignalGenerator(sites, n_id=150, noise=150, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=150, subframes=[1], length=40, limit=6, threshold=2_000_000,
              shifts=[8] * SITES, site_enable=0x0008, estimates={3: DOPPLER_FRAMES_WORD})
    for frame in (1023, 1024):
        for time in reference_times(frame, 1):
            case.reference(time, generator.words(time))
    return case


def doppler_loop_quick():
    """doppler_loop with three integrations."""
    case = Case("doppler_loop_quick", seed=112)
    sites = {5: doppler_site(case.rng, DOPPLER_LOOP_HZ)}
    generator = SignalGenerator(sites, n_id=9, noise=150, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=9, subframes=[1], length=1, limit=0, threshold=2_000_000,
              shifts=[7] * SITES, site_enable=0x0020, doppler_shift=8, iterations=2,
              estimates={5: frequency_word(DOPPLER_LOOP_START_HZ)})
    for frame in range(100, 103):
        times = reference_times(frame, 1)
        if frame > 100:
            case.fillers(times[0])
        for time in times:
            case.reference(time, generator.words(time))
    return case


DOPPLER_SATURATION_WORD = 30000


def doppler_saturation():
    """Presets near both ends of the estimate range with DOPPLER_SHIFT 0, so the second update saturates."""
    case = Case("doppler_saturation", seed=113)
    seeds = random_seeds(case.rng, 2)
    sites = {site: Site(seeds[site], [ChannelPath(float(30 + 40 * site), random_gain(case.rng, 1500))])
             for site in range(2)}
    generator = SignalGenerator(sites, n_id=23, noise=150, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=23, subframes=[4, 5], length=1, limit=1, threshold=2_000_000,
              shifts=[7] * SITES, site_enable=0x0003, doppler_shift=0, iterations=1,
              estimates={0: DOPPLER_SATURATION_WORD, 1: -DOPPLER_SATURATION_WORD})
    first = reference_times(400, 4)[0]
    second = reference_times(400, 5)[0]
    case.reference(first, generator.words(first))
    case.fillers(second)
    case.reference(second, generator.words(second))
    return case


def extreme_words():
    """One symbol whose word halves are all -32768 or 32767, so the descrambling and the twiddle product clip."""
    case = Case("extreme_words", seed=110)
    seeds = random_seeds(case.rng, 4)
    sites = {site: Site(seeds[site]) for site in range(4)}
    configure(case, sites, n_id=41, subframes=[8], length=1, limit=1, threshold=1 << 20,
              shifts=[6] * SITES, site_enable=0x000F)
    time = reference_times(77, 8)[1]
    halves = case.rng.choice([-32768, -32768, 32767], size=(2, SUBCARRIERS))
    case.reference(time, (halves[0] & 0xFFFF) | (halves[1] & 0xFFFF) << 16)
    return case


def meets():
    """Sixteen sites with one on-grid path each and ITER_MAX 1, so that every site takes the same extraction time."""
    case = Case("meets", seed=115)
    seeds = random_seeds(case.rng, SITES)
    sites = {site: Site(seeds[site], [ChannelPath(float(12 + 7 * site), random_gain(case.rng, 900))])
             for site in range(SITES)}
    generator = SignalGenerator(sites, n_id=5, noise=150, data_level=3000, rng=case.rng)
    configure(case, sites, n_id=5, subframes=[2], length=1, limit=1, threshold=2_000_000,
              shifts=[6] * SITES, iterations=1)
    time = reference_times(600, 2)[0]
    case.reference(time, generator.words(time))
    return case


def all_cases():
    return [workload(), short_integrations(), short_integrations_several(),
            full_scale("full_scale", subframes=40, shift=15), full_scale("full_scale_short", subframes=8, shift=13),
            doppler_frames(), doppler_loop(), stream_errors(), fifo_full(), workload_quick(), short_integrations_several_quick(), doppler_wrap(),
            doppler_loop_quick(), doppler_saturation(), extreme_words(),
            full_scale("full_scale_quick", subframes=3, shift=12), meets()]


# MODEL RUN AND FILES

def run_model(case, block=None):
    block = block or SfnEcho(fifo_words=case.fifo_words)
    for address, data in case.config:
        block.write(address, data)
    accepted = []
    for time, words, count in case.entries:
        frame, slot, symbol = symbol_tags(time)
        accepted.append(block.symbol(frame, slot, symbol, words, count))
    if block.integration is not None:
        raise ValueError(f"{case.name}: an integration is still open at the end")
    return block, accepted


def write_case(case, folder):
    block, accepted = run_model(case)
    folder.mkdir(parents=True, exist_ok=True)
    config = [address << 32 | data for address, data in case.config] + [CONFIG_END << 32]
    write_hex(folder / "config.hex", config, 11)

    entries = []
    subcarriers = []
    for (time, words, count), taken in zip(case.entries, accepted):
        frame, slot, symbol = symbol_tags(time)
        entries.append(symbol_entry(frame, slot, symbol, count, from_file=words is not None, accepted=taken))
        if words is not None:
            subcarriers.extend(int(word) for word in words)
    write_hex(folder / "symbols.hex", entries + [SYMBOLS_END], 16)
    write_hex(folder / "subcarriers.hex", subcarriers, 8)
    write_hex(folder / "reports.hex", block.reports, 8)
    write_hex(folder / "profile.hex", block.profile_words(), 16)
    write_hex(folder / "residual.hex", block.residual_words(), 8)
    write_hex(folder / "expect.hex", block.expectations(), 8)

    _, problems = compare_case(folder, fifo_words=case.fifo_words)
    if problems:
        raise ValueError(f"{case.name}: files do not reproduce: {problems}")
    return block


def summary_line(case, block):
    values = block.expectations()
    sent = len(case.entries)
    from_file = sum(1 for entry in case.entries if entry[1] is not None)
    return (f"{case.name}: {sent} symbols sent, {from_file} from file, {values[1]} integrations, "
            f"{values[0]} report words, last integration {values[2]} symbols, stream errors {values[4]}, "
            f"status 0x{values[21]:02x}")


def main():
    parser = argparse.ArgumentParser(description="Write the sfn_echo test cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare byte for byte with tests/cases")
    arguments = parser.parse_args()

    if arguments.check:
        scratch = Path(tempfile.mkdtemp(prefix="sfn_echo_cases_"))
        try:
            differences = 0
            for case in all_cases():
                write_case(case, scratch / case.name)
                for path in sorted((scratch / case.name).iterdir()):
                    stored = CASES / case.name / path.name
                    if not stored.exists() or stored.read_bytes() != path.read_bytes():
                        print(f"DIFFERS {case.name}/{path.name}")
                        differences += 1
            print(f"{differences} files differ")
            return 1 if differences else 0
        finally:
            shutil.rmtree(scratch)

    for case in all_cases():
        block = write_case(case, CASES / case.name)
        print(summary_line(case, block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
