#!/usr/bin/env python3
import random
import sys

ETA_ROWS = 15
PHI_COLUMNS = 20
CRYSTALS = ETA_ROWS * PHI_COLUMNS
WORDS = 30
CRYSTALS_PER_WORD = 10
PASSES = 5
PHASES = 6
CROSSING_CYCLES = 30
ET_LIMIT = 4095
OUTPUT_DELAY = 48
MASKED_FIELDS = 1 << 31 | 1 << 23


def crystal_index(eta, phi):
    return eta * PHI_COLUMNS + phi


def seed_by_max(ets, candidates):
    best = None
    for index in range(CRYSTALS):
        if candidates[index] and (best is None or ets[index] > ets[best]):
            best = index
    return best, ets[best]


def seed_by_elimination(ets, candidates):
    alive = list(candidates)
    seed_et = 0
    for step in range(5):
        shift = 8 - 2 * step
        pairs = [(et >> shift) & 3 for et in ets]
        any3 = any(a and v == 3 for a, v in zip(alive, pairs))
        any2 = any(a and v >= 2 for a, v in zip(alive, pairs))
        any1 = any(a and v >= 1 for a, v in zip(alive, pairs))
        alive = [a and (not any3 or v == 3) and (not any2 or v >= 2) and (not any1 or v != 0)
                 for a, v in zip(alive, pairs)]
        largest = 3 if any3 else 2 if any2 else 1 if any1 else 0
        seed_et = (seed_et << 2) | largest
    return alive.index(True), seed_et


def window(eta, phi, first_phi, last_phi):
    return [crystal_index(e, p)
            for e in range(eta - 1, eta + 2)
            for p in range(phi + first_phi, phi + last_phi + 1)
            if 0 <= e < ETA_ROWS and 0 <= p < PHI_COLUMNS]


def pack_word(et, eta, phi, lower, upper, valid, tile_index, number, error):
    return (et | eta << 12 | phi << 16 | int(lower) << 21 | int(upper) << 22
            | int(valid) << 23 | tile_index << 24 | number << 28 | int(error) << 31)


def unpack_word(word):
    return {
        "et": word & 0xFFF,
        "eta": word >> 12 & 0xF,
        "phi": word >> 16 & 0x1F,
        "lower": word >> 21 & 1,
        "upper": word >> 22 & 1,
        "valid": word >> 23 & 1,
        "tile": word >> 24 & 0xF,
        "pass": word >> 28 & 7,
        "error": word >> 31 & 1,
    }


def find_clusters(ets, threshold, factor, tile_index=0, region_error=False, search=seed_by_elimination):
    masked = [False] * CRYSTALS
    words = []
    for number in range(PASSES):
        seed, seed_et = search(ets, [not m for m in masked])
        eta, phi = divmod(seed, PHI_COLUMNS)

        for index in window(eta, phi, -2, 2):
            masked[index] = True

        core = sum(ets[i] for i in window(eta, phi, -2, 2))
        lower = sum(ets[i] for i in window(eta, phi, -7, -3))
        upper = sum(ets[i] for i in window(eta, phi, 3, 7))
        lower_joined = 8 * lower >= factor * core
        upper_joined = 8 * upper >= factor * core
        et = min(core + lower * lower_joined + upper * upper_joined, ET_LIMIT)

        valid = seed_et >= threshold and not region_error
        words.append(pack_word(et, eta, phi, lower_joined, upper_joined, valid,
                               tile_index, number, region_error))
    return words


def region_in_error(stream):
    return any(not valid or bool(marker) != (word == 0)
               for word, (valid, marker) in enumerate(stream))


def masked_word(word):
    return word & ~MASKED_FIELDS


def merge_crossing(tile_words, num_tiles, mask=0):
    cycles = []
    for number in range(PASSES):
        for phase in range(PHASES):
            lanes = [None if tile >= num_tiles
                     else masked_word(tile_words[tile][number]) if mask >> tile & 1
                     else tile_words[tile][number]
                     for tile in (2 * phase, 2 * phase + 1)]
            cycles.append((lanes[0], lanes[1], number == 0 and phase == 0))
    return cycles


def top_crossing(regions, streams, threshold, factor, mask=0):
    tile_words = [find_clusters(ets, threshold, factor, tile, region_in_error(stream))
                  for tile, (ets, stream) in enumerate(zip(regions, streams))]
    return merge_crossing(tile_words, len(regions), mask)


def reported_errors(streams, mask=0):
    return sum(1 << tile for tile, stream in enumerate(streams)
               if region_in_error(stream) and not mask >> tile & 1)


def crossing_phase(counts, num_tiles):
    locked = False
    phase = 0
    candidate = None
    agreed = 0
    last_start = None
    starts = []
    lock_lost = []
    phases = []
    for cycle, count in enumerate(counts):
        majority = 2 * count > num_tiles

        if not locked:
            if majority:
                locked = True
                phase = 0
        else:
            phase = (phase + 1) % CROSSING_CYCLES
            if phase != 0 and majority:
                if phase == candidate:
                    agreed += 1
                else:
                    candidate = phase
                    agreed = 1
                if agreed == 3:
                    phase = 0
                    candidate = None
                    agreed = 0
            elif phase == candidate:
                candidate = None
                agreed = 0
            if phase == 0 and not majority:
                lock_lost.append(cycle)

        if locked and phase == 0 and (last_start is None or cycle - last_start >= CROSSING_CYCLES):
            starts.append(cycle)
            last_start = cycle
        phases.append(phase if locked else None)
    return starts, lock_lost, phases


def run_streams(cycles, num_tiles, configuration):
    # cycles are counted on xtal_data. The pin register delays the markers and the words
    # alike, so a start falls in the cycle of word 0 and its first cluster pair 48 cycles later.
    counts = [sum(bool(v and m) for v, m in zip(valid, marker)) for _, valid, marker in cycles]
    starts, lock_lost, _ = crossing_phase(counts, num_tiles)

    output = {}
    for start in starts:
        run, threshold, factor = configuration[start]
        if not run or start + WORDS > len(cycles):
            continue
        regions = [[0] * CRYSTALS for _ in range(num_tiles)]
        streams = [[] for _ in range(num_tiles)]
        for word in range(WORDS):
            data, valid, marker = cycles[start + word]
            base = crystal_index(word // 2, CRYSTALS_PER_WORD * (word % 2))
            for tile in range(num_tiles):
                regions[tile][base:base + CRYSTALS_PER_WORD] = data[tile]
                streams[tile].append((valid[tile], marker[tile]))
        for offset, entry in enumerate(top_crossing(regions, streams, threshold, factor)):
            output[start + OUTPUT_DELAY + offset] = entry
    return output, lock_lost


def build_region(background, cells):
    ets = [background] * CRYSTALS
    for (eta, phi), et in cells.items():
        ets[crystal_index(eta, phi)] = et
    return ets


# hand-worked cases: (name, background, cells, threshold, factor,
# five (eta, phi, et, lower, upper, valid) in pass order)
ZERO_SEEDS = [(0, 0), (0, 3), (0, 6), (0, 9), (0, 12)]
THRESHOLD_SEEDS = [(2, 2, 1023), (2, 12, 1022), (12, 12, 513), (7, 7, 512), (12, 2, 511)]
THRESHOLD_CELLS = {(e, p): et for e, p, et in THRESHOLD_SEEDS}
FACTOR_CELLS = {(7, 10): 80, (7, 5): 70, (7, 15): 69}

HAND_CASES = [
    ("all zero, threshold 0, factor 0", 0, {}, 0, 0,
     [(e, p, 0, 1, 1, 1) for e, p in ZERO_SEEDS]),
    ("all zero, threshold 1, factor 7", 0, {}, 1, 7,
     [(e, p, 0, 1, 1, 0) for e, p in ZERO_SEEDS]),
    ("all 1023, threshold 1023, factor 7", 1023, {}, 1023, 7,
     [(0, 0, 4095, 0, 1, 1), (0, 3, 4095, 0, 1, 1), (0, 6, 4095, 0, 1, 1),
      (0, 9, 4095, 1, 1, 1), (0, 12, 4095, 1, 1, 1)]),
    ("all 1023, threshold 512, factor 6", 1023, {}, 512, 6,
     [(0, 0, 4095, 0, 1, 1), (0, 3, 4095, 0, 1, 1), (0, 6, 4095, 1, 1, 1),
      (0, 9, 4095, 1, 1, 1), (0, 12, 4095, 1, 1, 1)]),
    ("all 1023, threshold 1023, factor 1", 1023, {}, 1023, 1,
     [(0, 0, 4095, 0, 1, 1), (0, 3, 4095, 1, 1, 1), (0, 6, 4095, 1, 1, 1),
      (0, 9, 4095, 1, 1, 1), (0, 12, 4095, 1, 1, 1)]),
    ("all 1023, threshold 0, factor 0", 1023, {}, 0, 0,
     [(e, p, 4095, 1, 1, 1) for e, p in ZERO_SEEDS]),
    ("seeds at the four corners and the center", 0,
     {(0, 0): 1000, (0, 1): 10, (1, 0): 20, (1, 1): 30, (1, 2): 5, (0, 4): 600,
      (0, 19): 900, (1, 18): 50, (0, 14): 100, (1, 12): 25,
      (14, 0): 800, (13, 0): 300, (14, 2): 100, (13, 5): 200, (14, 7): 450,
      (14, 19): 700, (13, 18): 10, (13, 14): 400, (7, 10): 750}, 100, 4,
     [(0, 0, 1665, 0, 1, 1), (0, 19, 950, 0, 0, 1), (14, 0, 1850, 0, 1, 1),
      (7, 10, 750, 0, 0, 1), (14, 19, 1110, 1, 0, 1)]),
    ("seeds on the four edges", 0,
     {(0, 10): 1000, (1, 10): 100, (0, 8): 50, (1, 3): 300, (0, 17): 287,
      (14, 9): 950, (13, 11): 10, (14, 16): 240,
      (7, 0): 900, (6, 0): 1, (8, 2): 2, (7, 7): 5,
      (8, 19): 850, (9, 17): 3, (7, 12): 213,
      (4, 1): 800, (5, 3): 7, (3, 0): 6, (4, 8): 204}, 0, 2,
     [(0, 10, 1450, 1, 0, 1), (14, 9, 1200, 0, 1, 1), (7, 0, 903, 0, 0, 1),
      (8, 19, 853, 0, 0, 1), (4, 1, 1017, 0, 1, 1)]),
    ("equal seeds, ties in eta and in phi", 0,
     {(3, 5): 500, (3, 16): 500, (6, 4): 500, (6, 15): 500, (9, 5): 500, (3, 6): 1}, 500, 1,
     [(3, 5, 501, 0, 0, 1), (3, 16, 500, 0, 0, 1), (6, 4, 500, 0, 0, 1),
      (6, 15, 500, 0, 0, 1), (9, 5, 500, 0, 0, 1)]),
    ("seed threshold 512 against 513, 512 and 511", 0, THRESHOLD_CELLS, 512, 7,
     [(e, p, et, 0, 0, valid) for (e, p, et), valid in zip(THRESHOLD_SEEDS, (1, 1, 1, 1, 0))]),
    ("seed threshold 1023", 0, THRESHOLD_CELLS, 1023, 7,
     [(e, p, et, 0, 0, valid) for (e, p, et), valid in zip(THRESHOLD_SEEDS, (1, 0, 0, 0, 0))]),
    ("seed threshold 0", 0, THRESHOLD_CELLS, 0, 7,
     [(e, p, et, 0, 0, 1) for e, p, et in THRESHOLD_SEEDS]),
    ("strip factor 7 at the join boundary", 0, FACTOR_CELLS, 0, 7,
     [(7, 10, 150, 1, 0, 1), (7, 5, 150, 0, 1, 1), (7, 15, 149, 1, 0, 1),
      (0, 0, 0, 1, 1, 1), (0, 3, 0, 1, 1, 1)]),
    ("strip factor 0", 0, FACTOR_CELLS, 0, 0,
     [(7, 10, 219, 1, 1, 1), (7, 5, 150, 1, 1, 1), (7, 15, 149, 1, 1, 1),
      (0, 0, 0, 1, 1, 1), (0, 3, 0, 1, 1, 1)]),
    ("saturation at 4095", 0,
     {(2, 10): 1023, (1, 10): 1022, (3, 10): 1022, (2, 9): 1000, (2, 11): 27,
      (7, 3): 1021, (6, 3): 1020, (8, 3): 1020, (7, 2): 1020, (7, 4): 15,
      (12, 10): 1000, (11, 10): 900, (13, 10): 900, (12, 15): 800, (12, 16): 600,
      (12, 5): 100}, 0, 1,
     [(2, 10, 4094, 0, 0, 1), (7, 3, 4095, 0, 0, 1), (12, 10, 4095, 0, 1, 1),
      (12, 15, 4095, 1, 0, 1), (12, 5, 2900, 0, 1, 1)]),
    ("strips clipped at phi 0 and phi 19", 0,
     {(2, 1): 900, (2, 0): 100, (2, 6): 400,
      (6, 4): 880, (6, 0): 330, (7, 11): 329,
      (10, 15): 860, (10, 19): 323,
      (13, 18): 840, (14, 11): 315,
      (10, 2): 820}, 0, 3,
     [(2, 1, 1400, 0, 1, 1), (6, 4, 1210, 1, 0, 1), (10, 15, 1183, 0, 1, 1),
      (13, 18, 1155, 1, 0, 1), (10, 2, 820, 0, 0, 1)]),
    ("pass 4 seed at eta 0", 0,
     {(8, 3): 900, (8, 10): 880, (8, 17): 860, (12, 10): 840,
      (0, 7): 820, (0, 5): 10, (1, 7): 20, (0, 2): 30, (0, 12): 40}, 850, 0,
     [(8, 3, 1780, 1, 1, 1), (8, 10, 2640, 1, 1, 1), (8, 17, 1740, 1, 1, 1),
      (12, 10, 840, 1, 1, 0), (0, 7, 920, 1, 1, 0)]),
]


def selftest():
    failures = []
    checks = []

    def check(name, got, expected):
        checks.append(name)
        if got != expected:
            failures.append(name)
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")

    # seed searches against each other
    generator = random.Random(20240)
    for trial in range(400):
        top = generator.choice([3, 15, 255, 1023])
        ets = [generator.randint(0, top) for _ in range(CRYSTALS)]
        candidates = [generator.random() < 0.8 for _ in range(CRYSTALS)]
        candidates[generator.randrange(CRYSTALS)] = True
        check(f"seed search, random region {trial}",
              seed_by_elimination(ets, candidates), seed_by_max(ets, candidates))
    for trial in range(100):
        top = generator.choice([1, 7, 1023])
        ets = [generator.randint(0, top) for _ in range(CRYSTALS)]
        threshold = generator.randint(0, 1023)
        factor = generator.randint(0, 7)
        check(f"five passes, random region {trial}",
              find_clusters(ets, threshold, factor, search=seed_by_elimination),
              find_clusters(ets, threshold, factor, search=seed_by_max))

    # word packing
    check("word packing, all 1023 pass 0",
          find_clusters(build_region(1023, {}), 1023, 7)[0], 0x00C00FFF)
    check("word packing, all 1023 pass 1",
          find_clusters(build_region(1023, {}), 1023, 7)[1], 0x10C30FFF)
    check("word packing, tile 11 pass 4 in error",
          find_clusters(build_region(0, {}), 0, 0, 11, True)[4], 0xCB6C0000)

    # hand-worked regions
    for name, background, cells, threshold, factor, expected in HAND_CASES:
        words = find_clusters(build_region(background, cells), threshold, factor)
        for number, (word, fields) in enumerate(zip(words, expected)):
            eta, phi, et, lower, upper, valid = fields
            check(f"{name}, pass {number}", unpack_word(word),
                  {"et": et, "eta": eta, "phi": phi, "lower": lower, "upper": upper,
                   "valid": valid, "tile": 0, "pass": number, "error": 0})

    # region error
    clean = [(1, word == 0) for word in range(WORDS)]
    check("region error, clean stream", region_in_error(clean), False)
    check("region error, no marker on word 0",
          region_in_error([(1, 0)] + clean[1:]), True)
    check("region error, marker on word 5",
          region_in_error(clean[:5] + [(1, 1)] + clean[6:]), True)
    check("region error, marker on word 29",
          region_in_error(clean[:29] + [(1, 1)]), True)
    check("region error, valid low on word 12",
          region_in_error(clean[:12] + [(0, 0)] + clean[13:]), True)
    check("region error, valid low on word 0",
          region_in_error([(0, 1)] + clean[1:]), True)

    # crossing phase
    def markers(length, events):
        counts = [0] * length
        for cycle, count in events:
            counts[cycle] = count
        return counts

    check("lock on the first majority",
          crossing_phase(markers(100, [(3, 6), (5, 7), (35, 12), (65, 7), (95, 9)]), 12)[:2],
          ([5, 35, 65, 95], []))
    check("flywheel through a missing marker",
          crossing_phase(markers(100, [(0, 12), (60, 12), (90, 12)]), 12)[:2],
          ([0, 30, 60, 90], [30]))
    check("single spurious marker ignored",
          crossing_phase(markers(100, [(0, 12), (17, 1), (30, 12), (47, 1), (60, 12), (77, 1), (90, 12)]), 12)[:2],
          ([0, 30, 60, 90], []))
    check("phase move after three crossings",
          crossing_phase(markers(200, [(0, 12), (30, 12), (40, 8), (70, 8), (100, 8),
                                       (130, 8), (160, 8), (190, 8)]), 12)[:2],
          ([0, 30, 60, 90, 130, 160, 190], [60, 90]))
    check("candidate cleared by a crossing without it",
          crossing_phase(markers(230, [(0, 12), (40, 8), (70, 8), (130, 8), (160, 8), (190, 8),
                                       (220, 8)]), 12)[:2],
          ([0, 30, 60, 90, 120, 150, 180, 220], [30, 60, 90, 120, 150, 180]))
    check("majority of 8 tiles is 5",
          crossing_phase(markers(60, [(2, 4), (9, 5)]), 8)[0], [9, 39])
    check("majority of 9 tiles is 5",
          crossing_phase(markers(60, [(2, 4), (9, 5)]), 9)[0], [9, 39])
    check("phase count after lock",
          crossing_phase(markers(40, [(4, 7)]), 12)[2][:8],
          [None, None, None, None, 0, 1, 2, 3])
    for trial in range(50):
        counts = [generator.choice([0] * 20 + [3, 7, 12]) for _ in range(600)]
        starts, _, phases = crossing_phase(counts, 12)
        check(f"starts 30 apart at phase 0, random markers {trial}",
              [b - a >= CROSSING_CYCLES for a, b in zip(starts, starts[1:])]
              + [phases[start] == 0 for start in starts],
              [True] * (2 * len(starts) - 1) if starts else [])

    # merge order and lane valid
    zero = build_region(0, {})
    streams = [[(1, word == 0) for word in range(WORDS)] for _ in range(9)]
    streams[3][7] = (0, 0)
    merged = top_crossing([zero] * 9, streams, 0, 0)
    check("merge, first pair", merged[0], (0x00E00000, 0x01E00000, True))
    check("merge, tile 3 in error", merged[1], (0x02E00000, 0x83600000, False))
    check("merge, pass 1 phase 2", merged[8], (0x14E30000, 0x15E30000, False))
    check("merge, lane 1 beyond the last tile", merged[28], (0x48EC0000, None, False))
    check("merge, both lanes beyond the last tile", merged[29], (None, None, False))
    check("errors reported, tile 3 in error", reported_errors(streams), 0x008)

    # tile mask
    merged = top_crossing([zero] * 9, streams, 0, 0, mask=0x008)
    check("mask, tile 3 in error and masked", merged[1], (0x02E00000, 0x03600000, False))
    check("mask, tile 3 masked in pass 1", merged[7], (0x12E30000, 0x13630000, False))
    check("errors reported, tile 3 masked", reported_errors(streams, 0x008), 0)
    merged = top_crossing([zero] * 9, streams, 0, 0, mask=0x1FF)
    check("mask, every tile masked, first pair", merged[0], (0x00600000, 0x01600000, True))
    check("mask, every tile masked, lane 1 beyond the last tile", merged[28], (0x486C0000, None, False))

    # streams to lanes
    data = [[0] * CRYSTALS_PER_WORD for _ in range(8)]
    idle = ([[0] * CRYSTALS_PER_WORD] * 8, [0] * 8, [0] * 8)
    cycles = [idle] * 10
    for crossing in range(2):
        for word in range(WORDS):
            cycles.append((data, [1] * 8, [int(word == 0)] * 8))
    configuration = [(1, 0, 0)] * len(cycles)
    output, _ = run_streams(cycles, 8, configuration)
    check("streams, window of the first crossing",
          (min(output), max(output), output[58][2], output[88][2]), (58, 117, True, True))
    check("streams, tiles 6 and 7 in pass 4", output[58 + 27], (0x46EC0000, 0x47EC0000, False))
    configuration = [(0, 0, 0)] * 40 + [(1, 0, 0)] * 30
    output, _ = run_streams(cycles, 8, configuration)
    check("streams, start dropped while run is low", min(output), 88)

    print(f"{len(checks)} checks, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        sys.exit("usage: ecf_model.py --selftest")
    sys.exit(selftest())
