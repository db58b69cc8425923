# ============================================================================
# test_case_coverage.py  Faulty model steps must change the case records
# ============================================================================

import functools

import numpy as np

import d2d_model
import fitter
import gen_cases
from d2d_model import run
from fitter import Fit
from resampler import resample_row
from thresholder import care_pixels, classify


@functools.cache
def built(name):
    return gen_cases.CASES[name]()


def records(name):
    stimulus = built(name).stimulus
    return run(stimulus.control, stimulus.test, stimulus.ref, 2000)


@functools.cache
def reference(name):
    return records(name)


def changed(name, monkeypatch, target, attribute, fault):
    good = reference(name).exact
    monkeypatch.setattr(target, attribute, fault)
    bad = records(name).exact
    return len(good) != len(bad) or any(one != other for one, other in zip(good, bad))


def test_workload_catches_sums_of_the_next_band(monkeypatch):
    original = d2d_model.band_sums

    def next_band(test, ref, segment, band, last_row):
        following = band + 1 if 16 * (band + 2) <= len(test) else band
        return original(test, ref, segment, following, last_row)

    assert changed("workload", monkeypatch, d2d_model, "band_sums", next_band)


def test_fit_cases_catch_zero_variance_offsets(monkeypatch):
    def every_offset(sums):
        cov, var, vt = fitter.covariances(sums)
        if vt == 0 or not any(value > 0 for value in var):
            return Fit(update=False)
        a, v = fitter.block_float(cov, var)
        dxw, dyw, fx, fy, _, _ = fitter.fit_scores(a, v, [True] * 15)
        return Fit(update=True, ox=32 * dxw + fx, oy=32 * dyw + fy)

    assert changed("fit_cases", monkeypatch, d2d_model, "fit", every_offset)


def test_fit_cases_catch_ties_to_the_later_offset(monkeypatch):
    def later_on_tie(a, v, challenger, holder):
        return a[challenger] * v[holder] >= a[holder] * v[challenger]

    assert changed("fit_cases", monkeypatch, fitter, "better", later_on_tie)


def test_fit_cases_catch_a_cleared_offset(monkeypatch):
    original = d2d_model.fit

    def clear_when_flat(sums):
        result = original(sums)
        return result if result.update else Fit(update=True, ox=0, oy=0)

    assert changed("fit_cases", monkeypatch, d2d_model, "fit", clear_when_flat)


def test_edges_catches_a_limit_that_wraps(monkeypatch):
    def wrapped(previous_sad, gain, floor):
        if previous_sad is None:
            return floor
        return max(floor, (((previous_sad >> 12) * gain) >> 4) & 0xFFF)

    assert changed("edges", monkeypatch, d2d_model, "limit", wrapped)


def test_drain_start_catches_offsets_left_from_the_old_swath():
    result = reference("drain_start")
    old, new = result.stream.swaths
    left = [(old.trace["fits"][(segment, 1)].ox, old.trace["fits"][(segment, 1)].oy) for segment in range(4)]
    bright, dark = new.trace["limits"][1]
    care = care_pixels(new.config.care_mask)

    # Band 1 of the new swath, resampled with the old swath's last offsets
    flagged = 0
    for row in range(16, 32):
        resampled = resample_row(new.trace["ref"], row, left, 31)
        flagged += len(classify(new.trace["test"][row] - resampled, bright, dark, care))
    expected = sum(1 for candidate in new.candidates if candidate.row >= 16)
    assert flagged > expected + 100
    assert np.all(np.array(left) != 0)


def test_band_limits_catches_a_lost_band_sum(monkeypatch):
    original = d2d_model.segment_sad

    def lost(difference, segment):
        return 0 if segment == 3 else original(difference, segment)

    assert changed("band_limits", monkeypatch, d2d_model, "segment_sad", lost)
