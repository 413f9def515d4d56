#!/usr/bin/env python3
"""Writes the bench's directed cases: ADC streams and expected rows for the bins run, tiles and expected spectra for the tiles run."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import sacc_model as model  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

# bins run: channel N uses BIN_SELECT N
BIN_SELECT = [0, 1, 2, 3]
RANGE_OFFSET = [3, 5, 7, 1]
READOUT_SHIFT = [0, 1, 2, 3]
TRACES_PER_STEP = [1, 3, 2]
START_CANDIDATES = 8
STREAM_STRIDE = 4128

# tiles run
TILES = 5


def bins_streams(rng):
    traces = sum(TRACES_PER_STEP)
    streams = []
    for _ in range(traces):
        # a slow ramp under the noise, so a shifted start changes every position
        ramp = np.arange(2 * STREAM_STRIDE) % 1500 - 750
        noise = rng.integers(-1200, 1200, size=2 * STREAM_STRIDE)
        samples = (ramp + noise).tolist()
        streams.append([model.samples_word(samples[2 * i], samples[2 * i + 1]) for i in range(STREAM_STRIDE)])
    return streams


def bins_rows(streams):
    rows = []
    for chan in range(4):
        offset = RANGE_OFFSET[chan]
        bin_select = BIN_SELECT[chan]
        length = model.trace_length(offset, bin_select)
        assert (length + 1) // 2 + START_CANDIDATES <= STREAM_STRIDE
        first = 0
        for traces in TRACES_PER_STEP:
            for start in range(START_CANDIDATES):
                samples = [model.trace_samples(streams[first + t], start, length) for t in range(traces)]
                row = model.step_row(samples, offset, bin_select)
                rows.extend(model.row_beats(model.readout(row, READOUT_SHIFT[chan])))
            first += traces
    return rows


def tiles(rng):
    beats_in = []
    beats_out = []
    for tile in range(TILES):
        chan = tile % 4
        group = (7 * tile + 3) % 32
        values = rng.integers(-32768, 32768, size=(model.STEPS, model.TILE_POSITIONS)).tolist()
        beats_in.extend(model.tile_beats(chan, group, values))
        beats_out.extend(model.tile_spectra(chan, group, values))
    return beats_in, beats_out


def tile_line(data, chan, step, pos, last):
    return f"{(last << 82) | (chan << 80) | (pos << 70) | (step << 64) | data:021x}"


def spectrum_line(data, chan, pos, step, last):
    return f"{(last << 82) | (chan << 80) | (pos << 70) | (step << 64) | data:021x}"


def write(folder, name, lines, header):
    text = f"// {header}, written by tests/cases/generate_cases.py\n" + "\n".join(lines) + "\n"
    (folder / name).write_text(text)


def generate(folder):
    rng = np.random.default_rng(20250)
    streams = bins_streams(rng)
    write(folder, "bins_adc.hex", [f"{w:07x}" for s in streams for w in s],
          f"ADC words of the bins run, {STREAM_STRIDE} per trace")
    write(folder, "bins_rows.hex", [f"{b:016x}" for b in bins_rows(streams)],
          f"expected rows of the bins run by channel, step and start word 0 to {START_CANDIDATES - 1}")
    beats_in, beats_out = tiles(rng)
    write(folder, "tiles_in.hex", [tile_line(*b) for b in beats_in],
          "tile beats: last, chan, pos, step, data")
    write(folder, "spectra_out.hex", [spectrum_line(*b) for b in beats_out],
          "expected spectrum beats: last, chan, pos, step, data")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    generate(parser.parse_args().out)
