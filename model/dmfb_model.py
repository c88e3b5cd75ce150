"""Bit-exact, cycle-level reference model of dmfb.

The model runs from the edge s at which the strobe that starts framing is
sampled, with the input buffer full (1,024 bits, as after a client that was
always valid since reset). It returns, for every later edge, the port values
and the code register that the RTL must show. Edge numbers are relative to s.
"""

from dataclasses import dataclass, field

BUF_BITS = 1024
WORD_BITS = 256
LANES = 128
FIRST_BEAT = 8  # strobe edge to first label beat
SIGN_DELAY = 48  # label beat to sign sampling edge
CODE_DELAY = 50  # label beat to code register

KIND_NONE, KIND_DATA, KIND_PILOT, KIND_HEADER = 0, 1, 2, 3


@dataclass
class Dist:
    k: int
    u: int
    l1: int


@dataclass
class Config:
    matchers: int = 16
    sub_cycles: int = 64
    frame_subs: int = 8
    mix_b: int = 4
    pilot_spacing: int = 16
    pilot_amp: int = 3
    header_amp: int = 3
    dist_a: Dist = field(default_factory=lambda: Dist(28, 32, 2))
    dist_b: Dist = field(default_factory=lambda: Dist(24, 64, 2))
    prbs_seed: int = 0x7FFFFFFF
    idle_code: int = 0x80
    level_pos: int = 0xF0D0B090
    level_neg: int = 0x10305070

    @property
    def half(self):
        return self.matchers // 2

    def dist(self, which):
        return self.dist_b if which else self.dist_a


# registers, as software writes them

REG = {
    "CTRL": 0x000, "STATUS": 0x004, "SUBFRAME": 0x008, "FRAME": 0x00C,
    "PILOT": 0x010, "DIST_A": 0x014, "DIST_B": 0x018, "PRBS_SEED": 0x01C,
    "IDLE_CODE": 0x020, "LEVEL_POS": 0x024, "LEVEL_NEG": 0x028,
    "UNDERFLOW_COUNT": 0x030, "ALIGN_COUNT": 0x034, "SIGN_COUNT": 0x038,
    "TBL_ADDR": 0x040, "TBL_DATA": 0x044, "PARAMS": 0x04C,
}


def register_writes(cfg):
    """Register values that program cfg, in write order (enable excluded)."""
    def dist_word(d):
        return d.k | (d.u << 16) | (d.l1 << 24)
    return [
        (REG["SUBFRAME"], cfg.sub_cycles),
        (REG["FRAME"], cfg.frame_subs | (cfg.mix_b << 16)),
        (REG["PILOT"], cfg.pilot_spacing | (cfg.pilot_amp << 16) | (cfg.header_amp << 20)),
        (REG["DIST_A"], dist_word(cfg.dist_a)),
        (REG["DIST_B"], dist_word(cfg.dist_b)),
        (REG["PRBS_SEED"], cfg.prbs_seed),
        (REG["IDLE_CODE"], cfg.idle_code),
        (REG["LEVEL_POS"], cfg.level_pos),
        (REG["LEVEL_NEG"], cfg.level_neg),
    ]


def config_ok(cfg):
    s, f, h = cfg.sub_cycles, cfg.frame_subs, cfg.half
    if s % 2 or not 32 <= s <= 2048:
        return False
    if not 1 <= f <= 4095 or cfg.mix_b > f:
        return False
    if cfg.pilot_spacing != 0 and not 8 <= cfg.pilot_spacing <= 1023:
        return False
    for d in (cfg.dist_a, cfg.dist_b):
        if not 8 <= d.k <= 32 or d.u > 64 or not 1 <= d.l1 <= 7:
            return False
        if h * d.k + d.u > 256:
            return False
    return cfg.prbs_seed & 0x7FFFFFFF != 0


def mix_step(acc, mix_b, frame_subs):
    """Distribution of the next subframe (1 = B) and the new accumulator."""
    if acc + mix_b >= frame_subs:
        return 1, acc + mix_b - frame_subs
    return 0, acc + mix_b


def mix_sequence(mix_b, frame_subs):
    acc, out = 0, []
    for _ in range(frame_subs):
        dist, acc = mix_step(acc, mix_b, frame_subs)
        out.append(dist)
    return out


# lookup and its inverse

def flip_mask(rest):
    mask = 0
    for q in range(32):
        if (rest >> q) & 1:
            mask |= 1 << (2 * q if q < 16 else 2 * (q - 16) + 1)
    return mask


def flip_positions(count):
    return [2 * q if q < 16 else 2 * (q - 16) + 1 for q in range(count)]


def lookup(table, dist, l1, word):
    a1 = (dist << 7) | (word & ((1 << l1) - 1))
    e1 = table[a1]
    base, n2 = e1 & 0x7F, (e1 >> 8) & 0x7
    offset = (word >> l1) & ((1 << n2) - 1)
    a2 = (dist << 7) | ((base + offset) & 0x7F)
    return table[a2] ^ flip_mask(word >> (l1 + n2))


def decode(table, dist, k, l1, labels):
    """Word that gives these labels, or None if none or several do."""
    found = []
    for a in range(1 << l1):
        e1 = table[(dist << 7) | a]
        base, n2 = e1 & 0x7F, (e1 >> 8) & 0x7
        rest_bits = k - l1 - n2
        if rest_bits < 0:
            continue
        keep = (1 << 32) - 1
        for p in flip_positions(rest_bits):
            keep &= ~(1 << p)
        for v in range(1 << n2):
            e2 = table[(dist << 7) | ((base + v) & 0x7F)]
            if (e2 ^ labels) & keep:
                continue
            diff = e2 ^ labels
            rest = 0
            for q, p in enumerate(flip_positions(rest_bits)):
                rest |= ((diff >> p) & 1) << q
            found.append(a | (v << l1) | (rest << (l1 + n2)))
    return found[0] if len(found) == 1 else None


# pilot sequence

def prbs31(seed, count):
    bits = [(seed >> n) & 1 for n in range(31)]
    while len(bits) < count:
        n = len(bits)
        bits.append(bits[n - 31] ^ bits[n - 28])
    return bits[:count]


def encoder_parity(labels, lane):
    """Sign that the model encoder gives a lane that holds no unshaped bit."""
    own = (labels >> (2 * lane)) & 3
    other = (labels >> (2 * ((lane + 37) % LANES) + 1)) & 1
    return ((own >> 1) ^ (own & 1) ^ other ^ (1 if lane % 3 == 0 else 0)) & 1


@dataclass
class Beat:
    valid: int = 0
    sof: int = 0
    dist: int = 0
    ubit: int = 0
    data: int = 0
    kinds: list = field(default_factory=lambda: [KIND_NONE] * LANES)
    header_bits: list = field(default_factory=lambda: [0] * LANES)
    u: int = 0
    ubit_list: list = field(default_factory=list)
    underflow_fill: list = field(default_factory=lambda: [False] * LANES)


@dataclass
class Result:
    edges: int
    in_ready: list
    beats: dict          # edge -> Beat (label port after that edge)
    signs: dict          # edge -> (valid, word) to be sampled at that edge
    codes: dict          # edge -> 1024-bit code register after that edge
    consumed_bits: list  # client bits taken, in order
    underflow_cycles: list
    blocks: list         # (rate cycle, matcher, dist, word, labels) of data blocks


def simulate(cfg, tables, client_words, valid, edges, stop_after_subframe=None,
             drop_signs=()):
    """Run edges 1..edges after the strobe edge 0.

    client_words: 256-bit ints; words 0..3 are in the buffer at edge 0.
    valid: in_valid for the cycle ending at edge e is valid[e - 1].
    stop_after_subframe: framing ends after this many whole subframes.
    drop_signs: edges at which the encoder leaves sgn_valid low.
    """
    h = cfg.half
    stream = []
    for w in client_words:
        stream.extend((w >> n) & 1 for n in range(WORD_BITS))

    # input buffer after edge 0
    occ, reg_valid, ready = BUF_BITS, 0, 0
    next_word = 4
    read_pos = 0

    # rate controller state for the cycle that the next edge registers
    framing_cycles = []      # per rate cycle j: dict of its control
    t = i = acc = 0
    sub_dist = 0
    sub_uf = prev_sub_uf = 0
    subframes_done = 0
    running = True

    in_ready = [0] * (edges + 1)
    beats = {}
    consumed = []
    underflow_cycles = []
    blocks = []
    pending_count = None     # (j, control) registered at the previous edge

    for e in range(1, edges + 1):
        # rate cycle j = e - 2 consumes at edge e
        taken = 0
        if pending_count is not None:
            j, ctl = pending_count
            if occ < ctl["count"]:
                ctl["underflow"] = 1
                underflow_cycles.append(j)
                bits = [0] * 256
            else:
                ctl["underflow"] = 0
                bits = stream[read_pos:read_pos + 256]
                bits += [0] * (256 - len(bits))
                taken = ctl["count"]
                consumed.extend(stream[read_pos:read_pos + taken])
                read_pos += taken
            ctl["bits"] = bits
            framing_cycles.append(ctl)
            pending_count = None

        # input handshake at edge e
        accepted = 1 if (valid[e - 1] if e - 1 < len(valid) else 0) and ready else 0
        occ = occ + 256 * reg_valid - taken
        assert 0 <= occ <= BUF_BITS
        reg_valid = accepted
        if accepted:
            next_word += 1
        ready = 1 if occ + 256 * reg_valid + 256 <= BUF_BITS else 0
        in_ready[e] = ready

        # rate controller registers the control of the next cycle at edge e
        if running:
            j = e - 1
            if t == 0:
                if i == 0:
                    acc = 0
                sub_dist, acc = mix_step(acc, cfg.mix_b, cfg.frame_subs)
            d = cfg.dist(sub_dist)
            kinds = []
            for slot in range(h):
                b = t * h + slot
                if b == 0:
                    kinds.append(KIND_HEADER)
                elif cfg.pilot_spacing and b % cfg.pilot_spacing == 0:
                    kinds.append(KIND_PILOT)
                else:
                    kinds.append(KIND_DATA)
            w = kinds.count(KIND_DATA)
            pending_count = (j, {
                "j": j, "t": t, "index": i, "dist": sub_dist, "kinds": kinds,
                "count": w * d.k + d.u, "w": w, "k": d.k, "u": d.u, "l1": d.l1,
            })
            t += 1
            if t == cfg.sub_cycles:
                t = 0
                i = (i + 1) % cfg.frame_subs
                subframes_done += 1
                if stop_after_subframe is not None and subframes_done >= stop_after_subframe:
                    running = False

    # label beats: beat of rate cycle j at edge FIRST_BEAT + j
    def block_labels(ctl):
        out = []
        g = ctl["j"] % 2
        data_no = 0
        for slot, kind in enumerate(ctl["kinds"]):
            m = g * h + slot
            if kind == KIND_DATA:
                k = ctl["k"]
                word = 0
                for n in range(k):
                    word |= ctl["bits"][data_no * k + n] << n
                labels = lookup(tables[m], ctl["dist"], ctl["l1"], word)
                blocks.append((ctl["j"], m, ctl["dist"], word, labels, ctl["underflow"]))
                data_no += 1
            else:
                labels = 0
            out.append((m, kind, labels))
        ubit = 0
        base = ctl["w"] * ctl["k"]
        for n in range(ctl["u"]):
            ubit |= ctl["bits"][base + n] << n
        return out, ubit

    # underflow flag of each subframe, for the next header
    uf_by_sub = {}
    sub_no = -1
    for ctl in framing_cycles:
        if ctl["t"] == 0:
            sub_no += 1
        ctl["sub_no"] = sub_no
        uf_by_sub[sub_no] = uf_by_sub.get(sub_no, 0) | ctl["underflow"]

    per_cycle = [block_labels(ctl) for ctl in framing_cycles]
    n_cycles = len(framing_cycles)
    for jb in range(0, n_cycles + 1):
        e = FIRST_BEAT + jb
        if e > edges:
            break
        beat = Beat()
        cur = framing_cycles[jb] if jb < n_cycles else None
        prev = framing_cycles[jb - 1] if jb >= 1 else None
        if cur is None and prev is None:
            beats[e] = beat
            continue
        beat.valid = 1
        for ctl, half, lab in ((cur, 0, per_cycle[jb] if cur else None),
                               (prev, 1, per_cycle[jb - 1] if prev else None)):
            if ctl is None:
                continue
            blocks_out, ubit = lab
            uf_prev = uf_by_sub.get(ctl["sub_no"] - 1, 0) if ctl["sub_no"] > 0 else 0
            hbits = (ctl["dist"] | (uf_prev << 1) | ((ctl["index"] & 0xFFF) << 2) | (0b01 << 14))
            for m, kind, labels in blocks_out:
                for sym in range(8):
                    lane = 8 * m + sym
                    lab2 = (labels >> (2 * (sym + 8 * half))) & 3
                    beat.data |= lab2 << (2 * lane)
                    beat.kinds[lane] = kind
                    if kind == KIND_HEADER:
                        beat.header_bits[lane] = (hbits >> (sym + 8 * half)) & 1
                    if kind == KIND_DATA and ctl["underflow"]:
                        beat.underflow_fill[lane] = True
            if half == 0:
                beat.sof = 1 if ctl["t"] == 0 else 0
                beat.dist = ctl["dist"]
                beat.ubit = ubit
                beat.u = ctl["u"]
        for lane in range(8 * cfg.matchers, LANES):
            beat.kinds[lane] = KIND_PILOT
        beats[e] = beat

    # model encoder: signs sampled SIGN_DELAY edges after each valid beat
    signs = {}
    for e, beat in beats.items():
        if not beat.valid:
            continue
        data_lanes = [l for l in range(LANES) if beat.kinds[l] == KIND_DATA]
        word = 0
        for l in range(LANES):
            word |= encoder_parity(beat.data, l) << l
        for n, l in enumerate(data_lanes[:beat.u]):
            word &= ~(1 << l)
            word |= ((beat.ubit >> n) & 1) << l
        se = e + SIGN_DELAY
        signs[se] = (0 if se in drop_signs else 1, word)

    # frame builder: code register at beat edge + CODE_DELAY
    codes = {}
    pilot_seq = prbs31(cfg.prbs_seed, 128 * 4096)
    beat_in_sub = 0
    for e in range(1, edges + 1):
        b_edge = e - CODE_DELAY
        beat = beats.get(b_edge)
        code = 0
        if beat is None or not beat.valid:
            for lane in range(LANES):
                code |= cfg.idle_code << (8 * lane)
            codes[e] = code
            continue
        if beat.sof:
            beat_in_sub = 0
        sv, sw = signs.get(b_edge + SIGN_DELAY, (0, 0))
        for lane in range(LANES):
            kind = beat.kinds[lane]
            if kind == KIND_NONE or (kind == KIND_DATA and not sv):
                c = cfg.idle_code
            else:
                if kind == KIND_DATA:
                    sign, amp = (sw >> lane) & 1, (beat.data >> (2 * lane)) & 3
                elif kind == KIND_HEADER:
                    sign, amp = beat.header_bits[lane], cfg.header_amp
                else:
                    sign, amp = pilot_seq[128 * beat_in_sub + lane], cfg.pilot_amp
                level = cfg.level_neg if sign else cfg.level_pos
                c = (level >> (8 * amp)) & 0xFF
            code |= c << (8 * lane)
        codes[e] = code
        beat_in_sub += 1

    return Result(edges, in_ready, beats, signs, codes, consumed,
                  underflow_cycles, blocks)
