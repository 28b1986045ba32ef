import argparse
import math
import os
import random
from dataclasses import replace

from cases import (CONTROL, CREDIT, DECERR, FB_OVERRUN, FB_UNMATCHED, FRAME_ERR,
                   ID, NONE, RACE, REC_SHORT, REC_SKIP, STATUS, STOP,
                   SYNC_ACCESS, SYNC_CREDIT, SYNC_DET, SYNC_FB, SYNC_LLR,
                   TABLE_RESET, UPDATE_BUSY, UPDATES, VERSION, Case, count, table)
from channel import Channel, block_bits, feedback_words
from dmap_model import (CLOSED, COUNTING, FREE, UPDATE_BOUND, Descriptor, Dmap, beat_llrs, context,
                        dimension_llrs, entry_code, join_beat, layer_sums, next_factor,
                        threshold_base)
from vectors import (aimed_descriptor, edge_plan, pick_factor, pick_limit, sensitive_value, tie_plan,
                     tie_values)

GENERATOR = "model/gen_cases.py"
SETTLE_CYCLES = 32
LOAD_CYCLES = 20000
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def random_channel(rng, modulation):
    # higher orders get a cleaner channel so every bin sees traffic
    noise = rng.uniform(0.4, 1.0) * (0.5, 0.12, 0.03, 0.008)[modulation]
    return Channel(gain=rng.uniform(0.6, 1.3), noise=noise, seed=rng.getrandbits(32))


def filler(case, rng, layers, prb=8, modulation=None, carrier=0, **fields):
    modulation = rng.randrange(4) if modulation is None else modulation
    channel = random_channel(rng, modulation)
    case.channel_group(channel, layer=rng.choice(layers), carrier=carrier,
                       modulation=modulation, prb=prb, **fields)


def new_case(name, scale_w):
    return Case(name, scale_w, GENERATOR)


# full load, idle and quarter load

def workload(scale_w):
    case = new_case("workload", scale_w)
    rng = random.Random(11)
    symbols = []
    for layer, carrier in ((0, 0), (5, 1)):
        channel = Channel(gain=rng.uniform(0.8, 1.1), noise=0.004, seed=rng.getrandbits(32))
        descs = [channel.descriptor(layer=layer, carrier=carrier, modulation=3, prb=8)
                 for _ in range(34)]
        descs.append(channel.descriptor(layer=layer, carrier=carrier, modulation=3, prb=1))
        symbols += [(desc, channel.group(desc)[0]) for desc in descs]

    # line 0 is the first descriptor, lines 1 on are one period of two symbols
    case.beat(True, symbols[0][0].pack())
    case.waiting = symbols[0][1]
    for desc, data in symbols[1:]:
        case.group(desc, data)
    case.group(symbols[0][0], symbols[0][1])
    period = len(case.det) - 1

    # one detector line a cycle, so 13 more groups fill the window up to the pipeline's drain
    case.start(credit=64, size=64)
    case.load_start()
    case.send_range(0, 1, "first descriptor")
    for _ in range(11):
        case.send_range(1, period)
    case.send_range(1, period // 2 + 13 * 25, "one more symbol and 13 groups")
    case.wait(400)
    case.measure(0)
    case.wait(18500)
    case.measure(1)
    case.sync()
    case.load_end(LOAD_CYCLES)
    case.end()
    return case


def idle(scale_w):
    case = new_case("idle", scale_w)
    case.start(credit=64, size=64)
    case.load_start()
    case.read(ID)
    case.read(VERSION)
    case.read(CREDIT, 64)
    case.wait(19800)
    case.read_status()
    case.read(FRAME_ERR)
    case.load_end(LOAD_CYCLES)
    case.end()
    return case


def quarter(scale_w):
    case = new_case("quarter", scale_w)
    rng = random.Random(12)
    groups = []
    for g in range(8):
        channel = Channel(gain=rng.uniform(0.7, 1.2), noise=0.06, seed=rng.getrandbits(32))
        desc = channel.descriptor(layer=g, carrier=g % 2, modulation=1, prb=8)
        groups.append((desc, channel.group(desc)[0]))

    # four cycles a data beat: the descriptor takes one of the first beat's idle cycles
    def period_group(desc, data):
        case.beat(True, desc.pack())
        waiting, case.waiting = case.waiting, []
        for j, word in enumerate(waiting):
            case.beat(False, word, 2 if j == 0 else 3)
        case.waiting = list(data)

    case.beat(True, groups[0][0].pack())
    case.waiting = groups[0][1]
    for desc, data in groups[1:]:
        period_group(desc, data)
    period_group(*groups[0])
    period = len(case.det) - 1

    # 26 periods of 768 cycles
    case.start(credit=64, size=64)
    case.load_start()
    case.send_range(0, 1)
    for _ in range(26):
        case.send_range(1, period)
    case.sync()
    case.load_end(LOAD_CYCLES)
    case.end()
    return case


# lane and output register

def modulation(scale_w):
    case = new_case("modulation", scale_w)
    rng = random.Random(13)
    case.start()

    # every ordered pair of modulations, including a repeat of each
    order = [0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0]
    prbs = [1, 2, 1, 8, 1, 3, 1, 1, 0, 2, 1, 12, 1, 1, 4, 1, 15]
    for g, (mod, prb) in enumerate(zip(order, prbs)):
        filler(case, rng, range(16), prb=prb, modulation=mod, carrier=g % 2,
               idle=7 if g % 5 == 3 else 0)
    filler(case, rng, range(16), prb=1)
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.label(1, "extremes")

    # a gap after a 256-QAM group: the QPSK group that follows must clear bytes 2 to 7
    extremes = [(-32768, 32767), (32767, -32768), (0, -1), (1, 0)]
    case.write(table(7), 4095 | 5 << 16)
    case.write(table(8), 0 | 127 << 16)
    case.write(table(9), 16 | 0 << 16)
    specials = [
        Descriptor(gain=65535, power=0, modulation=3, prb=1, layer=7),
        Descriptor(gain=65535, power=1, modulation=0, prb=1, layer=8),
        Descriptor(gain=1, power=65535, filter_norm=65535, error=65535, modulation=2, prb=1, layer=9),
        Descriptor(gain=20000, power=3, modulation=3, prb=1, layer=10),
        Descriptor(gain=40000, power=60000, filter_norm=65535, error=65535, modulation=0, prb=1, layer=11),
        Descriptor(gain=65535, power=0, modulation=1, prb=1, layer=12),
    ]
    for desc in specials:
        data = [join_beat(extremes)] + [join_beat([(rng.randrange(-32768, 32768),
                                                    rng.randrange(-32768, 32768)) for _ in range(4)])
                                        for _ in range(2)]
        case.group(desc, data, idle=3)
    filler(case, rng, range(16), prb=1, modulation=0)
    filler(case, rng, range(16), prb=1)
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.label(2, "orphans")

    # two beats past the end of a one-PRB group
    filler(case, rng, [3], prb=1, modulation=3)
    case.waiting += [join_beat([(1000, -1000)] * 4)] * 2
    filler(case, rng, [4], prb=1, modulation=0)
    filler(case, rng, [5], prb=2, modulation=2)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)

    case.label(3, "arithmetic sweep")
    sweep(case, rng, rounds=6, groups=100)
    case.read(FRAME_ERR)
    case.end()
    return case


# PRB counts of the sweep, mostly short groups; 0 and above 8 read as 8
SWEEP_PRBS = (1,) * 8 + (2,) * 4 + (3, 4, 8, 0, 13)
# largest T of each modulation, at G = 65535
THRESHOLD_TOP = tuple(threshold_base(65535, modulation) for modulation in range(4))


def random_beats(rng, ctx, count, outer=False):
    return [join_beat([(sensitive_value(rng, ctx, outer), sensitive_value(rng, ctx, outer))
                       for _ in range(4)])
            for _ in range(count)]


def tie_beats(rng, ctx, ties):
    # a Latin square over the sets of ties, so every lane and dimension meets each of them
    count = len(ties)
    beats = []
    for row in range(count):
        values = [rng.choice(ties[(row + place) % count]) for place in range(8)]
        beats.append(join_beat([(values[2 * k], values[2 * k + 1]) for k in range(4)]))
    return beats


def sweep(case, rng, rounds, groups):
    model = case.model
    scale_w = case.scale_w
    for round_index in range(rounds):
        # a factor and limit for every context, a quarter of them chosen for exact rounding ties and
        # half for the rounding edges of the descriptor arithmetic
        tie_descs = []
        edge_descs = []
        for ctx in range(32):
            limit = pick_limit(rng)
            factor = None
            fields = dict(carrier=ctx >> 4, layer=ctx & 15, modulation=ctx // 4 % 4)
            if ctx % 4 == round_index % 4:
                limit = max(limit, 31)
                desc, factor = tie_plan(rng, limit, scale_w, **fields)
                if desc is not None:
                    tie_descs.append(desc)
            elif ctx % 4 != (round_index + 2) % 4:
                desc, factor = edge_plan(rng, (ctx // 4 + round_index) % 3, 127, scale_w, **fields)
                if desc is not None:
                    limit = 127
                    edge_descs.append(desc)
            if factor is None:
                factor = pick_factor(rng)
            case.write(table(ctx), factor | limit << 16)

        for desc in tie_descs:
            found = context(desc, model.factor[desc.ctx], model.limit[desc.ctx], scale_w)
            data = tie_beats(rng, found, tie_values(found, rng))
            while data:
                desc.prb = min(8, -(-len(data) // 3))
                part, data = data[:desc.beats], data[desc.beats:]
                case.group(desc, part + random_beats(rng, found, desc.beats - len(part)))

        for desc in edge_descs:
            desc.prb = 6
            found = context(desc, model.factor[desc.ctx], model.limit[desc.ctx], scale_w)
            case.group(desc, random_beats(rng, found, desc.beats, outer=True))

        for _ in range(groups):
            # T over its range and K from below its clamp range to above it
            ctx = rng.randrange(32)
            factor, limit = model.factor[ctx], model.limit[ctx]
            modulation = rng.randrange(4)
            threshold = 2 ** rng.uniform(0, math.log2(THRESHOLD_TOP[modulation]))
            # half of them near the K at which the outermost level's sign LLR reaches the limit
            shift = rng.randrange(-3, 36)
            if rng.random() < 0.5:
                shift = round(2 * modulation + 0.5 + math.log2(threshold) + rng.uniform(-3, 6))
            desc = aimed_descriptor(rng, factor, limit, scale_w, threshold, shift,
                                    carrier=ctx >> 4, layer=ctx & 15, modulation=modulation,
                                    prb=rng.choice(SWEEP_PRBS))
            found = context(desc, factor, limit, scale_w)
            case.group(desc, random_beats(rng, found, desc.beats))
        case.send()
        case.sync(SYNC_DET)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)


def short_groups(scale_w):
    case = new_case("short_groups", scale_w)
    rng = random.Random(14)
    case.start()

    # stream start D0 D1 data0 waits for FIELD_LEAD
    for _ in range(3):
        filler(case, rng, range(16), prb=1)
    case.send("stream start")
    case.sync(SYNC_DET)

    for _ in range(300):
        filler(case, rng, range(16), prb=1, carrier=rng.randrange(2))
    case.send("one-PRB groups")
    case.stall(0)
    case.sync(SYNC_DET)
    case.stall(0, close=True, max_count=0, max_run=0)

    # groups cut short by an early descriptor, where det_ready must hold for FIELD_LEAD
    channel = random_channel(rng, 1)
    for beats in (1, 2, 1):
        desc = channel.descriptor(modulation=1, prb=1, layer=rng.randrange(16))
        case.group(desc, channel.group(desc, beats)[0])
    filler(case, rng, range(16), prb=1)
    case.tail()
    case.send("short groups")
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)
    case.end()
    return case


# credits

def credits(scale_w):
    case = new_case("credits", scale_w)
    rng = random.Random(15)
    case.start(credit=8, size=8, drain=3, delay=2)

    # a small buffer drained slowly keeps the link short of credits
    for _ in range(6):
        filler(case, rng, range(16), prb=4)
    case.send("short of credits")
    case.sync(SYNC_DET | SYNC_LLR | SYNC_CREDIT)
    case.read(CREDIT, 8)

    # stop with beats in flight, so returned credits are dropped
    for _ in range(6):
        filler(case, rng, range(16), prb=4)
    case.send("stop")
    case.wait(60)
    case.write(CREDIT, STOP)
    case.sync(SYNC_LLR | SYNC_CREDIT)
    case.read(CREDIT, STOP, mask=STOP)
    case.write(CREDIT, 8)
    case.sync(SYNC_DET | SYNC_LLR | SYNC_CREDIT)
    case.read(CREDIT, 8)

    # reload on a live link with a smaller count
    case.write(CREDIT, 3)
    for _ in range(4):
        filler(case, rng, range(16), prb=2)
    case.send("reload to 3")
    case.sync(SYNC_DET | SYNC_LLR | SYNC_CREDIT)
    case.read(CREDIT, 3)

    # a count that would pass 1023 stays at 1023
    case.decoder(0, 4, 1)
    for _ in range(3):
        filler(case, rng, range(16), prb=8)
    case.send("saturation")
    case.wait(80)
    case.write(CREDIT, 1023)
    case.sync(SYNC_DET | SYNC_LLR | SYNC_CREDIT)
    case.read(CREDIT, 1023)
    case.recover(8)
    case.decoder(8, 1, 1)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR | SYNC_CREDIT)
    case.read(CREDIT, 8)
    case.end()
    return case


# records and feedback

def read_layer_counts(case, parity, layer):
    for bank in (2 * parity, 2 * parity + 1):
        for cls in range(4):
            for half in range(2):
                case.read(count(bank, 4 * layer + cls, half))


def feedback_block(case, tag, bits, part=None, extra=0):
    words = feedback_words(bits)
    if extra:
        words = [(word, 0) for word, _ in words] + [(0xFFFFFFFF, int(k == extra - 1)) for k in range(extra)]
    case.feedback(tag, words=words if part is None else words[part])


def read_held_status(case, note=None):
    assert case.model.hold and case.model.pending
    case.read(STATUS, mask=case.status_mask() | UPDATE_BUSY, note=note)


def settle(case, rng, layers):
    filler(case, rng, layers)
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    # the buffer turns CLOSED a few cycles after the last recorded LLR beat
    case.wait(SETTLE_CYCLES)


def closing_sum_record(case, rng, others, carrier, layers, prb, first):
    model = case.model
    own = sorted(set(layers))
    channels = {layer: Channel(gain=1.0, noise=0.08, seed=180 + 16 * carrier + layer)
                for layer in own}
    bits = []
    for h, layer in enumerate(layers[:-1]):
        bits += case.channel_group(channels[layer], 0.6, layer=layer, carrier=carrier, modulation=1,
                                   slot=int(h == 0), rec=1, first=0, last=95)
    bits += case.channel_group(channels[layers[-1]], 0.6, layer=layers[-1], carrier=carrier,
                               modulation=1, prb=prb, rec=1, first=first, last=95)
    filler(case, rng, others, slot=1)
    settle(case, rng, others)
    buf = model.buffers[model.last_buffer]
    assert buf.state == CLOSED and [h.layer for h in buf.headers] == list(layers)
    assert len(layers) % 3 == 1 and first // 4 == 3 * prb - 1
    assert len(buf.entries) - buf.headers[-1].index == 4 * (4 - first % 4)
    # the close flushes a part-filled entry word
    assert 3 * len(buf.entries) % 128
    case.read_status()

    # counts under HOLD, then the update
    case.write(CONTROL, 0b111)
    feedback_block(case, buf.tag, bits)
    case.quiesce(300)
    for layer in own:
        read_layer_counts(case, buf.parity, layer)
    case.write(CONTROL, 0b011)
    case.quiesce()
    assert buf.state == FREE

    # every layer updates from bin 1, and a doubled sum in any slot moves its layer's factor
    done = model.updates[-len(own):]
    assert [update.layer for update in done] == own
    for update in done:
        assert update.disagree[1] >= 4 and update.agree[1] > update.disagree[1]
        assert update.written and update.factor_next != update.factor_used
    for h, layer in enumerate(layers):
        update = done[own.index(layer)]
        sums = [replace(slot, bin1=2 * slot.bin1, bin2=2 * slot.bin2) if k == h else slot
                for k, slot in enumerate(buf.sums)]
        magnitude = layer_sums(sums, layer)
        moved = next_factor(update.factor_used, update.agree, update.disagree, magnitude)
        assert moved != update.factor_next

    case.read_status("updated")
    for layer in own:
        case.read(table(16 * carrier + layer))
    case.read(UPDATES)
    case.read(FB_OVERRUN)


def records(scale_w):
    case = new_case("records", scale_w)
    model = case.model
    rng = random.Random(16)
    others = range(11, 16)
    case.start()

    # block from RE 3 of one group to RE 89 of another, a foreign group between
    case.label(1, "inside beats")
    noisy = Channel(gain=1.0, noise=0.1, seed=161)
    bits = case.channel_group(noisy, 0.5, layer=1, modulation=1, slot=1, rec=1, first=3, last=95)
    filler(case, rng, others, modulation=2)
    bits += case.channel_group(noisy, 0.5, layer=1, modulation=1, rec=1, first=0, last=95)
    bits += case.channel_group(noisy, 0.5, layer=1, modulation=1, rec=1, first=0, last=89, end=1)
    settle(case, rng, others)
    assert len(bits) == 4 * (93 + 96 + 90)
    case.read_status()
    case.write(CONTROL, 0b111)
    feedback_block(case, model.buffers[0].tag, bits)
    case.quiesce(300)
    assert model.buffers[0].state == COUNTING
    read_held_status(case, "counted, update held")
    parity = model.buffers[0].parity
    read_layer_counts(case, parity, 1)
    read_layer_counts(case, 1 - parity, 1)
    case.read(count(2 * parity, 4 * 2, 0))
    case.write(CONTROL, 0b011)
    case.quiesce()
    assert model.buffers[0].state == FREE
    case.read_status("updated")
    case.read(table(1))
    case.read(UPDATES)
    case.read(FB_OVERRUN)

    # 9,128 LLRs of 256-QAM, the nearest whole-RE size to 9,125
    case.label(2, "256-QAM block")
    clean = Channel(gain=1.0, noise=0.01, seed=162)
    bits = []
    for g in range(12):
        bits += case.channel_group(clean, 0.7, layer=2, modulation=3, slot=int(g == 0), rec=1,
                                   first=0, last=95 if g < 11 else 84, end=int(g == 11))
    settle(case, rng, others)
    assert len(model.buffers[1].entries) == 9128
    case.read_status()
    feedback_block(case, model.buffers[1].tag, bits)
    case.quiesce()
    case.read(table(2))
    case.read(FB_OVERRUN)

    # 7,680 LLRs of QPSK, fed back while the slot goes on
    case.label(3, "QPSK block")
    qpsk = Channel(gain=1.0, noise=0.4, seed=163)
    bits = []
    for g in range(40):
        bits += case.channel_group(qpsk, 1.3, layer=3, modulation=0, slot=int(g == 0), rec=1,
                                   first=0, last=95, end=int(g == 39))
    settle(case, rng, others)
    assert len(model.buffers[2].entries) == 7680
    feedback_block(case, model.buffers[2].tag, bits)
    for _ in range(30):
        filler(case, rng, others)
    case.send("slot goes on while counting")
    case.quiesce()
    case.read(table(3))
    case.read(FB_OVERRUN)

    # 12,000 LLRs of 64-QAM, made short after 1,592 REs
    case.label(4, "short block")
    sixty = Channel(gain=1.0, noise=0.03, seed=164)
    bits = []
    for g in range(21):
        bits += case.channel_group(sixty, 1.0, layer=4, modulation=2, slot=int(g == 0), rec=1,
                                   first=0, last=95 if g < 20 else 79, end=int(g == 20))
    settle(case, rng, others)
    assert len(bits) == 12000 and model.buffers[3].short
    assert len(model.buffers[3].entries) == 9552
    case.read(REC_SHORT)
    case.read_status()
    feedback_block(case, model.buffers[3].tag, bits)
    case.quiesce()
    case.read(table(4))
    case.read(FB_OVERRUN)

    # four small records left closed
    case.label(5, "buffers")
    small = Channel(gain=1.0, noise=0.1, seed=165)
    blocks = {}

    def small_record(layer, last=31):
        blocks[layer] = case.channel_group(small, 0.6, layer=layer, modulation=1, slot=1, rec=1,
                                           first=0, last=last, end=1)
        filler(case, rng, others)

    for layer in (5, 6, 7, 8):
        small_record(layer)
    settle(case, rng, others)
    assert all(buf.state == CLOSED for buf in model.buffers)
    tags = [buf.tag for buf in model.buffers]
    case.read_status()

    # half of the first one's feedback leaves its buffer counting
    feedback_block(case, tags[0], blocks[5], slice(0, 2))
    case.sync(SYNC_FB)
    case.wait(100)
    assert model.buffers[0].state == COUNTING
    case.read_status()

    # the next record skips the counting buffer and replaces the closed one after it
    desc = small.descriptor(0.6, layer=9, modulation=1, slot=1, rec=1, first=0, last=95, end=1)
    data, re_bits = small.group(desc)
    blocks[9] = block_bits(desc, re_bits)
    case.group(desc, data)
    follower = small.descriptor(layer=12, modulation=1, prb=2)
    case.beat(True, follower.pack())
    case.flush(beats=12)
    case.send("record half written")
    case.sync(SYNC_DET | SYNC_LLR)
    assert model.writing == 1 and model.buffers[1].tag != tags[1]
    case.read_status()

    # feedback while it is written: the rest of the counting record, then a beat naming it
    feedback_block(case, tags[0], blocks[5], slice(2, None))
    case.feedback(model.buffers[1].tag, words=[(0x12345678, 1)])
    case.sync(SYNC_FB)
    case.wait(200)
    case.flush()
    case.waiting = small.group(follower)[0]
    settle(case, rng, others)
    case.quiesce()
    case.read_status()
    case.read(FB_UNMATCHED)

    # late feedback for the replaced record, and for the one that the next record replaces
    feedback_block(case, tags[1], blocks[6])
    small_record(10)
    settle(case, rng, others)
    assert model.buffers[2].tag != tags[2]
    feedback_block(case, tags[2], blocks[7])
    case.quiesce()
    case.read_status()
    case.read(FB_UNMATCHED)

    # the three records still closed, back to back
    for buf in sorted((buf for buf in model.buffers if buf.state == CLOSED), key=lambda b: b.number):
        feedback_block(case, buf.tag, blocks[buf.headers[0].layer])
    case.quiesce()
    case.read_status()

    # recording disabled: the slot leaves no record
    case.label(6, "recording disabled")
    case.write(CONTROL, 0b001)
    small_record(13)
    settle(case, rng, others)
    case.read_status()
    case.write(CONTROL, 0b011)

    # a record opens while the next buffer in turn is counting, once for every buffer, and each
    # record's feedback runs a beat past its end
    case.label(7, "next buffer counting")
    ring = Channel(gain=1.0, noise=0.1, seed=166)
    ring_bits = {}

    def ring_record(layer):
        bits = case.channel_group(ring, 0.6, layer=layer, modulation=1, slot=1, rec=1, first=0,
                                  last=11, end=1)
        settle(case, rng, others)
        ring_bits[model.buffers[model.last_buffer].tag] = bits

    tested = []
    while len(tested) < 4:
        b = (model.last_buffer + 1) % 4
        buf = model.buffers[b]
        if buf.state != CLOSED or buf.tag not in ring_bits or b in tested:
            ring_record(len(tested) + 1)
            continue
        tag = buf.tag
        feedback_block(case, tag, ring_bits[tag], slice(0, 1))
        case.sync(SYNC_FB)
        case.wait(100)
        assert model.buffers[b].state == COUNTING
        ring_record(len(tested) + 5)
        assert model.last_buffer == (b + 1) % 4
        case.read_status()
        feedback_block(case, tag, ring_bits[tag], slice(1, None), extra=1)
        case.quiesce()
        case.read(FB_OVERRUN)
        tested.append(b)

    # two records of one pair of banks fed back one after the other, then the record between them
    case.label(8, "same pair back to back")
    pair = []
    for layer in (9, 10, 11):
        ring_record(layer)
        pair.append(model.buffers[model.last_buffer])
    assert pair[0].parity == pair[2].parity != pair[1].parity
    case.stall(1)
    for buf in (pair[0], pair[2], pair[1]):
        feedback_block(case, buf.tag, ring_bits[buf.tag])
    case.sync(SYNC_FB)
    case.stall(1, close=True, max_count=3 * (UPDATE_BOUND + 64), max_run=UPDATE_BOUND + 64)
    case.quiesce()
    for layer in (9, 10, 11):
        case.read(table(layer))

    # records of 48 headers, one of each group, that a 49th group makes short, in every buffer. The
    # slot's first group is not recorded, and the groups start and end inside beats. While each is
    # open and short, a whole record is fed back past its end, and then the short one is as well.
    case.label(9, "many headers")
    mixed = Channel(gain=1.0, noise=0.05, seed=167)
    short_buffers = set()
    overrun_buffers = set()
    for round_index in range(8):
        if short_buffers == overrun_buffers == {0, 1, 2, 3}:
            break
        for _ in range(1 + round_index % 2):
            ring_record(12 + round_index % 4)
        whole = model.buffers[model.last_buffer]
        bits = []
        filler(case, rng, others, prb=1, slot=1)
        for g in range(50):
            first = (1, 2, 0, 3)[g % 4]
            last = first + (0, 2, 5, 9)[g // 4 % 4]
            bits += case.channel_group(mixed, 0.6, layer=(g + round_index) % 16, carrier=g // 16 % 2,
                                       modulation=(g + g // 16) % 4, prb=1, rec=1, first=first,
                                       last=last, end=int(g == 49))
            if g == 49:
                case.send()
                case.sync(SYNC_DET | SYNC_LLR)
                feedback_block(case, whole.tag, ring_bits[whole.tag], extra=2)
                case.sync(SYNC_FB)
                overrun_buffers.add(whole.tag & 3)
        settle(case, rng, others)
        buf = model.buffers[model.last_buffer]
        assert len(buf.headers) == 48 and buf.short
        short_buffers.add(model.last_buffer)
        case.read(REC_SHORT)
        case.read(FB_OVERRUN)
        if round_index == 0:
            # every count of the pair, held back from the update engine
            case.write(CONTROL, 0b111)
            feedback_block(case, buf.tag, bits, extra=1)
            case.quiesce(300)
            for layer in range(16):
                read_layer_counts(case, buf.parity, layer)
            case.write(CONTROL, 0b011)
        else:
            feedback_block(case, buf.tag, bits, extra=1)
        case.quiesce()
        case.read(FB_OVERRUN)
        for ctx in range(32):
            case.read(table(ctx))
        case.read(UPDATES)
    assert short_buffers == overrun_buffers == {0, 1, 2, 3}

    # full records of 9,556 entries and 48 headers, in every buffer. The last twelve headers cover
    # the last 24 entries, so the last entry word stands next to the sum slots of the last three
    # headers, which are written only at the end. The counts are read under HOLD: every count of
    # the pair for the first, and for the others those of the last four headers' layers, which a
    # wrong last header word moves.
    case.label(10, "full buffers")
    full = Channel(gain=1.0, noise=0.01, seed=168)
    full_buffers = []
    while len(full_buffers) < 4:
        filler(case, rng, others, prb=1, slot=1)
        bits = []
        for g in range(48):
            if g < 11:
                fields = dict(modulation=3, prb=8, first=0, last=95)
            elif g < 35:
                first = (1, 2, 0, 3)[g % 4]
                fields = dict(modulation=3, prb=1, first=first, last=first + 4)
            elif g == 35:
                fields = dict(modulation=1, prb=3, first=2, last=32)
            else:
                fields = dict(modulation=0, prb=1, first=g % 4, last=g % 4)
            bits += case.channel_group(full, 0.7, layer=g % 16, rec=1, end=int(g == 47), **fields)
        settle(case, rng, others)
        buf = model.buffers[model.last_buffer]
        assert len(buf.entries) == 9556 and len(buf.headers) == 48 and not buf.short
        assert [h.index for h in buf.headers[36:]] == list(range(9532, 9556, 2))
        full_buffers.append(model.last_buffer)
        case.read_status()
        case.write(CONTROL, 0b111)
        feedback_block(case, buf.tag, bits)
        case.quiesce(300)
        for layer in range(16) if len(full_buffers) == 1 else range(12, 16):
            read_layer_counts(case, buf.parity, layer)
        case.write(CONTROL, 0b011)
        case.quiesce()
        for ctx in range(16):
            case.read(table(ctx))
        case.read(UPDATES)
    assert sorted(full_buffers) == [0, 1, 2, 3]

    # two counted records, one of each pair, wait under HOLD for their updates in the next two
    # buffers in turn, so a new record takes the third and the closed record there is lost
    case.label(11, "held updates")
    for layer in (1, 2, 3, 4):
        ring_record(layer)
    last = model.last_buffer
    held = [model.buffers[(last + step) % 4] for step in (1, 2)]
    assert all(buf.state == CLOSED for buf in model.buffers)
    assert held[0].parity != held[1].parity
    case.write(CONTROL, 0b111)
    for buf in held:
        feedback_block(case, buf.tag, ring_bits[buf.tag])
    case.quiesce(300)
    assert [buf.state for buf in held] == [COUNTING, COUNTING] and len(model.pending) == 2
    read_held_status(case, "two updates held")
    lost = model.buffers[(last + 3) % 4].tag
    ring_record(5)
    assert model.last_buffer == (last + 3) % 4 and model.buffers[model.last_buffer].tag != lost
    read_held_status(case, "record skips both")
    case.write(CONTROL, 0b011)
    case.quiesce()
    assert [buf.state for buf in held] == [FREE, FREE]
    case.read_status("both updated")
    case.read(UPDATES)

    case.tail()
    case.send()
    case.quiesce()
    for ctx in range(1, 14):
        case.read(table(ctx))
    case.read_counters()
    case.read(FB_OVERRUN)
    case.read(REC_SKIP, 0)

    # records of 3k + 4 headers whose last group starts a header with one recorded beat, and the
    # next slot's first group follows at once. The segment that ends at the last header fills a
    # sum word, and the close right behind it writes the last sum slot into the next word.
    case.label(12, "sum word at the close")
    closing_sum_record(case, rng, others, 0, (6, 7, 8, 6), prb=1, first=8)
    closing_sum_record(case, rng, others, 1, (12, 10, 8, 9, 7, 5, 10), prb=2, first=21)
    case.read_counters()

    recording_enabled_in_slot(case)
    closes_back_to_back(case, rng, others)
    closes_of_three(case, rng, others)
    turn_at_close(case, rng, others)
    closes_of_four(case)
    closes_behind_headers(case)
    turn_in_every_entry(case, rng, others)
    case.end()
    return case


def recording_enabled_in_slot(case):
    model = case.model
    channel = Channel(gain=1.0, noise=0.1, seed=221)
    following = (model.last_buffer + 1) % 4
    assert model.buffers[following].state == FREE and model.writing is None
    buffers = [(buf.state, buf.tag) for buf in model.buffers]
    records_made = model.record_number

    # the slot's first REC group passes while recording is disabled
    case.label(13, "recording disabled at the first REC group")
    case.write(CONTROL, 0b001)
    fields = dict(modulation=1, prb=2, rec=1, first=0, last=95)
    case.channel_group(channel, layer=6, slot=1, **fields)
    case.channel_group(channel, layer=6, **fields)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(STATUS)

    # enabled before a later REC group of the same slot, which must not open a record
    case.label(14, "enabled inside the slot")
    case.write(CONTROL, 0b011)
    case.channel_group(channel, layer=6, end=1, **fields)
    lines = len(case.llr)
    case.tail()
    assert len(case.llr) - lines == 6 and not any(int(line[0], 16) & 1 for line in case.llr[lines:])
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.wait(SETTLE_CYCLES)
    assert [(buf.state, buf.tag) for buf in model.buffers] == buffers
    assert model.record_number == records_made
    case.read(STATUS)
    case.read(REC_SKIP, 0)
    case.read(REC_SHORT)

    # the next slot is recorded in the buffer that comes next in turn
    case.label(15, "next slot")
    tag = (model.generation[following] + 1) % 4 << 2 | following
    case.channel_group(channel, layer=6, slot=1, end=1, **fields)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.wait(SETTLE_CYCLES)
    assert model.last_buffer == following
    assert model.buffers[following].state == CLOSED and model.buffers[following].tag == tag
    case.read(STATUS)
    case.read(REC_SKIP, 0)


def stale_record(case, rng, others, groups):
    # the same layers on the same carriers in other modulations, so that a word of a later record
    # that never reaches this buffer reads wrongly rather than as zero
    for g, fields in enumerate(groups):
        modulation = (fields["modulation"] + 3) % 4
        case.channel_group(random_channel(rng, modulation), 2.0, layer=fields["layer"],
                           carrier=fields["carrier"], modulation=modulation, prb=1,
                           slot=int(g == 0), rec=1, first=0, last=11, end=int(g == len(groups) - 1))
    settle(case, rng, others)
    buf = case.model.buffers[case.model.last_buffer]
    assert buf.state == CLOSED and len(buf.headers) == len(groups)
    return buf


def closing_pair(case, rng, others, stale, groups, behind, seed):
    model = case.model
    target = (model.last_buffer + 1) % 4
    assert model.buffers[target] is stale
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)

    # B's descriptor right behind A's, so that B's first beat follows A's last after one descriptor
    bits = []
    for g, fields in enumerate(groups):
        noise = (0.5, 0.12, 0.03, 0.008)[fields["modulation"]]
        channel = Channel(gain=1.0, noise=noise, seed=seed + g)
        bits += case.channel_group(channel, 0.6, slot=int(g == 0), rec=1, **fields)
    channel = Channel(gain=1.0, noise=0.1, seed=seed + len(groups))
    case.channel_group(channel, modulation=1, prb=1, slot=1, rec=1, first=0, end=1, **behind)
    case.tail()
    settle(case, rng, others)
    record = model.buffers[target]
    follower = model.buffers[model.last_buffer]
    assert model.last_buffer == (target + 1) % 4 and record.state == follower.state == CLOSED
    assert len(follower.entries) == 4 * (behind["last"] + 1)

    # only the last header word waits for the ram at the close
    count = len(record.headers)
    assert count % 3
    for h in range(count - count % 3, count):
        assert stale.headers[h].layer == record.headers[h].layer
        assert stale.headers[h].modulation != record.headers[h].modulation
    case.read_status()
    held_update(case, record, bits)
    return record


def held_update(case, record, bits):
    # counts under HOLD, then the update and the next factors
    case.write(CONTROL, 0b111)
    feedback_block(case, record.tag, bits)
    case.quiesce(300)
    for layer in sorted({h.layer for h in record.headers}):
        read_layer_counts(case, record.parity, layer)
    case.write(CONTROL, 0b011)
    case.quiesce(300)
    assert record.state == FREE
    for ctx in sorted({16 * h.carrier + h.layer for h in record.headers}):
        case.read(table(ctx))


def check_sum_words(model, record, stale):
    # the last header's segment is one beat long and ends at the close, right behind the full sum
    # word that the header's start completes
    last = record.headers[-1]
    assert len(record.headers) % 3 == 1 and len(record.headers) > 3
    assert 0 < len(record.entries) - last.index <= 8 * (last.modulation + 1)
    check_stale_sums(model, record, stale, range(len(record.sums) - 4, len(record.sums)))


def check_stale_sums(model, record, stale, slots):
    # every layer updates from bin 1, and the stale sum slot in place of any of the given ones
    # moves its layer's factor
    own = sorted({h.layer for h in record.headers})
    done = model.updates[-len(own):]
    assert [update.layer for update in done] == own
    for update in done:
        assert update.disagree[1] >= 4 and update.agree[1] > update.disagree[1]
        assert update.written and update.factor_next != update.factor_used
    for h in slots:
        assert stale.sums[h].layer == record.sums[h].layer and stale.sums[h].bin1
        update = done[own.index(record.sums[h].layer)]
        sums = [stale.sums[h] if k == h else slot for k, slot in enumerate(record.sums)]
        moved = next_factor(update.factor_used, update.agree, update.disagree,
                            layer_sums(sums, update.layer))
        assert moved != update.factor_next


def closes_back_to_back(case, rng, others):
    single = dict(layer=5, carrier=0, first=0, last=95, end=1)
    plan = []
    for number, note, modulation, prbs, last in ((16, "QPSK", 0, (1, 3, 8), 1),
                                                 (17, "16-QAM", 1, (2, 4, 7), 1),
                                                 (18, "64-QAM", 2, (4, 1, 6), 1),
                                                 (19, "256-QAM, LAST 0", 3, (2, 5, 6), 0),
                                                 (20, "256-QAM, LAST 1", 3, (2, 5, 6), 1)):
        for prb in prbs:
            plan.append((number, note, [dict(single, modulation=modulation, prb=prb)], last))
    plan.append((21, "two headers", [dict(single, layer=4, modulation=2, prb=4, end=0),
                                     dict(single, layer=1, modulation=3, prb=2)], 1))
    sixteen = dict(carrier=0, modulation=1, prb=8, first=0, last=95)
    plan.append((22, "sum word at the close",
                 [dict(sixteen, layer=6), dict(sixteen, layer=7), dict(sixteen, layer=8),
                  dict(sixteen, layer=6, prb=1, first=8)], 1))

    # record A takes the buffer of the record four before it, so each pair is followed by the
    # stale record of the pair after next, and spare records keep the ring in step where none is due
    spare = [dict(layer=13, carrier=1, modulation=0)]
    stale = {0: stale_record(case, rng, others, plan[0][2])}
    for _ in range(2):
        stale_record(case, rng, others, spare)
    stale[1] = stale_record(case, rng, others, plan[1][2])

    labelled = set()
    for k, (number, note, groups, last) in enumerate(plan):
        if number not in labelled:
            case.label(number, "one-PRB record closing behind, " + note)
            labelled.add(number)
        old = stale.pop(k)
        record = closing_pair(case, rng, others, old, groups, dict(layer=9, carrier=1, last=last),
                              230 + 8 * k)
        if len(record.headers) % 3 == 1 and len(record.headers) > 1:
            check_sum_words(case.model, record, old)
        if k + 2 < len(plan):
            stale[k + 2] = stale_record(case, rng, others, plan[k + 2][2])
        elif k + 1 < len(plan):
            stale_record(case, rng, others, spare)
    case.read_counters()
    case.read(REC_SKIP, 0)


def closes_of_three(case, rng, others):
    model = case.model
    case.label(23, "sum words of three closes")

    # record A of seven headers, then one-PRB records B and C, each a slot of its own
    full = dict(carrier=0, prb=8, first=0, last=95)
    groups = [dict(full, layer=g, modulation=2 + g % 2) for g in range(6)]
    groups.append(dict(layer=0, carrier=0, modulation=3, prb=1, first=8, last=11))
    one = dict(carrier=1, modulation=3, prb=1, first=0, last=3)
    behind = [dict(one, layer=8), dict(one, layer=9)]

    # the next three buffers in turn first hold records of the same layers in other modulations,
    # and a spare record takes the fourth
    stale = [stale_record(case, rng, others, groups)]
    stale += [stale_record(case, rng, others, [fields]) for fields in behind]
    stale_record(case, rng, others, [dict(layer=13, carrier=1, modulation=0)])
    target = (model.last_buffer + 1) % 4
    assert model.buffers[target] is stale[0]
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)

    # A's last header opens on its last beat, and B and C close two and four cycles after A. The
    # 64-QAM and 256-QAM entry words hold the write port while A's last full sum word, A's closing
    # word and B's closing word wait for it.
    blocks = [[]]
    for g, fields in enumerate(groups):
        noise = (0.5, 0.12, 0.03, 0.008)[fields["modulation"]]
        channel = Channel(gain=1.0, noise=noise, seed=400 + g)
        blocks[0] += case.channel_group(channel, 0.6, slot=int(g == 0), rec=1, **fields)
    # B and C understate their noise, so that 32 entries hold at least four disagreements in bin 1
    for fields, seed in zip(behind, (427, 412)):
        channel = Channel(gain=1.0, noise=0.03, seed=seed)
        blocks.append(case.channel_group(channel, 0.3, slot=1, rec=1, end=1, **fields))
    case.tail()
    settle(case, rng, others)
    made = [model.buffers[(target + k) % 4] for k in range(3)]
    assert model.last_buffer == (target + 2) % 4 and all(buf.state == CLOSED for buf in made)
    assert all(len(buf.headers) == 1 and len(buf.entries) == 32 for buf in made[1:])
    case.read_status()

    # A and C share a pair of banks, so each update ends before the next record is fed back
    held_update(case, made[0], blocks[0])
    check_sum_words(model, made[0], stale[0])
    for record, old, bits in zip(made[1:], stale[1:], blocks[1:]):
        held_update(case, record, bits)
        check_stale_sums(model, record, old, range(1))
    case.read_counters()
    case.read(REC_SKIP, 0)


def turn_at_close(case, rng, others):
    model = case.model
    case.label(24, "record in turn as its buffer turns CLOSED")

    # record X of seven 256-QAM headers in buffer 3, closed by the SLOT of one-PRB record A. A, B
    # and C take buffers 0 to 2 in slots of their own, and D's turn is buffer 3 again.
    x_groups = [dict(layer=g, prb=prb, first=0, last=12 * prb - 1)
                for g, prb in enumerate((1, 4, 8, 2, 4, 2))]
    x_groups.append(dict(layer=6, prb=1, first=8, last=11))
    behind = [dict(layer=8, modulation=2, last=11), dict(layer=9, modulation=3, last=11),
              dict(layer=10, modulation=3, last=1)]
    spare = [dict(layer=13, carrier=1, modulation=0)]

    # two idle cycles before D's descriptor make D open its record one cycle after X's buffer turns
    # CLOSED, ten cycles after X's last beat left. The specification allows 24, so this placement
    # follows this design's write schedule and was found in simulation. It fails a close that waits
    # on another buffer's queued sum word, which turns D away from buffer 3. A round queues ten sum
    # words, three of them X's, so A's closing sum word waits in another entry of the sum queue in
    # each of the three rounds.
    for _ in range(3):
        # spare records up to buffer 2
        while (model.last_buffer + 1) % 4 != 3:
            stale_record(case, rng, others, spare)
        case.tail()
        case.send()
        case.sync(SYNC_DET | SYNC_LLR)
        skipped = model.status["REC_SKIP"]

        # X, A, B, C and D
        for g, fields in enumerate(x_groups):
            case.channel_group(random_channel(rng, 3), 0.6, carrier=0, modulation=3, slot=int(g == 0),
                               rec=1, **fields)
        for fields in behind:
            case.channel_group(random_channel(rng, fields["modulation"]), 0.6, carrier=1, prb=1,
                               slot=1, rec=1, first=0, end=1, **fields)
        case.channel_group(random_channel(rng, 1), 0.6, idle=2, layer=14, carrier=1, modulation=1,
                           prb=1, slot=1, rec=1, first=0, last=11, end=1)
        record = model.buffers[3]
        case.tail()

        # D replaces X, nothing skipped
        assert record.state == CLOSED and len(record.headers) == 7
        assert model.last_buffer == 3 and model.buffers[3].tag != record.tag
        assert model.status["REC_SKIP"] == skipped
        settle(case, rng, others)
        assert all(buf.state == CLOSED for buf in model.buffers)
        case.read(REC_SKIP)
        case.read_status()


def restart(case, pins):
    # beats still waiting go out before the reset, or they would follow the next descriptor as
    # orphans
    case.tail()
    case.send()
    case.sync()
    case.reset(pins)
    case.wait(100)
    case.recover(64)
    case.write(CONTROL, 0b011)
    assert all(buf.state == FREE for buf in case.model.buffers) and case.model.last_buffer == 3


def whole_slots(case, layers, carriers, seed):
    # the descriptors understate the noise fourfold, so that 96 entries hold at least four
    # disagreements in bin 1
    blocks = []
    for k, (layer, carrier) in enumerate(zip(layers, carriers)):
        channel = Channel(gain=1.0, noise=0.05, seed=seed + k)
        blocks.append(case.channel_group(channel, 0.25, layer=layer, carrier=carrier, modulation=3,
                                         prb=1, slot=1, rec=1, first=0, last=11, end=1))
    return blocks


def lone_update(case, record, bits):
    # every layer of the record updates its factor before the next record is fed back
    model = case.model
    done = len(model.updates)
    feedback_block(case, record.tag, bits)
    case.quiesce(300)
    own = model.updates[done:]
    assert record.state == FREE
    assert [update.layer for update in own] == sorted({h.layer for h in record.headers})
    for update in own:
        assert update.disagree[1] >= 4 and update.agree[1] > update.disagree[1]
        assert update.written and update.factor_next != update.factor_used
    for ctx in sorted({16 * h.carrier + h.layer for h in record.headers}):
        case.read(table(ctx))


def closes_of_four(case):
    model = case.model
    case.label(25, "four one-PRB records from four free buffers")
    restart(case, 3)

    # the four records close four cycles apart, and their entry and header words take every write
    # cycle up to the last closing entry word, so all four sum words wait at once
    blocks = whole_slots(case, range(4), (0, 1, 0, 1), 520)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.wait(SETTLE_CYCLES)
    assert [buf.tag for buf in model.buffers] == [4, 5, 6, 7]
    for k, buf in enumerate(model.buffers):
        assert buf.state == CLOSED and len(buf.entries) == 96 and len(buf.headers) == 1
        assert (buf.headers[0].layer, buf.headers[0].carrier) == (k, k % 2)
    case.read_status()

    # one record at a time, in tag order
    for record, bits in zip(list(model.buffers), blocks):
        lone_update(case, record, bits)
    case.read_counters()


def closes_behind_headers(case):
    model = case.model
    case.label(26, "three one-PRB records behind seven headers")
    restart(case, 1)

    # record A of seven one-PRB headers, whose last group records its last beat alone, and three
    # whole slots right behind it. A's full sum word of slots 3 to 5 and its closing word wait
    # together with the closing sum words of the other three, five at once.
    bits = []
    for g in range(7):
        channel = Channel(gain=1.0, noise=0.05, seed=630 + g)
        bits += case.channel_group(channel, 0.25, layer=g, carrier=0, modulation=3, prb=1,
                                   slot=int(g == 0), rec=1, first=8 if g == 6 else 0, last=11)
    blocks = [bits] + whole_slots(case, (8, 9, 10), (1, 1, 1), 637)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.wait(SETTLE_CYCLES)
    made = list(model.buffers)
    assert [buf.tag for buf in made] == [4, 5, 6, 7] and all(buf.state == CLOSED for buf in made)
    assert [h.layer for h in made[0].headers] == list(range(7))
    assert len(made[0].entries) == 6 * 96 + 32 and made[0].headers[-1].index == 6 * 96
    assert all(len(buf.entries) == 96 and len(buf.headers) == 1 for buf in made[1:])
    case.read_status()

    # one record at a time, A first
    for record, bits in zip(made, blocks):
        lone_update(case, record, bits)
    case.read_counters()


def turn_in_every_entry(case, rng, others):
    model = case.model
    case.label(27, "record in turn as its buffer turns CLOSED, every sum queue entry")
    restart(case, 1)

    # step 24's rounds from empty queues. A spare record of four headers makes a round push 11
    # sum words, so over eight rounds A's closing sum word waits in each of the eight entries.
    x_groups = [dict(layer=g, prb=prb, first=0, last=12 * prb - 1)
                for g, prb in enumerate((1, 4, 8, 2, 4, 2))]
    x_groups.append(dict(layer=6, prb=1, first=8, last=11))
    behind = [dict(layer=8, modulation=2, last=11), dict(layer=9, modulation=3, last=11),
              dict(layer=10, modulation=3, last=1)]
    spare = [dict(layer=13, carrier=1, modulation=0)]
    wide = [dict(layer=layer, carrier=1, modulation=0) for layer in (11, 12, 13, 14)]
    pushed = 0
    positions = set()
    for _ in range(8):
        # spare records up to buffer 2, the first of four headers
        groups = wide
        while (model.last_buffer + 1) % 4 != 3:
            stale_record(case, rng, others, groups)
            pushed += (len(groups) + 2) // 3
            groups = spare
        case.tail()
        case.send()
        case.sync(SYNC_DET | SYNC_LLR)
        skipped = model.status["REC_SKIP"]

        # X, A, B, C and D
        for g, fields in enumerate(x_groups):
            case.channel_group(random_channel(rng, 3), 0.6, carrier=0, modulation=3, slot=int(g == 0),
                               rec=1, **fields)
        for fields in behind:
            case.channel_group(random_channel(rng, fields["modulation"]), 0.6, carrier=1, prb=1,
                               slot=1, rec=1, first=0, end=1, **fields)
        case.channel_group(random_channel(rng, 1), 0.6, idle=2, layer=14, carrier=1, modulation=1,
                           prb=1, slot=1, rec=1, first=0, last=11, end=1)
        record = model.buffers[3]
        case.tail()
        positions.add((pushed + 3) % 8)
        pushed += 3 + len(behind) + 1

        # D replaces X, nothing skipped
        assert record.state == CLOSED and len(record.headers) == 7
        assert model.last_buffer == 3 and model.buffers[3].tag != record.tag
        assert model.status["REC_SKIP"] == skipped
        settle(case, rng, others)
        assert all(buf.state == CLOSED for buf in model.buffers)
        case.read(REC_SKIP)
        case.read_status()
    assert len(positions) == 8


# update engine

def update_slots(case, rng, layer, delay, slots, others):
    channel = Channel(gain=1.0, noise=0.25, seed=170 + layer)
    model = case.model
    made = []
    for slot in range(slots + delay):
        if slot < slots:
            bits = []
            for g in range(4):
                bits += case.channel_group(channel, 0.5, layer=layer, modulation=1, slot=int(g == 0),
                                           rec=1, first=0, last=95, end=int(g == 3))
            filler(case, rng, others)
            settle(case, rng, others)
            made.append((model.buffers[model.last_buffer].tag, bits))
            case.read(table(layer), note="factor in use")
        if slot >= delay:
            tag, bits = made[slot - delay]
            case.feedback(tag, bits=bits)
            case.quiesce()
            case.read(table(layer), note="after the update")
    case.read(UPDATES)


def pick_seed(layer, modulation, res, noise, noise_scale, scale_w):
    for seed in range(1000, 2000):
        trial = Dmap(scale_w)
        channel = Channel(gain=1.0, noise=noise, seed=seed)
        desc = channel.descriptor(noise_scale, layer=layer, modulation=modulation, prb=8, slot=1,
                                  rec=1, first=0, last=min(res, 96) - 1, end=1)
        data, re_bits = channel.group(desc)
        trial.push(True, desc.pack())
        trial.push(True, Descriptor(prb=1).pack())
        for word in data:
            trial.push(False, word)
        for word, last in feedback_words(block_bits(desc, re_bits)):
            trial.feedback(trial.buffers[0].tag, word, last)
        if trial.status["UPDATES"]:
            return seed
    raise RuntimeError("no seed gives an update")


def updates(scale_w):
    case = new_case("updates", scale_w)
    model = case.model
    rng = random.Random(17)
    others = range(11, 16)
    case.start()

    case.label(1, "one slot late")
    update_slots(case, rng, 0, 1, 5, others)
    case.label(2, "two slots late")
    update_slots(case, rng, 1, 2, 5, others)

    # three records back to back, the first two of 24 LLRs; the third waits for the first's pair
    case.label(3, "back to back")
    made = []
    for layer, modulation, res in ((2, 0, 12), (3, 1, 6), (4, 1, 192)):
        seed = pick_seed(layer, modulation, res, 0.5, 0.125, scale_w)
        channel = Channel(gain=1.0, noise=0.5, seed=seed)
        bits = []
        groups = -(-res // 96)
        for g in range(groups):
            bits += case.channel_group(channel, 0.125, layer=layer, modulation=modulation,
                                       slot=int(g == 0), rec=1, first=0,
                                       last=min(res - 96 * g, 96) - 1, end=int(g == groups - 1))
        filler(case, rng, others)
        made.append((model.buffers[model.last_buffer].tag, bits))
    settle(case, rng, others)
    assert len(made[0][1]) == 24 and len(made[1][1]) == 24
    beats = sum(len(feedback_words(bits)) for _, bits in made)
    case.stall(1)
    for tag, bits in made:
        case.feedback(tag, bits=bits)
    case.sync(SYNC_FB)
    case.stall(1, close=True, max_count=UPDATE_BOUND + 64 + 40 * beats, max_run=UPDATE_BOUND + 64)
    case.quiesce()
    for layer in (2, 3, 4):
        case.read(table(layer))
    case.read(UPDATES)

    # a factor written between two groups of a one-layer record: no update from it
    case.label(4, "factor change inside a record")
    channel = Channel(gain=1.0, noise=0.25, seed=175)
    descs = [channel.descriptor(0.5, layer=5, modulation=1, slot=int(g == 0), rec=1, first=0,
                                last=95, end=int(g == 2)) for g in range(3)]
    groups = [channel.group(desc) for desc in descs]
    bits = []
    case.group(descs[0], groups[0][0])
    case.beat(True, descs[1].pack())
    case.flush(beats=12)
    case.send()
    case.sync(SYNC_DET)
    case.write(table(5), 800 | 127 << 16)
    case.flush()
    case.waiting = groups[1][0]
    case.group(descs[2], groups[2][0])
    for desc, (_, re_bits) in zip(descs, groups):
        bits += block_bits(desc, re_bits)
    updates_before = model.status["UPDATES"]
    settle(case, rng, others)
    assert len(model.buffers[model.last_buffer].headers) == 2
    case.feedback(model.buffers[model.last_buffer].tag, bits=bits)
    case.quiesce()
    assert model.updates[-1].skipped and model.status["UPDATES"] == updates_before
    case.read(table(5), 800 | 127 << 16)
    case.read(UPDATES)
    read_layer_counts(case, 0, 5)
    read_layer_counts(case, 1, 5)

    # UPDATE_EN clear: counted, not written
    case.label(5, "updates disabled")
    case.write(CONTROL, 0b010)
    channel = Channel(gain=1.0, noise=0.25, seed=176)
    bits = []
    for g in range(2):
        bits += case.channel_group(channel, 0.5, layer=6, modulation=1, slot=int(g == 0), rec=1,
                                   first=0, last=95, end=g)
    settle(case, rng, others)
    case.feedback(model.buffers[model.last_buffer].tag, bits=bits)
    case.quiesce()
    assert model.updates[-1].factor_next != 1024
    case.read(table(6), TABLE_RESET)
    case.read(UPDATES)
    case.write(CONTROL, 0b011)

    # every layer in one record, on alternating carriers, with its own factor and limit; the
    # noisy record keeps each limit below 32 and the clean one raises each by 8
    case.label(6, "every layer")
    for record, (noise, factors, limits) in enumerate((
            (0.25, 0x555, lambda layer: 12 + layer * 5 % 20),
            (0.01, 0xAAA, lambda layer: 32 + (~(12 + layer * 5 % 20) & 31) + 32 * (layer % 2)))):
        for layer in range(16):
            carrier = (layer + record) % 2
            case.write(table(16 * carrier + layer), (factors ^ layer << 4) | limits(layer) << 16)
        case.sync(SYNC_ACCESS)
        bits = []
        for layer in range(16):
            channel = Channel(gain=1.0, noise=noise, seed=190 + 16 * record + layer)
            bits += case.channel_group(channel, 0.5, layer=layer, carrier=(layer + record) % 2,
                                       modulation=1, slot=int(layer == 0), rec=1, first=0, last=95,
                                       end=0)
        # the noisy record's layer 0 also comes on the other carrier, so it is skipped
        channel = Channel(gain=1.0, noise=noise, seed=189)
        bits += case.channel_group(channel, 0.5, layer=15 * record, carrier=1 - record, modulation=1,
                                   prb=1, rec=1, first=0, last=11, end=1)
        settle(case, rng, others)
        case.feedback(model.buffers[model.last_buffer].tag, bits=bits)
        # register writes to the contexts on the other carriers while the engine writes the table
        case.sync(SYNC_FB)
        for k in range(48):
            layer = k % 16
            case.write(table(16 * ((layer + record + 1) % 2) + layer), 100 + 37 * k | (k % 128) << 16)
        case.quiesce()
        written = [update for update in model.updates[-16:] if update.written]
        assert len(written) == 16 - (record == 0)
        assert all(update.limit_next == (update.limit_used if record == 0 else update.limit_used + 8)
                   for update in written)
        for ctx in range(32):
            case.read(table(ctx))
        case.read(UPDATES)

    # short records of every layer with random factors and stated noise, for the factor arithmetic
    # from one clamp to the other
    case.label(7, "factor arithmetic")
    arith = random.Random(171)
    for record in range(4):
        for ctx in range(32):
            factor = arith.choice((16, 17, 4095, 4094)) if arith.random() < 0.2 else arith.randrange(16, 4096)
            case.write(table(ctx), factor | arith.choice((20, 31, 127)) << 16)
        case.sync(SYNC_ACCESS)
        bits = []
        for layer in range(16):
            channel = Channel(gain=1.0, noise=arith.uniform(0.15, 0.4), seed=arith.getrandbits(32))
            bits += case.channel_group(channel, 2 ** arith.uniform(-3, 1.5), layer=layer,
                                       carrier=arith.randrange(2), modulation=arith.choice((1, 2)),
                                       prb=2, slot=int(layer == 0), rec=1, first=0, last=23,
                                       end=int(layer == 15))
        settle(case, rng, others)
        case.feedback(model.buffers[model.last_buffer].tag, bits=bits)
        case.quiesce()
        for ctx in range(32):
            case.read(table(ctx))
    case.read(UPDATES)

    settling(case)
    narrow_sum(case, rng, others)
    case.tail()
    case.send()
    case.end()
    return case


# start factor 2048 against LLRs calibrated at factor 1024
SETTLING_LAYER = 5
SETTLING_GROUPS = 12
SETTLING_RECORDS = 4


def settling(case):
    model = case.model
    scale_w = case.scale_w
    rng = random.Random(23)
    case.write(table(SETTLING_LAYER), 2048 | 127 << 16)
    base = Descriptor(gain=30000, power=20000, filter_norm=4096, error=0, carrier=0,
                      layer=SETTLING_LAYER, modulation=0, prb=8)
    threshold = threshold_base(base.gain, base.modulation)
    assert threshold == 2652
    total = SETTLING_GROUPS * base.beats * 8
    magnitudes = [round(threshold * (0.3 + 1.4 * k / (total - 1))) for k in range(total)]

    factors = []
    for record in range(SETTLING_RECORDS):
        case.label(8 + record, "settling, record %d" % (record + 1))
        factor = model.factor[SETTLING_LAYER]
        values = [magnitude * rng.choice((-1, 1)) for magnitude in rng.sample(magnitudes, total)]
        llrs = []
        for g in range(SETTLING_GROUPS):
            desc = replace(base, slot=int(g == 0), rec=1, first=0, last=95,
                           end=int(g == SETTLING_GROUPS - 1))
            found = context(desc, factor, model.limit[SETTLING_LAYER], scale_w)
            data = []
            for j in range(desc.beats):
                start = 8 * (g * desc.beats + j)
                chunk = values[start:start + 8]
                data.append(join_beat(list(zip(chunk[0::2], chunk[1::2]))))
                llrs += [llr for re in beat_llrs(data[-1], found) for llr in re]
            case.group(desc, data)
        case.group(replace(base, prb=1), [join_beat([(threshold, threshold)] * 4)] * 3)
        case.send()
        case.sync(SYNC_DET | SYNC_LLR)
        case.wait(SETTLE_CYCLES)
        buf = model.buffers[model.last_buffer]
        assert buf.entries == [entry_code(llr) for llr in llrs]
        assert [(h.index, h.factor) for h in buf.headers] == [(0, factor)]

        # the decoder agrees with an LLR's sign as often as the LLR at factor 1024 says
        bits = []
        for llr in llrs:
            sign = int(llr < 0)
            agree = rng.random() < 1 / (1 + math.exp(-abs(llr) / 4 * 1024 / factor))
            bits.append(sign if agree else 1 - sign)
        case.feedback(buf.tag, bits=bits)
        case.quiesce()
        assert model.updates[-1].factor_used == factor
        case.read(table(SETTLING_LAYER), note="after the update")
        factors.append(model.factor[SETTLING_LAYER])
    case.read(UPDATES)

    print("settling: factor 2048, then %s" % ", ".join(map(str, factors)))
    assert all(abs(factor - 1024) <= 102.4 for factor in factors), factors


def narrow_sum(case, rng, others):
    model = case.model
    layer, wide_layer = 9, 10
    case.label(12, "bin 2 sum after a wider group")
    for ctx in (layer, wide_layer):
        case.write(table(ctx), 1024 | 127 << 16)
    case.sync(SYNC_ACCESS)

    # a 256-QAM group right before a QPSK record, with bin-2 LLRs in bits 2 to 5 of RE 0 and
    # REs near the outer levels elsewhere
    wide = Descriptor(gain=30000, power=128, filter_norm=4096, error=0, layer=wide_layer,
                      modulation=3, prb=1, slot=1)
    found = context(wide, model.factor[wide_layer], model.limit[wide_layer], case.scale_w)
    assert dimension_llrs(1888, found)[1:] == [15, 31, -6]
    assert dimension_llrs(4250, found)[1:] == [-127, -36, -8]
    case.group(wide, [join_beat([(1888, -1888)] + [(4250, -4250)] * 3)] * wide.beats)

    # every entry of the record in bin 2, with four disagreements there and none in bin 1
    narrow = Descriptor(gain=30000, power=2048, filter_norm=4096, error=0, layer=layer,
                        modulation=0, prb=8, rec=1, first=0, last=95, end=1)
    found = context(narrow, model.factor[layer], model.limit[layer], case.scale_w)
    inputs = {}
    for y in range(32768):
        inputs.setdefault(abs(dimension_llrs(y, found)[0]), y)
    values = [inputs[12 + k % 20] * rng.choice((-1, 1)) for k in range(8 * narrow.beats)]
    rng.shuffle(values)
    data = [join_beat(list(zip(values[8 * j:8 * j + 8:2], values[8 * j + 1:8 * j + 8:2])))
            for j in range(narrow.beats)]
    wide_llrs = case.group(narrow, data)[-1].llrs
    settle(case, rng, others)
    buf = model.buffers[model.last_buffer]
    assert [h.layer for h in buf.headers] == [layer]
    assert all(entry & 3 == 2 for entry in buf.entries) and len(buf.entries) == 192
    flipped = set(rng.sample(range(len(buf.entries)), 4))
    bits = [entry >> 2 ^ int(n in flipped) for n, entry in enumerate(buf.entries)]
    case.feedback(buf.tag, bits=bits)
    case.quiesce()
    update = model.updates[-1]
    assert update.layer == layer and update.written
    assert update.disagree[1] < 4 and update.disagree[2] == 4 and update.agree[2] == 188
    case.read(table(layer), note="factor from bin 2")

    # the factor if bytes 2 to 7 of the 256-QAM group's last beat were counted into S2 on every
    # recorded RE
    extra = narrow.beats * sum(abs(llr) for re in wide_llrs for llr in re[narrow.qm:]
                               if entry_code(llr) & 3 == 2)
    assert extra == 24 * (15 + 15 + 31 + 31)
    bin1, bin2 = update.magnitude
    counted = next_factor(update.factor_used, update.agree, update.disagree, (bin1, bin2 + extra))
    assert counted != update.factor_next, counted
    print("narrow sum: factor %d, %d with bytes beyond QPSK counted" % (update.factor_next, counted))


# tables

def tables(scale_w):
    case = new_case("tables", scale_w)
    rng = random.Random(18)
    case.start()

    # written in the middle of group 0, after group 1's descriptor: group 2 is the first to use it
    case.label(1, "same context")
    channel = Channel(gain=1.0, noise=0.02, seed=181)
    descs = [channel.descriptor(layer=3, modulation=2) for _ in range(4)]
    data = [channel.group(desc)[0] for desc in descs]
    case.group(descs[0], data[0])
    case.beat(True, descs[1].pack())
    case.flush(beats=12)
    case.send()
    case.sync(SYNC_DET)
    case.write(table(3), 1500 | 20 << 16)
    case.flush()
    case.waiting = data[1]
    case.group(descs[2], data[2])
    case.group(descs[3], data[3])

    # the descriptor in between belongs to another context
    case.label(2, "other context between")
    other = Channel(gain=0.9, noise=0.05, seed=182)
    first = channel.descriptor(layer=3, modulation=3)
    middle = other.descriptor(layer=4, modulation=1)
    last = channel.descriptor(layer=3, modulation=3)
    middle_data = other.group(middle)[0]
    case.group(first, channel.group(first)[0])
    case.beat(True, middle.pack())
    case.flush(beats=12)
    case.send()
    case.sync(SYNC_DET)
    case.write(table(3), 700 | 60 << 16)
    case.write(table(4), 3000 | 9 << 16)
    case.flush()
    case.waiting = middle_data
    case.group(last, channel.group(last)[0])
    filler(case, rng, [0, 1])

    # channel orders and byte strobes
    case.label(3, "strobes")
    case.send()
    case.sync(SYNC_DET)
    case.write(table(3), 90 << 16, strobe=0b0100, order=1, gap=3)
    case.write(table(4), 0xFFFF07D0, strobe=0b0011, order=2, gap=2)
    case.write(table(4), 0x11000000, strobe=0b1000)
    case.read(table(3))
    case.read(table(4), mask=0x007F0FFF)
    for _ in range(2):
        for layer in (3, 4):
            case.channel_group(channel if layer == 3 else other, layer=layer, modulation=rng.randrange(4), prb=3)

    # a write in the background while other contexts stream
    case.label(4, "background")
    for _ in range(6):
        filler(case, rng, [5, 6])
    case.send()
    case.write(table(20), 2500 | 100 << 16, background=True, ready=2)
    case.sync(SYNC_DET | SYNC_ACCESS)
    busy = Channel(gain=1.1, noise=0.01, seed=183)
    for _ in range(3):
        case.channel_group(busy, layer=4, carrier=1, modulation=3)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    for ctx in (3, 4, 20):
        case.read(table(ctx), mask=0x007F0FFF)
    case.end()
    return case


# registers

def registers(scale_w):
    case = new_case("registers", scale_w)
    model = case.model
    rng = random.Random(19)
    case.wait(100)
    case.decoder(64, 1, 1)

    # reset values
    case.read(ID)
    case.read(VERSION)
    case.read(CONTROL, 0b011)
    case.read(CREDIT, STOP)
    case.read(STATUS, 0)
    case.read_counters()
    for ctx in range(32):
        case.read(table(ctx), TABLE_RESET)
    for bank, entry, half in ((0, 0, 0), (1, 17, 1), (2, 40, 0), (3, 63, 1)):
        case.read(count(bank, entry, half), 0)

    # addresses outside the map
    for addr in (0x02C, 0x030, 0x0FC, 0x180, 0x400, 0x7FC):
        case.read(addr, resp=DECERR)
    case.write(0x02C, 0xFFFFFFFF, resp=DECERR)
    case.write(0x7F0, 0xFFFFFFFF, resp=DECERR)

    # read-only registers ignore writes
    for addr in (ID, VERSION, STATUS, FRAME_ERR, UPDATES, count(1, 3, 0)):
        case.write(addr, 0xA5A5A5A5)
        case.read(addr)

    # byte strobes, and the two low address bits
    case.write(table(6), 0xFFFFFFFF, strobe=0b0001)
    case.read(table(6), mask=0x007F0FFF)
    case.write(table(6), 0x00000A00, strobe=0b0010)
    case.write(table(6), 0x00550000, strobe=0b0100)
    case.read(table(6) | 3, mask=0x007F0FFF)
    case.write(table(7) | 2, 0x00110123)
    case.read(table(7), mask=0x007F0FFF)
    case.write(CONTROL, 0b100, strobe=0b0001)
    case.read(CONTROL, mask=0b111)
    case.write(CONTROL, 0xFFFFFFFF, strobe=0b0010)
    case.read(CONTROL, mask=0b111)
    case.write(CONTROL, 0b011)

    # channel orders and slow response handshakes
    case.write(table(8), 0x002A0345, order=1, gap=4, ready=3)
    case.write(table(9), 0x002B0346, order=2, gap=7, ready=1)
    case.read(table(8), ready=5)
    case.read(table(9), ready=2)
    case.write(table(10), 0x002C0347, background=True)
    case.read(table(8), background=True)
    case.sync(SYNC_ACCESS)
    case.read(table(10))

    # a write offered at once behind a background write whose response is held back
    case.write(table(11), 0x002D0348, background=True, ready=4)
    case.write(table(12), 0x002E0349)
    case.write(table(13), 0x002F034A, background=True, ready=3)
    case.write(table(14), 0x0030034B, order=1, gap=2)
    case.write(table(15), 0x0031034C, background=True, ready=1)
    case.write(table(16), 0x0032034D, strobe=0b0101, order=2, gap=1)
    case.sync(SYNC_ACCESS)
    for ctx in range(11, 17):
        case.read(table(ctx))

    # credit register
    case.write(CREDIT, 0x155)
    case.read(CREDIT, 0x155)
    case.write(CREDIT, STOP | 0x3)
    case.read(CREDIT, STOP | 0x155)
    case.write(CREDIT, 2000)
    case.read(CREDIT, 2000 & 0x3FF)
    case.write(CREDIT, 64)

    # one record and a few orphans, seen in STATUS and the counters
    channel = Channel(gain=1.0, noise=0.1, seed=191)
    case.channel_group(channel, layer=2, modulation=1, prb=1, slot=1, rec=1, first=0, last=11, end=1)
    case.waiting += [0x1234] * 3
    filler(case, rng, [3], prb=1)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(STATUS)
    case.read(FRAME_ERR)

    # the orphan counter saturates
    stretch = len(case.det)
    for _ in range(256):
        case.beat(False, 0xFFFF)
    for _ in range(255):
        for _ in range(256):
            model.push(False, 0xFFFF)
    for _ in range(256):
        case.send_range(stretch, 256)
    case.sync(SYNC_DET | SYNC_LLR)
    assert model.status["FRAME_ERR"] == 0xFFFF
    case.read(FRAME_ERR)
    case.end()
    return case


# resets

def stream_until(case, descs, split):
    *head, (desc_k, data_k), (desc_next, data_next) = descs
    for desc, data in head:
        case.group(desc, data)
    case.group(desc_k, data_k)
    case.beat(True, desc_next.pack())
    case.flush(beats=split)
    return data_next


def reset_core(scale_w):
    case = new_case("reset_core", scale_w)
    model = case.model
    rng = random.Random(20)
    others = range(11, 16)
    case.start(credit=32, size=32, drain=2)
    case.write(table(2), 600 | 40 << 16)
    case.write(CONTROL, 0b111)

    # a closed record and an open one when the reset falls
    channel = Channel(gain=1.0, noise=0.05, seed=201)
    closed_bits = case.channel_group(channel, layer=2, modulation=1, slot=1, rec=1, first=0,
                                     last=47, end=1)
    filler(case, rng, others)
    case.channel_group(channel, layer=2, modulation=1, slot=1, rec=1, first=0, last=95)
    groups = []
    for g in range(3):
        desc = channel.descriptor(layer=2 + g % 2, modulation=g % 4)
        groups.append((desc, channel.group(desc)[0]))
    closed_tag = model.buffers[0].tag
    case.label(1, "core reset in a group")
    data_next = stream_until(case, groups, 10)
    case.send()
    case.sync(SYNC_DET)
    case.write(table(5), 0x123 | 0x11 << 16, background=True, resp=RACE, apply=False)
    case.reset(1, phase=0, wait_det=True, before=2, offset=64, length=8)
    case.read(table(2), resp=RACE, note="first cycle after the reset")
    case.read(ID)
    case.wait(100)
    case.recover(32)
    case.read(CONTROL)
    case.read(CREDIT, 32)
    for ctx in (2, 5):
        case.read(table(ctx), TABLE_RESET)
    case.read(STATUS, 0)
    case.read_counters()

    # the old record's feedback names no record now
    case.feedback(closed_tag, bits=closed_bits)
    case.sync(SYNC_FB)
    case.wait(100)
    case.read(FB_UNMATCHED)

    # the rest of the group and the next group are orphans; the one after is framed
    case.flush()
    case.waiting = data_next
    for _ in range(3):
        filler(case, rng, [2, 3])
    case.send("stream goes on")
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)

    # a reset just after a descriptor, in the other phase, with a counter read in flight
    case.label(2, "core reset after a descriptor")
    groups = []
    for g in range(3):
        desc = channel.descriptor(layer=g, modulation=3 - g)
        groups.append((desc, channel.group(desc)[0]))
    data_next = stream_until(case, groups, 0)
    case.send()
    case.sync(SYNC_DET)
    case.read(FRAME_ERR, resp=RACE, alt=0, background=True)
    case.reset(1, phase=1, wait_det=True, before=1, offset=200, length=8)
    case.read(STATUS, resp=RACE, mask=0x4FF)
    case.wait(100)
    case.recover(32)
    case.flush()
    case.waiting = data_next
    for _ in range(3):
        filler(case, rng, range(16))
    case.tail()
    case.send("stream goes on")
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)
    case.read(table(2), TABLE_RESET)
    case.end()
    return case


def reset_cfg(scale_w):
    case = new_case("reset_cfg", scale_w)
    rng = random.Random(21)
    case.start()
    case.write(CONTROL, 0b001)
    case.write(table(9), 0x321 | 0x21 << 16)

    # the core streams on through cfg resets
    for _ in range(40):
        filler(case, rng, range(8))
    case.send("traffic")
    case.wait(50)

    case.label(1, "cfg reset during a write")
    old = case.value(table(9))
    case.write(table(9), 0x555 | 0x22 << 16, background=True, resp=NONE, apply=False)
    case.reset(2, phase=0, before=1, offset=64, length=8)
    case.read(table(9), 0x555 | 0x22 << 16, alt=old, note="first cycle after the reset")
    case.write(table(9), 0x456 | 0x23 << 16)

    case.label(2, "cfg reset during a read")
    case.read(STATUS, resp=NONE, background=True)
    case.reset(2, phase=1, before=0, offset=128, length=8)
    case.read(ID, note="first cycle after the reset")
    case.read(CONTROL, 0b001)
    case.read(table(9))

    case.label(3, "cfg reset during a write, address first")
    case.write(CONTROL, 0b011, background=True, resp=NONE, order=1, gap=2, apply=False)
    case.reset(2, phase=0, before=2, offset=32, length=8)
    case.read(CONTROL, 0b011, alt=0b001, note="first cycle after the reset")
    case.write(CONTROL, 0b011)
    case.sync(SYNC_DET | SYNC_LLR)

    # both together, placed after a known beat
    case.label(4, "both resets")
    channel = Channel(gain=1.0, noise=0.05, seed=211)
    groups = []
    for g in range(3):
        desc = channel.descriptor(layer=g, modulation=g + 1)
        groups.append((desc, channel.group(desc)[0]))
    data_next = stream_until(case, groups, 5)
    case.send()
    case.read(table(1), resp=NONE, background=True)
    case.reset(3, phase=0, wait_det=True, before=0, offset=64, length=8)
    case.read(CONTROL, resp=RACE, note="first cycle after the reset")
    case.wait(100)
    case.recover(64)
    case.read(table(9), TABLE_RESET)
    case.flush()
    case.waiting = data_next
    for _ in range(3):
        filler(case, rng, range(8))
    case.send("stream goes on")
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)

    case.label(5, "both resets, other phase")
    groups = []
    for g in range(3):
        desc = channel.descriptor(layer=g + 4, modulation=3 - g)
        groups.append((desc, channel.group(desc)[0]))
    data_next = stream_until(case, groups, 17)
    case.send()
    case.reset(3, phase=1, wait_det=True, before=3, offset=192, length=8)
    case.read(ID, note="first cycle after the reset")
    case.wait(100)
    case.recover(64)
    case.flush()
    case.waiting = data_next
    for _ in range(3):
        filler(case, rng, range(8))
    case.tail()
    case.send("stream goes on")
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)
    case.read(CONTROL)

    # scan_mode takes the pins past the synchronizers, and the block works on as before
    case.label(6, "resets in scan mode")
    case.scan_mode(True)
    groups = []
    for g in range(3):
        desc = channel.descriptor(layer=g + 8, modulation=g)
        groups.append((desc, channel.group(desc)[0]))
    data_next = stream_until(case, groups, 9)
    case.send()
    case.reset(3, phase=1, wait_det=True, before=2, offset=96, length=8)
    case.read(CONTROL, resp=RACE, note="first cycle after the reset")
    case.wait(100)
    case.recover(64)
    case.read(CONTROL)
    case.flush()
    case.waiting = data_next
    for _ in range(3):
        filler(case, rng, range(8))
    case.send("stream goes on")
    case.write(table(9), 0x0AB | 0x33 << 16, background=True, resp=NONE, apply=False)
    case.reset(2, phase=0, before=1, offset=64, length=8)
    case.read(ID, note="first cycle after the reset")
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(table(9), 0x0AB | 0x33 << 16, alt=TABLE_RESET)
    case.scan_mode(False)
    case.tail()
    case.send()
    case.sync(SYNC_DET | SYNC_LLR)
    case.read(FRAME_ERR)
    case.end()
    return case


def reset_feedback(scale_w):
    # core resets while a feedback beat has been accepted and waits behind the beat being
    # counted. Counting reads one entry a cycle, so with a record of 32 entries a beat or more
    # the last beat waits at least 30 cycles after its transfer, and the reset reaches the
    # logic within 5 cycles of it. The waiting beat is lost with the reset and counts nowhere.
    case = new_case("reset_feedback", scale_w)
    model = case.model
    rng = random.Random(22)
    others = range(11, 16)
    channel = Channel(gain=1.0, noise=0.05, seed=221)
    case.start(credit=32, size=32, drain=2)

    # the final beat of a record waits behind the beat before it
    case.label(1, "core reset with the final feedback beat waiting")
    bits = case.channel_group(channel, layer=4, modulation=1, slot=1, rec=1, first=0, last=47,
                              end=1)
    settle(case, rng, others)
    buf = model.buffers[0]
    assert buf.state == CLOSED and len(buf.entries) == 192
    case.feedback(buf.tag, bits=bits)
    case.sync(SYNC_FB)
    case.reset(1, phase=0, before=0, offset=64, length=8, note="final beat transferred")
    case.wait(100)
    case.read(FB_UNMATCHED, note="the waiting beat counts nowhere")
    case.read_status()
    case.read_counters()
    case.recover(32)

    # the first beat of the next record waits behind the final beat of the one before
    case.label(2, "core reset with the next record's first beat waiting")
    first_bits = case.channel_group(channel, layer=5, modulation=0, slot=1, rec=1, first=0,
                                    last=95, end=1)
    second_bits = case.channel_group(channel, layer=6, modulation=2, slot=1, rec=1, first=0,
                                     last=47, end=1)
    settle(case, rng, others)
    first, second = model.buffers[0], model.buffers[1]
    assert first.state == second.state == CLOSED
    assert len(first.entries) == 192 and len(second.entries) == 288
    case.feedback(first.tag, bits=first_bits)
    case.feedback(second.tag, words=feedback_words(second_bits)[:1])
    case.sync(SYNC_FB)
    case.reset(1, phase=1, before=0, offset=192, length=8, note="next record's beat transferred")
    case.wait(100)
    case.read(FB_UNMATCHED, note="the waiting beat counts nowhere")
    case.read_status()
    case.read_counters()
    case.recover(32)

    # feedback after the resets is counted: a record and its whole feedback, counts read under HOLD
    case.label(3, "feedback after the resets")
    bits = case.channel_group(channel, layer=7, modulation=1, slot=1, rec=1, first=0, last=47,
                              end=1)
    settle(case, rng, others)
    buf = model.buffers[0]
    assert buf.state == CLOSED
    case.write(CONTROL, 0b111)
    case.feedback(buf.tag, bits=bits)
    case.quiesce(300)
    read_held_status(case, "counted, update held")
    read_layer_counts(case, buf.parity, 7)
    case.read_counters()
    case.write(CONTROL, 0b011)
    case.quiesce()
    case.read_status("updated")
    case.read(table(7))
    case.end()
    return case


CASES = (workload, idle, quarter, modulation, short_groups, credits, records, updates,
         tables, registers, reset_core, reset_cfg, reset_feedback)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale-w", type=int, default=12)
    parser.add_argument("--out", default=ROOT)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    total = 0
    for make in CASES:
        if args.names and make.__name__ not in args.names:
            continue
        case = make(args.scale_w)
        sizes = case.write_files(args.out)
        size = sum(chars for _, chars in sizes.values())
        total += size
        print("%-13s %s  %7.1f kB" % (case.name, "  ".join("%s %5d" % (name.split(".")[0], lines)
                                                          for name, (lines, _) in sizes.items()),
                                      size / 1000))
    print("total %.1f kB" % (total / 1000))


if __name__ == "__main__":
    main()
