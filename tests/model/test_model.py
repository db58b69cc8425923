# ============================================================================
# test_model.py  Hand-checked cases for the reference model
# ============================================================================

import numpy as np
import pytest

import gen_cases
import gen_long_swath
from correlator import OFFSETS, BandSums, band_sums, offset_index
from d2d_model import check_case, is_subsequence, read_hex, run
from fitter import block_float, fit, fit_scores
from packer import EndStatus, defect_record, end_record, unpack
from protocol import (CARE_MASK, EARLY_START, LINE_FORMAT, RECORD_CAP, REF_LINE_START, REF_SWATH_START,
                      REF_VALID, ROW_LIMIT, STREAM_MISMATCH, TEST_LINE_START, TEST_SWATH_START, decode)
from resampler import COEFFICIENTS, resample_pixel, resample_row
from scenes import Flat, Scene, Texture
from stimulus import Stimulus, SwathCycles
from thresholder import limit


def shifted_scene(pattern, shift, rows=48):
    scene = Scene(rows, 1)
    scene.paint(pattern, shift)
    return scene


# ============================================================================
# Coefficients and resampler
# ============================================================================

def test_every_phase_sums_to_one():
    assert len(COEFFICIENTS) == 32
    for taps in COEFFICIENTS:
        assert sum(taps) == 1024
        assert all(-2048 <= tap < 2048 for tap in taps)


def test_known_phases():
    assert COEFFICIENTS[0] == [0, 1024, 0, 0]
    assert COEFFICIENTS[16] == [-64, 576, 576, -64]


def test_zero_offset_returns_reference():
    scene = shifted_scene(Texture(3), (0.0, 0.0), rows=8)
    for row in range(8):
        resampled = resample_row(scene.ref, row, [(0, 0)] * 4, 7)
        assert np.array_equal(resampled, scene.ref[row])


def test_whole_pixel_offset_moves_reference():
    scene = shifted_scene(Texture(4), (0.0, 0.0), rows=8)
    resampled = resample_row(scene.ref, 3, [(32, -32)] * 4, 7)
    assert np.array_equal(resampled[:-1], scene.ref[2][1:])
    assert resampled[-1] == scene.ref[2][-1]


def test_half_pixel_on_a_ramp():
    ramp = np.tile(100 * np.arange(1024) % 4000 + 5, (8, 1))
    resampled = resample_row(ramp, 4, [(16, 0)] * 4, 7)

    # Keys reproduces a straight line, so the midpoint is exact away from the wrap
    for x in range(1, 38):
        assert resampled[x] == 100 * x + 55


def test_half_way_rounds_up():
    # A unit ramp at half a pixel lands exactly on .5
    ramp = np.tile(np.arange(1024), (8, 1))
    resampled = resample_row(ramp, 4, [(16, 0)] * 4, 7)
    assert list(resampled[1:1021]) == list(range(2, 1022))


def test_row_and_pixel_forms_agree():
    scene = shifted_scene(Texture(5), (0.0, 0.0), rows=16)
    offsets = [(-80, -48), (13, 7), (80, 48), (-5, 31)]
    resampled = resample_row(scene.ref, 1, offsets, 15)
    for x in list(range(0, 1024, 37)) + [0, 255, 256, 511, 512, 767, 768, 1023]:
        ox, oy = offsets[x // 256]
        assert resampled[x] == resample_pixel(scene.ref, 1, x, ox, oy, 15)


# ============================================================================
# Correlator and fitter
# ============================================================================

def test_sums_of_constant_images():
    test = np.ones((48, 1024), dtype=np.int64)
    ref = 2 * np.ones((48, 1024), dtype=np.int64)
    sums = band_sums(test, ref, 2, 1, 47)
    assert (sums.st, sums.stt) == (4096, 4096)
    assert sums.sr == [8192] * 15
    assert sums.srr == [16384] * 15
    assert sums.str == [8192] * 15


def test_offset_numbering():
    assert OFFSETS[0] == (-2, -1)
    assert OFFSETS[7] == (0, 0)
    assert offset_index(2, 1) == 14


def test_whole_pixel_shift_found_exactly():
    scene = shifted_scene(Texture(11, shortest=8.0, longest=24.0), (-1.0, 0.0))
    result = fit(band_sums(scene.test, scene.ref, 1, 1, 47))
    assert result.winner == (-1, 0)
    assert (result.ox, result.oy) == (-32, 0)


def test_edge_winner_down_is_extrapolated():
    # Down, the fit is always centred on dy = 0, so an exact edge shift overshoots
    scene = shifted_scene(Texture(11, shortest=8.0, longest=24.0), (0.0, -1.0))
    result = fit(band_sums(scene.test, scene.ref, 1, 1, 47))
    assert result.winner == (0, -1)
    assert -48 <= result.oy < -32


def test_half_pixel_shift():
    scene = shifted_scene(Texture(12, shortest=10.0, longest=30.0, contrast=120.0), (0.5, 0.0))
    result = fit(band_sums(scene.test, scene.ref, 1, 1, 47))
    assert abs(result.ox - 16) <= 3
    assert abs(result.oy) <= 3


def test_parabola_vertex_half_up():
    # Scores on a parabola with its top at dx = +1/2 and a tie at 0 and 1
    a = [0] * 15
    for dx, score in zip((-2, -1, 0, 1, 2), (375, 775, 975, 975, 775)):
        a[offset_index(dx, 0)] = score
    v = [1] * 15
    dxw, dyw, fx, fy, _, _ = fit_scores(a, v, [True] * 15)
    assert (dxw, dyw) == (0, 0)
    assert (fx, fy) == (16, 0)


@pytest.mark.parametrize("scores, fraction", [
    ((0, 33, 2), 1),
    ((6, 67, 0), -1),
    ((2, 33, 0), 0),
    ((5, 5, 5), 0),
])
def test_fraction_rounds_half_up(scores, fraction):
    a = [0] * 15
    for dx, score in zip((-1, 0, 1), scores):
        a[offset_index(dx, 0)] = score
    _, _, fx, _, _, _ = fit_scores(a, [1] * 15, [True] * 15)
    assert fx == fraction


def test_block_floating_point():
    cov = [0] * 15
    var = [0] * 15
    cov[0], cov[1], cov[2] = -((1 << 20) + 63), 5, (1 << 14) + 100
    var[0], var[1], var[2] = (1 << 20) + 1, 1, 64
    a, v = block_float(cov, var)
    assert a[:4] == [-16384 * 16384, 0, 257 * 257, 0]
    assert v[:4] == [16385, 1, 1, 0]


def test_zero_variance_offsets_take_no_part():
    # Reference flat on rows 15 to 31 with a line at 32, test line at 31
    line = np.random.default_rng(2).integers(500, 3500, 1024)
    test = np.full((48, 1024), 1500, dtype=np.int64)
    ref = test.copy()
    test[31] = line
    ref[32] = line
    result = fit(band_sums(test, ref, 1, 1, 47))
    assert [o for o in range(15) if result.valid[o]] == [10, 11, 12, 13, 14]
    assert result.winner == (0, 1)
    assert result.oy == 32


def test_flat_test_band_keeps_offset():
    scene = shifted_scene(Texture(13), (0.0, 0.0))
    scene.paint(Flat(700), ref=False)
    assert not fit(band_sums(scene.test, scene.ref, 0, 1, 47)).update


def test_no_valid_offset_keeps_offset():
    sums = BandSums(0, 0, st=4096 * 3 + 7, stt=4096 * 9 + 99, sr=[4096 * 5] * 15,
                    srr=[4096 * 25] * 15, str=[4096 * 15] * 15)
    result = fit(sums)
    assert not result.update
    assert result.reason == "no valid offset"


# ============================================================================
# Thresholder and records
# ============================================================================

def test_limits():
    assert limit(None, 0x40, 256) == 256
    assert limit(4096 * 37 + 100, 0x40, 256) == 256
    assert limit(4096 * 37 + 100, 0x40, 100) == 148
    assert limit(4096 * 37, 0x18, 10) == 55
    assert limit(4096 * 4000, 0xFF, 0) == 4095


def test_defect_record_layout():
    record = defect_record(1, 0x123, 0x45, 0b1010, 0b1000, (0, 0x11, 0, 0xFF))
    assert record == 0x412345A8FF001100


def test_end_record_layout_and_saturation():
    assert end_record(0, 32, 70000, 0x91, 5) == 0x8020FFFF91000005
    assert end_record(1, 20000, 0, 0, 1 << 25) == 0xFFFF000000FFFFFF


def test_merge_of_pending_status():
    older = EndStatus([0], 1, 32, 65000, 0x00, 10)
    older.absorb(EndStatus([1], 0, 16, 1000, 0x02, 3))
    assert older.record() == end_record(0, 16, 65535, 0x82, 13)


# ============================================================================
# Stream decode
# ============================================================================

def flat_swath(rows=32, value=1000):
    image = np.full((rows, 1024), value, dtype=np.int64)
    return image, image.copy()


def test_clean_swath_gives_one_end_record():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(3)
    stimulus.config(CARE_MASK, 0xFFFF)
    test, ref = flat_swath()
    test[5, 10] += 500
    stimulus.swath(SwathCycles(test, ref))
    stimulus.idle(8)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 1000)
    assert result.stream.config_writes[0][1:] == (CARE_MASK, 0xFFFF)
    assert result.exact == [0x40050244001F0000, end_record(1, 32, 0, 0, 1)]


@pytest.mark.parametrize("idle_edges, opened", [(1, False), (2, True), (3, True)])
def test_words_after_reset_release(idle_edges, opened):
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(idle_edges)
    stimulus.swath(SwathCycles(*flat_swath()))
    stream = decode(stimulus.control, stimulus.test, stimulus.ref, 100)
    assert bool(stream.swaths) == opened


def test_line_format_error_abandons_swath():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(3)
    cycles = SwathCycles(*flat_swath())
    cycles.clear_bits(4, 0, TEST_LINE_START | REF_LINE_START)
    stimulus.swath(cycles)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 100)
    assert result.exact == [end_record(1, 4, 0, LINE_FORMAT, 0)]


def test_start_in_drain_is_early():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(3)
    stimulus.swath(SwathCycles(*flat_swath()))
    stimulus.idle(100)
    stimulus.swath(SwathCycles(*flat_swath()), early=True)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 1000)
    assert result.exact == [end_record(1, 32, 0, EARLY_START, 0), end_record(0, 32, 0, 0, 0)]


def bare_start():
    """Word 0 of row 0 on both streams with both line starts low, alone."""
    cycles = SwathCycles(*flat_swath(rows=1))
    cycles.clear_bits(0, 0, TEST_LINE_START | REF_LINE_START)
    cycles.truncate(0, 0, extra=1)
    return cycles


def test_start_without_line_start_fails_line_format():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(10)
    stimulus.swath(bare_start())
    stimulus.idle(200)
    stimulus.swath(SwathCycles(*flat_swath()), early=True)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 1000)
    assert [swath.sequence for swath in result.stream.swaths] == [1, 0]
    assert result.exact == [end_record(1, 0, 0, LINE_FORMAT, 0), end_record(0, 32, 0, 0, 0)]


@pytest.mark.parametrize("gap", [1, 350, 700])
def test_start_without_line_start_in_drain_is_early(gap):
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(3)
    stimulus.swath(SwathCycles(*flat_swath()))
    stimulus.idle_until(stimulus.last_swath_word + gap)
    stimulus.swath(bare_start(), early=True)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 1000)
    old, new = result.stream.swaths
    assert new.start_edge - old.end_word_edge == gap
    assert result.exact == [end_record(1, 32, 0, EARLY_START, 0), end_record(0, 0, 0, LINE_FORMAT, 0)]


@pytest.mark.parametrize("ref_markers", [0, REF_VALID | REF_SWATH_START | REF_LINE_START],
                         ids=["ref_valid_low", "ref_valid_high"])
def test_configuration_word_after_an_error_is_ignored(ref_markers):
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(3)
    cycles = SwathCycles(*flat_swath())
    cycles.clear_bits(2, 2, REF_VALID)
    cycles.truncate(2, 2, extra=1)
    stimulus.swath(cycles)
    stimulus.idle(34)
    stimulus.config(CARE_MASK, 0x00FF00FF, TEST_SWATH_START | TEST_LINE_START | ref_markers)
    stimulus.config(RECORD_CAP, 0)
    stimulus.idle(20)
    test, ref = flat_swath()
    test[5, 10] += 500
    stimulus.swath(SwathCycles(test, ref), early=True)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 1000)
    assert result.stream.config_writes == []
    assert [swath.sequence for swath in result.stream.swaths] == [1, 0]
    assert result.exact == [end_record(1, 2, 0, STREAM_MISMATCH, 0), 0x00050244001F0000,
                            end_record(0, 32, 0, 0, 1)]


@pytest.mark.parametrize("gap", [1, 300, 1000])
def test_configuration_word_with_markers_between_swaths_is_written(gap):
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(3)
    stimulus.swath(SwathCycles(*flat_swath()))
    stimulus.idle_until(stimulus.last_swath_word + gap)
    markers = TEST_SWATH_START | TEST_LINE_START | REF_VALID | REF_SWATH_START | REF_LINE_START
    stimulus.config(CARE_MASK, 0x00FF00FF, markers)
    stimulus.idle(1000)
    stimulus.swath(SwathCycles(*flat_swath()))
    result = run(stimulus.control, stimulus.test, stimulus.ref, 1000)
    assert [write[1:] for write in result.stream.config_writes] == [(CARE_MASK, 0x00FF00FF)]
    assert [swath.config.care_mask for swath in result.stream.swaths] == [0xFFFFFFFF, 0x00FF00FF]
    assert result.exact == [end_record(1, 32, 0, 0, 0), end_record(0, 32, 0, 0, 0)]


def test_full_height_swath_keeps_its_last_rows():
    stimulus = gen_long_swath.build(ROW_LIMIT)
    result = run(stimulus.control, stimulus.test, stimulus.ref, 0)
    records = [unpack(record) for record in result.exact]
    assert [record.get("row") for record in records[:-1]] == list(range(ROW_LIMIT - 4, ROW_LIMIT))
    assert all(record["word"] == 192 and record["polarity"] == 4 and record["magnitudes"] == (0, 0, 37, 0)
               for record in records[:-1])
    assert records[-1] == {"type": "end", "sequence": 1, "rows": ROW_LIMIT - 1, "dropped": 0, "flags": 0,
                           "accepted": 4}
    assert result.exact == read_hex(gen_long_swath.FOLDER / "expected.hex")


def test_subsequence():
    assert is_subsequence([1, 3], [1, 2, 3])
    assert not is_subsequence([3, 1], [1, 2, 3])


# ============================================================================
# Case files
# ============================================================================

@pytest.mark.parametrize("name", ["idle", "protocol", "start_rules"])
def test_case_files_read_back(name, tmp_path):
    gen_cases.generate(name, tmp_path, verbose=False)
    assert check_case(tmp_path / name) == []
