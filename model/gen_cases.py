#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Writes the testbench case files
# ============================================================================

import argparse
import functools
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import puppi_model as model  # noqa: E402

PT_MAX = model.PT_MASK
FULL_REGION = model.BEATS_PER_REGION
EVENT_BEATS = model.REGIONS * model.BEATS_PER_REGION

# ----------------------------------------------------------------------------
# Words and beats
# ----------------------------------------------------------------------------


def charged_word(pt, eta, phi, vertex, reserved=0):
    return (pt & PT_MAX
            | model.unsigned(eta, 10) << 14
            | model.unsigned(phi, 10) << 24
            | (vertex & 1) << 34
            | reserved)


def neutral_word(pt, eta, phi, particle, reserved=0):
    return (pt & PT_MAX
            | model.unsigned(eta, 10) << 14
            | model.unsigned(phi, 10) << 24
            | (particle & 7) << 35
            | reserved)


# Bits that the engine ignores in each word
CHARGED_RESERVED = (0x7 << 35) | (((1 << 18) - 1) << 38) | (0xFF << 56)
NEUTRAL_RESERVED = (0x1 << 34) | (((1 << 18) - 1) << 38) | (0xFF << 56)


@dataclass
class SentRegion:
    words:  list
    closes: bool = True

    @property
    def beats(self):
        return len(self.words) // 2


def send_event(stream, number, regions):
    # The event number replaces bits 63:56 of the first beat's lane 0 word
    for index, region in enumerate(regions):
        for beat in range(region.beats):
            lane0 = region.words[2 * beat]
            lane1 = region.words[2 * beat + 1]
            first = index == 0 and beat == 0
            if first:
                lane0 = (lane0 & ~(0xFF << 56)) | (number & 0xFF) << 56
            last = region.closes and beat == region.beats - 1
            stream.append(model.Beat(first, last, lane0 | lane1 << 64))


def send_loose(stream, regions):
    # Beats without first, as after a complete event
    for region in regions:
        for beat in range(region.beats):
            last = region.closes and beat == region.beats - 1
            stream.append(model.Beat(False, last, region.words[2 * beat] | region.words[2 * beat + 1] << 64))


# ----------------------------------------------------------------------------
# Realistic traffic
# ----------------------------------------------------------------------------

@dataclass
class Traffic:
    empty_fraction:   float = 0.08
    vertex_fraction:  float = 0.6
    angle_span:       int = 300
    full_fraction:    float = 0.85
    reserved_noise:   bool = False
    coincident_pairs: int = 0


def draw_pt(rng):
    # Geometric with mean 8 counts (2 GeV), plus a rare tail to saturation
    roll = rng.random()
    if roll < 0.002:
        return PT_MAX
    if roll < 0.012:
        exponent = rng.randrange(6, 14)
        return min(PT_MAX, (1 << exponent) + rng.getrandbits(exponent))
    pt = 1
    while rng.random() >= 1 / 8:
        pt += 1
    return min(pt, PT_MAX)


def draw_angle(rng, traffic):
    return rng.randint(-traffic.angle_span, traffic.angle_span)


def draw_charged(rng, traffic):
    noise = rng.getrandbits(64) & CHARGED_RESERVED if traffic.reserved_noise else 0
    if rng.random() < traffic.empty_fraction:
        if traffic.reserved_noise:
            return charged_word(0, draw_angle(rng, traffic), draw_angle(rng, traffic), rng.getrandbits(1), noise)
        return 0
    vertex = int(rng.random() < traffic.vertex_fraction)
    return charged_word(draw_pt(rng), draw_angle(rng, traffic), draw_angle(rng, traffic), vertex, noise)


def draw_neutral(rng, traffic):
    noise = rng.getrandbits(64) & NEUTRAL_RESERVED if traffic.reserved_noise else 0
    if rng.random() < traffic.empty_fraction:
        if traffic.reserved_noise:
            return neutral_word(0, draw_angle(rng, traffic), draw_angle(rng, traffic), rng.randrange(8), noise)
        return 0
    return neutral_word(draw_pt(rng), draw_angle(rng, traffic), draw_angle(rng, traffic), rng.randrange(8), noise)


def draw_length(rng, traffic):
    if rng.random() < traffic.full_fraction:
        return FULL_REGION
    return rng.randint(6, FULL_REGION - 1)


def realistic_region(rng, traffic, beats, kind):
    draw = draw_charged if kind == "charged" else draw_neutral
    return SentRegion([draw(rng, traffic) for _ in range(2 * beats)])


def add_coincident_pairs(rng, charged, neutral, count):
    # Filled vertex charged at ΔR² of 0 and 1 from chosen neutrals
    filled = [i for i, word in enumerate(neutral.words) if word & PT_MAX]
    for index in rng.sample(filled, min(count, len(filled))):
        candidate = model.decode_neutral(neutral.words[index])
        slot = rng.randrange(len(charged.words))
        step = rng.choice((0, 1))
        charged.words[slot] = charged_word(draw_pt(rng), candidate.eta - step, candidate.phi, 1)


def realistic_event(rng, traffic):
    charged, neutral = [], []
    for _ in range(model.REGIONS):
        charged_region = realistic_region(rng, traffic, draw_length(rng, traffic), "charged")
        neutral_region = realistic_region(rng, traffic, draw_length(rng, traffic), "neutral")
        if traffic.coincident_pairs:
            add_coincident_pairs(rng, charged_region, neutral_region, traffic.coincident_pairs)
        charged.append(charged_region)
        neutral.append(neutral_region)
    return charged, neutral


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def random_weight_maps(rng):
    return [[rng.getrandbits(32) for _ in range(model.MAP_WORDS)] for _ in range(2)]


def spread_eta_bands(rng):
    # Every band on at least one position
    bands = [0, 1, 2, 3, rng.randrange(4), rng.randrange(4)]
    rng.shuffle(bands)
    return sum(band << (2 * position) for position, band in enumerate(bands))


def realistic_config(rng, dr2_min, dr2_max, median, rms_inv):
    # The non-empty α of this traffic has its median near -285 and its 5 to
    # 95% range near -576 .. 50, so RMS_INV of 250 .. 600 spreads the map
    # addresses over 0 .. 255.
    config = model.Config()
    config.dr2_min = rng.randint(*dr2_min)
    config.dr2_max = rng.randint(*dr2_max)
    config.pt_band = [rng.randint(4, 12), rng.randint(14, 30), rng.randint(32, 80)]
    config.eta_bands = spread_eta_bands(rng)
    config.median = [rng.randint(*median) for _ in range(model.CLASSES)]
    config.rms_inv = [rng.randint(*rms_inv) for _ in range(model.CLASSES)]
    config.weight_map = random_weight_maps(rng)
    return config


# ----------------------------------------------------------------------------
# Cases of realistic traffic
# ----------------------------------------------------------------------------

@dataclass
class Case:
    name:          str
    config:        model.Config
    charged:       list = field(default_factory=list)
    neutral:       list = field(default_factory=list)
    all_registers: bool = True
    checks:        list = field(default_factory=list)
    reports:       list = field(default_factory=list)
    notes:         list = field(default_factory=list)


def realistic_case(name, seed, events, first_number, traffic, config_ranges, add_pairs=None):
    rng = random.Random(seed)
    if config_ranges is None:
        config = model.Config(weight_map=random_weight_maps(rng))
    else:
        config = realistic_config(rng, *config_ranges)
    case = Case(name, config, all_registers=config_ranges is not None)
    for index in range(events):
        charged, neutral = realistic_event(rng, traffic)
        if add_pairs is not None:
            add_pairs(rng, case, index, charged, neutral)
        send_event(case.charged, first_number + index, charged)
        send_event(case.neutral, first_number + index, neutral)
    return case


def workload_case():
    return realistic_case("workload", 1101, 16, 0x10, Traffic(),
                          ((2, 12), (11000, 16000), (-340, -230), (300, 520)))


def single_case():
    return realistic_case("single", 2202, 1, 0x7E, Traffic(),
                          ((1, 8), (6000, 12000), (-330, -240), (250, 450)), add_boundary_pairs)


def random_case():
    traffic = Traffic(empty_fraction=0.12, full_fraction=0.7, reserved_noise=True, coincident_pairs=2)
    case = realistic_case("random", 3303, 12, 0xC0, traffic,
                          ((0, 0), (7000, 10000), (-380, -200), (250, 600)))
    case.checks.append(("ΔR² of 0 with DR2_MIN = 0", coverage_zero_distance))
    return case


def defaults_case():
    return realistic_case("defaults", 4404, 8, 0x40, Traffic(), None)


# ----------------------------------------------------------------------------
# Boundary pairs of the log2 tables
# ----------------------------------------------------------------------------
#
# The single case carries one isolated pair for each bound B[k] of the
# range-matched table and for the value one below it, on the mantissa of
# ΔR², and again on the mantissa of the charged pT. A changed bound moves
# the LOG of either by one code and the neutral's α with it.

SIDES              = ("on", "below")
DR2_EXPONENTS      = (8, 9, 10, 11)
PT_EXPONENTS       = (8, 9, 10, 11, 12)
PAIR_UNITS         = 2 * model.TILES * model.CHARGED_PER_TILE
PLACEMENT_ATTEMPTS = 4000


@dataclass
class BoundaryPair:
    point:    tuple                 # (row, side) of the ΔR² mantissa
    pt_point: tuple                 # (row, side) of the pT mantissa
    position: int
    charged:  int
    neutral:  int


def boundary_mantissa(row, side):
    # One below B[0] is the mantissa 255 of the next lower exponent
    bound = model.FRACTION_BOUND[row]
    return bound if side == "on" else (bound - 1) & 0xFF


def log_parts(value):
    exponent = value.bit_length() - 1
    if exponent < 8:
        return exponent, (value << (8 - exponent)) & 0xFF
    return exponent, (value >> (exponent - 8)) & 0xFF


def rtl_fraction(mantissa, bounds):
    # F(m) as the comparators and thermometer decoder of the RTL form it, so
    # that a changed bound gives the RTL's code and not the model's
    above = [mantissa >= bound for bound in bounds] + [False]
    fraction = 0
    for bit in range(6):
        step = 1 << bit
        for row in range(step, 64, 2 * step):
            if above[row] and not above[row + step]:
                fraction |= step
    return fraction


@functools.lru_cache(maxsize=None)
def bound_flips(mantissa):
    # F(m) under each inverted bit of one bound that moves it
    flips = {}
    for row, bound in enumerate(model.FRACTION_BOUND):
        for bit in range(8):
            changed = bound ^ (1 << bit)
            if (mantissa >= changed) == (mantissa >= bound):
                continue
            bounds = list(model.FRACTION_BOUND)
            bounds[row] = changed
            fraction = rtl_fraction(mantissa, bounds)
            if fraction != model.LOG_FRACTION[mantissa]:
                flips[row, bit] = fraction
    return flips


def flipped_logs(value):
    exponent, mantissa = log_parts(value)
    return {flip: 64 * exponent + fraction for flip, fraction in bound_flips(mantissa).items()}


def term_alpha(log_pt2, log_dr2):
    return model.alpha_code(model.antilog_term(log_pt2 - log_dr2 + model.PAIR_SCALE))


def pair_shows_flips(pt, distance):
    # Every flip that moves LOG(ΔR²) or LOG(pT) must move α of the lone term
    log_pt2 = model.charged_log_pt2(pt)
    log_dr2 = model.log2_code(distance)
    alpha = term_alpha(log_pt2, log_dr2)
    return (all(term_alpha(log_pt2, code) != alpha for code in flipped_logs(distance).values())
            and all(term_alpha(2 * code, log_dr2) != alpha for code in flipped_logs(pt).values()))


def square_pairs(distance):
    pairs = []
    for delta_eta in range(min(255, math.isqrt(distance)) + 1):
        rest = distance - delta_eta * delta_eta
        delta_phi = math.isqrt(rest)
        if delta_phi * delta_phi == rest and delta_phi <= 255:
            pairs.append((delta_eta, delta_phi))
    return pairs


def boundary_values(rng, index, point, pt_point, config):
    # ΔR² inside the window and pT on the two mantissas, at exponents taken
    # in turn
    mantissa, pt_mantissa = boundary_mantissa(*point), boundary_mantissa(*pt_point)
    for attempt in range(len(DR2_EXPONENTS) * len(PT_EXPONENTS)):
        exponent = DR2_EXPONENTS[(index + attempt) % len(DR2_EXPONENTS)]
        step = 1 << (exponent - 8)
        low = (1 << exponent) + mantissa * step
        distances = [d for d in range(low, low + step)
                     if max(config.dr2_min, 1) <= d <= config.dr2_max and square_pairs(d)]
        if not distances:
            continue
        distance = rng.choice(distances)
        exponent = PT_EXPONENTS[(index + attempt) % len(PT_EXPONENTS)]
        pt = 1 << exponent | pt_mantissa << (exponent - 8) | rng.randrange(1 << (exponent - 8))
        if pair_shows_flips(pt, distance):
            return pt, distance
    return None


def contributes(neutral_eta, neutral_phi, charged, config):
    entry = model.decode_charged_buffer(model.charged_buffer_word(charged))
    return model.pair_contributes(model.pair_distance(neutral_eta, neutral_phi, entry), entry, config)


def adds_to_sums(charged):
    entry = model.decode_charged_buffer(model.charged_buffer_word(charged))
    return bool(entry.filled and entry.vertex)


def place_boundary_pair(rng, config, charged, neutral, taken, word, lane, pt, distance):
    # The neutral sees no charged word but its own, and no other filled
    # neutral sees the new charged word, so the lone term sets the α
    free = [n for n in range(lane, len(neutral.words), 2) if n not in taken]
    if not free:
        return None
    empty = [n for n in free if not neutral.words[n] & PT_MAX]
    offsets = square_pairs(distance)
    for _ in range(PLACEMENT_ATTEMPTS):
        delta_eta, delta_phi = rng.choice(offsets)
        if rng.getrandbits(1):
            delta_eta, delta_phi = delta_phi, delta_eta
        delta_eta *= rng.choice((1, -1))
        delta_phi *= rng.choice((1, -1))
        neutral_eta, neutral_phi = rng.randint(-512, 511), rng.randint(-512, 511)
        charged_eta, charged_phi = neutral_eta - delta_eta, neutral_phi - delta_phi
        if not (-512 <= charged_eta <= 511 and -512 <= charged_phi <= 511):
            continue
        index = rng.choice(empty or free)
        if any(contributes(neutral_eta, neutral_phi, other, config)
               for position, other in enumerate(charged.words) if position != word):
            continue
        candidate = charged_word(pt, charged_eta, charged_phi, 1)
        seen = False
        for position, other in enumerate(neutral.words):
            fields = model.decode_neutral(other)
            if position != index and fields.pt and contributes(fields.eta, fields.phi, candidate, config):
                seen = True
                break
        if seen:
            continue
        # A filled neutral keeps its pT and particle, and so its class
        replaced = model.decode_neutral(neutral.words[index])
        if replaced.pt:
            neutral_pt, particle = replaced.pt, replaced.particle
        else:
            neutral_pt, particle = draw_pt(rng), rng.randrange(8)
        charged.words[word] = candidate
        neutral.words[index] = neutral_word(neutral_pt, neutral_eta, neutral_phi, particle)
        return index
    return None


def add_boundary_pairs(rng, case, event, charged, neutral):
    points = [(row, side) for row in range(len(model.FRACTION_BOUND)) for side in SIDES]
    pt_points = list(points)
    pt_flips = set()
    pairs = []
    for index, point in enumerate(points):
        # Stride 7 visits all 96 pair units in the first 96 pairs. The offset
        # puts row 45's bound on the unit of tile 0, lane 1, slot 1.
        unit = (7 * index + 91) % PAIR_UNITS
        word, lane = unit % model.WORDS_PER_REGION, unit // model.WORDS_PER_REGION

        # The α of a lone term keeps the fraction of 2 LOG(pT) - LOG(ΔR²),
        # and fractions 0 and 1 give one α, so a pT point is taken only where
        # every flip moves α. The point that adds most flips to the input
        # writer's lane of this charged word is tried first.
        def gain(pt_point):
            flips = bound_flips(boundary_mantissa(*pt_point))
            return len({(word % 2, flip) for flip in flips} - pt_flips)

        start = (index + len(points) // 2) % len(points)
        candidates = sorted(pt_points[start:] + pt_points[:start], key=gain, reverse=True)
        for pt_point in candidates:
            values = boundary_values(rng, index, point, pt_point, case.config)
            if values is not None:
                break
        else:
            raise SystemExit(f"case {case.name}: no pT point shows every flip with ΔR² point {point}")
        pt_points.remove(pt_point)
        pt_flips |= {(word % 2, flip) for flip in bound_flips(boundary_mantissa(*pt_point))}
        pt, distance = values

        # Regions where that charged word adds to no sum come first, so the
        # realistic neutrals keep more of their sums
        regions = sorted(range(model.REGIONS),
                         key=lambda position: (adds_to_sums(charged[position].words[word]),
                                               (position - index) % model.REGIONS))
        for position in regions:
            if any(p.position == position and p.charged == word for p in pairs):
                continue
            taken = {p.neutral for p in pairs if p.position == position}
            placed = place_boundary_pair(rng, case.config, charged[position], neutral[position],
                                         taken, word, lane, pt, distance)
            if placed is not None:
                pairs.append(BoundaryPair(point, pt_point, position, word, placed))
                break
        else:
            raise SystemExit(f"case {case.name}: no room for the pair of ΔR² point {point}")

    case.checks.append(("log2 boundary pairs", lambda run: check_boundary_pairs(run, event, pairs)[0]))
    case.reports.append(lambda run: check_boundary_pairs(run, event, pairs)[1])


# ----------------------------------------------------------------------------
# Framing case
# ----------------------------------------------------------------------------
#
# Events of the framing case, numbered 250 .. 255, 0 .. 5 (C = 6):
#
#    0  first and last on one beat opens both streams (region 0 of one beat,
#       holding Δη of 1023 and -1023); regions 1 to 5 hold the first
#       isolated arithmetic sites of edge_sites()
#    1  short regions (1, 5, 12, 23 beats); charged region 4 closes with last
#       on its 25th beat (dropped); neutral region 2 has 27 beats before
#       last, and neutral region 5 is ended in its 26th beat by the next
#       event's first
#    2  neutral first in mid-event, after 10 beats of region 3, so neutral
#       regions 4 and 5 are empty
#    3  charged first just after the third last, so charged regions 3 to 5
#       are empty and their neutrals get α = -4096
#    4  all-empty event with short regions and junk fields; then stray beats
#       without first on both streams (one carries last) and a whole event
#       sent without first, all dropped
#    5  pT saturation on both streams, neutral pT at each band threshold and
#       one below it (thresholds out of order)
#    6  ended on both streams in region 1 by a beat with first and last
#    7  begun by that beat, so region 0 holds one beat
#    8  30 charged beats before last in region 0 (4C = 24 at C = 6), and
#       stray charged beats after the sixth last
#    9  the remaining arithmetic sites, with realistic regions after them
#   10  first in mid-event on both streams: charged after 7 beats of region
#       1, neutral after 20 beats of region 5
#   11  realistic traffic, completing the case
#
# The expected framed region lengths and drop counts follow from this list
# and are compared with the model's framing.

FRAMING_SEED    = 5505
FRAMING_FIRST   = 250
FRAMING_DR2_MIN = 26
FRAMING_DR2_MAX = 70009
FRAMING_BANDS   = [30, 10, 50]
SITE_CENTERS    = [(256, 256), (256, -256), (-256, 256), (-256, -256)]
SITE_NEUTRAL_WORDS = [3, 16, 29, 42]


def two_squares(distance):
    # (Δη, Δφ) with both at most 255 and the given ΔR²
    for delta_eta in range(256):
        rest = distance - delta_eta * delta_eta
        if rest < 0:
            break
        delta_phi = math.isqrt(rest)
        if delta_phi * delta_phi == rest and delta_phi <= 255:
            return delta_eta, delta_phi
    raise ValueError(f"ΔR² {distance} is not a sum of two squares up to 255")


def distance_with_log(code):
    # Smallest ΔR² from DR2_MIN on whose LOG is the given code
    distance = FRAMING_DR2_MIN
    while True:
        if model.log2_code(distance) == code:
            try:
                two_squares(distance)
                return distance
            except ValueError:
                pass
        distance += 1


@dataclass
class Site:
    name:       str
    offsets:    list                # (Δη, Δφ) per charged, Δ = neutral - charged
    charged_pt: int = 40
    vertex:     int = 1
    neutral_pt: int = 60
    expect:     object = "positive"  # "positive", "zero" or an exact sum
    slots:      list = None


def edge_sites():
    term_27_63 = distance_with_log(1790 + 640 - (27 * 64 + 63))
    term_28_0 = distance_with_log(1790 + 640 - 28 * 64)
    below_zero = distance_with_log(641)
    return [
        Site("ΔR² = DR2_MIN", [two_squares(FRAMING_DR2_MIN)]),
        Site("ΔR² = DR2_MIN - 1", [two_squares(FRAMING_DR2_MIN - 1)], expect="zero"),
        Site("ΔR² = DR2_MAX", [two_squares(FRAMING_DR2_MAX)]),
        Site("ΔR² = DR2_MAX + 1", [two_squares(FRAMING_DR2_MAX + 1)], expect="zero"),
        Site("Δη = 255", [(255, 0)]),
        Site("Δη = -255", [(-255, 3)]),
        Site("Δη = 256", [(256, 0)], expect="zero"),
        Site("Δη = -256", [(-256, -2)], expect="zero"),
        Site("Δφ = 255", [(-2, 255)]),
        Site("Δφ = -255", [(0, -255)]),
        Site("Δφ = 256", [(0, 256)], expect="zero"),
        Site("Δφ = -256", [(1, -256)], expect="zero"),
        Site("x = 0, sum of 1", [(32, 0)], charged_pt=1, expect=1),
        Site("x = -1", [two_squares(below_zero)], charged_pt=1, expect="zero"),
        Site("largest unsaturated term", [two_squares(term_27_63)], charged_pt=PT_MAX,
             neutral_pt=PT_MAX, expect=265289728),
        Site("saturated term", [two_squares(term_28_0)], charged_pt=PT_MAX, expect=model.SUM_MAX),
        Site("two terms below saturation", [(32, 32)] * 2, charged_pt=PT_MAX, expect=262668288),
        Site("tile sum saturation", [(32, 32)] * 3, charged_pt=PT_MAX, expect=model.SUM_MAX,
             slots=[36, 37, 38]),
        Site("reduction saturation", [(32, 32)] * 3, charged_pt=PT_MAX, expect=model.SUM_MAX,
             slots=[1, 20, 44]),
        Site("vertex flag 0", [(6, 8)], vertex=0, expect="zero"),
        Site("empty charged slot", [(6, 8)], charged_pt=0, expect="zero"),
    ]


def center_accepts(center, offsets):
    # A site at coordinate +256 takes Δ of -255 .. 256, at -256 Δ of -256 .. 255
    for delta_eta, delta_phi in offsets:
        for coordinate, delta in ((center[0], delta_eta), (center[1], delta_phi)):
            if coordinate > 0 and not -255 <= delta <= 256:
                return False
            if coordinate < 0 and not -256 <= delta <= 255:
                return False
    return True


def place_sites(rng, sites):
    # Up to four isolated sites per region. The rest of the charged slots
    # hold vertex-0 or empty candidates, so any site sum comes from its own
    # charged candidates alone.
    regions = []
    pending = list(sites)
    traffic = Traffic()
    fixed_slots = {slot for site in sites if site.slots for slot in site.slots}
    while pending:
        charged = []
        for _ in range(model.WORDS_PER_REGION):
            if rng.random() < 0.5:
                charged.append(charged_word(draw_pt(rng), draw_angle(rng, traffic), draw_angle(rng, traffic), 0))
            else:
                charged.append(charged_word(0, draw_angle(rng, traffic), draw_angle(rng, traffic), 1))
        neutral = [draw_neutral(rng, traffic) for _ in range(model.WORDS_PER_REGION)]
        placed = []
        free_slots = [slot for slot in range(model.WORDS_PER_REGION) if slot not in fixed_slots]
        for center, neutral_index in zip(SITE_CENTERS, SITE_NEUTRAL_WORDS):
            site = next((s for s in pending if center_accepts(center, s.offsets)), None)
            if site is None:
                continue
            pending.remove(site)
            neutral[neutral_index] = neutral_word(site.neutral_pt, center[0], center[1], rng.randrange(8))
            # Automatic slots are spread over the tiles
            slots = site.slots or [free_slots[(7 * len(placed) + 13 * k) % len(free_slots)]
                                   for k in range(len(site.offsets))]
            for slot, (delta_eta, delta_phi) in zip(slots, site.offsets):
                if slot in free_slots:
                    free_slots.remove(slot)
                charged[slot] = charged_word(site.charged_pt, center[0] - delta_eta, center[1] - delta_phi, site.vertex)
            placed.append((site, neutral_index, slots))
        regions.append((SentRegion(charged), SentRegion(neutral), placed))
    return regions


def wrap_region():
    # Differences of ±1023 that a 10-bit subtractor would wrap into the window
    charged = [charged_word(50, -512, 10, 1), charged_word(50, 511, 290, 1)]
    neutral = [neutral_word(60, 511, 0, 1), neutral_word(60, -512, 300, 2)]
    return SentRegion(charged), SentRegion(neutral)


def framing_config(rng):
    config = model.Config()
    config.dr2_min = FRAMING_DR2_MIN
    config.dr2_max = FRAMING_DR2_MAX
    config.pt_band = list(FRAMING_BANDS)
    config.eta_bands = spread_eta_bands(rng)
    config.median = [rng.randint(-340, -230) for _ in range(model.CLASSES)]
    config.rms_inv = [rng.randint(300, 520) for _ in range(model.CLASSES)]

    # Extreme classes: a fixed address, and clamps at both ends
    config.rms_inv[1] = 0
    config.median[6], config.rms_inv[6] = -4096, 1023
    config.median[11], config.rms_inv[11] = 4095, 1023
    config.median[12], config.rms_inv[12] = 1151, 1
    config.weight_map = random_weight_maps(rng)
    return config


@dataclass
class Planned:
    # Expected framing of one stream, from the plan
    lengths: list = field(default_factory=list)
    dropped: int = 0


def plan_event(planned, regions, limit=FULL_REGION):
    lengths = [min(region.beats, limit) for region in regions]
    planned.dropped += sum(max(0, region.beats - limit) for region in regions)
    planned.lengths.append(lengths + [0] * (model.REGIONS - len(lengths)))


def full(rng, kind, beats=FULL_REGION, closes=True):
    region = realistic_region(rng, Traffic(), beats, kind)
    region.closes = closes
    return region


def empty_region(rng, beats, kind):
    # pT of zero with every other field filled
    traffic = Traffic(reserved_noise=True)
    words = []
    for _ in range(2 * beats):
        if kind == "charged":
            words.append(charged_word(0, draw_angle(rng, traffic), draw_angle(rng, traffic), 1,
                                      rng.getrandbits(64) & CHARGED_RESERVED))
        else:
            words.append(neutral_word(0, draw_angle(rng, traffic), draw_angle(rng, traffic), rng.randrange(8),
                                      rng.getrandbits(64) & NEUTRAL_RESERVED))
    return SentRegion(words)


def band_edge_region(rng, kind):
    region = full(rng, kind)
    if kind == "charged":
        for slot in rng.sample(range(len(region.words)), 6):
            word = model.decode_charged_buffer(model.charged_buffer_word(region.words[slot]))
            region.words[slot] = charged_word(PT_MAX, word.eta, word.phi, 1)
        return region
    specials = [PT_MAX, PT_MAX, 1]
    for threshold in FRAMING_BANDS:
        specials += [threshold - 1, threshold]
    for slot, pt in zip(rng.sample(range(len(region.words)), len(specials)), specials):
        word = model.decode_neutral(region.words[slot])
        region.words[slot] = neutral_word(pt, word.eta, word.phi, word.particle)
    return region


def framing_case():
    rng = random.Random(FRAMING_SEED)
    case = Case("framing", framing_config(rng))
    plan_charged, plan_neutral = Planned(), Planned()
    number = FRAMING_FIRST

    def both(charged, neutral):
        nonlocal number
        send_event(case.charged, number, charged)
        send_event(case.neutral, number, neutral)
        plan_event(plan_charged, charged)
        plan_event(plan_neutral, neutral)
        number = (number + 1) & 0xFF

    # 0  one-beat region 0, arithmetic sites
    wrap_charged, wrap_neutral = wrap_region()
    site_regions = place_sites(rng, edge_sites())
    assert len(site_regions) <= 2 * model.REGIONS - 1, "sites do not fit in events 0 and 9"
    while len(site_regions) < 2 * model.REGIONS - 1:
        site_regions.append((full(rng, "charged"), full(rng, "neutral"), []))
    first_sites, later_sites = site_regions[:model.REGIONS - 1], site_regions[model.REGIONS - 1:]
    both([wrap_charged] + [r[0] for r in first_sites], [wrap_neutral] + [r[1] for r in first_sites])
    site_places = [(0, position, r[2]) for position, r in enumerate(first_sites, start=1)]
    site_places += [(9, position, r[2]) for position, r in enumerate(later_sites)]
    case.checks.append(("isolated arithmetic sites", lambda run: check_sites(run, site_places)))

    # 1  short and long regions
    both([full(rng, "charged", b) for b in (1, 5, 12, 23, 25, 24)],
         [full(rng, "neutral", 24), full(rng, "neutral", 7), full(rng, "neutral", 27),
          full(rng, "neutral", 23), full(rng, "neutral", 12), full(rng, "neutral", 26, closes=False)])

    # 2  neutral first in region 3
    both([full(rng, "charged") for _ in range(6)],
         [full(rng, "neutral") for _ in range(3)] + [full(rng, "neutral", 10, closes=False)])

    # 3  charged first after the third last
    both([full(rng, "charged") for _ in range(3)], [full(rng, "neutral") for _ in range(6)])

    # 4  all-empty event, strays and an event without first
    both([empty_region(rng, b, "charged") for b in (24, 3, 1, 24, 2, 24)],
         [empty_region(rng, b, "neutral") for b in (24, 1, 5, 24, 24, 2)])
    send_loose(case.charged, [full(rng, "charged", 1), full(rng, "charged", 1, closes=False)])
    send_loose(case.neutral, [full(rng, "neutral", 1, closes=False), full(rng, "neutral", 1),
                              full(rng, "neutral", 1, closes=False)])
    send_loose(case.charged, [full(rng, "charged") for _ in range(6)])
    send_loose(case.neutral, [full(rng, "neutral") for _ in range(6)])
    plan_charged.dropped += 2 + EVENT_BEATS
    plan_neutral.dropped += 3 + EVENT_BEATS

    # 5  pT saturation and band edges
    both([band_edge_region(rng, "charged") for _ in range(6)],
         [band_edge_region(rng, "neutral") for _ in range(6)])

    # 6  ended by a beat with first and last; 7 begun by it
    both([full(rng, "charged"), full(rng, "charged", 3, closes=False)],
         [full(rng, "neutral", 20), full(rng, "neutral", 3, closes=False)])
    both([full(rng, "charged", 1)] + [full(rng, "charged") for _ in range(5)],
         [full(rng, "neutral", 1)] + [full(rng, "neutral") for _ in range(5)])

    # 8  30 charged beats before last, then strays
    both([full(rng, "charged", 30)] + [full(rng, "charged") for _ in range(5)],
         [full(rng, "neutral") for _ in range(6)])
    send_loose(case.charged, [full(rng, "charged", 4, closes=False)])
    plan_charged.dropped += 4

    # 9  the remaining arithmetic sites
    both([r[0] for r in later_sites], [r[1] for r in later_sites])

    # 10 first in mid-event on both streams
    both([full(rng, "charged"), full(rng, "charged", 7, closes=False)],
         [full(rng, "neutral") for _ in range(5)] + [full(rng, "neutral", 20, closes=False)])

    # 11 realistic, completing the case
    charged, neutral = realistic_event(rng, Traffic())
    both(charged, neutral)

    case.checks.append(("framing as planned", lambda run: check_framing(run, plan_charged, plan_neutral)))
    case.checks.append(("arithmetic edges", coverage_framing_edges))
    return case


# ----------------------------------------------------------------------------
# Pair-unit case
# ----------------------------------------------------------------------------
#
# Each region holds one isolated pair for every charged word, with the
# neutral in lane 0 for half of the words and in lane 1 for the other half,
# so two regions take all 96 pair units once. Each such pair of regions
# puts one kind of pair on every unit:
#
#   saturated terms, with 2 LOG(pT) - LOG(ΔR²) + 640 in 1792 .. 2047 and
#     again from 2048, where the pair unit's 5-bit exponent field wraps
#   every ΔR² up to 16 that is a sum of two squares, whose mantissa holds
#     the padding bits of the log table
#   the ΔR² mantissa on and one below each bound B[k] for k < 8
#
# The words sit on a grid of 7 x 7 cells, 146 apart, and DR2_MAX of 4095
# keeps every |Δ| of a pair within 63, so no neutral sees another cell.

UNIT_SEED      = 6606
UNIT_FIRST     = 0x60
UNIT_DR2_MIN   = 1
UNIT_DR2_MAX   = 4095
UNIT_PITCH     = 146
UNIT_CELLS     = 7
UNIT_DISTANCES = (1, 2, 4, 5, 8, 9, 10, 13, 16)
UNIT_ROWS      = 8
SATURATION     = 28 * 64


def unit_rounds():
    rounds = [("saturated", "below wrap"), ("saturated", "from wrap")]
    rounds += [("distance", distance) for distance in UNIT_DISTANCES]
    rounds += [("bound", (row, side)) for row in range(UNIT_ROWS) for side in SIDES]
    return rounds


def unsaturated_term(code):
    # The pair unit's shifted antilogarithm, which its saturation flag overrides
    exponent = (code >> 6) & 31
    return ((model.ANTILOG_MANTISSA[code & 63] << exponent) >> 8) & model.SUM_MAX


def mantissa_flips(value):
    # LOG(value) with one bit of its mantissa inverted, where that moves F
    exponent, mantissa = log_parts(value)
    codes = set()
    for bit in range(8):
        fraction = model.LOG_FRACTION[mantissa ^ (1 << bit)]
        if fraction != model.LOG_FRACTION[mantissa]:
            codes.add(64 * exponent + fraction)
    return codes


def site_codes(kind, distance):
    return flipped_logs(distance).values() if kind == "bound" else mantissa_flips(distance)


def shows_saturation(pt, distance, point):
    code = model.charged_log_pt2(pt) - model.log2_code(distance) + model.PAIR_SCALE
    wrapped = code >= 2048
    if code < SATURATION or wrapped != (point == "from wrap"):
        return False
    return model.alpha_code(unsaturated_term(code)) != model.alpha_code(model.SUM_MAX)


def shows_codes(pt, distance, codes):
    log_pt2 = model.charged_log_pt2(pt)
    log_dr2 = model.log2_code(distance)
    term = model.antilog_term(log_pt2 - log_dr2 + model.PAIR_SCALE)
    if not 0 < term < model.SUM_MAX:
        return False
    alpha = model.alpha_code(term)
    return all(term_alpha(log_pt2, code) != alpha for code in codes)


def bound_distances(point):
    # ΔR² within DR2_MAX with the bound point's mantissa
    mantissa = boundary_mantissa(*point)
    distances = []
    for exponent in DR2_EXPONENTS:
        step = 1 << (exponent - 8)
        low = (1 << exponent) + mantissa * step
        distances += [d for d in range(low, low + step) if d <= UNIT_DR2_MAX and square_pairs(d)]
    return distances


SATURATION_DISTANCES = tuple(d for d in range(1, 65) if square_pairs(d))


def unit_pair(rng, kind, point):
    # (pT, ΔR²) of one pair of the given kind
    for _ in range(PLACEMENT_ATTEMPTS):
        if kind == "saturated":
            distance = rng.choice(SATURATION_DISTANCES)
            pt = rng.randint(1 << 11, PT_MAX)
            if shows_saturation(pt, distance, point):
                return pt, distance
        else:
            distance = point if kind == "distance" else rng.choice(bound_distances(point))
            pt = rng.randint(8, 4000)
            if shows_codes(pt, distance, site_codes(kind, distance)):
                return pt, distance
    raise SystemExit(f"case pair_units: no pair of kind {kind} {point}")


@dataclass
class UnitSite:
    kind:     str
    point:    object
    event:    int
    position: int
    word:     int
    neutral:  int


def unit_region(rng, kind, point, flipped, event, position, sites):
    words = model.WORDS_PER_REGION
    half = words // 2
    cells = rng.sample(range(UNIT_CELLS * UNIT_CELLS), words)
    charged = [0] * words
    neutral = [0] * words
    for word, cell in enumerate(cells):
        lane = int(word >= half) ^ flipped
        index = 2 * (word % half) + lane
        pt, distance = unit_pair(rng, kind, point)
        delta_eta, delta_phi = rng.choice(square_pairs(distance))
        if rng.getrandbits(1):
            delta_eta, delta_phi = delta_phi, delta_eta
        delta_eta *= rng.choice((1, -1))
        delta_phi *= rng.choice((1, -1))
        eta = -512 + UNIT_PITCH * (cell // UNIT_CELLS) + UNIT_PITCH // 2
        phi = -512 + UNIT_PITCH * (cell % UNIT_CELLS) + UNIT_PITCH // 2
        charged[word] = charged_word(pt, eta, phi, 1)
        neutral[index] = neutral_word(rng.randint(1, 400), eta + delta_eta, phi + delta_phi, rng.randrange(8))
        sites.append(UnitSite(kind, point, event, position, word, index))
    return SentRegion(charged), SentRegion(neutral)


def pair_units_case():
    rng = random.Random(UNIT_SEED)
    config = realistic_config(rng, (UNIT_DR2_MIN, UNIT_DR2_MIN), (UNIT_DR2_MAX, UNIT_DR2_MAX),
                              (-340, -230), (300, 520))
    case = Case("pair_units", config)
    regions = []
    sites = []
    for kind, point in unit_rounds():
        for flipped in (0, 1):
            position = len(regions)
            regions.append(unit_region(rng, kind, point, flipped, position // model.REGIONS,
                                       position % model.REGIONS, sites))
    assert len(regions) % model.REGIONS == 0, "rounds do not fill whole events"
    for event in range(len(regions) // model.REGIONS):
        chosen = regions[event * model.REGIONS:(event + 1) * model.REGIONS]
        send_event(case.charged, UNIT_FIRST + event, [region[0] for region in chosen])
        send_event(case.neutral, UNIT_FIRST + event, [region[1] for region in chosen])
    case.checks.append(("pair-unit sites", lambda run: check_unit_sites(run, sites)[0]))
    case.reports.append(lambda run: check_unit_sites(run, sites)[1])
    return case


# ----------------------------------------------------------------------------
# Hard-neutral keep case
# ----------------------------------------------------------------------------
#
# PT_KEEP sits mid-range. Every event holds, in each lane, a neutral at
# PT_KEEP, one at PT_KEEP - 1 and one at 16383, and its share of the 14
# values that differ from PT_KEEP in one bit. A kept neutral opens every
# event in lane 0 and one closes it in lane 1. One region keeps every filled
# slot. Reserved bits carry noise, so input bit 34 is set on neutrals that
# are not kept, and one map byte in eight is 255, so neutrals below PT_KEEP
# also leave with weight 255.

KEEP_SEED      = 7707
KEEP_FIRST     = 0xE0
KEEP_EVENTS    = 5
KEEP_THRESHOLD = 0x1A68
KEEP_REGION    = (2, 3)
KEEP_EMPTY     = 3
EDGE_SEED      = 7708
EDGE_MIN_FIRST = 0x50
EDGE_MAX_FIRST = 0x68


def spread_weight(rng):
    roll = rng.random()
    if roll < 1 / 8:
        return 255
    if roll < 3 / 16:
        return 0
    return rng.randrange(256)


def spread_weight_maps(rng):
    return [[sum(spread_weight(rng) << (8 * band) for band in range(4)) for _ in range(model.MAP_WORDS)]
            for _ in range(2)]


def with_pt(word, pt):
    return (word & ~PT_MAX) | pt


def kept_pt(rng, threshold):
    roll = rng.random()
    if roll < 1 / 6:
        return threshold
    if roll < 1 / 3:
        return PT_MAX
    return rng.randint(threshold, PT_MAX)


def all_kept_region(rng, traffic, threshold):
    # KEEP_EMPTY empty slots in each lane, every other slot kept
    words = [draw_neutral(rng, traffic) for _ in range(2 * FULL_REGION)]
    empty = set(rng.sample(range(0, 2 * FULL_REGION, 2), KEEP_EMPTY))
    empty |= set(rng.sample(range(1, 2 * FULL_REGION, 2), KEEP_EMPTY))
    return SentRegion([with_pt(word, 0 if index in empty else kept_pt(rng, threshold))
                       for index, word in enumerate(words)])


def place_keep_values(rng, neutral, values, skip, taken):
    # Each value on a slot of its lane of its own, outside the skipped region
    for lane, pt in values:
        slots = [(position, index) for position, region in enumerate(neutral) if position != skip
                 for index in range(lane, len(region.words), 2) if (position, index) not in taken]
        position, index = rng.choice(slots)
        taken.add((position, index))
        neutral[position].words[index] = with_pt(neutral[position].words[index], pt)


def keep_case(name="pt_keep", threshold=KEEP_THRESHOLD, seed=KEEP_SEED, first=KEEP_FIRST):
    rng = random.Random(seed)
    config = realistic_config(rng, (2, 12), (11000, 16000), (-340, -230), (300, 520))
    config.pt_keep = threshold
    config.weight_map = spread_weight_maps(rng)
    case = Case(name, config)
    traffic = Traffic(reserved_noise=True)

    for event in range(KEEP_EVENTS):
        charged, neutral = realistic_event(rng, traffic)
        skip = None
        if event == KEEP_REGION[0]:
            skip = KEEP_REGION[1]
            neutral[skip] = all_kept_region(rng, traffic, threshold)

        # Kept neutrals on both sides of the event boundary
        last = neutral[-1].words
        neutral[0].words[0] = with_pt(neutral[0].words[0], kept_pt(rng, threshold))
        last[-1] = with_pt(last[-1], kept_pt(rng, threshold))
        taken = {(0, 0), (model.REGIONS - 1, len(last) - 1)}

        # A pT of 0 is an empty slot, which the traffic holds anyway
        values = [(lane, pt) for lane in (0, 1) for pt in (threshold, threshold - 1, PT_MAX)]
        values += [(lane, threshold ^ (1 << bit)) for lane in (0, 1) for bit in range(event, 14, KEEP_EVENTS)]
        place_keep_values(rng, neutral, [(lane, pt) for lane, pt in values if pt], skip, taken)

        send_event(case.charged, first + event, charged)
        send_event(case.neutral, first + event, neutral)

    # The tally is made once, by the check, and read by the notes
    outcome = {}

    def check(run):
        errors, outcome["lines"] = keep_tally(run, first)
        return errors

    case.checks.append(("hard-neutral keep", check))
    case.notes = [lambda run, line=line: outcome["lines"][line] for line in range(3)]
    case.reports = list(case.notes)
    return case


# The two ends of PT_KEEP's range share one seed, so that the cases differ
# in PT_KEEP alone among the configuration writes and a rewrite from one to
# the other changes nothing else
def keep_min_case():
    return keep_case("pt_keep_min", 1, EDGE_SEED, EDGE_MIN_FIRST)


def keep_max_case():
    return keep_case("pt_keep_max", PT_MAX, EDGE_SEED, EDGE_MAX_FIRST)


# ----------------------------------------------------------------------------
# Checks on the model's result
# ----------------------------------------------------------------------------

def check_framing(run, plan_charged, plan_neutral):
    errors = []
    for name, framed, planned in (("charged", run.charged, plan_charged), ("neutral", run.neutral, plan_neutral)):
        lengths = [[len(region) for region in event.regions] for event in framed.events]
        if lengths != planned.lengths:
            errors.append(f"{name} region lengths {lengths} against plan {planned.lengths}")
        if framed.dropped != planned.dropped:
            errors.append(f"{name} drops {framed.dropped} against plan {planned.dropped}")
    return errors


def neutral_sum(word, tile_slots, config):
    neutral = model.decode_neutral(word)
    return model.central_sum(model.tile_sums(neutral.eta, neutral.phi, tile_slots, config))


def check_sites(run, site_places):
    errors = []
    config = run.config
    for event, position, placed in site_places:
        charged_event = run.charged.events[event]
        neutral_event = run.neutral.events[event]
        tile_slots = model.load_tiles(charged_event.regions[position])
        words = model.region_words(neutral_event.regions[position])
        entries = [entry for slots in tile_slots for entry in slots]
        for site, neutral_index, slots in placed:
            neutral = model.decode_neutral(words[neutral_index])

            # Isolation: no filled vertex charged of another site in the window
            for index, entry in enumerate(entries):
                near = model.pair_distance(neutral.eta, neutral.phi, entry) is not None
                if near and entry.filled and entry.vertex and index not in slots:
                    errors.append(f"site '{site.name}' sees charged word {index}")

            total = neutral_sum(words[neutral_index], tile_slots, config)
            terms = [model.pair_term(neutral.eta, neutral.phi, entries[s], config) for s in slots]
            if site.expect == "positive":
                good = total > 0
            elif site.expect == "zero":
                good = total == 0
            else:
                good = total == site.expect
            if "saturation" in site.name and not all(0 < term < model.SUM_MAX for term in terms):
                good = False
            if not good:
                errors.append(f"site '{site.name}' sum {total}, terms {terms}, expected {site.expect}")
    return errors


def check_boundary_pairs(run, event, pairs):
    errors = []
    config = run.config
    charged_event = run.charged.events[event]
    neutral_event = run.neutral.events[event]
    points = {"ΔR²": set(), "pT": set()}
    seen = {"ΔR²": set(), "pT": set()}
    for pair in pairs:
        name = f"pair of ΔR² point {pair.point}"
        charged_beats = charged_event.regions[pair.position]
        tile_slots = model.load_tiles(charged_beats)
        entries = [entry for slots in tile_slots for entry in slots]
        word = model.region_words(neutral_event.regions[pair.position])[pair.neutral]
        neutral = model.decode_neutral(word)

        near = [index for index, entry in enumerate(entries)
                if model.pair_contributes(model.pair_distance(neutral.eta, neutral.phi, entry), entry, config)]
        if near != [pair.charged]:
            errors.append(f"{name} sees charged words {near}")
            continue

        pt = model.region_words(charged_beats)[pair.charged] & PT_MAX
        distance = model.pair_distance(neutral.eta, neutral.phi, entries[pair.charged])
        for kind, value, point in (("ΔR²", distance, pair.point), ("pT", pt, pair.pt_point)):
            mantissa = boundary_mantissa(*point)
            if log_parts(value)[1] == mantissa and value >= 256:
                points[kind].add(point)
            else:
                errors.append(f"{name}: {kind} {value} has not the mantissa {mantissa}")

        # Bound flips as the pair unit and the input writer's lane see them
        log_pt2 = model.charged_log_pt2(pt)
        log_dr2 = model.log2_code(distance)
        alpha = model.alpha_code(neutral_sum(word, tile_slots, config))
        unit = (pair.charged // model.CHARGED_PER_TILE, pair.neutral % 2, pair.charged % model.CHARGED_PER_TILE)
        for flip, code in flipped_logs(distance).items():
            if term_alpha(log_pt2, code) != alpha:
                seen["ΔR²"].add((unit, flip))
            else:
                errors.append(f"{name}: flip {flip} of LOG(ΔR²) leaves α at {alpha}")
        for flip, code in flipped_logs(pt).items():
            if term_alpha(2 * code, log_dr2) != alpha:
                seen["pT"].add((pair.charged % 2, flip))
            else:
                errors.append(f"{name}: flip {flip} of LOG(pT) leaves α at {alpha}")

    # Every flip that some mantissa shows, and every pair unit
    wanted = {(row, side) for row in range(len(model.FRACTION_BOUND)) for side in SIDES}
    flips = {flip for mantissa in range(256) for flip in bound_flips(mantissa)}
    units = {unit for unit, _ in seen["ΔR²"]}
    for kind in ("ΔR²", "pT"):
        if points[kind] != wanted:
            errors.append(f"{kind} misses {len(wanted - points[kind])} bound points")
        missing = flips - {flip for _, flip in seen[kind]}
        if missing:
            errors.append(f"{kind} shows no flip {sorted(missing)[:4]} and {max(0, len(missing) - 4)} more")
    if len(units) != PAIR_UNITS:
        errors.append(f"boundary pairs reach {len(units)} of {PAIR_UNITS} pair units")

    report = (f"boundary pairs {len(pairs)}: ΔR² points {len(points['ΔR²'])}, pT points {len(points['pT'])}, "
              f"bound flips shown {len({f for _, f in seen['ΔR²']})}/{len(flips)} ΔR² and "
              f"{len({f for _, f in seen['pT']})}/{len(flips)} pT, pair units {len(units)}/{PAIR_UNITS}, "
              f"unit flips {len(seen['ΔR²'])}/{PAIR_UNITS * len(flips)}, "
              f"lane flips {len(seen['pT'])}/{2 * len(flips)}")
    return errors, report


def unit_of(site):
    return (site.word // model.CHARGED_PER_TILE, site.neutral % 2, site.word % model.CHARGED_PER_TILE)


def check_unit_sites(run, sites):
    errors = []
    config = run.config
    units = {(kind, point): set() for kind, point in unit_rounds()}
    for site in sites:
        name = f"{site.kind} {site.point}, event {site.event} region {site.position} word {site.word}"
        charged_beats = run.charged.events[site.event].regions[site.position]
        tile_slots = model.load_tiles(charged_beats)
        entries = [entry for slots in tile_slots for entry in slots]
        word = model.region_words(run.neutral.events[site.event].regions[site.position])[site.neutral]
        neutral = model.decode_neutral(word)

        near = [index for index, entry in enumerate(entries)
                if model.pair_contributes(model.pair_distance(neutral.eta, neutral.phi, entry), entry, config)]
        if near != [site.word]:
            errors.append(f"{name}: the neutral sees charged words {near}")
            continue

        pt = model.region_words(charged_beats)[site.word] & PT_MAX
        distance = model.pair_distance(neutral.eta, neutral.phi, entries[site.word])
        if site.kind == "saturated":
            good = (neutral_sum(word, tile_slots, config) == model.SUM_MAX
                    and shows_saturation(pt, distance, site.point))
        elif site.kind == "distance":
            good = distance == site.point and shows_codes(pt, distance, mantissa_flips(distance))
        else:
            good = (distance >= 256 and log_parts(distance)[1] == boundary_mantissa(*site.point)
                    and shows_codes(pt, distance, flipped_logs(distance).values()))
        if good:
            units[site.kind, site.point].add(unit_of(site))
        else:
            errors.append(f"{name}: pT {pt} at ΔR² {distance} does not show its kind")

    short = [key for key, reached in units.items() if len(reached) != PAIR_UNITS]
    for kind, point in short:
        errors.append(f"{kind} {point} reaches {len(units[kind, point])} of {PAIR_UNITS} pair units")
    report = (f"pair-unit sites {len(sites)}: {len(units) - len(short)} of {len(units)} kinds "
              f"on all {PAIR_UNITS} pair units")
    return errors, report


def neutral_results(run):
    # (position, lane, neutral, sum, alpha, class, address) of every filled neutral
    config = run.config
    for charged_event, neutral_event in zip(run.charged.events, run.neutral.events):
        for position in range(model.REGIONS):
            tile_slots = model.load_tiles(charged_event.regions[position])
            words = model.region_words(neutral_event.regions[position])
            for index, word in enumerate(words):
                neutral = model.decode_neutral(word)
                if neutral.pt == 0:
                    continue
                total = neutral_sum(word, tile_slots, config)
                alpha = model.alpha_code(total)
                weight_class = 4 * model.eta_band(position, config) + model.pt_band(neutral.pt, config)
                address = model.weight_address(alpha, weight_class, config)
                yield position, index % 2, neutral, total, alpha, weight_class, address


def keep_tally(run, first):
    # Every output word against the keep rule, and what the case holds. At
    # a PT_KEEP of 1 no filled neutral lies below it, and the neighbour 0 is
    # an empty slot.
    config = run.config
    threshold = config.pt_keep
    neighbours = {threshold ^ (1 << bit) for bit in range(14)} - {0}
    errors = []
    seen = Counter()
    neighbours_seen = set()
    for event, (charged_event, neutral_event) in enumerate(zip(run.charged.events, run.neutral.events)):
        for position in range(model.REGIONS):
            tile_slots = model.load_tiles(charged_event.regions[position])
            band = model.eta_band(position, config)
            sent = 2 * len(neutral_event.regions[position])
            whole = (event, position) == KEEP_REGION
            for index, word in enumerate(model.region_words(neutral_event.regions[position])):
                lane = index % 2
                beat = run.output[(event * model.REGIONS + position) * FULL_REGION + index // 2]
                result = (beat.data >> (64 * lane)) & model.WORD_MASK
                neutral = model.decode_neutral(word)
                name = f"event {event} region {position} word {index}"

                # Empty slots
                if neutral.pt == 0:
                    seen[f"empty {lane}"] += 1
                    seen["padding"] += index >= sent
                    seen[f"whole empty {lane}"] += whole
                    if result != model.empty_output_word(neutral_event.number):
                        errors.append(f"{name}: empty slot leaves as {result:016x}")
                    continue

                # Filled slots
                alpha = model.alpha_code(neutral_sum(word, tile_slots, config))
                weight_class = 4 * band + model.pt_band(neutral.pt, config)
                address = model.weight_address(alpha, weight_class, config)
                weight = model.weight_lookup(address, lane, band, config)
                keep = neutral.pt >= threshold
                if keep:
                    wanted = (neutral.pt, 255, 1)
                else:
                    wanted = ((neutral.pt * weight) >> 8, weight, 0)
                leaving = (result & PT_MAX, (result >> 38) & 0xFF, (result >> 34) & 1)
                if leaving != wanted:
                    errors.append(f"{name}: pT, weight and flag {leaving}, expected {wanted}")
                if whole and not keep:
                    errors.append(f"{name}: pT {neutral.pt} in the region that keeps every neutral")

                seen[f"kept {lane}"] += keep
                seen[f"at {lane}"] += neutral.pt == threshold
                seen[f"below {lane}"] += neutral.pt == threshold - 1
                seen[f"largest {lane}"] += neutral.pt == PT_MAX
                seen["whole filled"] += whole
                seen["kept, map weight below 255"] += keep and weight < 255
                seen["not kept, weight 255"] += not keep and weight == 255
                seen["not kept, input bit 34"] += not keep and (word >> 34) & 1
                if neutral.pt in neighbours:
                    neighbours_seen.add((lane, neutral.pt))

    # Contents the case must hold
    kinds = ("empty", "whole empty", "kept", "at", "below", "largest") if threshold > 1 else \
        ("empty", "whole empty", "kept", "at", "largest")
    wanted_counts = [f"{kind} {lane}" for kind in kinds for lane in (0, 1)]
    wanted_counts += ["whole filled", "kept, map weight below 255"]
    if threshold > 1:
        wanted_counts += ["not kept, weight 255", "not kept, input bit 34"]
    errors += [f"no {name}" for name in wanted_counts if not seen[name]]
    if len(neighbours_seen) != 2 * len(neighbours):
        errors.append(f"{len(neighbours_seen)} of {2 * len(neighbours)} one-bit neighbours of PT_KEEP")

    lines = [
        f"PT_KEEP {threshold} ({threshold:#06x}), lanes 0/1: kept {seen['kept 0']}/{seen['kept 1']}, "
        f"at PT_KEEP {seen['at 0']}/{seen['at 1']}, one below {seen['below 0']}/{seen['below 1']}, "
        f"at 16383 {seen['largest 0']}/{seen['largest 1']}, "
        f"one-bit neighbours {len(neighbours_seen)} of {2 * len(neighbours)}",
        f"event {first + KEEP_REGION[0]:#04x} region {KEEP_REGION[1]} keeps all {seen['whole filled']} "
        f"filled slots and holds {seen['whole empty 0']}/{seen['whole empty 1']} empty, "
        f"empty slots {seen['empty 0']}/{seen['empty 1']} with {seen['padding']} of padding",
        f"not kept at weight 255 {seen['not kept, weight 255']}, kept at map weight below 255 "
        f"{seen['kept, map weight below 255']}, not kept with input bit 34 set {seen['not kept, input bit 34']}",
    ]
    return errors, lines


def coverage_framing_edges(run):
    config = run.config
    seen = Counter()
    classes = set()
    for position, lane, neutral, total, alpha, weight_class, address in neutral_results(run):
        classes.add(weight_class)
        seen["alpha -4096"] += alpha == model.ALPHA_EMPTY
        seen["alpha -640"] += alpha == -640
        seen["alpha 1151"] += alpha == 1151
        seen["address 0"] += address == 0
        seen["address 255"] += address == 255
        seen["RMS_INV of 0"] += config.rms_inv[weight_class] == 0
        seen["neutral pT 16383"] += neutral.pt == PT_MAX
        for threshold in config.pt_band:
            seen[f"pT {threshold}"] += neutral.pt == threshold
            seen[f"pT {threshold - 1}"] += neutral.pt == threshold - 1
    missing = [f"no {name}" for name, count in seen.items() if not count]
    if len(classes) < model.CLASSES:
        missing.append(f"only {len(classes)} classes")
    return missing


def coverage_zero_distance(run):
    hits = 0
    config = run.config
    for charged_event, neutral_event in zip(run.charged.events, run.neutral.events):
        for position in range(model.REGIONS):
            entries = [e for slots in model.load_tiles(charged_event.regions[position]) for e in slots]
            for word in model.region_words(neutral_event.regions[position]):
                neutral = model.decode_neutral(word)
                if neutral.pt == 0:
                    continue
                for entry in entries:
                    distance = model.pair_distance(neutral.eta, neutral.phi, entry)
                    hits += distance == 0 and entry.filled and entry.vertex and config.dr2_min == 0
    return [] if hits else ["no filled vertex pair at ΔR² of 0"]


def summary(run):
    addresses = [set(), set()]
    empty = saturated = total_neutrals = 0
    classes = set()
    for position, lane, neutral, total, alpha, weight_class, address in neutral_results(run):
        addresses[lane].add(address)
        classes.add(weight_class)
        empty += total == 0
        saturated += total == model.SUM_MAX
        total_neutrals += 1
    return (f"neutrals {total_neutrals}, sum 0 {empty}, saturated {saturated}, classes {len(classes)}, "
            f"addresses {len(addresses[0])}/{len(addresses[1])}")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, case_name, layout, entries, digits, notes=()):
    lines = [f"// {path.name}  case {case_name}, written by model/gen_cases.py",
             f"// {layout}"]
    lines += [f"// {note}" for note in notes]
    lines += [f"{entry:0{digits}X}" for entry in entries]
    lines.append("F" * digits)
    path.write_text("\n".join(lines) + "\n")


def stream_entries(beats):
    return [int(beat.first) << 129 | int(beat.last) << 128 | beat.data for beat in beats]


def write_case(out, case):
    case.config.check_ranges()
    run = model.run_engine(case.config, case.charged, case.neutral)

    # Whole events on both streams, paired with equal numbers
    errors = []
    for name, framed in (("charged", run.charged), ("neutral", run.neutral)):
        if framed.incomplete:
            errors.append(f"{name} stream ends inside an event")
        if framed.discarded:
            errors.append(f"{name} stream starts without first")
    if len(run.charged.events) != len(run.neutral.events):
        errors.append("event counts differ between the streams")
    for charged_event, neutral_event in zip(run.charged.events, run.neutral.events):
        if charged_event.number != neutral_event.number:
            errors.append(f"event numbers {charged_event.number} and {neutral_event.number} paired")
    for name, check in case.checks:
        errors += [f"{name}: {error}" for error in check(run)]
    if errors:
        raise SystemExit(f"case {case.name}:\n  " + "\n  ".join(errors))

    # Files
    directory = out / case.name
    directory.mkdir(parents=True, exist_ok=True)
    writes = (case.config.register_values() if case.all_registers else []) + case.config.map_values()
    events = len(run.neutral.events)
    write_hex(directory / "cfg.hex", case.name, "{addr[11:0], data[31:0]}",
              [address << 32 | data for address, data in writes], 11)
    write_hex(directory / "chg.hex", case.name, "{2'b00, first, last, data[127:0]}",
              stream_entries(case.charged), 33)
    write_hex(directory / "neu.hex", case.name, "{2'b00, first, last, data[127:0]}",
              stream_entries(case.neutral), 33)
    write_hex(directory / "exp.hex", case.name, "{event_number[7:0], 2'b00, first, last, data[127:0]}",
              [model.expected_entry(beat) for beat in run.output], 35)
    write_hex(directory / "info.hex", case.name,
              "charged beats, neutral beats, events, expected beats",
              [len(case.charged), len(case.neutral), events, len(run.output)], 8,
              notes=[f"counted drops at C = 6: charged {run.charged.dropped}, neutral {run.neutral.dropped}"]
              + [note(run) for note in case.notes])

    # Read back through the model's own file reader
    readback, beats = model.check_case(directory, model.CHARGED_PER_TILE)
    if readback:
        raise SystemExit(f"case {case.name}: files do not read back\n  " + "\n  ".join(readback))
    line = (f"{case.name:9s} charged {len(case.charged):5d}  neutral {len(case.neutral):5d}  "
            f"events {events:3d}  expected {len(run.output):5d}  drops {run.charged.dropped}/{run.neutral.dropped}  "
            + summary(run))
    return "\n".join([line] + [f"{'':9s} {report(run)}" for report in case.reports])


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    if model.table_mismatches():
        raise SystemExit("model tables differ from the printed values; run puppi_model.py --check")
    for build in (workload_case, single_case, random_case, framing_case, defaults_case, pair_units_case,
                  keep_case, keep_min_case, keep_max_case):
        print(write_case(arguments.out, build()))


if __name__ == "__main__":
    main()
