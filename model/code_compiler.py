#!/usr/bin/env python3
"""Code compiler: orders the layers and each layer's columns of a circulant parity-check matrix for the decoder's
schedule, and writes the code description."""

import argparse
import json
import sys

import numpy as np

from groyne_model import PASS2_START, Code, rowgroup_program, schedule


# Layer order

def order_layers(code, rng, rounds=300):
    """Degrees in falling order, so that the degree falls once per iteration. Within a degree, neighbouring
    layers (the last and the first are neighbours too) should share few columns, and fewest whose shifts differ
    by 2 (mod 3) or by 1: such a column must be written late in one layer and read late in the next."""
    count = len(code.layers)
    shifts = [dict(layer) for layer in code.layers]
    weight = {0: 1, 1: 4, 2: 12}
    cost_of = np.zeros((count, count), dtype=np.int64)
    for a in range(count):
        for b in range(count):
            if a != b:
                cost_of[a, b] = sum(weight[(shifts[b][c] - s) % 3] for c, s in shifts[a].items() if c in shifts[b])
    degrees = code.degrees
    groups = [[l for l in range(count) if degrees[l] == d] for d in sorted(set(degrees), reverse=True)]

    def cost(order):
        return sum(cost_of[order[i], order[(i + 1) % count]] for i in range(count))

    best = [l for group in groups for l in group]
    best_cost = cost(best)
    for _ in range(rounds):
        trial = [int(l) for group in groups for l in rng.permutation(group)]
        current = cost(trial)
        improved = True
        while improved:
            improved = False
            for i in range(count):
                for j in range(i + 1, count):
                    if degrees[trial[i]] != degrees[trial[j]]:
                        continue
                    trial[i], trial[j] = trial[j], trial[i]
                    value = cost(trial)
                    if value < current:
                        current = value
                        improved = True
                    else:
                        trial[i], trial[j] = trial[j], trial[i]
        if current < best_cost:
            best, best_cost = trial, current
    return best, best_cost


# Column order

def steady_stalls(code, iterations=4):
    """Stall count per iteration once the schedule has settled."""
    return schedule(code, iterations).stalls - schedule(code, iterations - 1).stalls


class Placement:
    """Conflicts of one layer's column order with its neighbours, on the timing that the layer would have without
    stalls of its own. The layers before it are fixed, and so is the one after it when with_next is set.

    unary[x][k] counts the conflicts of column k at position x with fixed reads and writes, and each pair
    (x, y, a, b) is a conflict when bank offset a plus the shift of the column at x equals bank offset b plus the
    shift of the column at y (mod 3), which happens where the layer's own pass 2 writes are out of step with its
    pass 1 reads."""

    def __init__(self, layers, layer, with_next, before=2):
        count = len(layers)
        code = Code(layers)
        program = rowgroup_program(code)
        window = []
        for l in range(layer - before, layer):
            if l >= 0 or with_next:
                window.extend(program[3 * (l % count):3 * (l % count) + 3])
        first = len(window)
        window.extend(program[3 * layer:3 * layer + 3])
        if with_next:
            following = (layer + 1) % count
            window.extend(program[3 * following:3 * following + 3])
        ghosts = set(range(first, len(window)))
        timing = schedule(code, 0, window, record_issues=True, ghosts=ghosts)

        entries = layers[layer]
        degree = len(entries)
        shifts = [s for _, s in entries]
        position_of = {c: k for k, (c, _) in enumerate(entries)}
        self.shifts = shifts
        unary = np.zeros((degree, degree), dtype=np.int64)
        own_writes = {}
        for write, (rowgroup, edge) in timing.ghost_writes.items():
            if first <= rowgroup < first + 3:
                own_writes[write] = (rowgroup - first, edge)
        u_first = [timing.rowgroups[first + g][2] for g in range(3)]
        self.pairs = []

        for rowgroup, edge, t in timing.issue:
            if first <= rowgroup < first + 3:
                group = rowgroup - first
                for k, (column, shift) in enumerate(entries):
                    bank = (group + shift) % 3
                    if timing.bank_write.get(t) == bank:
                        unary[edge][k] += 1
                    if timing.pending.get((column, bank), -1) >= t:
                        unary[edge][k] += 1
                if t in own_writes:
                    writer, position = own_writes[t]
                    self.pairs.append((edge, position, group, writer))
            elif rowgroup >= first + 3:
                column, bank, _ = window[rowgroup][2][edge]
                if t in own_writes:
                    writer, position = own_writes[t]
                    for k, (_, shift) in enumerate(entries):
                        if (writer + shift) % 3 == bank:
                            unary[position][k] += 1
                if column in position_of:
                    k = position_of[column]
                    group = (bank - shifts[k]) % 3
                    for position in range(degree):
                        write = u_first[group] + (position - PASS2_START) % degree + 4
                        if write >= t:
                            unary[position][k] += 1
        self.unary = unary

    def cost(self, order):
        total = int(self.unary[self.positions, order].sum())
        if self.pair_x.size:
            residue = self.residue[order]
            total += int(np.count_nonzero((self.pair_a + residue[self.pair_x] - self.pair_b - residue[self.pair_y]) % 3 == 0))
        return total

    def search(self, rng, restarts=8, steps=6000):
        """Simulated annealing over swaps, from the current order and then from random ones."""
        degree = len(self.shifts)
        self.positions = np.arange(degree)
        self.residue = np.array(self.shifts) % 3
        pairs = np.array(self.pairs, dtype=np.int64).reshape(-1, 4)
        self.pair_x, self.pair_y, self.pair_a, self.pair_b = pairs.T
        best = np.arange(degree)
        best_cost = self.cost(best)
        for restart in range(restarts):
            if best_cost == 0:
                break
            order = np.arange(degree) if restart == 0 else rng.permutation(degree)
            cost = self.cost(order)
            for step in range(steps):
                if cost == 0:
                    break
                temperature = 1.5 * (1 - step / steps) + 0.05
                x, y = rng.choice(degree, 2, replace=False)
                order[x], order[y] = order[y], order[x]
                trial = self.cost(order)
                if trial <= cost or rng.random() < np.exp((cost - trial) / temperature):
                    cost = trial
                    if cost < best_cost:
                        best, best_cost = order.copy(), cost
                else:
                    order[x], order[y] = order[y], order[x]
        return best, best_cost


def order_columns(code, rng, sweeps=4):
    """Each layer in turn takes the column order with fewest conflicts against its neighbours. The first sweep
    sees only the layers before (and the first layer, after the last), later sweeps both sides. The code with
    the lowest settled stall count is kept."""
    layers = [list(layer) for layer in code.layers]
    count = len(layers)
    best = Code(layers)
    best_stalls = steady_stalls(best)
    for sweep in range(sweeps):
        conflicts = 0
        for l in range(count):
            if sweep == 0 and l == 0:
                continue
            placement = Placement(layers, l, with_next=sweep > 0 or l == count - 1)
            order, cost = placement.search(rng)
            layers[l] = [layers[l][k] for k in order]
            conflicts += cost
        trial = Code(layers)
        stalls = steady_stalls(trial)
        if stalls < best_stalls:
            best, best_stalls = trial, stalls
        if sweep > 0 and conflicts == 0:
            break
    return best


def compile_code(code, seed=1):
    rng = np.random.default_rng(seed)
    order, _ = order_layers(code, rng)
    return order_columns(Code([code.layers[l] for l in order]), rng)


# Files

def write_description(code, degree_path, words_path, header):
    with open(degree_path, "w") as out:
        out.write(f"// {header}\n")
        for degree in code.degrees:
            out.write(f"{degree:02x}\n")
    with open(words_path, "w") as out:
        out.write(f"// {header}\n")
        for word in code.words():
            out.write(f"{word:016x}\n")


def main():
    parser = argparse.ArgumentParser(description="Order a circulant parity-check matrix for the decoder.")
    parser.add_argument("matrix", help="JSON list of layers, each a list of [column, shift]")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--degree-out", default="code_degree.hex")
    parser.add_argument("--words-out", default="code_words.hex")
    args = parser.parse_args()

    with open(args.matrix) as source:
        code = Code(json.load(source))
    problems = code.problems()
    if problems:
        sys.exit("refused: " + "; ".join(problems))
    compiled = compile_code(code, args.seed)
    header = "python3 model/code_compiler.py " + " ".join(sys.argv[1:])
    write_description(compiled, args.degree_out, args.words_out, header)
    print(f"stalls per iteration {steady_stalls(compiled)}, first iteration {schedule(compiled, 1).stalls}")


if __name__ == "__main__":
    main()
