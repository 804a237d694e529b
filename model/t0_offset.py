"""ToF of a pulse that reaches the pins with the beam pulse, sampled over the T0 path's ranges.

Prints the share of each ToF in samples for the offset constant C at both corners, from the path difference of the
specification's "T0 offset constant" section. Usage: python3 model/t0_offset.py [C ...]
"""
import random
import sys
from collections import Counter

SAMPLE_NS = 20.0
CASES = 40000

# corner: D_ro (ns), e1 - t_s (ns)
CORNERS = {
    "slow": ((4.8, 5.8), (13.2, 27.1)),
    "fast": ((1.9, 2.7), (11.4, 24.8)),
}


def tof_counts(constant, d_ro_range, e1_range, seed):
    generator = random.Random(seed)
    counts = Counter()
    for _ in range(CASES):
        wait = generator.randrange(64)
        d_ro = generator.uniform(*d_ro_range)
        latency = generator.uniform(*e1_range) + 57.14 + generator.uniform(-2.86, 2.86)
        beam_to_sample = -generator.uniform(0.0, SAMPLE_NS)
        z = (150.0 - d_ro - latency + beam_to_sample) / SAMPLE_NS
        whole = (10 * wait) // 7
        counts[constant - 1 - (int((10 * wait / 7 + z) // 1) - whole)] += 1
    return counts


def main():
    constants = [int(c) for c in sys.argv[1:]] or [5]
    for constant in constants:
        for seed, (corner, (d_ro_range, e1_range)) in enumerate(CORNERS.items()):
            counts = tof_counts(constant, d_ro_range, e1_range, seed)
            shares = "  ".join(f"{tof:+d}: {100 * counts[tof] / CASES:5.1f}%" for tof in sorted(counts))
            print(f"C={constant} {corner}  {shares}")


if __name__ == "__main__":
    main()
