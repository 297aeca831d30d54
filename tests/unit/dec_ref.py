#!/usr/bin/env python3
"""Vectors for the decoder core's unit test.

A direct reading of the specification: layered offset min-sum over whole
layers, and a cycle model of pass 1 issue with the four stall rules and the
pass 2 start rule. Writes hex files for tests/unit/dec_tb.sv into the folder
given on the command line.
"""

import random
import sys
from pathlib import Path

import numpy as np

LAYERS = 21
SIZE = 192


def make_code(rng, degrees, weight3=True):
    """Per layer a list of (column, shift), in pass 1 order."""
    layers = [[] for _ in range(LAYERS)]
    if weight3:
        while True:
            slots = [l for l in range(LAYERS) for _ in range(degrees[l])]
            rng.shuffle(slots)
            triples = [slots[3 * c:3 * c + 3] for c in range(SIZE)]
            for _ in range(20000):
                bad = [c for c in range(SIZE) if len(set(triples[c])) < 3]
                if not bad:
                    break
                c = rng.choice(bad)
                other = rng.randrange(SIZE)
                i, k = rng.randrange(3), rng.randrange(3)
                triples[c][i], triples[other][k] = triples[other][k], triples[c][i]
            if all(len(set(t)) == 3 for t in triples):
                break
        for c, t in enumerate(triples):
            for l in t:
                layers[l].append(c)
    else:
        for l in range(LAYERS):
            layers[l] = rng.sample(range(SIZE), degrees[l])
    code = []
    for l in range(LAYERS):
        cols = layers[l][:]
        rng.shuffle(cols)
        code.append([(c, rng.randrange(SIZE)) for c in cols])
    return code


def code_words(code):
    entries = [e for layer in code for e in layer]
    words = [0] * 224
    for i, (c, s) in enumerate(entries):
        words[i // 3] |= ((s << 8) | c) << (16 * (i % 3))
    return words


def sat7(x):
    return np.clip(x, -64, 63)


def decode(code, post, offset, limit):
    """Returns (posteriors, iterations, converged)."""
    post = post.copy()
    rows = np.arange(SIZE)
    state = [None] * LAYERS
    old_signs = [None] * LAYERS
    for iteration in range(1, limit + 1):
        passed = True
        for l, layer in enumerate(code):
            d = len(layer)
            cols = np.array([c for c, _ in layer])
            bits = np.array([(rows + s) % SIZE for _, s in layer])
            L = post[cols[:, None], bits]
            if iteration == 1:
                Rp = np.zeros_like(L)
            else:
                min1, min2, index, product = state[l]
                M = np.where(index[None, :] == np.arange(d)[:, None], min2[None, :], min1[None, :])
                mag = np.maximum(M - offset, 0)
                sgn = product[None, :] ^ old_signs[l]
                Rp = np.where(sgn, -mag, mag)
            Q = sat7(L - Rp)
            changed1 = np.any((Q < 0) != (L < 0), axis=0)
            min1 = np.full(SIZE, 31)
            min2 = np.full(SIZE, 31)
            index = np.zeros(SIZE, dtype=int)
            product = np.zeros(SIZE, dtype=bool)
            for e in range(d):
                m = np.minimum(np.abs(Q[e]), 31)
                below1 = m < min1
                below2 = m < min2
                min2 = np.where(below1, min1, np.where(below2, m, min2))
                min1 = np.where(below1, m, min1)
                index = np.where(below1, e, index)
                product = product ^ (Q[e] < 0)
            state[l] = (min1, min2, index, product)
            old_signs[l] = Q < 0
            M = np.where(index[None, :] == np.arange(d)[:, None], min2[None, :], min1[None, :])
            mag = np.maximum(M - offset, 0)
            R = np.where(product[None, :] ^ (Q < 0), -mag, mag)
            Lnew = sat7(Q + R)
            parity = np.bitwise_xor.reduce(Lnew < 0, axis=0)
            changed2 = np.any((Lnew < 0) != (Q < 0), axis=0)
            post[cols[:, None], bits] = Lnew
            if np.any(parity | changed1 | changed2):
                passed = False
        if passed:
            return post, iteration, True
    return post, limit, False


def schedule(code, final_iteration):
    """Stall count of a decode that stops after final_iteration."""
    seq = []
    n = 0
    for iteration in range(final_iteration + 1):
        p = 0
        for l, layer in enumerate(code):
            d = len(layer)
            for g in range(3):
                for e, (c, s) in enumerate(layer):
                    seq.append((n, e, d, c, (g + s) % 3, p, e == 0, e == d - 1, iteration, l, g))
                    p += 1
                n += 1
    last_group = 63 * final_iteration - 1
    pending = {}
    writes = {}
    issues = {}
    t_last = {}
    u_first = {}
    u_last = {}
    groups = {}
    i = 0
    t = 0
    stalls = 0
    decision = None
    while decision is None or t <= decision:
        n, e, d, c, b, p, first, last, iteration, l, g = seq[i]
        groups.setdefault(n, []).append((e, c, b))
        stall = False
        window = pending.get((c, b))
        if window is not None and window[0] <= t and (window[1] is None or t <= window[1]):
            stall = True
        if b in writes.get(t, ()):
            stall = True
        if t - 5 in issues and issues[t - 5] % 2 == p % 2:
            stall = True
        if first and n >= 2:
            if not (u_first[n - 2] <= t - 1 and u_last[n - 2] - t + 1 <= 4):
                stall = True
        if stall:
            groups[n].pop()
            stalls += 1
        else:
            issues[t] = p
            pending[(c, b)] = [t + 1, None]
            if last:
                t_last[n] = t
                start = t + 5 if n == 0 else max(t + 5, u_last[n - 1] + 1)
                u_first[n] = start
                u_last[n] = start + d - 1
                edges = {edge: (cc, bb) for edge, cc, bb in groups[n]}
                for j in range(d):
                    cc, bb = edges[(8 + j) % d]
                    w = start + j + 4
                    writes.setdefault(w, set()).add(bb)
                    pending[(cc, bb)][1] = w
                if n == last_group:
                    decision = u_last[n] + 3
            i += 1
        t += 1
    return stalls


def posterior_words(post, decisions):
    """192 copy or readout words of 1536 bits, {bank2, bank1, bank0}."""
    words = []
    for c in range(SIZE):
        word = 0
        for b in range(3):
            for m in range(64):
                j = 3 * m + b
                value = (int(decisions[c, j]) << 7) | (int(post[c, j]) & 0x7F)
                word |= value << (512 * b + 8 * m)
        words.append(word)
    return words


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    nrng = np.random.default_rng(7)

    # service-like code: 9 layers of 28, 12 of 27, random column order
    degrees = [28] * 9 + [27] * 12
    code = make_code(rng, degrees)

    # degree steps of one and several, not weight 3
    step_degrees = [32, 31, 27, 2, 12, 8, 5, 30, 29, 3, 17, 16, 9, 4, 25, 24, 6, 7, 20, 13, 11]
    step_code = make_code(rng, step_degrees, weight3=False)

    sectors = []
    # (code, noise, offset, limit, scale)
    # random degrees from 2 to 32
    random_degrees = [rng.randint(2, 32) for _ in range(LAYERS)]
    random_code = make_code(rng, random_degrees, weight3=False)
    codes = [code, step_code, random_code]

    plan = [
        (code, 0.0, 1, 16, 2),
        (code, 0.35, 1, 16, 2),
        (code, 0.5, 1, 3, 4),
        (code, 0.45, 2, 16, 4),
        (step_code, 0.4, 1, 4, 2),
        (step_code, 0.0, 0, 16, 2),
        (random_code, 0.45, 31, 5, 15),
        (random_code, 0.4, 3, 1, 7),
        (code, 0.3, 0, 255, 15),
    ]
    for which, sigma, offset, limit, scale in plan:
        llr = np.clip(np.round((1 + sigma * nrng.normal(0, 1, (SIZE, SIZE))) * 4), -8, 7).astype(int)
        if sigma == 0.0:
            llr = np.full((SIZE, SIZE), 5)
            llr[3, 7] = -2
        decisions = llr < 0
        post0 = sat7(np.floor_divide(llr * scale, 2))
        post, iterations, converged = decode(which, post0, offset, limit)
        stalls = schedule(which, iterations)
        sectors.append((which, post0, decisions, post, iterations, converged, stalls, offset, limit))
        print(f"sector: iterations {iterations} converged {converged} stalls {stalls}")

    for name, which in (("service", code), ("steps", step_code), ("random", random_code)):
        with open(out / f"{name}_words.hex", "w") as f:
            for w in code_words(which):
                f.write(f"{w:016x}\n")
        with open(out / f"{name}_degrees.hex", "w") as f:
            for layer in which:
                f.write(f"{len(layer):02x}\n")

    with open(out / "copy.hex", "w") as f_copy, open(out / "expect.hex", "w") as f_exp, \
            open(out / "results.hex", "w") as f_res:
        for which, post0, decisions, post, iterations, converged, stalls, offset, limit in sectors:
            for w in posterior_words(post0, decisions):
                f_copy.write(f"{w:0384x}\n")
            for w in posterior_words(post, decisions):
                f_exp.write(f"{w:0384x}\n")
            code_id = codes.index(which)
            f_res.write(f"{code_id:02x}{offset:02x}{limit:02x}{iterations:02x}{int(converged):02x}{stalls:08x}\n")


if __name__ == "__main__":
    main()
