from dmap_model import (CLOSED, COUNTING, FREE, WRITING, Descriptor, Dmap,
                        Header, SumSlot, entry_code, join_beat, record_words)


def run_groups(model, descs, data=None):
    out = []
    stream = [("d", descs[0])]
    for g, desc in enumerate(descs):
        stream.append(("d", descs[g + 1] if g + 1 < len(descs) else Descriptor(prb=1)))
        for j in range(desc.beats):
            stream.append(("x", data(g, j) if data else 0))
    for kind, item in stream:
        if kind == "d":
            model.push(True, item.pack())
        else:
            out.append(model.push(False, item))
    return out


def ramp(g, j):
    return join_beat([(400 * (4 * j + k) - 9000, 1500 - 300 * k) for k in range(4)])


def test_entry_bins():
    assert [entry_code(v) for v in (0, 3, 4, 11, 12, 31, 32, 127)] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert [entry_code(v) for v in (-1, -3, -4, -11, -12, -31, -32, -127)] == [4, 4, 5, 5, 6, 6, 7, 7]


def test_words_and_straddle():
    words = record_words([5] * 43, [])
    assert words[0] >> 126 == 0b01
    assert words[1] == 1
    assert words[2] is None
    assert (words[0] >> 3) & 7 == 5


def test_header_layout():
    header = Header(index=100, carrier=1, layer=5, modulation=3, factor=0xABC, limit=0x55)
    assert header.pack() == 100 | 1 << 14 | 5 << 15 | 3 << 19 | 0xABC << 21 | 0x55 << 33
    assert header.pack() >> 40 == 0
    headers = [Header(h, 0, h % 16, 0, 1024, 127) for h in range(4)]
    words = record_words([], headers)
    assert (words[255] >> 84) & ((1 << 42) - 1) == headers[2].pack()
    assert words[254] == headers[3].pack()
    assert words[253] is None
    assert words[0] is None


def test_sum_slot_layout():
    assert SumSlot(bin1=1, bin2=1, layer=1).pack() == 0x10_0002_0001
    assert SumSlot(bin1=0x1FFFF, bin2=0x7FFFF, layer=15).pack() == (1 << 40) - 1
    slots = [SumSlot(h + 1, 2 * h + 1, h % 16) for h in range(4)]
    words = record_words([], [], slots)
    assert (words[239] >> 84) & ((1 << 42) - 1) == slots[2].pack()
    assert words[239] & ((1 << 42) - 1) == slots[0].pack()
    assert words[238] == slots[3].pack()
    assert words[237] is None and words[240] is None
    assert words[223] is None


def test_framing_pairs_descriptors():
    model = Dmap()
    first = Descriptor(modulation=0, prb=1, layer=1)
    second = Descriptor(modulation=3, prb=1, layer=2)
    out = run_groups(model, [first, second], ramp)
    assert [o.sog for o in out] == [1, 0, 0, 1, 0, 0]
    assert [len(o.llrs[0]) for o in out] == [2, 2, 2, 8, 8, 8]
    assert not any(o.orphan for o in out)


def test_orphans_and_two_descriptor_rule():
    model = Dmap()
    assert model.push(False, 0x1234).orphan
    model.push(True, Descriptor(prb=1, layer=3).pack())
    assert model.push(False, 0x1234).orphan
    model.push(True, Descriptor(prb=1, layer=4).pack())
    beats = [model.push(False, ramp(0, j)) for j in range(4)]
    assert [b.orphan for b in beats] == [False, False, False, True]
    assert beats[3].data == 0 and beats[3].sog == 0
    assert model.status["FRAME_ERR"] == 3

    model.core_reset()
    model.push(True, Descriptor(prb=1, layer=5).pack())
    assert model.push(False, ramp(0, 0)).orphan
    model.push(True, Descriptor(prb=1, layer=6).pack())
    beat = model.push(False, ramp(0, 0))
    assert not beat.orphan and beat.sog == 1
    assert model.current.ctx.desc.layer == 5
    assert model.status["FRAME_ERR"] == 1


def test_zero_bytes_beyond_modulation():
    model = Dmap()
    out = run_groups(model, [Descriptor(modulation=3, prb=1), Descriptor(modulation=0, prb=1),
                             Descriptor(modulation=1, prb=1)], ramp)
    for beat, qm in zip(out, [8] * 3 + [2] * 3 + [4] * 3):
        for k in range(4):
            lane = beat.data >> (64 * k) & ((1 << 64) - 1)
            assert lane >> (8 * qm) == 0
            assert len(beat.llrs[k]) == qm


def test_small_block_record():
    # REs 3 to 6 of a one-PRB 16-QAM group: RE 3 in beat 0, REs 4 to 6 in beat 1
    model = Dmap()
    desc = Descriptor(modulation=1, prb=1, slot=1, rec=1, first=3, last=6, end=1,
                      layer=7, carrier=1)
    out = run_groups(model, [desc, Descriptor(prb=1)], ramp)
    assert [o.rec for o in out[:3]] == [1, 1, 0]
    assert [o.tag for o in out[:3]] == [4, 4, 0]
    buf = model.buffers[0]
    assert buf.state == CLOSED
    assert buf.parity == 1
    expected = [entry_code(v) for v in out[0].llrs[3] + out[1].llrs[0] + out[1].llrs[1] + out[1].llrs[2]]
    assert buf.entries == expected
    assert len(expected) == 16
    words = record_words(buf.entries, buf.headers, buf.sums)
    stream = sum(code << (3 * n) for n, code in enumerate(expected))
    assert words[0] == stream
    assert words[255] == 0 | 1 << 14 | 7 << 15 | 1 << 19 | 1024 << 21 | 127 << 33
    assert words[1] is None and words[254] is None

    # bins 0 and 3 add nothing to the sums
    llrs = out[0].llrs[3] + out[1].llrs[0] + out[1].llrs[1] + out[1].llrs[2]
    low = sum(abs(v) for v in llrs if 4 <= abs(v) <= 11)
    high = sum(abs(v) for v in llrs if 12 <= abs(v) <= 31)
    assert low and high and any(abs(v) <= 3 or abs(v) >= 32 for v in llrs)
    assert words[239] == low | high << 17 | 7 << 36
    assert words[238] is None and words[240] is None


def test_sum_slot_for_each_segment():
    model = Dmap()
    descs = [Descriptor(modulation=1, prb=1, layer=layer, rec=1, first=0, last=11,
                        slot=int(g == 0), end=int(g == 2)) for g, layer in enumerate((3, 9, 3))]
    out = run_groups(model, descs, ramp)
    buf = model.buffers[0]
    assert [h.index for h in buf.headers] == [0, 48, 96]
    assert [slot.layer for slot in buf.sums] == [3, 9, 3]
    for g, slot in enumerate(buf.sums):
        llrs = [v for beat in out[3 * g:3 * g + 3] for re in beat.llrs for v in re]
        assert slot.bin1 == sum(abs(v) for v in llrs if 4 <= abs(v) <= 11)
        assert slot.bin2 == sum(abs(v) for v in llrs if 12 <= abs(v) <= 31)
    words = record_words(buf.entries, buf.headers, buf.sums)
    assert words[239] == sum(slot.pack() << (42 * h) for h, slot in enumerate(buf.sums))


def test_last_sum_slot_at_slot_close():
    # the fourth header covers the last beat of its group alone, and the next slot closes the record
    model = Dmap()
    descs = [Descriptor(modulation=1, prb=1, layer=layer, rec=1, first=0, last=11, slot=int(g == 0))
             for g, layer in enumerate((3, 9, 5))]
    descs.append(Descriptor(modulation=1, prb=1, layer=3, rec=1, first=8, last=11))
    descs.append(Descriptor(modulation=1, prb=1, layer=12, slot=1))
    out = run_groups(model, descs, ramp)
    buf = model.buffers[0]
    assert buf.state == CLOSED
    assert [o.rec for o in out[9:12]] == [0, 0, 1] and out[12].rec == 0
    assert [h.index for h in buf.headers] == [0, 48, 96, 144]
    assert [slot.layer for slot in buf.sums] == [3, 9, 5, 3]
    llrs = [v for re in out[11].llrs for v in re]
    assert buf.sums[3].bin1 == sum(abs(v) for v in llrs if 4 <= abs(v) <= 11)
    words = record_words(buf.entries, buf.headers, buf.sums)
    assert words[239] == sum(slot.pack() << (42 * h) for h, slot in enumerate(buf.sums[:3]))
    assert words[238] == buf.sums[3].pack()
    assert words[237] is None


def test_short_by_entries():
    # 1,194 REs give 9,552 entries; RE 1,194 is the third of beat 298
    model = Dmap()
    descs = [Descriptor(modulation=3, rec=1, first=0, last=95, slot=int(g == 0),
                        end=int(g == 13)) for g in range(14)] + [Descriptor()]
    out = run_groups(model, descs)
    buf = model.buffers[0]
    assert len(buf.entries) == 9552
    assert buf.short and buf.state == CLOSED
    assert model.status["REC_SHORT"] == 1
    assert len(buf.headers) == 1 and len(buf.sums) == 1
    recorded = [o.rec for o in out[:14 * 24]]
    assert sum(recorded) == 299
    assert recorded[298] == 1 and recorded[299] == 0


def limit_record(last_group):
    # 9,552 entries of 256-QAM, then the groups given
    model = Dmap()
    descs = [Descriptor(modulation=3, rec=1, first=0, last=95, slot=int(g == 0))
             for g in range(12)]
    descs.append(Descriptor(modulation=3, prb=4, rec=1, first=0, last=41))
    descs += last_group
    run_groups(model, descs)
    return model, model.buffers[0]


def test_full_record_at_limit():
    # one 16-QAM RE brings the record to 9,556 entries, the most that whole REs fill
    model, buf = limit_record([Descriptor(modulation=1, prb=1, rec=1, first=0, last=0, end=1)])
    assert len(buf.entries) == 9556 and not buf.short
    assert model.status["REC_SHORT"] == 0
    words = record_words(buf.entries, buf.headers, buf.sums)
    assert words[223] is not None and words[223] >> 124 == 0
    assert [w for w in range(256) if words[w] is None] == list(range(224, 239)) + list(range(240, 255))


def test_short_one_re_past_limit():
    # a QPSK RE after 9,556 entries would make 9,558
    model, buf = limit_record([Descriptor(modulation=1, prb=1, rec=1, first=0, last=0),
                               Descriptor(modulation=0, prb=1, rec=1, first=0, last=0, end=1)])
    assert len(buf.entries) == 9556 and buf.short
    assert len(buf.headers) == 2
    assert model.status["REC_SHORT"] == 1


def test_short_by_headers():
    model = Dmap()
    descs = [Descriptor(modulation=0, prb=1, layer=g % 2, rec=1, first=0, last=0,
                        slot=int(g == 0), end=int(g == 49)) for g in range(50)]
    descs.append(Descriptor(prb=1))
    out = run_groups(model, descs)
    buf = model.buffers[0]
    assert len(buf.headers) == 48
    assert len(buf.entries) == 96
    assert buf.short and buf.state == CLOSED
    assert out[3 * 47].rec == 1 and out[3 * 48].rec == 0


def test_header_on_factor_change():
    # the write lands after D1, so group 2 is the first with the new factor
    model = Dmap()
    descs = [Descriptor(modulation=1, prb=1, rec=1, first=0, last=11, slot=int(g == 0),
                        end=int(g == 2)) for g in range(3)] + [Descriptor(prb=1)]
    model.push(True, descs[0].pack())
    model.push(True, descs[1].pack())
    model.write_table(0, 900, 127)
    for g in range(3):
        for j in range(3):
            model.push(False, ramp(g, j))
        if g + 2 < len(descs):
            model.push(True, descs[g + 2].pack())
    headers = model.buffers[0].headers
    assert [(h.index, h.factor) for h in headers] == [(0, 1024), (96, 900)]


def slot_of_records(model, count, layer=0):
    for _ in range(count):
        run_groups(model, [Descriptor(modulation=0, prb=1, slot=1, rec=1, first=0,
                                      last=11, end=1, layer=layer),
                           Descriptor(modulation=0, prb=1)])


def test_round_robin_tags_and_skip():
    model = Dmap()
    slot_of_records(model, 4)
    assert [b.tag for b in model.buffers] == [0b0100, 0b0101, 0b0110, 0b0111]
    assert all(b.state == CLOSED for b in model.buffers)
    model.feedback(0b0100, 0, 0)
    assert model.buffers[0].state == COUNTING
    slot_of_records(model, 1)
    assert model.buffers[1].tag == 0b1001
    model.feedback(0b0101, 0, 1)
    assert model.status["FB_UNMATCHED"] == 1
    assert model.buffers[0].state == FREE


def test_no_buffer_skips_slot():
    model = Dmap()
    model.buffers[1].state = COUNTING
    model.buffers[2].state = WRITING
    model.buffers[3].state = COUNTING
    model.buffers[0].state = WRITING
    model.writing = None
    slot_of_records(model, 1)
    assert model.status["REC_SKIP"] == 1
    assert model.record_number == 0


def test_slot_parity():
    model = Dmap()
    slot_of_records(model, 3)
    assert [b.parity for b in model.buffers[:3]] == [1, 0, 1]
    assert model.read_status() >> 10 & 1 == 1


def test_short_by_entries_64qam():
    # 1,592 REs give 9,552 entries and the next RE would pass 9,557
    model = Dmap()
    descs = [Descriptor(modulation=2, rec=1, first=0, last=95, slot=int(g == 0),
                        end=int(g == 17)) for g in range(18)]
    run_groups(model, descs)
    buf = model.buffers[0]
    assert len(buf.entries) == 9552 and buf.short


def test_first_rec_group_decides_the_slot():
    # RECORD_EN set after the slot's first REC group leaves the slot unrecorded
    model = Dmap()
    model.write_control(1, 0, 0)
    fields = dict(modulation=0, prb=2, rec=1, first=0, last=95)
    run_groups(model, [Descriptor(slot=1, **fields), Descriptor(**fields)], ramp)
    model.write_control(1, 1, 0)
    out = run_groups(model, [Descriptor(end=1, **fields)], ramp)
    assert len(out) == 6 and not any(o.rec or o.tag for o in out)
    assert all(buf.state == FREE for buf in model.buffers)
    assert model.record_number == 0 and model.status["REC_SKIP"] == 0
    assert model.read_status() == 1 << 10

    # the next slot records again
    out = run_groups(model, [Descriptor(slot=1, end=1, **fields)], ramp)
    assert all(o.rec and o.tag == 4 for o in out)
    assert model.buffers[0].state == CLOSED
