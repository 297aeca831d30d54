#!/usr/bin/env python3
"""Reference model of the Groyne-LDPC decoder and grader.

The model is bit-exact for the decode arithmetic, the pass 1 and pass 2 schedule with its stall count, the stop
decision, the readout with its bin counts, the grade record and the eight-worst table with its count of valid
entries. It leaves out the APB port and its clock crossing, resets, the timing of both streams, the sector copy and
the record register's wait, and framing errors beyond the content of their record.
"""

import os
import sys

import numpy as np

LAYERS = 21
COLUMNS = 192
CIRCULANT = 192
LANES = 64
ROW_GROUPS = 3
SECTOR_BITS = COLUMNS * CIRCULANT
BEATS = SECTOR_BITS // 8
CODE_WORDS = 224
MAX_DEGREE = 32
MIN_DEGREE = 2
PASS2_START = 8
STALL_RULES = (1, 2, 3, 4)

STATUS_CONVERGED = 1
STATUS_LIMIT = 2
STATUS_FRAMING = 4

DEFAULT_SETTINGS = {"offset": 1, "iter_limit": 16, "llr_scale": 2, "t0": 8, "t1": 16, "t2": 24}


def sat7(value):
    return np.clip(value, -64, 63)


def scale_llr(llr, scale):
    return sat7((np.asarray(llr, dtype=np.int32) * scale) // 2).astype(np.int16)


# Code description

class Code:
    """Layers in pass 1 order, each a list of (column, shift)."""

    def __init__(self, layers):
        self.layers = [[(int(c), int(s)) for c, s in layer] for layer in layers]

    @property
    def degrees(self):
        return [len(layer) for layer in self.layers]

    def entries(self):
        return [entry for layer in self.layers for entry in layer]

    def words(self):
        entries = self.entries()
        words = [0] * CODE_WORDS
        for number, (column, shift) in enumerate(entries):
            field = ((shift & 0xFF) << 8) | (column & 0xFF)
            words[number // 3] |= field << (16 * (number % 3))
        return words

    @classmethod
    def from_description(cls, degrees, words):
        layers = []
        number = 0
        for degree in degrees:
            layer = []
            for _ in range(degree):
                field = (words[number // 3] >> (16 * (number % 3))) & 0xFFFF
                layer.append((field & 0xFF, field >> 8))
                number += 1
            layers.append(layer)
        return cls(layers)

    def problems(self):
        """What the decoder's validation refuses, as a list of text lines (empty when the code is accepted)."""
        found = []
        if len(self.layers) != LAYERS:
            found.append(f"{len(self.layers)} layers")
        for number, layer in enumerate(self.layers):
            if not MIN_DEGREE <= len(layer) <= MAX_DEGREE:
                found.append(f"layer {number} degree {len(layer)}")
            seen = set()
            for column, shift in layer:
                if column >= COLUMNS:
                    found.append(f"layer {number} column {column}")
                if shift >= CIRCULANT:
                    found.append(f"layer {number} shift {shift}")
                if column in seen:
                    found.append(f"layer {number} column {column} twice")
                seen.add(column)
        return found

    def column_weights(self):
        weights = [0] * COLUMNS
        for layer in self.layers:
            for column, _ in layer:
                weights[column] += 1
        return weights

    def edge_groups(self):
        return ROW_GROUPS * sum(self.degrees)

    def bit_index(self):
        """Per layer, a (degree, 192) array: the bit that row r meets on edge e."""
        rows = np.arange(CIRCULANT)
        return [np.array([CIRCULANT * c + (rows + s) % CIRCULANT for c, s in layer], dtype=np.int64).reshape(-1, CIRCULANT)
                for layer in self.layers]

    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        return np.concatenate([np.bitwise_xor.reduce(bits[index], axis=0) for index in self.bit_index()])


# Decode arithmetic

class DecodeResult:
    def __init__(self, iterations, converged, posterior, decision, history):
        self.iterations = iterations
        self.converged = converged
        self.posterior = posterior
        self.decision = decision
        self.history = history

    @property
    def status(self):
        return STATUS_CONVERGED if self.converged else STATUS_LIMIT

    @property
    def hard(self):
        return (self.posterior < 0).astype(np.uint8)

    def flips(self):
        return int(np.count_nonzero(self.hard != self.decision))

    def bins(self, thresholds):
        magnitude = np.abs(self.posterior.astype(np.int32))
        return [int(np.count_nonzero(magnitude < t)) for t in thresholds]


def iteration_limit(value):
    return max(int(value), 1)


def two_minimum(magnitude, signs):
    """Recurrence over the edges of a layer, vectorized over its 192 rows."""
    rows = magnitude.shape[1]
    min1 = np.full(rows, 31, dtype=np.int16)
    min2 = np.full(rows, 31, dtype=np.int16)
    index = np.zeros(rows, dtype=np.int16)
    product = np.zeros(rows, dtype=bool)
    for edge in range(magnitude.shape[0]):
        value = magnitude[edge]
        below1 = value < min1
        below2 = ~below1 & (value < min2)
        min2 = np.where(below1, min1, np.where(below2, value, min2))
        index = np.where(below1, edge, index)
        min1 = np.where(below1, value, min1)
        product ^= signs[edge]
    return min1, min2, index, product


def message(state, signs, offset):
    min1, min2, index, product = state
    edges = np.arange(signs.shape[0])[:, None]
    chosen = np.where(edges == index[None, :], min2[None, :], min1[None, :])
    magnitude = np.maximum(chosen - offset, 0)
    return np.where(product[None, :] ^ signs, -magnitude, magnitude).astype(np.int16)


def decode(code, llr, settings, parity_only=False):
    """Layer by layer decode. Within a layer the three row groups touch disjoint bits, and the stall rules make
    every read see the previous writes, so this equals the decoder's row group order."""
    offset = settings["offset"]
    limit = iteration_limit(settings["iter_limit"])
    llr = np.asarray(llr, dtype=np.int16)
    decision = (llr < 0).astype(np.uint8)
    posterior = scale_llr(llr, settings["llr_scale"])
    indices = code.bit_index()
    states = [None] * len(code.layers)
    edge_signs = [None] * len(code.layers)
    history = []

    iteration = 0
    while True:
        iteration += 1
        changed = 0
        odd_rows = 0
        for number, index in enumerate(indices):
            old = posterior[index]
            if iteration == 1:
                q = old.copy()
            else:
                q = sat7(old - message(states[number], edge_signs[number], offset)).astype(np.int16)
            q_sign = q < 0
            changed += int(np.count_nonzero(q_sign != (old < 0)))

            magnitude = np.minimum(np.abs(q), 31).astype(np.int16)
            state = two_minimum(magnitude, q_sign)
            new = sat7(q + message(state, q_sign, offset)).astype(np.int16)
            new_sign = new < 0
            changed += int(np.count_nonzero(new_sign != q_sign))
            odd_rows += int(np.count_nonzero(np.bitwise_xor.reduce(new_sign, axis=0)))

            posterior[index] = new
            states[number] = state
            edge_signs[number] = q_sign

        passed = odd_rows == 0 and (parity_only or changed == 0)
        history.append({"iteration": iteration, "sign_changes": changed, "odd_rows": odd_rows, "passed": passed})
        if passed:
            return DecodeResult(iteration, True, posterior, decision, history)
        if iteration >= limit:
            return DecodeResult(iteration, False, posterior, decision, history)


# Lane-level decode

def posterior_banks(posterior, decision):
    """Posterior store contents: banks[b][c][m] = (decision, L) of bit 3m + b of column c."""
    value = posterior.reshape(COLUMNS, CIRCULANT)
    flag = decision.reshape(COLUMNS, CIRCULANT)
    return [[value[:, bank::3].copy(), flag[:, bank::3].copy()] for bank in range(3)]


def decode_lanes(code, llr, settings):
    """Edge group by edge group through the memory layouts (posterior banks, rotation, Q store, edge-sign
    positions, minima addresses). Slow; the self-test holds it against decode()."""
    offset = settings["offset"]
    limit = iteration_limit(settings["iter_limit"])
    llr = np.asarray(llr, dtype=np.int16)
    decision = (llr < 0).astype(np.uint8)
    banks = posterior_banks(scale_llr(llr, settings["llr_scale"]), decision)
    lanes = np.arange(LANES)
    minima = {}
    edge_signs = {}

    iteration = 0
    while True:
        iteration += 1
        passed = True
        before = 0
        for layer_number, layer in enumerate(code.layers):
            degree = len(layer)
            for group in range(ROW_GROUPS):
                position0 = ROW_GROUPS * before + group * degree
                q_store = np.zeros((degree, LANES), dtype=np.int16)
                q_decision = np.zeros((degree, LANES), dtype=np.uint8)
                min1 = np.full(LANES, 31, dtype=np.int16)
                min2 = np.full(LANES, 31, dtype=np.int16)
                index = np.zeros(LANES, dtype=np.int16)
                product = np.zeros(LANES, dtype=bool)
                old_state = minima.get(3 * layer_number + group)

                # pass 1
                for edge, (column, shift) in enumerate(layer):
                    bank = (group + shift) % 3
                    rotation = (group + shift) // 3
                    memory = (lanes + rotation) % LANES
                    value = banks[bank][0][column][memory]
                    flag = banks[bank][1][column][memory]
                    if iteration == 1:
                        q = value.copy()
                    else:
                        old_sign = edge_signs[position0 + edge]
                        o_min1, o_min2, o_index, o_product = old_state
                        chosen = np.where(o_index == edge, o_min2, o_min1)
                        magnitude = np.maximum(chosen - offset, 0)
                        q = sat7(value - np.where(o_product ^ old_sign, -magnitude, magnitude)).astype(np.int16)
                    q_sign = q < 0
                    if np.any(q_sign != (value < 0)):
                        passed = False
                    q_store[edge] = q
                    q_decision[edge] = flag
                    edge_signs[position0 + edge] = q_sign
                    m = np.minimum(np.abs(q), 31)
                    below1 = m < min1
                    below2 = ~below1 & (m < min2)
                    min2 = np.where(below1, min1, np.where(below2, m, min2))
                    index = np.where(below1, edge, index)
                    min1 = np.where(below1, m, min1)
                    product ^= q_sign
                minima[3 * layer_number + group] = (min1, min2, index, product)

                # pass 2, rotated order
                parity = np.zeros(LANES, dtype=bool)
                for j in range(degree):
                    edge = (PASS2_START + j) % degree
                    column, shift = layer[edge]
                    bank = (group + shift) % 3
                    rotation = (group + shift) // 3
                    q = q_store[edge]
                    q_sign = q < 0
                    chosen = np.where(index == edge, min2, min1)
                    magnitude = np.maximum(chosen - offset, 0)
                    new = sat7(q + np.where(product ^ q_sign, -magnitude, magnitude)).astype(np.int16)
                    parity ^= new < 0
                    if np.any((new < 0) != q_sign):
                        passed = False
                    memory = (lanes + rotation) % LANES
                    banks[bank][0][column][memory] = new
                    banks[bank][1][column][memory] = q_decision[edge]
                if parity.any():
                    passed = False
            before += degree

        if passed or iteration >= limit:
            posterior = np.zeros((COLUMNS, CIRCULANT), dtype=np.int16)
            for bank in range(3):
                posterior[:, bank::3] = banks[bank][0]
            return DecodeResult(iteration, passed, posterior.reshape(-1), decision, [])


# Scheduler

class Schedule:
    """Cycle numbers of one sector's decode. Cycle 0 is the first pass 1 issue."""

    def __init__(self):
        self.issue = []
        self.rowgroups = []
        self.stall_reasons = {1: 0, 2: 0, 3: 0, 4: 0}
        self.decision = None
        self.stalls = None
        self.gaps = []
        self.stall_events = []


def rowgroup_program(code):
    """The 63 row groups of one iteration: per row group the (column, bank, position) of each edge group."""
    program = []
    before = 0
    for layer_number, layer in enumerate(code.layers):
        degree = len(layer)
        for group in range(ROW_GROUPS):
            edges = []
            for edge, (column, shift) in enumerate(layer):
                position = ROW_GROUPS * before + group * degree + edge
                edges.append((column, (group + shift) % 3, position))
            program.append((layer_number, group, edges))
        before += degree
    return program


def schedule(code, iterations, program=None, record_issues=False, ghosts=()):
    """Pass 1 issue with the four stall rules and pass 2 start rule over a decode of the given number of
    iterations, continuing into the next iteration until the stop decision. Returns a Schedule with the stall
    count as STALL_COUNT counts it.

    With iterations = 0 the program is run once from a clear state and the stalls are counted up to its last
    issue. The code compiler uses that on a window of layers, where the row groups listed in ghosts ignore the
    pending table and the posterior port and leave their writes out of both, so that their timing does not
    depend on their columns."""
    if program is None:
        program = rowgroup_program(code)
    window = iterations == 0
    if window:
        iterations = 1
    result = Schedule()
    pending = result.pending = {}
    bank_write = result.bank_write = {}
    result.ghost_writes = {}
    issue_parity = {}
    u_first = []
    u_last = []
    last_rowgroup = len(program) * iterations - 1
    decision = None
    issued = 0
    t = -1
    rowgroup = 0

    while True:
        _, _, edges = program[rowgroup % len(program)]
        degree = len(edges)
        ghost = rowgroup in ghosts
        first_issue = None
        for edge, (column, bank, position) in enumerate(edges):
            t += 1
            while True:
                reasons = []
                if not ghost and pending.get((column, bank), -1) >= t:
                    reasons.append(1)
                if not ghost and bank_write.get(t) == bank:
                    reasons.append(2)
                if issue_parity.get(t - 5) == position & 1:
                    reasons.append(3)
                if edge == 0 and rowgroup >= 2:
                    if not (u_first[rowgroup - 2] < t and u_last[rowgroup - 2] - t + 1 <= 4):
                        reasons.append(4)
                reasons = [reason for reason in reasons if reason in STALL_RULES]
                if not reasons:
                    break
                if decision is not None and t > decision:
                    break
                for reason in reasons:
                    result.stall_reasons[reason] += 1
                if record_issues:
                    result.stall_events.append((t, rowgroup, edge, tuple(reasons)))
                t += 1
            if decision is not None and t > decision:
                break
            issue_parity[t] = position & 1
            issued += 1
            if record_issues:
                result.issue.append((rowgroup, edge, t))
            if first_issue is None:
                first_issue = t
        else:
            t_last = t
            start = t_last + 5
            if rowgroup > 0:
                start = max(start, u_last[rowgroup - 1] + 1)
            u_first.append(start)
            u_last.append(start + degree - 1)
            result.gaps.append(start + 4 - t_last)
            result.rowgroups.append((first_issue, t_last, start, start + degree - 1))
            for j in range(degree):
                edge = (PASS2_START + j) % degree
                column, bank, _ = edges[edge]
                write = start + j + 4
                if ghost:
                    result.ghost_writes[write] = (rowgroup, edge)
                    continue
                bank_write[write] = bank
                pending[(column, bank)] = write
            if rowgroup == last_rowgroup:
                if window:
                    result.stalls = t_last + 1 - issued
                    return result
                decision = u_last[rowgroup] + 3
            rowgroup += 1
            continue
        break

    result.decision = decision
    result.stalls = decision + 1 - issued
    return result


def stall_count(code, iterations, program=None):
    return schedule(code, iterations, program).stalls


# Readout and grading

def record(lba, iterations, flips, status, bins=(0, 0, 0)):
    value = (lba & ((1 << 48) - 1)) << 80
    value |= (iterations & 0xFF) << 72
    value |= (flips & 0xFFFF) << 56
    value |= (status & 0xFF) << 48
    value |= (bins[0] & 0xFFFF) << 32 | (bins[1] & 0xFFFF) << 16 | (bins[2] & 0xFFFF)
    return value


def framing_record(lba):
    return record(lba, 0, 0, STATUS_FRAMING)


def unpack_record(value):
    return {
        "lba": value >> 80 & ((1 << 48) - 1),
        "iterations": value >> 72 & 0xFF,
        "flips": value >> 56 & 0xFFFF,
        "status": value >> 48 & 0xFF,
        "bins": (value >> 32 & 0xFFFF, value >> 16 & 0xFFFF, value & 0xFFFF),
    }


def grade(code, llr, lba, settings):
    """Decode one sector; returns (record as sent by the bins revision, DecodeResult, Schedule)."""
    result = decode(code, llr, settings)
    timing = schedule(code, result.iterations)
    bins = result.bins((settings["t0"], settings["t1"], settings["t2"]))
    return record(lba, result.iterations, result.flips(), result.status, bins), result, timing


class WorstTable:
    """Eight-worst table, entry 0 worst. Among equal keys the older record ranks first."""

    SIZE = 8

    def __init__(self):
        self.entries = []

    @staticmethod
    def key(value):
        fields = unpack_record(value)
        return (fields["status"] >> 1 & 1) << 24 | fields["iterations"] << 16 | fields["flips"]

    def offer(self, value):
        if unpack_record(value)["status"] & STATUS_FRAMING:
            return
        key = self.key(value)
        if len(self.entries) == self.SIZE:
            if key <= self.key(self.entries[-1]):
                return
            self.entries.pop()
        place = 0
        while place < len(self.entries) and self.key(self.entries[place]) >= key:
            place += 1
        self.entries.insert(place, value)

    def clear(self):
        self.entries = []

    def count(self):
        """Valid entries, as STATUS.WORST_COUNT reads them."""
        return len(self.entries)

    def words(self, number):
        """The three APB words of entry number: word 0, word 1, word 2."""
        if number >= len(self.entries):
            return (0, 0, 0)
        fields = unpack_record(self.entries[number])
        lba = fields["lba"]
        return (lba & 0xFFFFFFFF,
                fields["flips"] << 16 | lba >> 32,
                1 << 31 | fields["status"] << 8 | fields["iterations"])


# Stream beats

def beats(llr):
    """det_llr of each beat: beat q carries bits 8q to 8q + 7, LLR k at [4k+3:4k]."""
    nibbles = (np.asarray(llr, dtype=np.int64) & 0xF).reshape(BEATS, 8)
    return [int(sum(int(v) << (4 * k) for k, v in enumerate(row))) for row in nibbles]


def llr_from_beats(words):
    values = []
    for word in words:
        for k in range(8):
            nibble = (word >> (4 * k)) & 0xF
            values.append(nibble - 16 if nibble & 8 else nibble)
    return np.array(values, dtype=np.int16)


# Vector files

def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_description(degree_path, words_path):
    return Code.from_description(read_hex(degree_path), read_hex(words_path))


def read_scenario(folder):
    """The code, and per sector (llr, lba, settings, expected 256-bit line)."""
    code = read_description(os.path.join(folder, "code_degree.hex"), os.path.join(folder, "code_words.hex"))
    words = read_hex(os.path.join(folder, "sectors.hex"))
    sectors = []
    for number, line in enumerate(read_hex(os.path.join(folder, "expect.hex"))):
        settings = {name: line >> (88 - 8 * k) & 0xFF
                    for k, name in enumerate(("offset", "iter_limit", "llr_scale", "t0", "t1", "t2"))}
        llr = llr_from_beats(words[BEATS * number:BEATS * (number + 1)])
        sectors.append((llr, line >> 208, settings, line))
    return code, sectors


def trace(folder, number):
    code, sectors = read_scenario(folder)
    llr, lba, settings, _ = sectors[number]
    result = decode(code, llr, settings)
    timing = schedule(code, result.iterations, record_issues=True)
    rowgroups_per_iteration = ROW_GROUPS * len(code.layers)
    stalls = {}
    for t, rowgroup, edge, reasons in timing.stall_events:
        stalls.setdefault(rowgroup, []).append((t, edge, reasons))
    print(f"{result.iterations} iterations, decision in cycle {timing.decision}, {timing.stalls} stall cycles")
    print("rules: 1 pending write, 2 posterior port, 3 edge-sign port, 4 Q store")
    for rowgroup, (first, last, start, end) in enumerate(timing.rowgroups):
        iteration, n = divmod(rowgroup, rowgroups_per_iteration)
        print(f"iteration {iteration + 1} row group {n} (layer {n // 3}, group {n % 3}): pass 1 {first} to {last}, "
              f"pass 2 {start} to {end}, read-to-write gap {start + 4 - last}")
        for t, edge, reasons in stalls.get(rowgroup, []):
            print(f"    cycle {t}: stall before edge {edge}, rules {' '.join(map(str, reasons))}")
    for rowgroup in sorted(r for r in stalls if r >= len(timing.rowgroups)):
        for t, edge, reasons in stalls[rowgroup]:
            print(f"next iteration row group {rowgroup % rowgroups_per_iteration}: cycle {t}: stall before edge "
                  f"{edge}, rules {' '.join(map(str, reasons))}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "trace":
        sys.exit("usage: groyne_model.py trace FOLDER SECTOR")
    trace(sys.argv[2], int(sys.argv[3]))
