#!/usr/bin/env python3
"""Checks of the reference model on its own, and of the vector files against it.

With --break NAME one rule of the model is broken on purpose first, and the run must then fail."""

import os

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import argparse
import math
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import groyne_model as model
from code_gen import CodewordSolver, clean
from gen_cases import CASES, parity_trap_by_hand, service_code
from groyne_model import DEFAULT_SETTINGS, SECTOR_BITS, Code, WorstTable, record, schedule

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# Small codes for the schedule

def base_layers(seed=0):
    """21 layers of degree 10, neighbouring layers share no column, every shift a multiple of 3 (so row group g
    always uses bank g). Its schedule has no stall at all."""
    rng = np.random.default_rng(seed)
    return [[((10 * l + k) % 190, 3 * int(rng.integers(64))) for k in range(10)] for l in range(21)]


def stall_list(code, iterations=1):
    timing = schedule(code, iterations, record_issues=True)
    return [(t, reasons) for t, _, _, reasons in timing.stall_events], timing


@check
def conflict_free_code_has_no_stalls():
    code = Code(base_layers())
    assert [schedule(code, n).stalls for n in range(1, 4)] == [0, 0, 0]
    timing = schedule(code, 1)
    assert timing.decision == 3 * 210 - 1 + 5 + 9 + 3


@check
def rotated_order_identity():
    """Each pass 2 write of edge e >= 8 lands in the cycle in which the next row group of the layer reads the
    same column, one bank higher."""
    code = Code(base_layers(1))
    timing = schedule(code, 1, record_issues=True)
    issue = {(rowgroup, edge): t for rowgroup, edge, t in timing.issue}
    program = model.rowgroup_program(code)
    for rowgroup in range(62):
        if rowgroup % 3 == 2:
            continue
        _, _, edges = program[rowgroup]
        _, _, following = program[rowgroup + 1]
        start = timing.rowgroups[rowgroup][2]
        for j in range(len(edges)):
            edge = (model.PASS2_START + j) % len(edges)
            if edge < model.PASS2_START:
                continue
            assert issue[(rowgroup + 1, edge)] == start + j + 4
            assert following[edge][0] == edges[edge][0]
            assert following[edge][1] == (edges[edge][1] + 1) % 3


@check
def pending_write_rule():
    # Column 0 (layer 0, edge 0) read again by layer 1 at edge 9 with shift 2, so row group 0 of layer 1 waits
    # for the write of row group 2 of layer 0 in cycle 40, and then for that row group's writes to bank 2.
    layers = base_layers()
    layers[1][9] = (0, 2)
    events, _ = stall_list(Code(layers))
    assert events == [(39, (1, 2)), (40, (1, 2, 3)), (41, (2,)), (42, (2, 3)), (43, (2,)), (44, (2,)), (45, (2,)),
                      (46, (2,)), (47, (2,))], events
    assert schedule(Code(layers), 2).stalls == 18


@check
def posterior_port_rule():
    # Layer 1 edge 0 moved to bank 1, which row group 1 of layer 0 writes in cycles 28 to 37.
    layers = base_layers()
    layers[1][0] = (layers[1][0][0], 3 * 5 + 1)
    events, _ = stall_list(Code(layers))
    assert events == [(30, (2,)), (31, (2, 3)), (32, (2,)), (33, (2, 3)), (34, (2,)), (35, (2,)), (36, (2,)),
                      (37, (2,))], events
    assert schedule(Code(layers), 2).stalls == 16


@check
def q_store_rule_and_edge_sign_echo():
    # Layers 1 and 2 of degree 9: row group 1 of layer 1 waits one cycle for pass 2 of row group 2 of layer 0,
    # and one more because the edge-sign write of its fifth predecessor falls on its bank.
    layers = base_layers()
    layers[1] = layers[1][:9]
    layers[2] = layers[2][:9]
    events, timing = stall_list(Code(layers))
    assert events == [(39, (4,)), (40, (3,))], events
    assert timing.rowgroups[2][3] + 1 == timing.rowgroups[3][2]
    assert max(timing.gaps) == 10
    assert schedule(Code(layers), 3).stalls == 6


@check
def edge_sign_rule_at_odd_iteration():
    # 627 edge groups: positions 626 and 0 are both even, so the first issue of the next iteration waits a cycle.
    layers = base_layers()
    layers[20] = layers[20][:9]
    events, timing = stall_list(Code(layers))
    last = timing.rowgroups[62][1]
    assert (last + 1, (3,)) in events, events
    assert [t for t, _ in events if t > last] == [last + 1]


@check
def service_code_stalls():
    code = service_code()
    assert code.degrees == [28] * 9 + [27] * 12
    assert [schedule(code, n).stalls for n in range(1, 5)] == [2, 4, 6, 8]
    assert max(schedule(code, 3).gaps) == 10


# Arithmetic

@check
def llr_scaling():
    for llr in range(-8, 8):
        for scale in range(16):
            expected = max(-64, min(63, math.floor(llr * scale / 2)))
            assert int(model.scale_llr(np.array([llr]), scale)[0]) == expected


@check
def two_minimum_ties():
    def run(values):
        magnitude = np.array(values, dtype=np.int16)[:, None]
        signs = np.zeros_like(magnitude, dtype=bool)
        return [int(x[0]) for x in model.two_minimum(magnitude, signs)[:3]]

    assert run([5, 3, 3, 7]) == [3, 3, 1]
    assert run([31, 31]) == [31, 31, 0]
    assert run([9, 4, 6, 2]) == [2, 4, 3]
    assert run([0, 0, 5]) == [0, 0, 0]


@check
def messages_and_saturation():
    state = (np.array([3], dtype=np.int16), np.array([7], dtype=np.int16), np.array([1], dtype=np.int16),
             np.array([True]))
    signs = np.array([[False], [True], [False]])
    assert model.message(state, signs, 1)[:, 0].tolist() == [-2, 6, -2]
    assert model.message(state, signs, 5)[:, 0].tolist() == [0, 2, 0]
    assert int(np.minimum(np.abs(np.array([-64])), 31)[0]) == 31
    assert model.sat7(np.array([-100, 100])).tolist() == [-64, 63]


# Decoding

def service():
    if not hasattr(service, "cache"):
        code = service_code()
        service.cache = (code, CodewordSolver(code))
    return service.cache


@check
def clean_codeword_one_iteration():
    code, solver = service()
    codeword = solver.codeword(np.random.default_rng(1))
    value, result, timing = model.grade(code, clean(codeword, 5), 0x123456789ABC, DEFAULT_SETTINGS)
    fields = model.unpack_record(value)
    assert (fields["iterations"], fields["flips"], fields["status"]) == (1, 0, model.STATUS_CONVERGED)
    assert fields["lba"] == 0x123456789ABC and timing.stalls == 2
    assert np.array_equal(result.hard, codeword)


@check
def known_error_pattern():
    code, solver = service()
    rng = np.random.default_rng(2)
    codeword = solver.codeword(rng)
    llr = clean(codeword, 6)
    wrong = rng.choice(SECTOR_BITS, 25, replace=False)
    llr[wrong] = np.where(codeword[wrong] == 1, 1, -1)
    result = model.decode(code, llr, DEFAULT_SETTINGS)
    assert result.converged and result.flips() == 25 and np.array_equal(result.hard, codeword)


@check
def lanes_match_layers():
    code, solver = service()
    rng = np.random.default_rng(3)
    codeword = solver.codeword(rng)
    llr = np.clip(np.rint((1.0 - 2.0 * codeword + 0.34 * rng.standard_normal(SECTOR_BITS)) * 4), -8, 7)
    for settings in (DEFAULT_SETTINGS, dict(DEFAULT_SETTINGS, offset=0, llr_scale=3, iter_limit=3)):
        layered = model.decode(code, llr, settings)
        lanes = model.decode_lanes(code, llr, settings)
        assert layered.iterations == lanes.iterations and layered.converged == lanes.converged
        assert np.array_equal(layered.posterior, lanes.posterior)


@check
def sign_change_rule_needed():
    code, solver = service()
    sector = parity_trap_by_hand(code, solver)
    variant = model.decode(code, sector.llr, DEFAULT_SETTINGS, parity_only=True)
    assert variant.converged and variant.iterations == 1 and code.syndrome(variant.hard).any()
    result = model.decode(code, sector.llr, DEFAULT_SETTINGS)
    assert result.converged and result.iterations > 1 and np.array_equal(result.hard, sector.codeword)


@check
def limit_and_status():
    code, solver = service()
    rng = np.random.default_rng(4)
    codeword = solver.codeword(rng)
    llr = np.clip(np.rint((1.0 - 2.0 * codeword + 0.6 * rng.standard_normal(SECTOR_BITS)) * 4), -8, 7)
    for limit, iterations in ((0, 1), (1, 1), (2, 2)):
        result = model.decode(code, llr, dict(DEFAULT_SETTINGS, iter_limit=limit))
        assert result.iterations == iterations and result.status == model.STATUS_LIMIT


# Grading

@check
def record_layout():
    value = record(0xABCDEF012345, 7, 0x1234, 1, (3, 4, 5))
    assert value == 0xABCDEF012345 << 80 | 7 << 72 | 0x1234 << 56 | 1 << 48 | 3 << 32 | 4 << 16 | 5
    assert model.unpack_record(model.framing_record(9)) == {"lba": 9, "iterations": 0, "flips": 0,
                                                           "status": model.STATUS_FRAMING, "bins": (0, 0, 0)}


@check
def worst_table_order():
    table = WorstTable()
    offers = [(1, 2, 10, 1), (2, 3, 5, 1), (3, 2, 10, 1), (4, 16, 900, 2), (5, 1, 0, 1), (6, 3, 5, 1),
              (7, 2, 11, 1), (8, 1, 1, 1), (9, 2, 10, 1), (10, 1, 0, 1), (11, 0, 0, 4), (12, 3, 4, 1)]
    counts = []
    for lba, iterations, flips, status in offers:
        table.offer(record(lba, iterations, flips, status))
        counts.append(table.count())
    order = [model.unpack_record(value)["lba"] for value in table.entries]
    assert order == [4, 2, 6, 12, 7, 1, 3, 9], order
    assert table.words(0) == (4, 900 << 16, 1 << 31 | 2 << 8 | 16)
    assert table.words(8) == (0, 0, 0)

    # WORST_COUNT: up by one while not full, 8 once full, unchanged by a framing error, 0 after a clear
    assert counts == [1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8], counts
    assert table.count() == sum(table.words(k)[2] >> 31 for k in range(WorstTable.SIZE))
    table.clear()
    assert table.count() == 0
    table.offer(model.framing_record(13))
    assert table.count() == 0


# Code description

@check
def description_round_trip_and_validation():
    code = service_code()
    assert Code.from_description(code.degrees, code.words()).layers == code.layers
    assert not code.problems()
    layers = [list(layer) for layer in code.layers]
    layers[3][4] = (layers[3][1][0], 5)
    assert Code(layers).problems()
    layers = [list(layer) for layer in code.layers]
    layers[0] = layers[0][:1]
    assert Code(layers).problems()


# Vector files

@check
def vector_files_match_model():
    scenarios = ["workload", "limit", "flips", "parity_trap", "steps"]
    for name in scenarios:
        code, sectors = model.read_scenario(os.path.join(CASES, name))
        assert sectors, name
        for llr, lba, settings, line in sectors:
            value, _, timing = model.grade(code, llr, lba, settings)
            assert value == line >> 128, f"{name}: record"
            assert timing.stalls == line >> 96 & 0xFFFFFFFF, f"{name}: stall count"
            assert line & ((1 << 48) - 1) == 0
    folders = sorted(os.listdir(os.path.join(CASES, "bad_codes")))
    assert len(folders) >= 5
    for folder in folders:
        path = os.path.join(CASES, "bad_codes", folder)
        bad = model.read_description(os.path.join(path, "code_degree.hex"), os.path.join(path, "code_words.hex"))
        assert bad.problems(), folder


# Deliberate faults

def break_model(name):
    if name == "rotation":
        model.PASS2_START = 0
    elif name == "sign_change":
        decode = model.decode
        model.decode = lambda code, llr, settings, parity_only=False: decode(code, llr, settings, True)
    elif name == "tie":
        def two_minimum(magnitude, signs):
            min1, min2, index, product = original(magnitude, signs)
            return min1, min2, np.where(min1 == min2, magnitude.shape[0] - 1, index).astype(np.int16), product
        original = model.two_minimum
        model.two_minimum = two_minimum
    elif name.startswith("rule"):
        model.STALL_RULES = tuple(r for r in model.STALL_RULES if r != int(name[4:]))
    else:
        sys.exit(f"unknown fault {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="fault", choices=["rotation", "sign_change", "tie", "rule1", "rule2",
                                                         "rule3", "rule4"])
    args = parser.parse_args()
    if args.fault:
        break_model(args.fault)

    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            print("    " + traceback.format_exc().strip().splitlines()[-1])
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
