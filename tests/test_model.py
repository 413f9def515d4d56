"""Model checks and a comparison of the committed cases with freshly generated ones."""

import pathlib
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate_cases  # noqa: E402
import sacc_model as model  # noqa: E402


def test_cases_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        generate_cases.generate(pathlib.Path(folder))
        for name in ["bins_adc.hex", "bins_rows.hex", "tiles_in.hex", "spectra_out.hex"]:
            fresh = (pathlib.Path(folder) / name).read_text()
            committed = (ROOT / "tests" / "cases" / name).read_text()
            assert fresh == committed, f"{name} differs from its generator"


def test_first_trace_keeps_whole_bin():
    # bin 4 first trace: position 0 takes both pairs, not the last one alone
    samples = [1, 2, 3, 4] + [0] * 4092
    row = model.accumulate([99] * model.POSITIONS, samples, 0, 2, pump_on=True, first=True)
    assert row[0] == 10
    assert row[1] == 0


def test_pump_off_subtracts_and_overwrite():
    on = [5] * 1024
    off = [2] * 1024
    row = model.step_row([on, off], 0, 0)
    assert row == [3] * model.POSITIONS


def test_missed_trace_keeps_pump_order():
    # trace 1 (pump off) missed: trace 2 still adds
    row = model.step_row_traces([(0, [5] * 1024, None), (2, [2] * 1024, None)], 0, 0)
    assert row == [7] * model.POSITIONS


def test_cut_later_trace_keeps_its_part():
    # trace 1 cut after 100 samples: positions before the cut hold one trace more
    row = model.step_row_traces([(0, [5] * 1024, None), (1, [2] * 1024, 100)], 0, 0)
    assert row[:100] == [3] * 100
    assert row[100:] == [5] * (model.POSITIONS - 100)


def test_cut_pair_not_added():
    # bin 2, offset 1: the pair of samples 99 and 100 is split by a cut after 100 samples
    samples = [1] * 4096
    row = model.step_row_traces([(0, samples, None), (1, samples, 100)], 1, 1)
    assert row[:49] == [0] * 49
    assert row[49:] == [2] * (model.POSITIONS - 49)


def test_cut_first_trace_gives_way():
    # a cut first trace leaves nothing behind: the next trace starts from zero
    row = model.step_row_traces([(0, [9] * 1024, 300), (1, [4] * 1024, None)], 0, 0)
    assert row == [-4] * model.POSITIONS
    assert model.step_row_traces([(0, [9] * 1024, 300)], 0, 0) == [0] * model.POSITIONS


def test_readout_rounding_and_saturation():
    assert model.readout_value(5, 1) == 3
    assert model.readout_value(-5, 1) == -2
    assert model.readout_value(0x7FFFFFFF, 1) == 32767
    assert model.readout_value(-0x80000000, 31) == -1
    assert model.readout_value(40000, 0) == 32767
    assert model.readout_value(-40000, 0) == -32768


def test_odd_offset_pairs():
    samples = list(range(3 + 2048))
    values = list(model.contributions(samples, 3, 1))
    assert values[0] == (0, 3 + 4)
    assert values[-1] == (1023, 2049 + 2050)


def test_saturation_per_contribution():
    row = [0x7FFFFFF0] + [0] * (model.POSITIONS - 1)
    row = model.accumulate(row, [100] + [0] * 1023, 0, 0, pump_on=True, first=False)
    assert row[0] == 0x7FFFFFFF


def test_corner_turn_banks():
    seen = set()
    for step in range(model.STEPS):
        for beat in range(8):
            srams = {model.corner_turn_location(step, 4 * beat + k)[0] for k in range(4)}
            assert srams == {0, 1}
        for pair in range(16):
            a = model.corner_turn_location(step, 2 * pair)[0]
            b = model.corner_turn_location(step ^ 1, 2 * pair)[0]
            assert a != b
        for position in range(32):
            seen.add(model.corner_turn_location(step, position))
    assert len(seen) == model.STEPS * 32


def test_spectra_of_tile():
    values = [[(s * 32 + p) for p in range(32)] for s in range(64)]
    out = model.tile_spectra(2, 5, values)
    assert len(out) == 512
    data, chan, pos, step, last = out[17]
    assert (chan, pos, step, last) == (2, 161, 4, 0)
    assert model.unpack_beat(data) == [4 * 32 + 1, 5 * 32 + 1, 6 * 32 + 1, 7 * 32 + 1]


def test_round_robin():
    assert model.round_robin_violation([0, 1, 2, 3, 0, 1, 2, 3]) is None
    assert model.round_robin_violation([0, 1, 2, 2, 0]) == 4
    assert model.row_segments([(1, 32 + 4 * k) for k in range(8)]) == [1]


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print(f"{name} passed")
