import os
import shutil

import pytest

import gen_cases
from cases import CONTROL, STATUS, UPDATE_BUSY, Case
from channel import Channel
from dmap_model import COUNTING, FREE
from replay import replay

ROOT = os.path.normpath(gen_cases.ROOT)
NAMES = [make.__name__ for make in gen_cases.CASES]


@pytest.mark.parametrize("make", gen_cases.CASES, ids=NAMES)
def test_committed_cases_are_current(make):
    case = make(12)
    contents, head = case.files()
    for name, lines in contents.items():
        with open(os.path.join(ROOT, case.name, name)) as handle:
            assert handle.read() == "\n".join([head] + lines) + "\n", name


@pytest.mark.parametrize("name", NAMES)
def test_case_replays(name):
    assert replay(os.path.join(ROOT, name)) == []


def test_replay_catches_a_wrong_beat(tmp_path):
    folder = tmp_path / "modulation"
    shutil.copytree(os.path.join(ROOT, "modulation"), folder)
    lines = (folder / "llr.hex").read_text().splitlines()
    lines[5] = lines[5][:-1] + ("1" if lines[5][-1] != "1" else "2")
    (folder / "llr.hex").write_text("\n".join(lines) + "\n")
    assert len(replay(str(folder))) == 1


def small_record(case, layer):
    channel = Channel(gain=1.0, noise=0.1, seed=layer)
    bits = case.channel_group(channel, layer=layer, modulation=1, prb=1, slot=1, rec=1, first=0,
                              last=11, end=1)
    case.tail()
    return bits


def counted_case(hold):
    case = Case("check", 12, "test")
    bits = small_record(case, 3)
    case.read_status()
    case.write(CONTROL, 0b111 if hold else 0b011)
    case.feedback(case.model.buffers[0].tag, bits=bits)
    return case


def test_status_waits_for_the_update():
    case = counted_case(hold=False)
    assert case.model.buffers[0].state == FREE
    with pytest.raises(RuntimeError):
        case.read_status()
    case.read(STATUS, mask=0xFF << 16)
    case.quiesce()
    case.read_status()


def test_record_waits_for_the_update():
    case = counted_case(hold=False)
    with pytest.raises(RuntimeError):
        small_record(case, 4)
    case = counted_case(hold=False)
    case.quiesce()
    small_record(case, 4)
    assert case.model.last_buffer == 1


def test_feedback_waits_for_the_update():
    for hold in (False, True):
        case = counted_case(hold)
        with pytest.raises(RuntimeError):
            case.feedback(case.model.buffers[0].tag, words=[(0, 1)])


def test_status_under_hold():
    case = counted_case(hold=True)
    case.read(STATUS, mask=0x7FF)
    assert int(case.script[-1].split("_")[2], 16) & 0x7FF == COUNTING | UPDATE_BUSY | 1 << 10
    case.write(CONTROL, 0b011)
    with pytest.raises(RuntimeError):
        case.read_status()
    case.quiesce()
    case.read(STATUS, mask=0x7FF)
    assert int(case.script[-1].split("_")[2], 16) & 0x7FF == 1 << 10
