"""Reference model of the Mbabane-SACC channel rows and corner-turn spectra."""

POSITIONS = 1024
STEPS = 64
TILE_POSITIONS = 32
SEGMENT_BEATS = 8


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ADC words and samples

def word_samples(word):
    return signed(word, 14), signed(word >> 14, 14)


def samples_word(early, late):
    return (early & 0x3FFF) | ((late & 0x3FFF) << 14)


def trace_samples(words, start, count):
    samples = []
    index = start
    while len(samples) < count:
        samples.extend(word_samples(words[index]))
        index += 1
    return samples[:count]


def trace_length(offset, bin_select):
    return offset + POSITIONS * (1 << bin_select)


# Accumulation

def contributions(samples, offset, bin_select, kept=None):
    """Yield (position, value) in the order that the channel adds them.

    A trace cut by an ADC reset has only its first 'kept' samples, and a pair split by the cut is not added.
    """
    size = 1 << bin_select
    end = trace_length(offset, bin_select)
    if kept is not None:
        end = min(end, kept if size == 1 else kept - 1)
    n = offset
    while n < end:
        position = (n - offset) // size
        if size == 1:
            yield position, samples[n]
            n += 1
        else:
            yield position, samples[n] + samples[n + 1]
            n += 2


def accumulate(row, samples, offset, bin_select, pump_on, first, kept=None):
    row = list(row)
    started = [False] * POSITIONS
    for position, value in contributions(samples, offset, bin_select, kept):
        old = row[position]
        if first and not started[position]:
            old = 0
        started[position] = True
        total = old + value if pump_on else old - value
        row[position] = saturate(total, 32)
    return row


def step_row(traces, offset, bin_select):
    """traces: sample lists of every trace of the step, all complete, in order."""
    return step_row_traces([(number, samples, None) for number, samples in enumerate(traces)], offset, bin_select)


def step_row_traces(traces, offset, bin_select):
    """Row of one step from the traces that started.

    traces holds (number, samples, kept) in order: number is the trace's place in the step, which sets
    its pump state, and kept is None for a complete trace or the samples taken before an ADC reset cut
    it. Missed and refused traces are left out. A cut trace keeps its contributions only when an earlier
    trace of the step completed; otherwise the next trace starts from zero in its place, and a row with
    no complete trace is zero.
    """
    row = [0] * POSITIONS
    any_complete = False
    for number, samples, kept in traces:
        if kept is not None and not any_complete:
            continue
        row = accumulate(row, samples, offset, bin_select, pump_on=(number % 2 == 0),
                         first=not any_complete, kept=kept)
        any_complete = any_complete or kept is None
    return row


# Readout

def readout_value(total, shift):
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return saturate(total, 16)


def readout(row, shift):
    return [readout_value(total, shift) for total in row]


def pack_beat(values):
    beat = 0
    for lane, value in enumerate(values):
        beat |= (value & 0xFFFF) << (16 * lane)
    return beat


def unpack_beat(beat):
    return [signed(beat >> (16 * lane), 16) for lane in range(4)]


def row_beats(values):
    return [pack_beat(values[4 * b:4 * b + 4]) for b in range(POSITIONS // 4)]


# Row stream interleave

def row_segments(beats):
    """Group (chan, pos) beats into segments; each must be 8 beats of one channel."""
    segments = []
    for index in range(0, len(beats), SEGMENT_BEATS):
        group = beats[index:index + SEGMENT_BEATS]
        channels = {chan for chan, _ in group}
        positions = [pos for _, pos in group]
        if len(group) != SEGMENT_BEATS or len(channels) != 1:
            raise ValueError(f"segment at beat {index} is not eight beats of one channel")
        if positions[0] % TILE_POSITIONS or positions != list(range(positions[0], positions[0] + 32, 4)):
            raise ValueError(f"segment at beat {index} has positions {positions}")
        segments.append(channels.pop())
    return segments


def round_robin_violation(segments):
    """Between two segments of one channel no other channel may send two."""
    last_seen = {}
    for index, chan in enumerate(segments):
        if chan in last_seen:
            between = segments[last_seen[chan] + 1:index]
            for other in set(between):
                if between.count(other) > 1:
                    return index
        last_seen[chan] = index
    return None


# Corner turn

def corner_turn_location(step, position):
    """SRAM of the pair, word address and half for one value of a tile."""
    pair = (position % TILE_POSITIONS) // 2
    return (pair + step) % 2, 8 * step + pair // 2, position % 2


def tile_beats(chan, group, values):
    """values[step][p] for p in 0..31; returns (data, chan, step, pos, last) beats."""
    beats = []
    for step in range(STEPS):
        for b in range(TILE_POSITIONS // 4):
            data = pack_beat(values[step][4 * b:4 * b + 4])
            last = step == STEPS - 1 and b == TILE_POSITIONS // 4 - 1
            beats.append((data, chan, step, group * TILE_POSITIONS + 4 * b, int(last)))
    return beats


def tile_spectra(chan, group, values):
    """Spectrum beats of one tile as (data, chan, pos, step, last)."""
    beats = []
    for p in range(TILE_POSITIONS):
        for j in range(STEPS // 4):
            data = pack_beat([values[4 * j + k][p] for k in range(4)])
            beats.append((data, chan, group * TILE_POSITIONS + p, 4 * j, int(j == STEPS // 4 - 1)))
    return beats
