#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Synthetic S-SSB grids and expected results
# =============================================================================
"""Writes the test cases read by the benches.

    python3 model/gen_cases.py                 # every case into tests/cases/
    python3 model/gen_cases.py probe single    # only the named cases
    python3 model/gen_cases.py --out DIR       # somewhere else

Each case folder holds grids.hex, frames.hex, residual.hex and report.hex.
The first line of grids.hex gives the iteration count and the grid count.
"""

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sft_model  # noqa: E402

# -----------------------------------------------------------------------------
# Signal constants
# -----------------------------------------------------------------------------
SUBCARRIER_SPACING = 15e3
SYMBOL_RATE        = 14000.0
FIELD_LIMIT        = 16383
NOISE_RMS          = 10.0

TAPS               = 3
LONGEST_DELAY      = 1.2e-6
DELAY_DECAY        = 0.4e-6

ROOT_CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def hertz_to_units(frequency):
    return frequency / SYMBOL_RATE * sft_model.TURN


def radians_to_units(step):
    return step / (2 * math.pi) * sft_model.TURN


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def channel_response(rng, amplitude):
    """Two-antenna response over the subcarriers, mean power amplitude^2."""
    delays = np.concatenate(([0.0], rng.uniform(0.1e-6, LONGEST_DELAY, TAPS - 1)))
    gains = np.sqrt(np.exp(-delays / DELAY_DECAY))
    k = np.arange(sft_model.SUBCARRIERS)
    phase = np.exp(-2j * np.pi * SUBCARRIER_SPACING * np.outer(k, delays))
    response = []
    for _ in range(2):
        taps = gains * (rng.standard_normal(TAPS) + 1j * rng.standard_normal(TAPS))
        response.append((phase * taps).sum(axis=1))
    response = np.array(response)
    return response * amplitude / np.sqrt(np.mean(np.abs(response) ** 2))


def make_sources(rng, lanes, offsets, amplitude):
    ids = rng.choice(672, size=len(lanes), replace=False)
    sources = []
    for lane, source_id, offset in zip(lanes, ids, offsets):
        bits = rng.integers(0, 2, size=(sft_model.SUBCARRIERS, len(sft_model.PSBCH_SYMBOLS), 2))
        sources.append({"lane": int(lane),
                        "id": int(source_id),
                        "offset": float(offset),
                        "channel": channel_response(rng, amplitude),
                        "bits": bits})
    return sources


def distinct_offsets(rng, count, limit, spacing):
    while True:
        offsets = rng.uniform(-limit, limit, count)
        gaps = np.diff(np.sort(offsets))
        if gaps.min() >= spacing:
            return offsets


# -----------------------------------------------------------------------------
# Source frame
# -----------------------------------------------------------------------------
def frame_words(rng, sources, junk=False):
    """360 frame words. Lanes without a source get random, inactive content.

    With junk set, the bits that the frame format ignores are filled at random.
    """
    by_lane = {source["lane"]: source for source in sources}
    words = []
    for lane in range(sft_model.LANES):
        source = by_lane.get(lane)
        if source is None:
            header = int(rng.integers(0, 1024))
            bits = rng.integers(0, 2, size=(sft_model.SUBCARRIERS, len(sft_model.PSBCH_SYMBOLS), 2))
        else:
            header = source["id"] | (1 << 16)
            bits = source["bits"]
        if junk:
            header |= int(rng.integers(0, 1 << 6)) << 10
            header |= int(rng.integers(0, 1 << 47)) << 17
        words.append(header)

        for w in range(sft_model.SYM_SET_WORDS):
            word = 0
            for sub in range(3):
                k = 3 * w + sub
                for j in range(len(sft_model.PSBCH_SYMBOLS)):
                    word |= int(bits[k, j, 0]) << (18 * sub + 2 * j)
                    word |= int(bits[k, j, 1]) << (18 * sub + 2 * j + 1)
            if junk:
                word |= int(rng.integers(0, 1 << 10)) << 54
            words.append(word)
    return words


# -----------------------------------------------------------------------------
# Received grid
# -----------------------------------------------------------------------------
def transmitted(source):
    """Known symbols of a source, indexed [k, l], zero where nothing is sent."""
    symbols = np.zeros((sft_model.SUBCARRIERS, sft_model.SYMBOLS), dtype=complex)
    bits = source["bits"]
    for j, l in enumerate(sft_model.PSBCH_SYMBOLS):
        symbols[:, l] = ((1 - 2 * bits[:, j, 0]) + 1j * (1 - 2 * bits[:, j, 1])) / math.sqrt(2)
    span = slice(sft_model.SYNC_FIRST, sft_model.SYNC_LAST + 1)
    d_pss = np.array(sft_model.pss(source["id"]))
    d_sss = np.array(sft_model.sss(source["id"]))
    symbols[span, 1] = d_pss
    symbols[span, 2] = d_pss
    symbols[span, 3] = d_sss
    symbols[span, 4] = d_sss
    return symbols


def received(rng, sources):
    """Complex grid [antenna, k, l] of the summed sources and noise."""
    shape = (2, sft_model.SUBCARRIERS, sft_model.SYMBOLS)
    grid = NOISE_RMS * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    l = np.arange(sft_model.SYMBOLS)
    for source in sources:
        ramp = np.exp(2j * np.pi * source["offset"] / sft_model.TURN * l)
        symbols = transmitted(source) * ramp
        grid += source["channel"][:, :, None] * symbols[None, :, :]
    return grid


def quantize(grid):
    """RE words in FFT order. Fails if a field leaves half the 16-bit range."""
    fields = np.rint(np.stack([grid[0].real, grid[0].imag, grid[1].real, grid[1].imag]))
    peak = np.abs(fields).max()
    if peak > FIELD_LIMIT:
        raise ValueError("grid peak %d exceeds %d" % (peak, FIELD_LIMIT))
    fields = fields.astype(np.int64)
    words = []
    for b in range(sft_model.GRID_RES):
        k = b % sft_model.SUBCARRIERS
        l = b // sft_model.SUBCARRIERS
        words.append(sft_model.pack_re([int(fields[f, k, l]) for f in range(4)]))
    return words


def probe_words(words):
    """Puts {bank, word} of each RE into bits 10:0 of its antenna 0 I field."""
    probed = []
    for b, word in enumerate(words):
        n = sft_model.fft_to_linear(b)
        probed.append((word & ~0x7FF) | ((n % 8) << 8) | (n // 8))
    return probed


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def grid_entry(rng, sources, junk=False, probe=False):
    words = quantize(received(rng, sources))
    if probe:
        words = probe_words(words)
        sources = []
    return {"words": words, "frame": frame_words(rng, sources, junk), "sources": sources}


def case_workload(rng):
    grids = []
    for _ in range(3):
        offsets = distinct_offsets(rng, 8, hertz_to_units(400), hertz_to_units(30))
        grids.append(grid_entry(rng, make_sources(rng, range(8), offsets, 1000)))
    return 4, grids


def case_single(rng):
    offsets = distinct_offsets(rng, 8, hertz_to_units(400), hertz_to_units(30))
    return 1, [grid_entry(rng, make_sources(rng, range(8), offsets, 1000))]


def case_few(rng):
    grids = []
    for _ in range(2):
        offsets = distinct_offsets(rng, 3, hertz_to_units(400), hertz_to_units(30))
        grids.append(grid_entry(rng, make_sources(rng, (1, 4, 6), offsets, 1500), junk=True))
    return 2, grids


def case_probe(rng):
    offsets = distinct_offsets(rng, 3, hertz_to_units(400), hertz_to_units(30))
    return 1, [grid_entry(rng, make_sources(rng, range(3), offsets, 1500), probe=True)]


def case_offsets(rng):
    step = radians_to_units(0.2)
    pair = make_sources(rng, (0, 1), (step, -step), 2000)
    spread = rng.permutation(np.linspace(-step, step, 8))
    eight = make_sources(rng, range(8), spread, 1000)
    return 4, [grid_entry(rng, pair), grid_entry(rng, eight)]


def case_drift(rng):
    slow = make_sources(rng, (0,), (hertz_to_units(200),), 3000)
    thirteenth = make_sources(rng, (3,), (sft_model.TURN / 13,), 3000)
    return 2, [grid_entry(rng, slow), grid_entry(rng, thirteenth)]


CASES = {
    "workload": (1, case_workload),
    "single":   (2, case_single),
    "few":      (3, case_few),
    "probe":    (4, case_probe),
    "offsets":  (5, case_offsets),
    "drift":    (6, case_drift),
}


def build_case(name):
    """Seed, iteration count and grids of a case, without model results."""
    seed, builder = CASES[name]
    iterations, grids = builder(np.random.default_rng(seed))
    return {"name": name, "seed": seed, "iterations": iterations, "grids": grids}


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_hex(path, header, words, digits):
    lines = [header] + ["%0*x" % (digits, word) for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, root):
    folder = root / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    header = "// Generated by model/gen_cases.py from seed %d; do not edit" % case["seed"]

    grids, frames, residuals, reports = [], [], [], []
    for number, grid in enumerate(case["grids"]):
        result = sft_model.process_grid(grid["words"], grid["frame"], case["iterations"],
                                        grid_number=number)
        grids += grid["words"]
        frames += grid["frame"]
        residuals += result["residual"]
        reports += result["report"]

    shape = "%s; iterations %d grids %d" % (header, case["iterations"], len(case["grids"]))
    write_hex(folder / "grids.hex", shape, grids, 16)
    write_hex(folder / "frames.hex", header, frames, 16)
    write_hex(folder / "residual.hex", header, residuals, 16)
    write_hex(folder / "report.hex", header, reports, 8)


def main():
    parser = argparse.ArgumentParser(description="Write the S-SSB test cases.")
    parser.add_argument("names", nargs="*", metavar="NAME", help=", ".join(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT_CASES)
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    for name in args.names or list(CASES):
        write_case(build_case(name), args.out)
        print("wrote %s" % (args.out / name))


if __name__ == "__main__":
    main()
