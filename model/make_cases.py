#!/usr/bin/env python3
import random
import sys
from pathlib import Path

from ecf_model import (CRYSTALS, ETA_ROWS, HAND_CASES, PHI_COLUMNS, build_region,
                       crystal_index, find_clusters)


def noise(generator, top):
    return [generator.randint(0, top) for _ in range(CRYSTALS)]


def place(ets, cells):
    for (eta, phi), et in cells.items():
        ets[crystal_index(eta, phi)] = et
    return ets


def apart(position, others):
    return all(abs(position[0] - e) > 1 or abs(position[1] - p) > 2 for e, p in others)


def cases():
    generator = random.Random(7019)
    regions = []

    # hand-worked cases of the model's own test
    for name, background, cells, threshold, factor, _ in HAND_CASES:
        regions.append((name, build_region(background, cells), threshold, factor))

    # seeds on the eta edges with strips cut by phi 0 and phi 19
    for eta in (0, ETA_ROWS - 1):
        for factor, phi in zip((1, 3, 5, 7), (0, 4, 15, 19)):
            ets = noise(generator, 40)
            ets[crystal_index(eta, phi)] = 1000
            for offset in (-6, -4, 4, 6):
                if 0 <= phi + offset < PHI_COLUMNS:
                    ets[crystal_index(eta, phi + offset)] = generator.randint(100, 500)
            regions.append((f"seed at eta {eta} phi {phi}, strips cut", ets, 200, factor))

    # plateaus larger than a window
    plateau = {(e, p): 70 for e in range(4, 9) for p in range(5, 14)}
    regions.append(("plateau of 70 over eta 4 to 8 and phi 5 to 13",
                    build_region(0, plateau), 70, 2))
    band = {(e, p): 512 for e in range(6, 9) for p in range(PHI_COLUMNS)}
    regions.append(("plateau of 512 over eta 6 to 8 and every phi", build_region(0, band), 512, 4))
    plateau = {(e, p): 60 for e in range(3, 10) for p in range(4, 16)}
    plateau[(6, 10)] = 61
    regions.append(("plateau of 60 with one crystal of 61 inside", build_region(0, plateau), 61, 7))
    centre = {(e, p): 31 for e in range(6, 9) for p in range(9, 12)}
    regions.append(("region at 30 with a 3 x 3 block of 31", build_region(30, centre), 31, 3))

    # seeds inside each other's strips
    seeds = {(7, 2): 1000, (7, 7): 990, (7, 12): 980, (7, 17): 970, (9, 9): 960}
    regions.append(("five seeds in each other's strips", place(noise(generator, 100), seeds), 0, 4))
    seeds = {(5, 5): 900, (7, 8): 890, (5, 11): 880, (7, 14): 870, (9, 11): 860}
    regions.append(("five seeds two rows and three phi apart", place(noise(generator, 60), seeds), 870, 2))

    # pass 4 seeds in rows 0 and 1, which the next-but-one region rewrites first
    seeds = {(5, 3): 1000, (5, 10): 990, (5, 17): 980, (10, 10): 970, (0, 0): 960}
    rows = {(e, p): 10 + 40 * e + p for e in range(2) for p in range(PHI_COLUMNS)}
    regions.append(("pass 4 seed at eta 0 phi 0", build_region(0, rows | seeds), 0, 1))
    seeds = {(6, 3): 1000, (6, 10): 990, (6, 17): 980, (11, 10): 970, (1, 12): 900}
    ets = noise(generator, 50)
    for e in range(3):
        for p in range(PHI_COLUMNS):
            ets[crystal_index(e, p)] = generator.randint(0, 300)
    regions.append(("pass 4 seed at eta 1", place(ets, seeds), 500, 0))
    seeds = {(7, 1): 1000, (7, 8): 990, (7, 15): 980, (12, 10): 970, (0, 19): 950}
    ets = noise(generator, 20)
    for p in range(PHI_COLUMNS):
        ets[crystal_index(0, p)] = generator.randint(100, 400)
    regions.append(("pass 4 seed at eta 0 phi 19", place(ets, seeds), 960, 2))

    # random regions with fixed seeds
    for number, top in enumerate((31, 63, 95, 127, 159, 191)):
        ets = noise(generator, top)
        positions = []
        while len(positions) < 5:
            position = (generator.randrange(ETA_ROWS), generator.randrange(PHI_COLUMNS))
            if apart(position, positions):
                positions.append(position)
        for position, et in zip(positions, (1023, 1010, 990, 950, 900)):
            ets[crystal_index(*position)] = et
        regions.append((f"random background to {top} with fixed seeds {number}", ets,
                        generator.randint(0, 1023), generator.randint(0, 7)))

    # random regions over the full range and with many ties
    for number in range(3):
        regions.append((f"random over the full range {number}", noise(generator, 1023),
                        generator.randint(900, 1023), generator.randint(0, 7)))
    for number in range(2):
        regions.append((f"random from 0 to 3 {number}", noise(generator, 3), 3, generator.randint(0, 7)))
    regions.append(("random of 0 and 1023",
                    [generator.choice((0, 1023)) for _ in range(CRYSTALS)], 1023, 5))

    # seed ET decided in a low bit pair
    cells = {(0, 0): 767, (14, 19): 768, (3, 3): 1022, (11, 16): 1023, (7, 10): 1021}
    regions.append(("seeds differing in the low bit pairs", build_region(0, cells), 768, 3))
    cells = {(14, 19): 1023, (0, 0): 1022, (14, 0): 513, (0, 19): 512, (7, 9): 255}
    regions.append(("largest seed at the last crystal", build_region(0, cells), 256, 6))
    return regions


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "tests" / "cases"
    regions = cases()
    header = ["// generated by model/make_cases.py", f"{len(regions):04x}"]
    stimulus = list(header)
    expected = list(header)
    for number, (name, ets, threshold, factor) in enumerate(regions):
        label = f"// region {number}: {name}"
        stimulus += [label, f"{threshold:03x}", f"{factor:01x}"]
        stimulus += [f"{et:03x}" for et in ets]
        expected.append(label)
        expected += [f"{word:08x}" for word in find_clusters(ets, threshold, factor)]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "directed_regions.memh").write_text("\n".join(stimulus) + "\n")
    (folder / "directed_expected.memh").write_text("\n".join(expected) + "\n")
    print(f"{len(regions)} regions written to {folder}")


if __name__ == "__main__":
    main()
