"""Largest period exponent E_max that the reference model gives for extreme captures.

Runs the model (model/search.py) on captures chosen to drive the block
floating point as far as it goes: the GPS no-edge case at C/N0 of 60 and
90 dB-Hz (almost free of noise), every constant sample value, uniformly random
samples, and noiseless captures that map the PRN 9 code onto each pair of
2-bit values on both I and Q at zero Doppler. Prints E_max of each capture and
the largest of them. It asks whether SEARCH_EXPONENT bit 5 (E_max >= 32) can be
reached from the sample pins at all; it is a probe over chosen inputs, not a
proof of a bound. Usage: python3 scripts/exponent_probe.py
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from model import codegen, gen_cases, search, signal  # noqa: E402


def captures():
    for cn0 in (60.0, 90.0):
        params = dict(gen_cases.CASES["gps_no_edge"], cn0_dbhz=cn0)
        arguments = gen_cases.signal_arguments(params)
        yield f"gps_no_edge at {cn0:.0f} dB-Hz", signal.generate(**arguments), arguments["nco"]
    for value in range(16):
        yield f"constant nibble {value:#x}", [value] * search.CAPTURE_SAMPLES, 0
    rng = np.random.default_rng(5)
    yield "uniform random nibbles", [int(v) for v in rng.integers(0, 16, search.CAPTURE_SAMPLES)], 0
    chips = codegen.chips(codegen.GPS, 9)
    bits = [chips[codegen.chip_index(codegen.GPS, n % signal.PERIOD_SAMPLES)]
            for n in range(search.CAPTURE_SAMPLES)]
    for one in range(4):
        for zero in range(4):
            nib1, nib0 = (one << 2) | one, (zero << 2) | zero
            yield f"PRN 9 code, chip 1 as {one}, chip 0 as {zero}", [nib1 if b else nib0 for b in bits], 0


def main():
    config = search.search_config(codegen.GPS, 9)
    largest = None
    for name, nibbles, nco in captures():
        e_max = max(search.run(nibbles, config, nco)["exponents"])
        largest = e_max if largest is None else max(largest, e_max)
        print(f"{name}: E_max {e_max}", flush=True)
    if largest is None:
        sys.exit("no capture was run")
    print(f"largest E_max {largest}; SEARCH_EXPONENT bit 5 {'reached' if largest >= 32 else 'not reached'}")


if __name__ == "__main__":
    main()
