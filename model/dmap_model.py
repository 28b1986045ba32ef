from dataclasses import dataclass, field

SCALE_W = 16
# as listed in the specification, although 2^16 / sqrt(42) rounds to 10112
SPACING = (46341, 20724, 10113, 5026)
SEED = tuple(int(131072 / (128 + 2 * i + 1) + 0.5) for i in range(64))

ENTRY_LIMIT = 9557
HEADER_LIMIT = 48
RECORD_WORDS = 256
HEADER_WORD = 255
SUM_WORD = 239
UPDATE_BOUND = 1024

FACTOR_RESET = 1024
LIMIT_RESET = 127

FREE, WRITING, CLOSED, COUNTING = 0, 1, 2, 3

# magnitude bit levels (a, b) by (m, J), r = 1 .. m - 1
LEVELS = {
    2: [((3, 1),), ((3, 1),)],
    3: [((5, 1), (1, 3)),
        ((5, 3), (1, 3)),
        ((5, 3), (7, 5)),
        ((7, 3), (7, 5))],
    4: [((9, 1), (1, 5), (1, 3)),
        ((9, 3), (3, 5), (1, 3)),
        ((9, 5), (3, 5), (7, 5)),
        ((9, 7), (3, 7), (7, 5)),
        ((9, 7), (13, 9), (9, 11)),
        ((11, 7), (13, 11), (9, 11)),
        ((13, 7), (13, 11), (15, 13)),
        ((15, 7), (15, 11), (15, 13))],
}


def lz(x):
    return x.bit_length() - 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def rna(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


# descriptor

@dataclass
class Descriptor:
    gain: int = 32768
    power: int = 4096
    filter_norm: int = 0
    error: int = 0
    carrier: int = 0
    layer: int = 0
    modulation: int = 3
    prb: int = 8
    slot: int = 0
    rec: int = 0
    first: int = 0
    last: int = 0
    end: int = 0

    def pack(self):
        word = self.gain & 0xFFFF
        word |= (self.power & 0xFFFF) << 16
        word |= (self.filter_norm & 0xFFFF) << 32
        word |= (self.error & 0xFFFF) << 48
        word |= (self.carrier & 1) << 64
        word |= (self.layer & 0xF) << 65
        word |= (self.modulation & 3) << 69
        word |= (self.prb & 0xF) << 71
        word |= (self.slot & 1) << 75
        word |= (self.rec & 1) << 76
        word |= (self.first & 0x7F) << 77
        word |= (self.last & 0x7F) << 84
        word |= (self.end & 1) << 91
        return word

    @classmethod
    def unpack(cls, word):
        return cls(gain=word & 0xFFFF,
                   power=(word >> 16) & 0xFFFF,
                   filter_norm=(word >> 32) & 0xFFFF,
                   error=(word >> 48) & 0xFFFF,
                   carrier=(word >> 64) & 1,
                   layer=(word >> 65) & 0xF,
                   modulation=(word >> 69) & 3,
                   prb=(word >> 71) & 0xF,
                   slot=(word >> 75) & 1,
                   rec=(word >> 76) & 1,
                   first=(word >> 77) & 0x7F,
                   last=(word >> 84) & 0x7F,
                   end=(word >> 91) & 1)

    @property
    def ctx(self):
        return 16 * self.carrier + self.layer

    @property
    def m(self):
        return self.modulation + 1

    @property
    def qm(self):
        return 2 * self.m

    @property
    def prb_count(self):
        return self.prb if 1 <= self.prb <= 8 else 8

    @property
    def beats(self):
        return 3 * self.prb_count

    @property
    def res(self):
        return 12 * self.prb_count


# descriptor arithmetic

def noise(power, filter_norm, error):
    return max(power + ((filter_norm * error) >> 14), 1)


def threshold_base(gain, modulation):
    return (gain * SPACING[modulation] + (1 << 18)) >> 19


def reciprocal(n):
    p = lz(n)
    mantissa = n << (18 - p)
    index = (mantissa >> 12) & 0x3F
    seed = SEED[index]
    q = (1 << 29) - mantissa * seed
    r = (seed * q) >> 22
    return p, mantissa, index, seed, q, r


def scale(factor, t, r, p, scale_w=SCALE_W):
    x = factor * t * r
    if x == 0:
        s_m = 0
        sh_raw = scale_w + 24
    else:
        q = lz(x)
        if q >= scale_w - 1:
            s_m = x >> (q - scale_w + 1)
        else:
            s_m = x << (scale_w - 1 - q)
        sh_raw = 33 + scale_w + p - q
    sh = min(max(sh_raw, scale_w - 7), scale_w + 24)
    return x, s_m, sh_raw, sh, sh - (scale_w - 7)


@dataclass
class Context:
    desc: Descriptor
    factor: int
    limit: int
    n: int
    t: int
    p: int
    r: int
    x: int
    s_m: int
    sh_raw: int
    sh: int
    k: int
    gs: int


def context(desc, factor, limit, scale_w=SCALE_W):
    n = noise(desc.power, desc.filter_norm, desc.error)
    t = threshold_base(desc.gain, desc.modulation)
    p, _, _, _, _, r = reciprocal(n)
    x, s_m, sh_raw, sh, k = scale(factor, t, r, p, scale_w)
    return Context(desc=desc, factor=factor, limit=limit, n=n, t=t, p=p,
                   r=r, x=x, s_m=s_m, sh_raw=sh_raw, sh=sh, k=k,
                   gs=s_m * t)


# lane arithmetic

def region(u, t, m):
    return sum(1 for k in range(1, 1 << (m - 1)) if u >= 2 * k * t)


def dimension_values(y, ctx):
    m = ctx.desc.m
    u = -y if y < 0 else y
    j = region(u, ctx.t, m)
    level = 2 * j + 1
    ys = ctx.s_m * u
    v = (level + 1) * (2 * ys - ctx.gs * (level - 1))
    values = [-v if y < 0 else v]
    for r in range(1, m):
        a, b = LEVELS[m][j][r - 1]
        values.append((b - a) * (2 * ys - ctx.gs * (a + b)))
    return values


def finish(v, ctx):
    llr = rna(v, ctx.sh)
    return max(-ctx.limit, min(ctx.limit, llr))


def dimension_llrs(y, ctx):
    return [finish(v, ctx) for v in dimension_values(y, ctx)]


def re_llrs(y_i, y_q, ctx):
    llr_i = dimension_llrs(y_i, ctx)
    llr_q = dimension_llrs(y_q, ctx)
    out = []
    for bit in range(ctx.desc.m):
        out.append(llr_i[bit])
        out.append(llr_q[bit])
    return out


def split_beat(data):
    return [(signed16(data >> (32 * k)), signed16(data >> (32 * k + 16)))
            for k in range(4)]


def join_beat(samples):
    data = 0
    for k, (y_i, y_q) in enumerate(samples):
        data |= (y_i & 0xFFFF) << (32 * k)
        data |= (y_q & 0xFFFF) << (32 * k + 16)
    return data


def llr_word(llrs_by_re):
    word = 0
    for k, llrs in enumerate(llrs_by_re):
        for i, llr in enumerate(llrs):
            word |= (llr & 0xFF) << (64 * k + 8 * i)
    return word


def beat_llrs(data, ctx):
    return [re_llrs(y_i, y_q, ctx) for y_i, y_q in split_beat(data)]


# record format

def entry_code(llr):
    magnitude = abs(llr)
    if magnitude <= 3:
        bin_ = 0
    elif magnitude <= 11:
        bin_ = 1
    elif magnitude <= 31:
        bin_ = 2
    else:
        bin_ = 3
    return (4 if llr < 0 else 0) | bin_


@dataclass
class Header:
    index: int
    carrier: int
    layer: int
    modulation: int
    factor: int
    limit: int

    def key(self):
        return (self.carrier, self.layer, self.modulation, self.factor,
                self.limit)

    def pack(self):
        return (self.index | self.carrier << 14 | self.layer << 15
                | self.modulation << 19 | self.factor << 21
                | self.limit << 33)


@dataclass
class SumSlot:
    bin1: int
    bin2: int
    layer: int

    def pack(self):
        return self.bin1 | self.bin2 << 17 | self.layer << 36

    def add(self, llr):
        code = entry_code(llr) & 3
        if code == 1:
            self.bin1 += abs(llr)
        elif code == 2:
            self.bin2 += abs(llr)


def record_words(entries, headers, sums=()):
    words = [None] * RECORD_WORDS
    stream = 0
    for n, code in enumerate(entries):
        stream |= code << (3 * n)
    for w in range((3 * len(entries) + 127) // 128):
        words[w] = (stream >> (128 * w)) & ((1 << 128) - 1)
    for top, slots in ((HEADER_WORD, headers), (SUM_WORD, sums)):
        for h, slot in enumerate(slots):
            w = top - h // 3
            words[w] = (words[w] or 0) | slot.pack() << (42 * (h % 3))
    return words


# counters and update engine

def log2_fixed(x):
    shift = lz(x)
    return 64 * shift + (((x << 6) >> shift) - 64)


def layer_sums(sums, layer):
    own = [slot for slot in sums if slot.layer == layer]
    return (sum(slot.bin1 for slot in own), sum(slot.bin2 for slot in own))


def next_factor(factor_used, agree, disagree, magnitude):
    for bin_ in (1, 2):
        if disagree[bin_] >= 4 and agree[bin_] > disagree[bin_]:
            lam = log2_fixed(agree[bin_]) - log2_fixed(disagree[bin_])
            total = agree[bin_] + disagree[bin_]
            ratio = (lam * total * 2839) // (16 * magnitude[bin_ - 1])
            ratio = min(max(ratio, 1024), 16384)
            return min(max((factor_used * ratio + 2048) >> 12, 16), 4095)
    return None


def next_limit(limit_used, agree, disagree):
    if disagree[3] >= 1 and agree[3] >= 1:
        lam = max(log2_fixed(agree[3]) - log2_fixed(disagree[3]), 0)
        return min(max((lam * 2839) >> 16, 32), 127)
    if disagree[3] == 0 and agree[3] >= 64:
        return min(limit_used + 8, 127)
    return None


# core

@dataclass
class Output:
    data: int
    sog: int
    rec: int
    tag: int
    orphan: bool
    llrs: list = field(default_factory=list)


@dataclass
class Buffer:
    state: int = FREE
    tag: int = 0
    entries: list = field(default_factory=list)
    headers: list = field(default_factory=list)
    sums: list = field(default_factory=list)
    short: bool = False
    parity: int = 0
    number: int = 0


@dataclass
class Group:
    ctx: Context
    index: int
    beat: int = 0
    recorded: bool = False


@dataclass
class Update:
    layer: int
    ctx: int
    skipped: bool
    agree: tuple = ()
    disagree: tuple = ()
    factor_used: int = 0
    limit_used: int = 0
    factor_next: int = 0
    limit_next: int = 0
    magnitude: tuple = ()
    written: bool = False


STATUS_NAMES = ("FRAME_ERR", "REC_SKIP", "REC_SHORT", "FB_UNMATCHED",
                "FB_OVERRUN", "UPDATES")


class Dmap:
    def __init__(self, scale_w=SCALE_W):
        self.scale_w = scale_w
        self.update_en = 1
        self.record_en = 1
        self.hold = 0
        self.core_reset()

    def core_reset(self):
        self.current = None
        self.next = None
        self.groups = 0
        self.factor = [FACTOR_RESET] * 32
        self.limit = [LIMIT_RESET] * 32
        self.buffers = [Buffer() for _ in range(4)]
        self.last_buffer = 3
        self.record_number = 0
        self.generation = [0] * 4
        self.writing = None
        self.slot_parity = 0
        self.slot_recorded = False
        self.counting = None
        self.feedback_beat = 0
        self.banks = [[[0] * 4 for _ in range(64)] for _ in range(4)]
        self.pending = []
        self.updates = []
        self.status = {name: 0 for name in STATUS_NAMES}
        self.update_en = 1
        self.record_en = 1
        self.hold = 0

    def _count(self, name):
        self.status[name] = min(self.status[name] + 1, 0xFFFF)

    # registers

    def write_control(self, update_en, record_en, hold):
        self.update_en = update_en
        self.record_en = record_en
        self.hold = hold
        if not hold:
            self.run_pending()

    def write_table(self, ctx, factor, limit):
        self.factor[ctx] = factor & 0xFFF
        self.limit[ctx] = limit & 0x7F

    def read_table(self, ctx):
        return self.factor[ctx] | self.limit[ctx] << 16

    def read_status(self):
        word = 0
        for b, buf in enumerate(self.buffers):
            word |= buf.state << (2 * b)
            word |= buf.tag << (16 + 4 * b)
        word |= int(bool(self.pending)) << 8
        word |= self.slot_parity << 10
        return word

    def read_count(self, bank, entry, half):
        bins = self.banks[bank][entry]
        return bins[2 * half] | bins[2 * half + 1] << 16

    # detector stream

    def push(self, desc, data):
        if desc:
            descriptor = Descriptor.unpack(data)
            ctx = context(descriptor, self.factor[descriptor.ctx],
                          self.limit[descriptor.ctx], self.scale_w)
            self.current = self.next
            self.next = Group(ctx=ctx, index=self.groups)
            self.groups += 1
            return None
        group = self.current
        if group is None or group.beat >= group.ctx.desc.beats:
            self._count("FRAME_ERR")
            return Output(data=0, sog=0, rec=0, tag=0, orphan=True)
        beat = group.beat
        group.beat += 1
        if beat == 0:
            self._group_start(group)
        llrs = beat_llrs(data, group.ctx)
        rec, tag = self._record_beat(group, beat, llrs)
        return Output(data=llr_word(llrs), sog=int(beat == 0), rec=rec,
                      tag=tag, orphan=False, llrs=llrs)

    def _group_start(self, group):
        desc = group.ctx.desc
        if desc.slot:
            if self.writing is not None:
                self._close()
            self.slot_parity ^= 1
            self.slot_recorded = False
        if desc.rec and not self.slot_recorded:
            self.slot_recorded = True
            if self.record_en:
                self._open()
        group.recorded = bool(desc.rec) and self.writing is not None

    def _open(self):
        for step in range(1, 5):
            b = (self.last_buffer + step) % 4
            if self.buffers[b].state in (FREE, CLOSED):
                break
        else:
            self._count("REC_SKIP")
            return
        number = self.record_number
        self.generation[b] = (self.generation[b] + 1) % 4
        self.buffers[b] = Buffer(state=WRITING, tag=self.generation[b] << 2 | b,
                                 parity=self.slot_parity, number=number)
        self.record_number += 1
        self.last_buffer = b
        self.writing = b

    def _close(self):
        self.buffers[self.writing].state = CLOSED
        self.writing = None

    def _record_beat(self, group, beat, llrs):
        if not group.recorded or self.writing is None:
            return 0, 0
        desc = group.ctx.desc
        buf = self.buffers[self.writing]
        last_re = min(desc.last, desc.res - 1)
        rec = 0
        for k in range(4):
            n = 4 * beat + k
            if not desc.first <= n <= last_re or buf.short:
                continue
            header = Header(len(buf.entries), desc.carrier, desc.layer,
                            desc.modulation, group.ctx.factor,
                            group.ctx.limit)
            new_header = not buf.headers or buf.headers[-1].key() != header.key()
            if new_header and len(buf.headers) == HEADER_LIMIT:
                self._make_short(buf)
                continue
            if len(buf.entries) + desc.qm > ENTRY_LIMIT:
                self._make_short(buf)
                continue
            if new_header:
                buf.headers.append(header)
                buf.sums.append(SumSlot(0, 0, desc.layer))
            buf.entries.extend(entry_code(llr) for llr in llrs[k])
            for llr in llrs[k]:
                buf.sums[-1].add(llr)
            rec = 1
        tag = buf.tag if rec else 0
        if desc.end and desc.first <= last_re and beat == last_re // 4:
            self._close()
        return rec, tag

    def _make_short(self, buf):
        buf.short = True
        self._count("REC_SHORT")

    # feedback

    def feedback(self, tag, data, last):
        if self.counting is not None and self.buffers[self.counting].tag != tag:
            self._end_counting()
        if self.counting is None:
            b = tag & 3
            buf = self.buffers[b]
            if buf.state != CLOSED or buf.tag != tag:
                self._count("FB_UNMATCHED")
                return
            if self.pair_busy(buf.parity):
                raise RuntimeError("feedback for tag %d waits for the update" % tag)
            buf.state = COUNTING
            self.counting = b
            self.feedback_beat = 0
        buf = self.buffers[self.counting]
        beyond = False
        for k in range(32):
            n = 32 * self.feedback_beat + k
            if n >= len(buf.entries):
                beyond = True
                continue
            self._count_entry(buf, n, (data >> k) & 1)
        starts_past = 32 * self.feedback_beat >= len(buf.entries)
        if beyond and not buf.short and (not last or starts_past):
            self._count("FB_OVERRUN")
        self.feedback_beat += 1
        if last:
            self._end_counting()

    def _count_entry(self, buf, n, decision):
        header = None
        for h in buf.headers:
            if h.index <= n:
                header = h
        qm = 2 * (header.modulation + 1)
        bit = (n - header.index) % qm
        code = buf.entries[n]
        bank = 2 * buf.parity + (0 if decision == code >> 2 else 1)
        self.banks[bank][header.layer * 4 + bit // 2][code & 3] += 1

    def _end_counting(self):
        self.pending.append(self.counting)
        self.counting = None
        self.run_pending()

    def pair_busy(self, parity):
        return any(self.buffers[b].parity == parity for b in self.pending)

    def run_pending(self):
        while self.pending and not self.hold:
            b = self.pending.pop(0)
            self._update(self.buffers[b])
            self.buffers[b].state = FREE

    def _update(self, buf):
        banks = self.banks
        parity, headers, sums = buf.parity, buf.headers, buf.sums
        for layer in sorted({h.layer for h in headers}):
            own = [h for h in headers if h.layer == layer]
            kinds = {(h.carrier, h.factor, h.limit) for h in own}
            ctx = 16 * own[0].carrier + layer
            if len(kinds) > 1:
                self.updates.append(Update(layer=layer, ctx=ctx, skipped=True))
                continue
            agree = tuple(sum(banks[2 * parity][4 * layer + c][k]
                              for c in range(4)) for k in range(4))
            disagree = tuple(sum(banks[2 * parity + 1][4 * layer + c][k]
                                 for c in range(4)) for k in range(4))
            factor_used, limit_used = own[0].factor, own[0].limit
            magnitude = layer_sums(sums, layer)
            factor = next_factor(factor_used, agree, disagree, magnitude)
            limit = next_limit(limit_used, agree, disagree)
            factor = factor_used if factor is None else factor
            limit = limit_used if limit is None else limit
            written = bool(self.update_en) and (factor, limit) != (factor_used, limit_used)
            if written:
                self.factor[ctx] = factor
                self.limit[ctx] = limit
                self._count("UPDATES")
            self.updates.append(Update(layer=layer, ctx=ctx, skipped=False,
                                       agree=agree, disagree=disagree,
                                       factor_used=factor_used,
                                       limit_used=limit_used,
                                       factor_next=factor, limit_next=limit,
                                       magnitude=magnitude, written=written))
        for bank in (2 * parity, 2 * parity + 1):
            banks[bank] = [[0] * 4 for _ in range(64)]
