#!/usr/bin/env python3
"""Writes the testbench's vector cases into tests/cases/NAME/ from the model.

Files of a case (hex, one value per line, edge e = line e-1 after the strobe
edge):
  params.hex   32-bit words: edges, config writes, client words, frame cycles,
               subframe cycles, matchers, stop subframe (0 = none), window start
  cfg.hex      {addr[11:0], data[31:0]} register writes before enable,
               tables included
  client.hex   256-bit client words in order
  valid.hex    in_valid for the cycle ending at each edge
  expect.hex   {in_ready, lbl_valid, lbl_sof, lbl_dist, lbl_ubit[63:0],
               lbl_data[255:0]} after each edge
  sgn.hex      {3'b0, sgn_valid, sgn_data[127:0]} to be sampled at each edge
  code.hex     the code register after each edge, 1,024 bits
  symbols.hex  lanes of that code word that carry a symbol (not idle, not
               underflow fill)
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dmfb_model import (REG, Config, Dist, KIND_NONE, LANES, CODE_DELAY,  # noqa: E402
                        config_ok, decode, register_writes, simulate)
from tables import make_tables, used_entries  # noqa: E402


def client_stream(seed, count):
    rng = random.Random(seed)
    return [rng.getrandbits(256) for _ in range(count)]


def table_writes(cfg, tables, n2=2):
    writes = []
    for m, table in enumerate(tables):
        for addr in used_entries(cfg, n2):
            if not writes or writes[-1][2] != (m, addr - 1):
                writes.append((REG["TBL_ADDR"], (m << 8) | addr, None))
            writes.append((REG["TBL_DATA"], table[addr], (m, addr)))
    return [(a, d) for a, d, _ in writes]


def check_decode(cfg, tables, result):
    """Every data block decodes back to its client word."""
    for j, m, dist, word, labels, underflow in result.blocks:
        d = cfg.dist(dist)
        got = decode(tables[m], dist, d.k, d.l1, labels)
        if got != word:
            raise SystemExit(f"decode failed: cycle {j} matcher {m} word {word:x} got {got}")


def check_bits(cfg, result, client):
    """Data words and unshaped bits, in stream order, are the client bits."""
    stream = []
    for w in client:
        stream.extend((w >> n) & 1 for n in range(256))
    if result.consumed_bits != stream[:len(result.consumed_bits)]:
        raise SystemExit("consumed bits are not the client stream")


def write_case(root, name, cfg, tables, client, valid, edges, stop=None,
               drop_signs=(), window=200, n2=2):
    assert config_ok(cfg), name
    res = simulate(cfg, tables, client, valid, edges, stop_after_subframe=stop,
                   drop_signs=drop_signs)
    check_decode(cfg, tables, res)
    check_bits(cfg, res, client)
    path = os.path.join(root, name)
    os.makedirs(path, exist_ok=True)

    writes = register_writes(cfg) + table_writes(cfg, tables, n2)
    frame_cycles = cfg.sub_cycles * cfg.frame_subs

    def dump(fname, values, digits):
        with open(os.path.join(path, fname), "w") as f:
            for v in values:
                f.write(f"{v:0{digits}x}\n")

    dump("params.hex", [edges, len(writes), len(client), frame_cycles,
                        cfg.sub_cycles, cfg.matchers, stop or 0, window], 8)
    dump("cfg.hex", [(a << 32) | d for a, d in writes], 11)
    dump("client.hex", client, 64)
    dump("valid.hex", [valid[e - 1] if e - 1 < len(valid) else 0
                       for e in range(1, edges + 1)], 1)
    exp = []
    for e in range(1, edges + 1):
        b = res.beats.get(e)
        word = res.in_ready[e] << 323
        if b is not None and b.valid:
            word |= (1 << 322) | (b.sof << 321) | (b.dist << 320) | (b.ubit << 256) | b.data
        exp.append(word)
    dump("expect.hex", exp, 81)
    dump("sgn.hex", [(res.signs[e][0] << 128) | res.signs[e][1] if e in res.signs else 0
                     for e in range(1, edges + 1)], 33)
    dump("code.hex", [res.codes[e] for e in range(1, edges + 1)], 256)
    symbols = []
    for e in range(1, edges + 1):
        b = res.beats.get(e - CODE_DELAY)
        n = 0
        if b is not None and b.valid:
            sv = res.signs.get(e - CODE_DELAY + 48, (0, 0))[0]
            for lane in range(LANES):
                kind = b.kinds[lane]
                if kind == KIND_NONE or b.underflow_fill[lane]:
                    continue
                if kind == 1 and not sv:
                    continue
                n += 1
        symbols.append(n)
    dump("symbols.hex", symbols, 2)
    return res


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    # E3: distribution changes every subframe, pilots and header on, full-rate client
    cfg = Config(sub_cycles=32, frame_subs=4, mix_b=2, pilot_spacing=16)
    tables = make_tables(cfg, 1)
    edges = 900
    write_case(root, "sustained", cfg, tables, client_stream(11, 1200), [1] * edges,
               edges, window=100)

    # underflow: short gap, long gap, and a gap across a subframe boundary
    cfg = Config(sub_cycles=32, frame_subs=2, mix_b=1, pilot_spacing=16)
    tables = make_tables(cfg, 2)
    edges = 600
    valid = [1] * edges
    for start, length in ((60, 3), (150, 40), (285, 12)):
        for n in range(start, start + length):
            valid[n] = 0
    write_case(root, "underflow", cfg, tables, client_stream(12, 800), valid, edges)

    # extremes: dense pilots, k = 8 and k = 32, other level-1 widths, stop after 5 subframes
    cfg = Config(sub_cycles=32, frame_subs=3, mix_b=1, pilot_spacing=8,
                 dist_a=Dist(8, 0, 1), dist_b=Dist(32, 0, 3),
                 prbs_seed=0x1234567, idle_code=0x7F, pilot_amp=2, header_amp=1)
    tables = make_tables(cfg, 3)
    edges = 260
    write_case(root, "extremes", cfg, tables, client_stream(13, 400), [1] * edges,
               edges, stop=5)

    # missing signs on three beats
    cfg = Config(sub_cycles=32, frame_subs=4, mix_b=1, pilot_spacing=0)
    tables = make_tables(cfg, 4)
    edges = 260
    write_case(root, "signdrop", cfg, tables, client_stream(14, 400), [1] * edges,
               edges, drop_signs=(70, 71, 150))

    # mixed: odd pilot spacing, small U, level-2 widths that differ by entry, own levels
    cfg = Config(sub_cycles=34, frame_subs=3, mix_b=2, pilot_spacing=11, pilot_amp=1,
                 header_amp=2, dist_a=Dist(20, 20, 3), dist_b=Dist(30, 13, 1),
                 prbs_seed=0x5A5A5A5, idle_code=0x33, level_pos=0xF1D2B394,
                 level_neg=0x15365778)
    widths = {0: [0, 1, 2, 3, 4, 2, 1, 3], 1: [5, 3]}
    tables = make_tables(cfg, 21, widths)
    edges = 420
    write_case(root, "mixed", cfg, tables, client_stream(15, 600), [1] * edges, edges,
               window=100, n2=widths)


if __name__ == "__main__":
    main()
