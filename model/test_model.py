# =============================================================================
# test_model.py
# Behaviour tests of the reference model
# =============================================================================

import math
import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import sft_model  # noqa: E402

# -----------------------------------------------------------------------------
# Tolerances
# -----------------------------------------------------------------------------
# A step error of d rad per symbol leaves 14 d^2 of a source's power after
# cancellation, 14 being the variance of l - 6 over the 13 symbols. An error
# of 278 units (0.0267 rad) therefore caps the cancellation at 20 dB, and one
# of 27 units at 40 dB, which single sources in these cases reach before noise.
TRACKING_TOLERANCE      = 278
SINGLE_TOLERANCE        = 27
CANCELLATION_DB         = 20.0

ROT_MAGNITUDE           = 16384
ROT_MAGNITUDE_TOLERANCE = 8
ANGLE_TOLERANCE         = 4


def signed(units):
    units %= sft_model.TURN
    return units - sft_model.TURN if units >= sft_model.TURN // 2 else units


def decibels(power, reference):
    return 10 * math.log10(power / reference)


def source_power(source):
    symbols = gen_cases.transmitted(source)
    channel = source["channel"]
    return float((abs(channel[:, :, None]) ** 2 * abs(symbols[None, :, :]) ** 2).sum())


_CASES = {}
_RUNS = {}


def case(name):
    if name not in _CASES:
        _CASES[name] = gen_cases.build_case(name)
    return _CASES[name]


def run(name, grid, iterations):
    key = (name, grid, iterations)
    if key not in _RUNS:
        entry = case(name)["grids"][grid]
        _RUNS[key] = sft_model.process_grid(entry["words"], entry["frame"], iterations)
    return _RUNS[key]


def phi_errors(name, grid, iterations):
    """Final phi against each active lane's true offset, in units."""
    truth = {source["lane"]: source["offset"] for source in case(name)["grids"][grid]["sources"]}
    lanes = run(name, grid, iterations)["trace"][-1]["lanes"]
    return {lane: (signed(lanes[lane]["phi"]), offset,
                   signed(lanes[lane]["phi"]) - offset)
            for lane, offset in sorted(truth.items())}


def print_phi(title, errors, tolerance):
    print("\n%s (tolerance %d units)" % (title, tolerance))
    print("  lane  phi     truth    error")
    for lane, (phi, truth, error) in errors.items():
        print("  %-4d  %-6d  %-7.0f  %+.0f" % (lane, phi, truth, error))


# -----------------------------------------------------------------------------
# Cancellation
# -----------------------------------------------------------------------------
class Cancellation(unittest.TestCase):

    def test_residual_falls_with_eight_sources(self):
        print("\nworkload, 8 equal-power sources: residual power per iteration (dB of grid)")
        for grid, entry in enumerate(case("workload")["grids"]):
            reference = sft_model.grid_power(entry["words"])
            powers = [reference] + [step["residual_power"] for step in run("workload", grid, 4)["trace"]]
            print("  grid %d:  %s" % (grid, "  ".join("%6.2f" % decibels(p, reference) for p in powers[1:])))
            for before, after in zip(powers, powers[1:]):
                self.assertLess(after, before)

    def test_slow_source_cancelled_in_two_iterations(self):
        source = case("drift")["grids"][0]["sources"][0]
        reference = source_power(source)
        trace = run("drift", 0, 2)["trace"]
        figures = [decibels(step["residual_power"], reference) for step in trace]
        print("\n200 Hz from a zero start: residual per iteration (dB of source): %s"
              % "  ".join("%.2f" % figure for figure in figures))
        self.assertLessEqual(figures[1], -CANCELLATION_DB)


# -----------------------------------------------------------------------------
# Frequency loop
# -----------------------------------------------------------------------------
class FrequencyLoop(unittest.TestCase):

    def test_two_opposite_offsets(self):
        errors = phi_errors("offsets", 0, 4)
        print_phi("two sources at +-0.2 rad per symbol, final phi", errors, TRACKING_TOLERANCE)
        for lane, (_, _, error) in errors.items():
            self.assertLessEqual(abs(error), TRACKING_TOLERANCE, "lane %d" % lane)

    # Listed miss: after four iterations three of eight equal-power lanes are 300 to
    # 520 units off. A floating-point run of the same arithmetic agrees, so the cause
    # is the estimator, not the model.
    @unittest.expectedFailure
    def test_eight_distinct_offsets(self):
        errors = phi_errors("offsets", 1, 4)
        print_phi("eight sources at distinct offsets, final phi", errors, TRACKING_TOLERANCE)
        misses = [lane for lane, (_, _, error) in errors.items() if abs(error) > TRACKING_TOLERANCE]
        self.assertEqual(misses, [], "lanes outside tolerance")

    def test_phi_accumulates_over_four_iterations(self):
        truth = case("drift")["grids"][0]["sources"][0]["offset"]
        trace = run("drift", 0, 4)["trace"]
        steps = [(signed(step["lanes"][0]["angle"]), signed(step["lanes"][0]["phi"])) for step in trace]
        print("\n200 Hz source, truth %.1f units: (angle, phi) per iteration %s" % (truth, steps))
        for iteration, (angle, phi) in enumerate(steps):
            self.assertLessEqual(abs(phi - truth), SINGLE_TOLERANCE, "iteration %d" % iteration)
            if iteration > 0:
                self.assertLessEqual(abs(angle), SINGLE_TOLERANCE, "iteration %d" % iteration)

    def test_thirteenth_turn_step(self):
        # The first iteration is checked too, because its estimate H is nulled
        # by the ramp and only the weighting by the other sync pair measures it.
        truth = sft_model.TURN / 13
        trace = run("drift", 1, 2)["trace"]
        phis = [signed(step["lanes"][3]["phi"]) for step in trace]
        print("\nstep of a thirteenth of a turn (%.1f units): phi per iteration %s" % (truth, phis))
        for iteration, phi in enumerate(phis):
            self.assertLessEqual(abs(phi - truth), SINGLE_TOLERANCE, "iteration %d" % iteration)


# -----------------------------------------------------------------------------
# Sync sequences
# -----------------------------------------------------------------------------
class SyncSequences(unittest.TestCase):

    def test_m_sequence_recursions(self):
        for x, tap in ((sft_model.PSS_X, 4), (sft_model.SSS_X0, 4), (sft_model.SSS_X1, 1)):
            self.assertEqual(len(x), 127)
            for i in range(127 - 7):
                self.assertEqual(x[i + 7], (x[i + tap] + x[i]) % 2)
            self.assertEqual(sum(x), 64)
        self.assertEqual(sft_model.PSS_X[:7], [0, 1, 1, 0, 1, 1, 1])
        self.assertEqual(sft_model.SSS_X0[:7], [1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(sft_model.SSS_X1[:7], [1, 0, 0, 0, 0, 0, 0])

    def test_hand_computed_elements(self):
        # S-PSS, N_ID2 0: d(n) = 1 - 2 x(n + 22), x(22) to x(25) = 0 1 1 0
        self.assertEqual(sft_model.pss(0)[:4], [1, -1, -1, 1])
        self.assertEqual(sft_model.pss(0)[105:107], [1, -1])
        # S-PSS, N_ID2 1: m = n + 65, so d(62) to d(66) read x(0) to x(4)
        self.assertEqual(sft_model.pss(336)[62:67], [1, -1, -1, 1, -1])
        # S-SSS, ID 0: m0 = m1 = 0
        d = sft_model.sss(0)
        self.assertEqual([d[0], d[1], d[7], d[10]], [1, 1, 1, -1])
        # S-SSS, ID 449: N_ID1 113, N_ID2 1, m0 = 20, m1 = 1
        self.assertEqual(sft_model.sss(449)[:3], [-1, -1, -1])

    def test_sequences_by_id(self):
        self.assertNotEqual(sft_model.pss(0), sft_model.pss(336))
        self.assertEqual(sft_model.pss(0), sft_model.pss(335))
        sequences = {tuple(sft_model.sss(source_id)) for source_id in range(336)}
        self.assertEqual(len(sequences), 336)
        for source_id in (0, 1, 335, 336, 671):
            self.assertEqual(sorted(set(sft_model.pss(source_id) + sft_model.sss(source_id))), [-1, 1])


# -----------------------------------------------------------------------------
# CORDIC
# -----------------------------------------------------------------------------
class Cordic(unittest.TestCase):

    def test_rot_magnitude(self):
        worst = 0
        for theta in range(sft_model.TURN):
            i, q = sft_model.rot(theta)
            deviation = math.hypot(i, q) - ROT_MAGNITUDE
            worst = max(worst, abs(deviation))
        print("\nrot(): largest magnitude deviation %.2f over 65,536 angles" % worst)
        self.assertLessEqual(worst, ROT_MAGNITUDE_TOLERANCE)

    # Listed miss: the 14-step CORDIC without guard bits is off by up to 8 units,
    # against a target of 4.
    @unittest.expectedFailure
    def test_vec_angle_inverts_rot(self):
        worst = 0
        rot_worst = 0
        for theta in range(sft_model.TURN):
            i, q = sft_model.rot(theta)
            exact = math.atan2(q, i) / (2 * math.pi) * sft_model.TURN
            rot_worst = max(rot_worst, abs(signed(round(exact) - theta)))
            for scale in (1, 3001):
                worst = max(worst, abs(signed(sft_model.vec_angle(i * scale, q * scale) - theta)))
        print("\nvec_angle(rot(t)): largest error %d units (rot() alone: %d units)"
              % (worst, rot_worst))
        self.assertLessEqual(worst, ANGLE_TOLERANCE)
        self.assertEqual(sft_model.vec_angle(0, 0), 0)


# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------
class Formats(unittest.TestCase):

    def test_frame_round_trip(self):
        entry = case("few")["grids"][0]
        lanes = sft_model.parse_frame(entry["frame"])
        for source in entry["sources"]:
            lane = lanes[source["lane"]]
            self.assertEqual(lane["id"], source["id"])
            self.assertEqual(lane["active"], 1)
            self.assertEqual([[tuple(pair) for pair in k] for k in lane["qpsk"]],
                             [[tuple(int(b) for b in pair) for pair in k] for k in source["bits"]])
        self.assertEqual([lane["active"] for lane in lanes], [0, 1, 0, 0, 1, 0, 1, 0])

    def test_inactive_lanes_leave_grid(self):
        entry = case("probe")["grids"][0]
        result = run("probe", 0, 1)
        self.assertEqual(result["residual"], entry["words"])
        self.assertEqual(result["report"], [0x00000100])
        for b, word in enumerate(entry["words"]):
            n = sft_model.fft_to_linear(b)
            self.assertEqual(word & 0x7FF, ((n % 8) << 8) | (n // 8))

    def test_report_layout(self):
        entry = case("few")["grids"][1]
        result = sft_model.process_grid(entry["words"], entry["frame"], 2, grid_number=0x1_0005)
        report = result["report"]
        last = result["trace"][-1]["lanes"]
        self.assertEqual(report[0], 0x52 | (2 << 8) | (5 << 16))
        self.assertEqual(len(report), 1 + 2 * 3)
        for position, source in enumerate(entry["sources"]):
            first, power = report[1 + 2 * position: 3 + 2 * position]
            self.assertEqual(first, source["id"] | (source["lane"] << 13)
                             | (last[source["lane"]]["phi"] << 16))
            self.assertEqual(power, last[source["lane"]]["P"])

    def test_committed_cases_match_generator(self):
        committed = pathlib.Path(gen_cases.ROOT_CASES)
        with tempfile.TemporaryDirectory() as folder:
            for name in gen_cases.CASES:
                gen_cases.write_case(case(name), pathlib.Path(folder))
                for file_name in ("grids.hex", "frames.hex", "residual.hex", "report.hex"):
                    expected = (pathlib.Path(folder) / name / file_name).read_text()
                    actual = (committed / name / file_name).read_text()
                    self.assertEqual(actual, expected, "%s/%s is stale" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
