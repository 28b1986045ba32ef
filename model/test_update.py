import pytest

from dmap_model import (CLOSED, COUNTING, FREE, Descriptor, Dmap, SumSlot, log2_fixed, next_factor,
                        next_limit)
from test_record import ramp, run_groups


def bins(b1=0, b2=0, b3=0, b0=0):
    return (b0, b1, b2, b3)


def test_log2_fixed():
    assert [log2_fixed(x) for x in (1, 2, 3, 4, 5)] == [0, 64, 96, 128, 144]
    assert [log2_fixed(x) for x in (10, 30, 100, 300, 400)] == [208, 312, 420, 523, 548]
    assert log2_fixed(1000) == 637
    assert log2_fixed(20000) == 910


def test_factor_from_bin_1():
    # LAMBDA = 548 - 420 = 128, N = 500, RATIO = 128 x 500 x 2839 div (16 x 3000) = 3785
    assert next_factor(1024, bins(b1=400), bins(b1=100), (3000, 0)) == 946
    # 1001 x 3785 / 4096 = 924.996, rounded
    assert next_factor(1001, bins(b1=400), bins(b1=100), (3000, 0)) == 925


def test_ratio_truncates():
    # 181,696,000 / 47,984 = 3786.6 gives RATIO 3786, and 4000 x 3786 / 4096 = 3697.3
    assert next_factor(4000, bins(b1=400), bins(b1=100), (2999, 0)) == 3697


def test_factor_from_bin_2():
    # D_1 < 4, so bin 2 and S2: LAMBDA = 523 - 312, RATIO = 211 x 330 x 2839 div 105,600 = 1871
    assert next_factor(1024, bins(b1=50, b2=300), bins(b1=3, b2=30), (200, 6600)) == 468


def test_factor_kept():
    assert next_factor(1024, bins(b1=100, b2=100), bins(b1=100, b2=3), (800, 2400)) is None
    assert next_factor(1024, bins(), bins(), (0, 0)) is None


def test_factor_clamps():
    # RATIO 354 and 44,048 before the clamps
    assert next_factor(1024, bins(b1=5), bins(b1=4), (72, 0)) == 256
    assert next_factor(1024, bins(b1=200000), bins(b1=4), (800016, 0)) == 4095
    assert next_factor(20, bins(b1=5), bins(b1=4), (72, 0)) == 16
    assert next_factor(600, bins(b1=200000), bins(b1=4), (800016, 0)) == 2400
    # LAMBDA = 0
    assert next_factor(1024, bins(b1=1001), bins(b1=1000), (16000, 0)) == 256


def test_limit_rules():
    assert next_limit(127, bins(b3=20000), bins(b3=1)) == 39
    assert next_limit(127, bins(b3=1000), bins(b3=10)) == 32
    assert next_limit(50, bins(b3=5), bins(b3=10)) == 32
    assert next_limit(100, bins(b3=64), bins()) == 108
    assert next_limit(125, bins(b3=64), bins()) == 127
    assert next_limit(100, bins(b3=63), bins()) is None
    assert next_limit(100, bins(), bins(b3=7)) is None


def record_one(model, layer=2, modulation=1, carrier=0, last=11):
    descs = [Descriptor(modulation=modulation, prb=1, layer=layer, carrier=carrier,
                        slot=1, rec=1, first=0, last=last, end=1)]
    out = run_groups(model, descs, ramp)
    return out, model.buffers[model.last_buffer]


def test_counting_into_banks():
    model = Dmap()
    out, buf = record_one(model)
    assert len(buf.entries) == 48 and buf.parity == 1
    model.write_control(1, 1, 1)
    decisions = [(code >> 2) ^ (n % 5 == 0) for n, code in enumerate(buf.entries)]
    words = [sum(d << k for k, d in enumerate(decisions[w * 32:w * 32 + 32])) for w in range(2)]
    model.feedback(buf.tag, words[0], 0)
    model.feedback(buf.tag, words[1], 1)
    assert buf.state == COUNTING and model.counting is None
    assert model.read_status() & 0x3FF == COUNTING | 1 << 8
    assert model.status["FB_OVERRUN"] == 0
    expected = [[[0] * 4 for _ in range(4)] for _ in range(2)]
    for n, code in enumerate(buf.entries):
        bit = n % 4
        expected[n % 5 == 0][bit // 2][code & 3] += 1
    for side in range(2):
        for cls in range(4):
            entry = 2 * 4 + cls
            assert model.banks[2 + side][entry] == expected[side][cls]
            low = model.read_count(2 + side, entry, 0)
            high = model.read_count(2 + side, entry, 1)
            assert low == expected[side][cls][0] | expected[side][cls][1] << 16
            assert high == expected[side][cls][2] | expected[side][cls][3] << 16
    assert sum(map(sum, model.banks[0])) == 0
    model.write_control(1, 1, 0)
    assert buf.state == FREE and model.read_status() & 0x3FF == 0
    assert sum(map(sum, model.banks[2])) == 0
    assert len(model.updates) == 1 and model.updates[0].layer == 2


def test_update_writes_table():
    model = Dmap()
    model.write_table(2, 1024, 100)
    _, buf = record_one(model)
    buf.sums[:] = [SumSlot(3000, 0, 2)]
    model.write_control(1, 1, 1)
    model.feedback(buf.tag, 0, 1)
    model.banks[2] = [[0] * 4 for _ in range(64)]
    model.banks[3] = [[0] * 4 for _ in range(64)]
    model.banks[2][8][1] = 300
    model.banks[2][9][1] = 100
    model.banks[3][11][1] = 100
    model.banks[2][10][3] = 70
    model.write_control(1, 1, 0)
    update = model.updates[-1]
    assert not update.skipped
    assert update.agree == (0, 400, 0, 70) and update.disagree == (0, 100, 0, 0)
    assert (update.factor_next, update.limit_next) == (946, 108)
    assert model.read_table(2) == 946 | 108 << 16
    assert model.status["UPDATES"] == 1


def test_update_sums_slots_of_its_layer():
    # segments of layers 1, 2 and 1: layer 1 takes S1 = 1000 + 2000, layer 2 S1 = 5000
    model = Dmap()
    descs = [Descriptor(modulation=1, prb=1, layer=layer, rec=1, first=0, last=11,
                        slot=int(g == 0), end=int(g == 2)) for g, layer in enumerate((1, 2, 1))]
    run_groups(model, descs, ramp)
    buf = model.buffers[0]
    assert [slot.layer for slot in buf.sums] == [1, 2, 1]
    buf.sums[:] = [SumSlot(1000, 7, 1), SumSlot(5000, 7, 2), SumSlot(2000, 7, 1)]
    model.write_control(1, 1, 1)
    model.feedback(buf.tag, 0, 1)
    for side, count in ((2, 400), (3, 100)):
        model.banks[side] = [[0] * 4 for _ in range(64)]
        model.banks[side][4 * 1][1] = count
        model.banks[side][4 * 2 + 1][1] = count
    model.write_control(1, 1, 0)
    assert [(u.layer, u.magnitude, u.factor_next) for u in model.updates] == [
        (1, (3000, 14), 946), (2, (5000, 7), 568)]
    assert model.factor[1] == 946 and model.factor[2] == 568


def test_update_disabled():
    model = Dmap()
    _, buf = record_one(model)
    model.write_control(0, 1, 0)
    model.banks[2][8][1] = 400
    model.banks[3][8][1] = 100
    model.feedback(buf.tag, 0, 1)
    assert model.updates[-1].factor_next != 1024
    assert model.factor[2] == 1024
    assert model.status["UPDATES"] == 0


def test_factor_change_inside_record_skips():
    model = Dmap()
    descs = [Descriptor(modulation=1, prb=1, layer=4, rec=1, first=0, last=11,
                        slot=int(g == 0), end=int(g == 2)) for g in range(3)]
    model.push(True, descs[0].pack())
    model.push(True, descs[1].pack())
    model.write_table(4, 700, 127)
    for g in range(3):
        for j in range(3):
            model.push(False, ramp(g, j))
        model.push(True, (descs[g + 2] if g + 2 < 3 else Descriptor(prb=1)).pack())
    buf = model.buffers[0]
    assert len(buf.headers) == 2
    model.banks[2][16][1] = 400
    model.banks[3][16][1] = 100
    model.feedback(buf.tag, 0, 1)
    assert model.updates[-1].skipped
    assert model.factor[4] == 700
    assert model.status["UPDATES"] == 0
    assert sum(map(sum, model.banks[2])) == 0


def test_short_record_no_overrun():
    model = Dmap()
    _, buf = record_one(model, last=3)
    buf.short = True
    model.feedback(buf.tag, 0, 0)
    model.feedback(buf.tag, 0, 1)
    assert model.status["FB_OVERRUN"] == 0


def test_unmatched_and_waiting():
    model = Dmap()
    _, first = record_one(model)
    model.feedback(first.tag ^ 0b0100, 0, 1)
    assert model.status["FB_UNMATCHED"] == 1
    _, second = record_one(model)
    _, third = record_one(model)
    assert third.parity == first.parity
    model.write_control(1, 1, 1)
    model.feedback(first.tag, 0, 1)
    with pytest.raises(RuntimeError):
        model.feedback(third.tag, 0, 1)
    model.feedback(second.tag, 0, 1)
    assert len(model.pending) == 2
    assert first.state == second.state == COUNTING and third.state == CLOSED
    model.write_control(1, 1, 0)
    assert not model.pending
    assert first.state == second.state == FREE
    model.feedback(third.tag, 0, 1)
    assert model.status["FB_UNMATCHED"] == 1


def test_counting_ends_on_other_tag():
    model = Dmap()
    _, first = record_one(model)
    _, second = record_one(model)
    model.feedback(first.tag, 0, 0)
    model.feedback(second.tag, 0, 0)
    assert first.state == FREE
    assert len(model.updates) == 1


def test_class_counts_from_header():
    # 2 QPSK entries, then 16-QAM from entry 2, so entry n of it has bit index (n - 2) mod 4
    model = Dmap()
    descs = [Descriptor(modulation=0, prb=1, layer=1, slot=1, rec=1, first=0, last=0),
             Descriptor(modulation=1, prb=1, layer=1, rec=1, first=0, last=2, end=1)]
    run_groups(model, descs, ramp)
    buf = model.buffers[0]
    assert [h.index for h in buf.headers] == [0, 2]
    model.write_control(1, 1, 1)
    decisions = sum((code >> 2) << n for n, code in enumerate(buf.entries))
    model.feedback(buf.tag, decisions, 1)
    expected = [[0] * 4 for _ in range(4)]
    for n, code in enumerate(buf.entries):
        cls = 0 if n < 2 else ((n - 2) % 4) // 2
        expected[cls][code & 3] += 1
    assert [model.banks[2][4 + cls] for cls in range(4)] == expected
    assert expected[1] != [0] * 4
    assert sum(map(sum, model.banks[3])) == 0


def test_record_closed_at_last_recorded_beat():
    # LAST = 5 is in beat 1, so feedback after beat 1 finds the record closed
    model = Dmap()
    model.push(True, Descriptor(modulation=0, prb=1, slot=1, rec=1, first=0, last=5, end=1).pack())
    model.push(True, Descriptor(prb=1).pack())
    model.push(False, ramp(0, 0))
    model.push(False, ramp(0, 1))
    buf = model.buffers[0]
    assert buf.state == CLOSED and len(buf.entries) == 12
    model.feedback(buf.tag, 0, 1)
    assert model.status["FB_UNMATCHED"] == 0


def test_held_update_keeps_buffer():
    # buffers 0 and 1 wait for their updates under HOLD, so the next record takes buffer 2
    model = Dmap()
    records = [record_one(model, layer=layer)[1] for layer in (1, 2, 3, 4)]
    assert model.last_buffer == 3 and records[0].parity != records[1].parity
    model.write_control(1, 1, 1)
    for buf in records[:2]:
        model.feedback(buf.tag, 0, 1)
    assert model.read_status() & 0x1FF == 0b10_10_11_11 | 1 << 8
    _, buf = record_one(model, layer=5)
    assert model.last_buffer == 2 and buf.tag == 0b1010
    assert [b.state for b in model.buffers] == [COUNTING, COUNTING, CLOSED, CLOSED]

    # a beat naming a record that waits for its update is unmatched
    model.feedback(records[0].tag, 0, 1)
    assert model.status["FB_UNMATCHED"] == 1 and len(model.pending) == 2
    model.write_control(1, 1, 0)
    assert [b.state for b in model.buffers] == [FREE, FREE, CLOSED, CLOSED]
    assert [u.layer for u in model.updates] == [1, 2]
    record_one(model, layer=6)
    record_one(model, layer=7)
    assert model.last_buffer == 0 and model.buffers[0].tag == 0b1000
