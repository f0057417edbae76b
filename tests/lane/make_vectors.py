#!/usr/bin/env python3
# =============================================================================
# make_vectors.py
# Lane bench vectors from the reference model
# =============================================================================
"""Writes the lane bench cases into OUT/NAME/.

Each case drives one lane with one or more grids. The frame of every grid has
only that lane's 45 words filled, so the model's result for the whole block
equals the single lane's result. Files, one hex word a line:

    params.hex    lane index, number of grids, iterations of each grid
    grids.hex     1,716 RE words a grid, FFT order
    frames.hex    45 lane words a grid: header, then symbol words 0 to 43
    residual.hex  1,716 expected residual words a grid, FFT order
    status.hex    a grid each: P in 63:32, phi in 31:16, active in 15, ID in 9:0

usage: make_vectors.py OUT [NAME ...]
"""

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sft_model as model  # noqa: E402

TURN = model.TURN


# -----------------------------------------------------------------------------
# Source frames
# -----------------------------------------------------------------------------
def lane_words(rng, source_id, active):
    words = [(source_id & 0x3FF) | (int(active) << 16) | (rng.getrandbits(6) << 20)]
    for _ in range(model.SYM_SET_WORDS):
        words.append(rng.getrandbits(54) | (rng.getrandbits(10) << 54))
    return words


def full_frame(lane, words):
    frame = [0] * model.FRAME_WORDS
    base = model.FRAME_LANE_WORDS * lane
    frame[base:base + model.FRAME_LANE_WORDS] = words
    return frame


# -----------------------------------------------------------------------------
# Received grids
# -----------------------------------------------------------------------------
def channel(rng, amplitude):
    """A smooth channel over the subcarriers, two antennas."""
    taps = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(2)]
    delays = [0.0, 1.3, 2.9, 4.1]
    result = []
    for k in range(model.SUBCARRIERS):
        pair = []
        for a in range(2):
            value = sum(t * cmath.exp(-2j * math.pi * d * k / model.SUBCARRIERS)
                        for t, d in zip(taps[a], delays))
            pair.append(value * amplitude / 2.0)
        result.append(pair)
    return result


def add_source(field, rng, words, amplitude, step):
    """Adds one source's sync block through its channel and phase ramp."""
    source = model.parse_frame(full_frame(0, words))[0]
    phases = model.known_phases(source)
    gains = channel(rng, amplitude)
    for n, theta0 in enumerate(phases):
        if theta0 is None:
            continue
        k, l = divmod(n, model.SYMBOLS)
        angle = 2 * math.pi * (theta0 + step * (l - model.MIDDLE_SYMBOL)) / TURN
        for a in range(2):
            field[n][a] += gains[k][a] * cmath.exp(1j * angle)


def quantize(field, rng, noise):
    words = [0] * model.GRID_RES
    for n, pair in enumerate(field):
        fields = []
        for value in pair:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            for part in (value.real, value.imag):
                fields.append(max(-32768, min(32767, int(round(part)))))
        k, l = divmod(n, model.SYMBOLS)
        words[l * model.SUBCARRIERS + k] = model.pack_re(fields)
    return words


def sync_grid(rng, own_words, own_amplitude, own_step, others, noise):
    field = [[0j, 0j] for _ in range(model.GRID_RES)]
    if own_words is not None:
        add_source(field, rng, own_words, own_amplitude, own_step)
    for amplitude, step in others:
        add_source(field, rng, lane_words(rng, rng.randrange(1024), True), amplitude, step)
    return quantize(field, rng, noise)


def noise_grid(rng):
    return [rng.getrandbits(64) for _ in range(model.GRID_RES)]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
# Each grid: (source ID, active, iterations, own amplitude, own step, other
# sources as (amplitude, step), noise), or "noise" grids of random words.
CASES = {
    "track_lane3": (3, [
        (123, True, 4, 6000, 300, [(2000, -900)], 40),
        (700, True, 2, 4000, -500, [], 20),
    ]),
    "edge_lane0": (0, [
        (5, True, 2, 5000, 150, [(3000, 1200)], 30),
    ]),
    "saturate_lane7": (7, [
        (1023, True, 3, 30000, 2000, [(20000, -3000)], 500),
    ]),
    "inactive_lane5": (5, [
        (400, False, 2, 5000, 0, [(5000, 700)], 30),
        (400, True, 1, 5000, -200, [(5000, 700)], 30),
    ]),
    "noise_lane6": (6, [
        ("noise", 911, True, 4),
    ]),
    "step_lane1": (1, [
        (17, True, 2, 8000, 4000, [(4000, -4000)], 50),
    ]),
    "step_lane4": (4, [
        (555, True, 3, 2000, -2600, [], 5),
    ]),
    "interferer_lane2": (2, [
        (321, True, 3, 3000, 800, [(9000, -400), (4000, 2500)], 60),
        (322, True, 4, 7000, -1500, [(1000, 100)], 10),
    ]),
}


def build_case(name, out_dir):
    lane, grids = CASES[name]
    rng = random.Random(name)
    params = [lane, len(grids)]
    grid_words = []
    frame_words = []
    residual_words = []
    status_words = []
    for number, spec in enumerate(grids):
        if spec[0] == "noise":
            _, source_id, active, iterations = spec
            words = lane_words(rng, source_id, active)
            grid = noise_grid(rng)
        else:
            source_id, active, iterations, amplitude, step, others, noise = spec
            words = lane_words(rng, source_id, active)
            grid = sync_grid(rng, words if active else None, amplitude, step, others, noise)
        result = model.process_grid(grid, full_frame(lane, words), iterations, number)
        report = result["report"]
        if active:
            phi = report[1] >> 16
            power = report[2]
        else:
            phi = 0
            power = 0
        params.append(iterations)
        grid_words += grid
        frame_words += words
        residual_words += result["residual"]
        status_words.append((power << 32) | (phi << 16) | (int(active) << 15) | source_id)

    os.makedirs(out_dir, exist_ok=True)
    for file_name, words in (("params.hex", params), ("grids.hex", grid_words),
                             ("frames.hex", frame_words), ("residual.hex", residual_words),
                             ("status.hex", status_words)):
        with open(os.path.join(out_dir, file_name), "w") as handle:
            handle.write("".join("%016x\n" % word for word in words))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    names = sys.argv[2:] or sorted(CASES)
    for name in names:
        build_case(name, os.path.join(out, name))
        print(name)


if __name__ == "__main__":
    main()
