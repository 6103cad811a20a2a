#!/usr/bin/env python3
# ============================================================================
# puppi_model.py  Bit-exact reference model of the engine
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Formats and sizes
# ----------------------------------------------------------------------------

PT_MASK           = (1 << 14) - 1
ANGLE_BITS        = 10
LOG_BITS          = 13
SUM_MAX           = (1 << 28) - 1
PAIR_SCALE        = 640
ALPHA_EMPTY       = -4096
WINDOW_LIMIT      = 255
REGIONS           = 6
BEATS_PER_REGION  = 24
WORDS_PER_REGION  = 48
TILES             = 8
CHARGED_PER_TILE  = 6
CLASSES           = 16
KEEP_WEIGHT       = 255
MAP_WORDS         = 256
WORD_MASK         = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# Values as printed in the specification, kept to catch drift
PRINTED_FRACTION_BOUND = (
      0,   3,   6,   9,  12,  15,  18,  21,  24,  27,  30,  33,  36,  39,  42,  46,
     49,  52,  56,  59,  62,  66,  69,  73,  76,  80,  84,  87,  91,  95,  99, 103,
    107, 110, 114, 118, 123, 127, 131, 135, 139, 144, 148, 152, 157, 161, 166, 170,
    175, 180, 184, 189, 194, 199, 204, 209, 214, 219, 224, 230, 235, 240, 246, 251,
)

PRINTED_ANTILOG_MANTISSA = (
    256, 258, 261, 264, 267, 270, 273, 276, 279, 282, 285, 288, 291, 294, 297, 301,
    304, 307, 311, 314, 317, 321, 324, 328, 331, 335, 339, 342, 346, 350, 354, 358,
    362, 365, 369, 373, 378, 382, 386, 390, 394, 399, 403, 407, 412, 416, 421, 425,
    430, 435, 439, 444, 449, 454, 459, 464, 469, 474, 479, 485, 490, 495, 501, 506,
)


def least_integer(predicate, low, high):
    while low < high:
        middle = (low + high) // 2
        if predicate(middle):
            high = middle
        else:
            low = middle + 1
    return low


def fraction_bound(k):
    # B[k] = ceil(256 (2^(k/64) - 1)), decided in integers: the least n with
    # (256 + n)^64 >= 2^(512 + k), so no rounding of 2^(k/64) can move it.
    target = 1 << (512 + k)
    return least_integer(lambda n: (256 + n) ** 64 >= target, 0, 256)


def antilog_mantissa(f):
    # A(f) = floor(256 x 2^(f/64)): one below the least n with n^64 > 2^(512 + f)
    target = 1 << (512 + f)
    return least_integer(lambda n: n ** 64 > target, 256, 512) - 1


FRACTION_BOUND   = tuple(fraction_bound(k) for k in range(64))
ANTILOG_MANTISSA = tuple(antilog_mantissa(f) for f in range(64))


def range_match(mantissa):
    # F(m): the largest k with B[k] <= m
    k = 0
    while k < 63 and FRACTION_BOUND[k + 1] <= mantissa:
        k += 1
    return k


LOG_FRACTION = tuple(range_match(m) for m in range(256))


def table_mismatches():
    mismatches = []
    for k in range(64):
        if FRACTION_BOUND[k] != PRINTED_FRACTION_BOUND[k]:
            mismatches.append(f"B[{k}] computed {FRACTION_BOUND[k]} printed {PRINTED_FRACTION_BOUND[k]}")
        if ANTILOG_MANTISSA[k] != PRINTED_ANTILOG_MANTISSA[k]:
            mismatches.append(f"A({k}) computed {ANTILOG_MANTISSA[k]} printed {PRINTED_ANTILOG_MANTISSA[k]}")
    return mismatches


# ----------------------------------------------------------------------------
# Logarithm and antilogarithm
# ----------------------------------------------------------------------------

def log2_code(value):
    # LOG(X) = 64 e + F(m), X >= 1
    if value < 1:
        raise ValueError(f"LOG of {value}")
    exponent = value.bit_length() - 1
    if exponent < 8:
        mantissa = (value << (8 - exponent)) & 0xFF
    else:
        mantissa = (value >> (exponent - 8)) & 0xFF
    return 64 * exponent + LOG_FRACTION[mantissa]


def antilog_term(code):
    if code < 0:
        return 0
    exponent = code >> 6
    fraction = code & 63
    if exponent >= 28:
        return SUM_MAX
    return (ANTILOG_MANTISSA[fraction] << exponent) >> 8


# ----------------------------------------------------------------------------
# Candidate words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Charged:
    log_pt2: int
    eta:     int
    phi:     int
    vertex:  int
    filled:  int


def charged_log_pt2(pt):
    # LP = 2 LOG(P); an empty slot keeps 0, which no pair ever reads
    return 2 * log2_code(pt) if pt else 0


def charged_buffer_word(word):
    # Input word to the 35-bit charged buffer word, as the input writer stores it
    pt = word & PT_MASK
    return (charged_log_pt2(pt)
            | ((word >> 14) & 0x3FF) << 13
            | ((word >> 24) & 0x3FF) << 23
            | ((word >> 34) & 1) << 33
            | int(pt != 0) << 34)


def decode_charged_buffer(word):
    return Charged(
        log_pt2=word & 0x1FFF,
        eta=signed(word >> 13, ANGLE_BITS),
        phi=signed(word >> 23, ANGLE_BITS),
        vertex=(word >> 33) & 1,
        filled=(word >> 34) & 1,
    )


@dataclass(frozen=True)
class Neutral:
    pt:       int
    eta:      int
    phi:      int
    particle: int


def neutral_input_word(pt, eta, phi, particle):
    return (pt & PT_MASK
            | unsigned(eta, ANGLE_BITS) << 14
            | unsigned(phi, ANGLE_BITS) << 24
            | (particle & 7) << 35)


def decode_neutral(word):
    return Neutral(
        pt=word & PT_MASK,
        eta=signed(word >> 14, ANGLE_BITS),
        phi=signed(word >> 24, ANGLE_BITS),
        particle=(word >> 35) & 7,
    )


# ----------------------------------------------------------------------------
# Pair term and sums
# ----------------------------------------------------------------------------

def pair_distance(neutral_eta, neutral_phi, charged):
    # ΔR², or None outside the |Δ| <= 255 window
    delta_eta = neutral_eta - charged.eta
    delta_phi = neutral_phi - charged.phi
    if abs(delta_eta) > WINDOW_LIMIT or abs(delta_phi) > WINDOW_LIMIT:
        return None
    return delta_eta * delta_eta + delta_phi * delta_phi


def pair_contributes(distance, charged, config):
    return (charged.filled == 1
            and charged.vertex == 1
            and distance is not None
            and distance >= 1
            and config.dr2_min <= distance <= config.dr2_max)


def pair_term(neutral_eta, neutral_phi, charged, config):
    distance = pair_distance(neutral_eta, neutral_phi, charged)
    if not pair_contributes(distance, charged, config):
        return 0
    return antilog_term(charged.log_pt2 - log2_code(distance) + PAIR_SCALE)


def saturating_add(left, right):
    return min(left + right, SUM_MAX)


def tile_sums(neutral_eta, neutral_phi, tile_slots, config):
    sums = []
    for slots in tile_slots:
        partial = 0
        for charged in slots:
            partial = saturating_add(partial, pair_term(neutral_eta, neutral_phi, charged, config))
        sums.append(partial)
    return sums


def central_sum(partial_sums):
    total = 0
    for partial in partial_sums:
        total = saturating_add(total, partial)
    return total


# ----------------------------------------------------------------------------
# Standardization and weight
# ----------------------------------------------------------------------------

def alpha_code(total):
    return log2_code(total) - PAIR_SCALE if total >= 1 else ALPHA_EMPTY


def pt_band(pt, config):
    return sum(1 for threshold in config.pt_band if pt >= threshold)


def eta_band(position, config):
    return (config.eta_bands >> (2 * position)) & 3


def weight_address(alpha, weight_class, config):
    difference = alpha - config.median[weight_class]
    product = difference * config.rms_inv[weight_class]
    scaled = product >> 10
    return min(max(scaled + 128, 0), MAP_WORDS - 1)


def weight_lookup(address, lane, band, config):
    return (config.weight_map[lane][address] >> (8 * band)) & 0xFF


def weighted_pt(pt, weight):
    return (pt * weight) >> 8


def kept(pt, config):
    # Hard-neutral keep, off while PT_KEEP is 0
    return config.pt_keep != 0 and pt >= config.pt_keep


# ----------------------------------------------------------------------------
# Output word
# ----------------------------------------------------------------------------

def output_word(neutral, weight, alpha, event_number, keep=False):
    # A kept neutral leaves with its own pT and weight 255, and bit 34 set
    return ((neutral.pt if keep else weighted_pt(neutral.pt, weight))
            | unsigned(neutral.eta, ANGLE_BITS) << 14
            | unsigned(neutral.phi, ANGLE_BITS) << 24
            | int(keep) << 34
            | neutral.particle << 35
            | (KEEP_WEIGHT if keep else weight) << 38
            | unsigned(alpha, LOG_BITS) << 46
            | (event_number & 0x1F) << 59)


def empty_output_word(event_number):
    return (event_number & 0x1F) << 59


def weighted_neutral(word, tile_slots, position, lane, event_number, config):
    neutral = decode_neutral(word)
    if neutral.pt == 0:
        return empty_output_word(event_number)
    total = central_sum(tile_sums(neutral.eta, neutral.phi, tile_slots, config))
    alpha = alpha_code(total)
    band = eta_band(position, config)
    weight_class = 4 * band + pt_band(neutral.pt, config)
    address = weight_address(alpha, weight_class, config)
    weight = weight_lookup(address, lane, band, config)
    return output_word(neutral, weight, alpha, event_number, kept(neutral.pt, config))


# ----------------------------------------------------------------------------
# Configuration and register map
# ----------------------------------------------------------------------------

ADDRESS_DR2_MIN   = 0x020
ADDRESS_DR2_MAX   = 0x024
ADDRESS_PT_BAND   = 0x028
ADDRESS_ETA_BANDS = 0x034
ADDRESS_PT_KEEP   = 0x038
ADDRESS_MEDIAN    = 0x040
ADDRESS_RMS_INV   = 0x080
ADDRESS_WMAP      = (0x400, 0x800)


@dataclass
class Config:
    dr2_min:    int = 5
    dr2_max:    int = 4727
    pt_band:    list = field(default_factory=lambda: [8, 20, 40])
    eta_bands:  int = 0
    pt_keep:    int = 0
    median:     list = field(default_factory=lambda: [0] * CLASSES)
    rms_inv:    list = field(default_factory=lambda: [64] * CLASSES)
    weight_map: list = field(default_factory=lambda: [[0] * MAP_WORDS, [0] * MAP_WORDS])

    def register_values(self):
        # (address, data) of the idle registers, without the weight maps
        values = [(ADDRESS_DR2_MIN, self.dr2_min), (ADDRESS_DR2_MAX, self.dr2_max)]
        values += [(ADDRESS_PT_BAND + 4 * i, self.pt_band[i]) for i in range(3)]
        values.append((ADDRESS_ETA_BANDS, self.eta_bands))

        # PT_KEEP is written only when set. At 0, its reset value, a case
        # also runs on release 1.1, where 0x038 is unmapped.
        if self.pt_keep:
            values.append((ADDRESS_PT_KEEP, self.pt_keep))

        values += [(ADDRESS_MEDIAN + 4 * k, unsigned(self.median[k], LOG_BITS)) for k in range(CLASSES)]
        values += [(ADDRESS_RMS_INV + 4 * k, self.rms_inv[k]) for k in range(CLASSES)]
        return values

    def map_values(self):
        return [(ADDRESS_WMAP[lane] + 4 * a, self.weight_map[lane][a])
                for lane in range(2) for a in range(MAP_WORDS)]

    def check_ranges(self):
        assert 0 <= self.dr2_min < 1 << 17 and 0 <= self.dr2_max < 1 << 17
        assert all(0 <= threshold <= PT_MASK for threshold in self.pt_band)
        assert 0 <= self.eta_bands < 1 << 12
        assert 0 <= self.pt_keep <= PT_MASK
        assert all(-4096 <= median < 4096 for median in self.median)
        assert all(0 <= rms < 1024 for rms in self.rms_inv)
        assert all(0 <= word < 1 << 32 for lane in self.weight_map for word in lane)


def apply_register_write(config, address, data):
    if address == ADDRESS_DR2_MIN:
        config.dr2_min = data & 0x1FFFF
    elif address == ADDRESS_DR2_MAX:
        config.dr2_max = data & 0x1FFFF
    elif ADDRESS_PT_BAND <= address < ADDRESS_PT_BAND + 12:
        config.pt_band[(address - ADDRESS_PT_BAND) // 4] = data & PT_MASK
    elif address == ADDRESS_ETA_BANDS:
        config.eta_bands = data & 0xFFF
    elif address == ADDRESS_PT_KEEP:
        config.pt_keep = data & PT_MASK
    elif ADDRESS_MEDIAN <= address < ADDRESS_MEDIAN + 4 * CLASSES:
        config.median[(address - ADDRESS_MEDIAN) // 4] = signed(data, LOG_BITS)
    elif ADDRESS_RMS_INV <= address < ADDRESS_RMS_INV + 4 * CLASSES:
        config.rms_inv[(address - ADDRESS_RMS_INV) // 4] = data & 0x3FF
    elif ADDRESS_WMAP[0] <= address < ADDRESS_WMAP[0] + 4 * MAP_WORDS:
        config.weight_map[0][(address - ADDRESS_WMAP[0]) // 4] = data & 0xFFFFFFFF
    elif ADDRESS_WMAP[1] <= address < ADDRESS_WMAP[1] + 4 * MAP_WORDS:
        config.weight_map[1][(address - ADDRESS_WMAP[1]) // 4] = data & 0xFFFFFFFF
    else:
        raise ValueError(f"no configuration register at 0x{address:03x}")


# ----------------------------------------------------------------------------
# Stream framing
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    first: bool
    last:  bool
    data:  int


@dataclass
class StreamEvent:
    number:  int
    regions: list = field(default_factory=lambda: [[] for _ in range(REGIONS)])


@dataclass
class FramedStream:
    events:     list
    dropped:    int
    discarded:  int
    incomplete: bool


def frame_stream(beats, beat_limit=BEATS_PER_REGION):
    events = []
    dropped = 0
    discarded = 0
    current = None
    region = 0
    count = 0

    for beat in beats:
        # Event start, closing any event still open
        if beat.first:
            if current is not None:
                events.append(current)
            current = StreamEvent(number=(beat.data >> 56) & 0xFF)
            region = 0
            count = 0

        # Outside an event until the next first. Beats before the first
        # event of a run are dropped by alignment, which counts none.
        elif current is None:
            if events:
                dropped += 1
            else:
                discarded += 1
            continue

        # Region fill
        if count < beat_limit:
            current.regions[region].append(beat.data)
        else:
            dropped += 1
        count += 1

        # Region close. A dropped beat that carries last still closes it.
        if beat.last:
            region += 1
            count = 0
            if region == REGIONS:
                events.append(current)
                current = None

    return FramedStream(events, dropped, discarded, current is not None)


# ----------------------------------------------------------------------------
# Events and output beats
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class OutputBeat:
    event_number: int
    first:        bool
    last:         bool
    data:         int


def region_words(beats):
    words = []
    for data in beats:
        words.append(data & WORD_MASK)
        words.append((data >> 64) & WORD_MASK)
    return words + [0] * (WORDS_PER_REGION - len(words))


def load_tiles(charged_beats, charged_per_tile=CHARGED_PER_TILE):
    # Charged word w goes to tile w / C, slot w mod C
    words = region_words(charged_beats)[:TILES * charged_per_tile]
    entries = [decode_charged_buffer(charged_buffer_word(word)) for word in words]
    return [entries[t * charged_per_tile:(t + 1) * charged_per_tile] for t in range(TILES)]


def event_output(charged_event, neutral_event, config, charged_per_tile=CHARGED_PER_TILE):
    number = neutral_event.number
    beats = []
    for position in range(REGIONS):
        tile_slots = load_tiles(charged_event.regions[position], charged_per_tile)
        words = region_words(neutral_event.regions[position])
        for beat_index in range(BEATS_PER_REGION):
            data = 0
            for lane in range(2):
                word = words[2 * beat_index + lane]
                data |= weighted_neutral(word, tile_slots, position, lane, number, config) << (64 * lane)
            beats.append(OutputBeat(
                event_number=number,
                first=position == 0 and beat_index == 0,
                last=beat_index == BEATS_PER_REGION - 1,
                data=data,
            ))
    return beats


@dataclass
class Run:
    config:   Config
    charged:  FramedStream
    neutral:  FramedStream
    output:   list


def run_engine(config, charged_beats, neutral_beats, charged_per_tile=CHARGED_PER_TILE):
    # Events pair in order. An event left open at the end of a stream, or
    # one without a partner, is held by the engine and gives no output.
    charged = frame_stream(charged_beats, 4 * charged_per_tile)
    neutral = frame_stream(neutral_beats, BEATS_PER_REGION)
    output = []
    for charged_event, neutral_event in zip(charged.events, neutral.events):
        output += event_output(charged_event, neutral_event, config, charged_per_tile)
    return Run(config, charged, neutral, output)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path, digits):
    entries = []
    terminator = "F" * digits
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}: entry '{text}' is not {digits} digits")
        if text.upper() == terminator:
            return entries
        entries.append(int(text, 16))
    raise ValueError(f"{path}: no terminator line")


def read_stream(path):
    beats = []
    for entry in read_hex(path, 33):
        if entry >> 130:
            raise ValueError(f"{path}: bits 131:130 set in {entry:033x}")
        beats.append(Beat(bool((entry >> 129) & 1), bool((entry >> 128) & 1), entry & ((1 << 128) - 1)))
    return beats


def read_config(path):
    config = Config()
    config.weight_map = [[None] * MAP_WORDS, [None] * MAP_WORDS]
    for entry in read_hex(path, 11):
        apply_register_write(config, entry >> 32, entry & 0xFFFFFFFF)
    if any(word is None for lane in config.weight_map for word in lane):
        raise ValueError(f"{path}: weight maps not fully written")
    return config


def expected_entry(beat):
    return (beat.event_number << 132 | int(beat.first) << 129 | int(beat.last) << 128 | beat.data)


def check_case(directory, charged_per_tile):
    directory = Path(directory)
    config = read_config(directory / "cfg.hex")
    charged_beats = read_stream(directory / "chg.hex")
    neutral_beats = read_stream(directory / "neu.hex")
    expected = read_hex(directory / "exp.hex", 35)
    info = read_hex(directory / "info.hex", 8)

    run = run_engine(config, charged_beats, neutral_beats, charged_per_tile)
    computed = [expected_entry(beat) for beat in run.output]
    events = len(run.output) // (REGIONS * BEATS_PER_REGION)
    errors = []
    if info != [len(charged_beats), len(neutral_beats), events, len(computed)]:
        errors.append(f"info.hex holds {info}, streams give "
                      f"{[len(charged_beats), len(neutral_beats), events, len(computed)]}")
    if len(expected) != len(computed):
        errors.append(f"exp.hex holds {len(expected)} beats, model gives {len(computed)}")
    for index, (file_entry, model_entry) in enumerate(zip(expected, computed)):
        if file_entry != model_entry:
            errors.append(f"beat {index}: exp.hex {file_entry:035x}, model {model_entry:035x}")
            break
    return errors, len(computed)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def print_table(title, values):
    print(title)
    for row in range(4):
        print(f"  {16 * row:2d}..{16 * row + 15:2d}  " + " ".join(f"{v:3d}" for v in values[16 * row:16 * row + 16]))


def keep_mismatches():
    failures = []

    # PT_KEEP field and reset value
    config = Config()
    if config.pt_keep != 0:
        failures.append(f"PT_KEEP resets to {config.pt_keep}")
    apply_register_write(config, ADDRESS_PT_KEEP, 0xFFFFFFFF)
    if config.pt_keep != PT_MASK:
        failures.append(f"PT_KEEP takes {config.pt_keep:#x} from a write of all ones")

    # Lone neutrals without charged pairs read map word 0, which holds
    # weight 255 in lane 0 and 64 in lane 1
    tile_slots = [[] for _ in range(TILES)]
    lane_weights = (255, 64)
    config.weight_map[0][0] = lane_weights[0]
    config.weight_map[1][0] = lane_weights[1]
    threshold = 6760
    event_number = 0x15
    cases = [
        (threshold,     0, threshold, True),
        (threshold,     1, threshold, True),
        (threshold - 1, 0, threshold, False),
        (threshold - 1, 1, threshold, False),
        (threshold + 1, 1, threshold, True),
        (PT_MASK,       0, threshold, True),
        (PT_MASK,       1, threshold, True),
        (PT_MASK,       0, 0,         False),
        (PT_MASK,       1, PT_MASK,   True),
        (1,             0, 1,         True),
        (1,             1, 0,         False),
    ]
    for pt, lane, setting, keep in cases:
        config.pt_keep = setting
        word = neutral_input_word(pt, -317, 402, 5)
        result = weighted_neutral(word, tile_slots, 0, lane, event_number, config)
        neutral = decode_neutral(word)
        plain = output_word(neutral, lane_weights[lane], ALPHA_EMPTY, event_number)
        if keep:
            wanted = (plain & ~(PT_MASK | 1 << 34 | 0xFF << 38)) | pt | 1 << 34 | KEEP_WEIGHT << 38
        else:
            wanted = plain
        if result != wanted:
            failures.append(f"pT {pt} lane {lane} PT_KEEP {setting}: {result:016x}, expected {wanted:016x}")

    # An empty slot is never kept
    config.pt_keep = 1
    empty = weighted_neutral(neutral_input_word(0, 12, -9, 3), tile_slots, 0, 0, event_number, config)
    if empty != empty_output_word(event_number):
        failures.append(f"empty slot with PT_KEEP 1: {empty:016x}")

    # The output stage decides again on the entry's stored pT. That holds
    # because a weighted pT, at most (pT x 255) >> 8, is below the pT itself.
    for pt in range(1, PT_MASK + 1):
        if weighted_pt(pt, KEEP_WEIGHT) >= pt:
            failures.append(f"weighted pT of {pt} at weight 255 is not below it")
            break
    return failures


def self_check():
    print_table("B[k] = ceil(256 (2^(k/64) - 1))", FRACTION_BOUND)
    print_table("A(f) = floor(256 x 2^(f/64))", ANTILOG_MANTISSA)
    failures = table_mismatches()

    # Ranges stated with the formats
    span_checks = [
        ("LP of pT 16383", charged_log_pt2(PT_MASK), 1790),
        ("alpha of sum 1", alpha_code(1), -640),
        ("alpha of saturated sum", alpha_code(SUM_MAX), 1151),
        ("largest unsaturated term", antilog_term(27 * 64 + 63), 265289728),
    ]
    for name, value, wanted in span_checks:
        if value != wanted:
            failures.append(f"{name}: {value}, expected {wanted}")

    for failure in failures:
        print("MISMATCH " + failure)
    print("tables FAIL" if failures else "tables PASS")

    keep_failures = keep_mismatches()
    for failure in keep_failures:
        print("MISMATCH " + failure)
    print("keep rule FAIL" if keep_failures else "keep rule PASS")
    return 1 if failures or keep_failures else 0


def main():
    parser = argparse.ArgumentParser(description="Kiwano-PUPPI reference model")
    parser.add_argument("--check", action="store_true", help="compare the tables with the printed values")
    parser.add_argument("--case", action="append", default=[], help="recompute a case folder and compare")
    parser.add_argument("--charged-per-tile", type=int, default=CHARGED_PER_TILE)
    arguments = parser.parse_args()
    if not arguments.check and not arguments.case:
        parser.error("nothing to do: give --check or --case")

    status = 0
    if arguments.check:
        status |= self_check()
    for directory in arguments.case:
        try:
            errors, beats = check_case(directory, arguments.charged_per_tile)
        except (OSError, ValueError) as error:
            errors, beats = [str(error)], 0
        for error in errors:
            print(f"{directory}: {error}")
        print(f"{directory}: {beats} beats {'FAIL' if errors else 'PASS'}")
        status |= 1 if errors else 0
    return status


if __name__ == "__main__":
    sys.exit(main())
