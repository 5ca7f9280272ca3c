import argparse
import functools
import math
import sys
from pathlib import Path

import numpy as np

SITES = 16
BINS = 128
PILOTS = 300
SUBCARRIERS = 600
SUBFRAMES = 10240
SYMBOL_TIMES = 122880
PHASE_BITS = 20
REPORT_FIFO_WORDS = 32
RECORD_WORDS = 6
GOLD_OFFSET = 1600
PILOT_OFFSET = 360
PSF_TAPS = 17

# REGISTER ADDRESSES
CTRL = 0x040
STATUS = 0x044
INT_CONFIG = 0x048
MBSFN_ID = 0x04C
MBSFN_MAP0 = 0x050
MBSFN_MAP1 = 0x054
THRESHOLD = 0x058
LOOP_CONFIG = 0x05C
SITE_ENABLE = 0x060
INTEGRATIONS = 0x064
ERRORS = 0x068
SITE_SHIFT0 = 0x070
SITE_SHIFT1 = 0x074
PERF_SYMBOL = 0x078
PERF_LATENCY = 0x07C
SITE_SEED = 0x080
SITE_TRACK = 0x0C0
PSF = 0x100

STATUS_REPORT_OVERFLOW = 1 << 0
STATUS_STREAM_ERROR = 1 << 1
STATUS_SYMBOL_DROPPED = 1 << 2
STATUS_BUSY = 1 << 3
STATUS_BIST = 1 << 4


# INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


def sat16(values):
    return np.clip(values, -32768, 32767)


def sat16_scalar(value):
    return max(-32768, min(32767, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# SINE TABLE

QUARTER_WAVE = [round_half_away(2048 * math.sin(2 * math.pi * index / 1024)) for index in range(257)]


def table_sine(phase):
    phase %= 1024
    if phase <= 256:
        return QUARTER_WAVE[phase]
    if phase <= 512:
        return QUARTER_WAVE[512 - phase]
    if phase <= 768:
        return -QUARTER_WAVE[phase - 512]
    return -QUARTER_WAVE[1024 - phase]


SINE = np.array([table_sine(phase) for phase in range(1024)], dtype=np.int64)
COSINE = np.array([table_sine(phase + 256) for phase in range(1024)], dtype=np.int64)


# SUBCARRIERS AND REFERENCE POSITIONS

def reference_type(slot, symbol):
    """Return 0 for the even type, 1 for the odd type, None for no reference position."""
    if slot % 2 == 0 and symbol == 2:
        return 0
    if slot % 2 == 1 and symbol == 0:
        return 1
    if slot % 2 == 1 and symbol == 4:
        return 0
    return None


def pilot_positions(odd):
    return 2 * np.arange(PILOTS, dtype=np.int64) + odd


def true_index(positions):
    return np.where(positions < 300, positions - 300, positions - 299)


def pilot_count(odd, words):
    if odd:
        return min(PILOTS, words // 2)
    return min(PILOTS, (words + 1) // 2)


# GOLD SEQUENCE

def c_init(slot, symbol, n_id):
    return (1 << 9) * (7 * (slot + 1) + symbol + 1) * (2 * n_id + 1) + n_id


def gold_registers(initial, total):
    x1 = bytearray(total + 31)
    x2 = bytearray(total + 31)
    x1[0] = 1
    for index in range(31):
        x2[index] = (initial >> index) & 1
    for index in range(total):
        x1[index + 31] = x1[index + 3] ^ x1[index]
        x2[index + 31] = x2[index + 3] ^ x2[index + 2] ^ x2[index + 1] ^ x2[index]
    return x1, x2


@functools.lru_cache(maxsize=None)
def gold_sequence(initial, length):
    x1, x2 = gold_registers(initial, GOLD_OFFSET + length)
    bits = [x1[index + GOLD_OFFSET] ^ x2[index + GOLD_OFFSET] for index in range(length)]
    return np.array(bits, dtype=np.int64)


def pilot_gold(slot, symbol, n_id):
    sequence = gold_sequence(c_init(slot, symbol, n_id), PILOT_OFFSET + 2 * PILOTS)
    c0 = 1 - 2 * sequence[PILOT_OFFSET::2]
    c1 = 1 - 2 * sequence[PILOT_OFFSET + 1::2]
    return c0, c1


def split_words(words):
    words = np.asarray(words, dtype=np.int64)
    in_phase = wrap(words & 0xFFFF, 16)
    quadrature = wrap((words >> 16) & 0xFFFF, 16)
    return in_phase, quadrature


def descramble(words, slot, symbol, n_id):
    """Stored pilots (y_I, y_Q) of one reference symbol from its 600 subcarrier words."""
    odd = reference_type(slot, symbol)
    in_phase, quadrature = split_words(np.asarray(words)[pilot_positions(odd)])
    c0, c1 = pilot_gold(slot, symbol, n_id)
    # Only (-32768, -32768) can reach +32768 here; the specification says the result always fits, so
    # the model saturates and the generator never produces that input.
    stored_i = sat16((in_phase * c0 + quadrature * c1) >> 1)
    stored_q = sat16((quadrature * c0 - in_phase * c1) >> 1)
    return stored_i, stored_q


# CORRELATION

@functools.lru_cache(maxsize=None)
def twiddle_phases(odd):
    indices = true_index(pilot_positions(odd))
    bins = np.arange(BINS, dtype=np.int64)
    return (2 * bins[:, None] * indices[None, :]) % 1024


@functools.lru_cache(maxsize=None)
def signature_bits(seed):
    g = bytearray(2 * PILOTS + 31)
    for index in range(31):
        g[index] = (seed >> index) & 1
    for index in range(2 * PILOTS):
        g[index + 31] = g[index + 3] ^ g[index]
    return np.array(g[:2 * PILOTS], dtype=np.int64)


def correlate(stored_i, stored_q, odd, seeds):
    """25-bit lane sums (I, Q) of every site and bin, shape (SITES, BINS)."""
    phases = twiddle_phases(odd)
    cosine = COSINE[phases]
    sine = SINE[phases]
    a = stored_i[None, :]
    b = stored_q[None, :]
    product_i = sat16((a * cosine - b * sine + 1024) >> 11)
    product_q = sat16((a * sine + b * cosine + 1024) >> 11)
    total = (product_i + product_q) >> 1
    difference = (product_i - product_q) >> 1

    bits = np.array([signature_bits(seed) for seed in seeds])
    first = bits[:, 0::2]
    second = bits[:, 1::2]
    sign = 1 - 2 * first
    same = (first == second).astype(np.int64)
    take_total = sign * same
    take_difference = sign * (1 - same)
    sum_i = take_total @ total.T + take_difference @ difference.T
    sum_q = take_difference @ total.T - take_total @ difference.T
    return wrap(sum_i, 25), wrap(sum_q, 25)


def derotate(sum_i, sum_q, phases):
    index = (np.asarray(phases, dtype=np.int64) >> 10) & 1023
    cosine = COSINE[index][:, None]
    sine = SINE[index][:, None]
    rotated_i = (sum_i * cosine + sum_q * sine + 1024) >> 11
    rotated_q = (sum_q * cosine - sum_i * sine + 1024) >> 11
    return wrap(rotated_i, 32), wrap(rotated_q, 32)


# COPY PASS AND EXTRACTION

def copy_site(profile_i, profile_q, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return sat16((profile_i + rounding) >> shift), sat16((profile_q + rounding) >> shift)


def extract_site(residual_i, residual_q, threshold, iterations, psf):
    """Echoes [(bin, power, peak_i, peak_q)] of one site; the residual arrays are updated in place."""
    echoes = []
    for _ in range(iterations):
        power = residual_i * residual_i + residual_q * residual_q
        peak = int(np.argmax(power))
        peak_power = int(power[peak])
        if peak_power < threshold:
            break
        peak_i = int(residual_i[peak])
        peak_q = int(residual_q[peak])
        echoes.append((peak, peak_power, peak_i, peak_q))
        for offset in range(-8, 9):
            position = peak + offset
            if position < 0 or position >= BINS:
                continue
            tap = signed(psf[offset + 8], 16)
            residual_i[position] = sat16_scalar(int(residual_i[position]) - ((peak_i * tap + 16384) >> 15))
            residual_q[position] = sat16_scalar(int(residual_q[position]) - ((peak_q * tap + 16384) >> 15))
    return echoes


# CORDIC

CORDIC_ANGLES = [round_half_away(65536 * math.atan(2.0 ** -index) / (2 * math.pi)) for index in range(14)]


def cordic_angle(in_phase, quadrature):
    """Angle of (I, Q), a turn is 2^16."""
    if in_phase < 0:
        x, y, theta = -in_phase, -quadrature, 32768
    else:
        x, y, theta = in_phase, quadrature, 0
    for index in range(14):
        if y >= 0:
            x, y, theta = x + (y >> index), y - (x >> index), theta + CORDIC_ANGLES[index]
        else:
            x, y, theta = x - (y >> index), y + (x >> index), theta - CORDIC_ANGLES[index]
        x = signed(x, 19)
        y = signed(y, 19)
    return theta % 65536


# BLOCK

class Integration:
    def __init__(self, subframe, length, limit):
        self.subframe = subframe
        self.length = length
        self.limit = limit
        self.symbols = 0


class SfnEcho:
    """Function of the block at its ports and registers, without timing.

    fifo_words is None when software keeps the report FIFO drained, or the room software leaves when it
    reads nothing until the end of a case. frame_time False drops the frame number from the symbol time
    (a diagnostic switch for the Doppler comparison, not the block's behaviour).
    """

    def __init__(self, fifo_words=None, frame_time=True):
        self.fifo_words = fifo_words
        self.frame_time = frame_time

        # REGISTERS
        self.enable = False
        self.integration_length = 40
        self.symbol_limit = 0
        self.n_id = 0
        self.mbsfn_map = [0, 0, 0, 0]
        self.threshold = 0
        self.delay_shift = 2
        self.doppler_shift = 11
        self.iteration_max = 4
        self.site_enable = 0xFFFF
        self.site_shift = [0] * SITES
        self.site_seed = [0] * SITES
        self.psf = [0] * PSF_TAPS
        self.status = 0
        self.dropped_symbols = 0
        self.stream_errors = 0

        # INTEGRATION AND DEROTATION
        self.integration = None
        self.integrations_done = 0
        self.last_symbols = 0
        self.phase = [0] * SITES
        self.frequency = [0] * SITES
        self.previous_time = None
        self.profile_i = np.zeros((SITES, BINS), dtype=np.int64)
        self.profile_q = np.zeros((SITES, BINS), dtype=np.int64)
        self.residual_i = np.zeros((SITES, BINS), dtype=np.int64)
        self.residual_q = np.zeros((SITES, BINS), dtype=np.int64)

        # TRACKER
        self.locked = [False] * SITES
        self.delay = [0] * SITES
        self.estimate = [0] * SITES
        self.previous_angle = [0] * SITES

        # REPORTS
        self.reports = []
        self.fifo_level = 0
        self.history = []

    # REGISTER ACCESS

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            if data & 2:
                self.locked = [False] * SITES
                self.delay = [0] * SITES
                self.estimate = [0] * SITES
            enable = bool(data & 1)
            if self.enable and not enable:
                self.integration = None
            if enable and not self.enable:
                self.previous_time = None
            self.enable = enable
        elif address == STATUS:
            self.status &= ~(data & 0x7)
        elif address == INT_CONFIG:
            self.integration_length = min(40, max(1, data & 0x3F))
            self.symbol_limit = (data >> 8) & 0x7F
        elif address == MBSFN_ID:
            self.n_id = data & 0xFF
        elif address == MBSFN_MAP0:
            self.mbsfn_map[0:3] = [data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF]
        elif address == MBSFN_MAP1:
            self.mbsfn_map[3] = data & 0x3FF
        elif address == THRESHOLD:
            self.threshold = data
        elif address == LOOP_CONFIG:
            self.delay_shift = data & 0xF
            self.doppler_shift = (data >> 8) & 0x1F
            self.iteration_max = min(4, max(1, (data >> 16) & 0x7))
        elif address == SITE_ENABLE:
            self.site_enable = data & 0xFFFF
        elif address in (SITE_SHIFT0, SITE_SHIFT1):
            first = 0 if address == SITE_SHIFT0 else 8
            for index in range(8):
                self.site_shift[first + index] = (data >> (4 * index)) & 0xF
        elif SITE_SEED <= address < SITE_SEED + 4 * SITES:
            self.site_seed[(address - SITE_SEED) // 4] = data & 0x7FFFFFFF
        elif SITE_TRACK <= address < SITE_TRACK + 4 * SITES:
            site = (address - SITE_TRACK) // 4
            self.estimate[site] = signed(data >> 16, 16)
            self.locked[site] = False
        elif PSF <= address < PSF + 4 * PSF_TAPS:
            self.psf[(address - PSF) // 4] = data & 0xFFFF

    def read(self, address):
        if address == STATUS:
            return self.status
        if address == INTEGRATIONS:
            return (self.integrations_done & 0xFFFF) | (self.last_symbols & 0xFFFF) << 16
        if address == ERRORS:
            return min(self.dropped_symbols, 0xFFFF) | min(self.stream_errors, 0xFFFF) << 16
        if SITE_TRACK <= address < SITE_TRACK + 4 * SITES:
            site = (address - SITE_TRACK) // 4
            return (self.delay[site] & 0xFFFF) | (self.estimate[site] & 0xFFFF) << 16
        raise ValueError(f"register 0x{address:03X} is not modelled for reading")

    # PILOT STREAM

    def symbol(self, frame, slot, symbol, words, count=SUBCARRIERS):
        """One symbol of count words; words holds its first 600 words or None for data the model never uses.

        Returns True when the symbol is accepted for correlation.
        """
        odd = reference_type(slot, symbol)
        if odd is None or not self.enable:
            return False
        subframe_in_frame = slot // 2
        if not (self.mbsfn_map[frame % 4] >> subframe_in_frame) & 1:
            return False
        if pilot_count(odd, count) < PILOTS:
            self.stream_errors += 1
            self.status |= STATUS_STREAM_ERROR
            return False
        if words is None:
            raise ValueError(f"symbol frame {frame} slot {slot} symbol {symbol} is accepted but has no data")
        subframe = (10 * frame + subframe_in_frame) % SUBFRAMES
        if self.frame_time:
            time = (12 * subframe + 6 * (slot % 2) + symbol) % SYMBOL_TIMES
        else:
            time = 12 * subframe_in_frame + 6 * (slot % 2) + symbol
        stored_i, stored_q = descramble(words[:SUBCARRIERS], slot, symbol, self.n_id)
        self.accept(subframe, time, slot, symbol, odd, stored_i, stored_q)
        return True

    # INTEGRATION

    def accept(self, subframe, time, slot, symbol, odd, stored_i, stored_q):
        current = self.integration
        if current is not None:
            inside = (subframe - current.subframe) % SUBFRAMES < current.length
            below_limit = current.limit == 0 or current.symbols < current.limit
            if not (inside and below_limit):
                # The next integration opens with this symbol once the closed one has been tracked.
                self.close()
                self.open(subframe, list(self.estimate))
        else:
            self.open(subframe, list(self.estimate))
        current = self.integration

        step = 0 if self.previous_time is None else (time - self.previous_time) % SYMBOL_TIMES
        self.previous_time = time
        for site in range(SITES):
            self.phase[site] = (self.phase[site] + self.frequency[site] * step) % (1 << PHASE_BITS)

        sum_i, sum_q = correlate(stored_i, stored_q, odd, self.site_seed)
        rotated_i, rotated_q = derotate(sum_i, sum_q, self.phase)
        if current.symbols == 0:
            self.profile_i = rotated_i
            self.profile_q = rotated_q
        else:
            self.profile_i = wrap(self.profile_i + rotated_i, 32)
            self.profile_q = wrap(self.profile_q + rotated_q, 32)
        current.symbols += 1

        last_subframe = (current.subframe + current.length - 1) % SUBFRAMES
        at_limit = current.limit != 0 and current.symbols >= current.limit
        at_last_position = subframe == last_subframe and slot % 2 == 1 and symbol == 4
        if at_limit or at_last_position:
            self.close()

    def open(self, subframe, estimates):
        self.integration = Integration(subframe, self.integration_length, self.symbol_limit)
        self.frequency = estimates

    def close(self):
        current = self.integration
        self.integration = None
        self.integrations_done = (self.integrations_done + 1) & 0xFFFF
        self.last_symbols = current.symbols

        for site in range(SITES):
            self.residual_i[site], self.residual_q[site] = copy_site(
                self.profile_i[site], self.profile_q[site], self.site_shift[site])

        summary = {"number": self.integrations_done, "symbols": current.symbols, "sites": {}}
        for site in range(SITES):
            if not (self.site_enable >> site) & 1:
                continue
            echoes = extract_site(self.residual_i[site], self.residual_q[site], self.threshold,
                                  self.iteration_max, self.psf)
            self.track(site, echoes)
            record = self.record(site, echoes, current.symbols)
            published = self.publish(record)
            summary["sites"][site] = {"echoes": echoes, "record": record, "published": published}
        self.history.append(summary)

    # TRACKER AND REPORTS

    def track(self, site, echoes):
        if not echoes:
            return
        peak, _, peak_i, peak_q = echoes[0]
        target = peak * 256
        angle = cordic_angle(peak_i, peak_q)
        if not self.locked[site]:
            self.delay[site] = target
            self.previous_angle[site] = angle
            self.locked[site] = True
            return
        self.delay[site] = (self.delay[site] + ((target - self.delay[site]) >> self.delay_shift)) & 0xFFFF
        error = signed(angle - self.previous_angle[site], 16)
        self.estimate[site] = sat16_scalar(self.estimate[site] + ((error * 16) >> self.doppler_shift))
        self.previous_angle[site] = angle

    def record(self, site, echoes, symbols):
        words = [site | len(echoes) << 4 | int(self.locked[site]) << 7
                 | (self.integrations_done & 0xFF) << 8 | (symbols & 0xFFFF) << 16]
        for index in range(4):
            if index < len(echoes):
                peak, power = echoes[index][0], echoes[index][1]
                words.append(peak | (power & 0xFFFFFF00))
            else:
                words.append(0)
        words.append((self.delay[site] & 0xFFFF) | (self.estimate[site] & 0xFFFF) << 16)
        return words

    def publish(self, record):
        if self.fifo_words is not None and self.fifo_level + RECORD_WORDS > self.fifo_words:
            self.status |= STATUS_REPORT_OVERFLOW
            return False
        self.reports.extend(record)
        self.fifo_level += RECORD_WORDS
        return True

    # RESULTS

    def expectations(self):
        values = [len(self.reports), self.integrations_done, self.last_symbols, self.dropped_symbols,
                  self.stream_errors]
        values += [self.read(SITE_TRACK + 4 * site) for site in range(SITES)]
        status = self.status | (STATUS_BUSY if self.integration is not None else 0)
        values.append(status)
        values += [0] * 10
        return values

    def profile_words(self):
        return [(int(q) & 0xFFFFFFFF) << 32 | (int(i) & 0xFFFFFFFF)
                for i, q in zip(self.profile_i.ravel(), self.profile_q.ravel())]

    def residual_words(self):
        return [(int(q) & 0xFFFF) << 16 | (int(i) & 0xFFFF)
                for i, q in zip(self.residual_i.ravel(), self.residual_q.ravel())]


# CASE FILES

GENERATED_LINE = "// generated by model/generate_cases.py"
CONFIG_END = 0xFFF
SYMBOLS_END = (1 << 64) - 1
FROM_FILE = 1 << 18
EXPECT_ACCEPTED = 1 << 19


def symbol_entry(frame, slot, symbol, count=SUBCARRIERS, from_file=False, accepted=False):
    return frame | slot << 10 | symbol << 15 | int(from_file) << 18 | int(accepted) << 19 | count << 32


def parse_entry(value):
    if value >> 20 & 0xFFF or value >> 48:
        raise ValueError(f"symbols.hex value {value:016x} sets reserved bits")
    return {"frame": value & 0x3FF, "slot": (value >> 10) & 0x1F, "symbol": (value >> 15) & 0x7,
            "from_file": bool(value & FROM_FILE), "accepted": bool(value & EXPECT_ACCEPTED),
            "count": (value >> 32) & 0xFFFF}


def write_hex(path, values, digits):
    lines = [GENERATED_LINE] + [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        values.append(int(text, 16))
    return values


def run_case(folder, fifo_words=None, frame_time=True):
    """Run the model on the input files of a case folder; return the model and the accepted flag per symbol."""
    folder = Path(folder)
    block = SfnEcho(fifo_words=fifo_words, frame_time=frame_time)
    config = read_hex(folder / "config.hex")
    if config[-1] >> 32 != CONFIG_END:
        raise ValueError("config.hex does not end with address FFF")
    for value in config[:-1]:
        block.write(value >> 32, value & 0xFFFFFFFF)

    entries = read_hex(folder / "symbols.hex")
    if entries[-1] != SYMBOLS_END:
        raise ValueError("symbols.hex does not end with a line of all ones")
    subcarriers = np.array(read_hex(folder / "subcarriers.hex"), dtype=np.int64)
    needed = SUBCARRIERS * sum(1 for value in entries[:-1] if value & FROM_FILE)
    if len(subcarriers) != needed:
        raise ValueError(f"subcarriers.hex has {len(subcarriers)} words, symbols.hex needs {needed}")

    accepted = []
    cursor = 0
    for value in entries[:-1]:
        entry = parse_entry(value)
        words = None
        if entry["from_file"]:
            words = subcarriers[cursor:cursor + SUBCARRIERS]
            cursor += SUBCARRIERS
        accepted.append(block.symbol(entry["frame"], entry["slot"], entry["symbol"], words, entry["count"]))
    return block, accepted


def compare_case(folder, fifo_words=None):
    """Differences between a case folder's expected files and a fresh run of the model on its inputs."""
    folder = Path(folder)
    block, accepted = run_case(folder, fifo_words=fifo_words)
    problems = []
    flags = [bool(value & EXPECT_ACCEPTED) for value in read_hex(folder / "symbols.hex")[:-1]]
    if flags != accepted:
        problems.append("symbols.hex accepted flags")
    checks = [("reports.hex", block.reports), ("profile.hex", block.profile_words()),
              ("residual.hex", block.residual_words()), ("expect.hex", block.expectations())]
    for name, values in checks:
        stored = read_hex(folder / name)
        if stored != values:
            first = next((index for index, pair in enumerate(zip(stored, values)) if pair[0] != pair[1]),
                         min(len(stored), len(values)))
            problems.append(f"{name} differs first at value {first} ({len(stored)} stored, {len(values)} computed)")
    return block, problems


def main():
    parser = argparse.ArgumentParser(description="Run the sfn_echo model on a case folder and compare.")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--fifo-words", type=int, default=None,
                        help="report FIFO room when software reads nothing until the end")
    arguments = parser.parse_args()
    failures = 0
    for folder in arguments.folders:
        block, problems = compare_case(folder, arguments.fifo_words)
        for summary in block.history:
            sites = " ".join(f"{site}:{len(entry['echoes'])}" for site, entry in summary["sites"].items())
            print(f"{folder.name} integration {summary['number']} symbols {summary['symbols']} echoes {sites}")
        for problem in problems:
            print(f"{folder.name} MISMATCH {problem}")
        print(f"{folder.name} {'FAIL' if problems else 'PASS'}")
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
