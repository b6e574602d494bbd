#!/usr/bin/env python3
"""Print the pull-in figures of doc/specification.rst, the noiseless bursts with symbol errors at each frequency word."""

import math
import sys
from multiprocessing import Pool

import bdm_model as model
import gen_cases as cases

SEED = 0xACE1
LEVEL = 0x32A
SCALE = 0x40
AMPLITUDE = 30
BURSTS = 2000
WORDS = (16000, 24000, 28000, 30000, 31000, 31500, 32000, 32250, 32500, 32750)


# burst k has the same data and phase at every word, and the sign of w alternates with k
def has_errors(job):
    word, index = job
    sign = 1 if index % 2 == 0 else -1
    offset = 2 * math.pi * sign * word / (1 << 16)
    samples, data, _ = cases.make_burst(index, offset, SEED, LEVEL, AMPLITUDE, esn0_db=math.inf)
    result = model.demodulate(samples, SEED, LEVEL, SCALE)
    return cases.symbol_errors(result.trace["soft"], data) > 0


def main():
    print("w bursts with_errors")
    with Pool(4) as pool:
        for word in WORDS:
            lost = sum(pool.map(has_errors, [(word, index) for index in range(BURSTS)]))
            print(word, BURSTS, lost, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
