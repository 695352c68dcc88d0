# Capture, search lanes, score unit and sweep

import numpy as np

STEP_MIN = 0x39999A
STEP_MAX = 0x900000
STEP_FRACTION_BITS = 23
COUNT_MAX = 512
BLOCK_UNIT = 1024
MACRO_ROWS = 512
BANK_MACROS = 6
WORD_SAMPLES = 4


def word_location(word_index):
    return word_index // MACRO_ROWS, word_index % MACRO_ROWS


def pack(i, q, word_index):
    word = 0
    for j in range(WORD_SAMPLES):
        position = WORD_SAMPLES * word_index + j
        sample = ((int(i[position]) & 0xFF) << 8) | (int(q[position]) & 0xFF)
        word |= sample << (16 * j)
    return word


def byte_value(value):
    return value - 256 if value > 127 else value


def capture(i, q, capture_length):
    bank = [[0] * MACRO_ROWS for _ in range(BANK_MACROS)]
    for word_index in range(capture_length * BLOCK_UNIT // WORD_SAMPLES):
        macro, row = word_location(word_index)
        bank[macro][row] = pack(i, q, word_index)
    return {"macros": bank, "length": capture_length, "d": difference_power(i, q)}


def replay(bank, replay_length):
    i = []
    q = []
    for word_index in range(replay_length * BLOCK_UNIT // WORD_SAMPLES):
        macro, row = word_location(word_index)
        word = bank["macros"][macro][row]
        for j in range(WORD_SAMPLES):
            sample = (word >> (16 * j)) & 0xFFFF
            i.append(byte_value(sample >> 8))
            q.append(byte_value(sample & 0xFF))
    return np.array(i, dtype=np.int64), np.array(q, dtype=np.int64)


def difference_power(i, q):
    di = np.diff(np.asarray(i[:BLOCK_UNIT], dtype=np.int64))
    dq = np.diff(np.asarray(q[:BLOCK_UNIT], dtype=np.int64))
    return int(np.sum(di * di + dq * dq)) >> 10


def interpolant_count(replay_samples, step):
    return (((replay_samples - 1) << STEP_FRACTION_BITS) - 1) // step + 1


def interpolate(x, index, fraction):
    difference = x[index + 1] - x[index]
    return x[index] + ((fraction * difference + 128) >> 8)


def lane_sums(i, q, replay_samples, step):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    k = np.arange(interpolant_count(replay_samples, step), dtype=np.int64)
    position = k * step
    index = position >> STEP_FRACTION_BITS
    fraction = (position & ((1 << STEP_FRACTION_BITS) - 1)) >> 15

    yi = interpolate(i, index, fraction)
    yq = interpolate(q, index, fraction)
    power = yi * yi + yq * yq
    weight = fraction * (256 - fraction)

    phase = k & 3
    re = int(power[phase == 0].sum() - power[phase == 2].sum())
    im = int(power[phase == 3].sum() - power[phase == 1].sum())
    bre = int(weight[phase == 0].sum() - weight[phase == 2].sum())
    bim = int(weight[phase == 3].sum() - weight[phase == 1].sum())
    return re, im, bre, bim


def corrected(total, weight_total, d):
    rounded_weight = (weight_total + (1 << 12)) >> 13
    return total + ((rounded_weight * d) >> 3)


def round16(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, value))


def score(sums, d, shift):
    re, im, bre, bim = sums
    real = round16(corrected(re, bre, d), shift)
    imaginary = round16(corrected(im, bim, d), shift)
    return real * real + imaginary * imaginary


def hypothesis_step(first_step, increment, index):
    return first_step + index * increment


def start_error(count, first_step, increment):
    if count < 1 or count > COUNT_MAX:
        return "PARAM_ERROR"
    last_step = hypothesis_step(first_step, increment, count - 1)
    for step in (first_step, last_step):
        if step < STEP_MIN or step > STEP_MAX:
            return "PARAM_ERROR"
    return None


def passes(count, lanes):
    return [[pass_index * lanes + lane for lane in range(lanes) if pass_index * lanes + lane < count]
            for pass_index in range((count + lanes - 1) // lanes)]


def rank(table):
    best = None
    for index, entry in enumerate(table):
        if best is None or entry > table[best]:
            best = index
    runner_up = None
    for index, entry in enumerate(table):
        if abs(index - best) > 2 and (runner_up is None or entry > table[runner_up]):
            runner_up = index
    return best, runner_up


# Score one sweep of a captured bank, where a given d replaces the bank's own (0 turns the correction off)
def sweep(bank, replay_length, first_step, increment, count, shift, lanes, d=None):
    error = start_error(count, first_step, increment)
    if error is None and replay_length > bank["length"]:
        error = "PARAM_ERROR"
    if error:
        return {"error": error}

    if d is None:
        d = bank["d"]
    replay_samples = replay_length * BLOCK_UNIT
    i, q = replay(bank, replay_length)
    table = []
    sums = []
    for lanes_of_pass in passes(count, lanes):
        for hypothesis in lanes_of_pass:
            step = hypothesis_step(first_step, increment, hypothesis)
            lane = lane_sums(i, q, replay_samples, step)
            sums.append(lane)
            table.append(score(lane, d, shift))

    best, runner_up = rank(table)
    return {
        "error": None,
        "d": d,
        "table": table,
        "sums": sums,
        "best": best,
        "best_score": table[best],
        "best_step": hypothesis_step(first_step, increment, best),
        "runner_up": runner_up,
        "runner_up_score": table[runner_up] if runner_up is not None else 0,
        "passes": len(passes(count, lanes)),
    }
