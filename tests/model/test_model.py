import pytest

from model import mug_model as model
from model.gen_cases import random_reports

REPORTS = random_reports(11)


@pytest.fixture(scope="module")
def block():
    block = model.Mug()
    for station in range(6):
        block.report(station, REPORTS[station])
    return block


def test_header_beat_layout():
    word = model.encode_command(model.OPCODE_EVALUATE, 0x81, [6, 0], 0x7C, [0, 3])
    assert word == 0x6057C606
    assert model.header_beat(word, 2) == 0x0000_0000_0606_2581


@pytest.mark.parametrize("opcode", [0, 3])
def test_unknown_opcode(block, opcode):
    word = model.encode_command(opcode, 0x12, [1, 1, 7])
    beats, vectors = block.command(word)
    assert (beats[0] >> 12) & 15 == model.STATUS_UNKNOWN_OPCODE
    assert beats[0] & 0x3FF == 0x12 | opcode << 8
    assert beats[1:] == [0, 0]
    assert vectors == []


def test_duplicate_station(block):
    word = model.encode_command(model.OPCODE_EVALUATE, 3, [2, 4, 2])
    beats, _ = block.command(word)
    assert (beats[0] >> 12) & 15 == model.STATUS_DUPLICATE
    assert beats[1:] == [0, 0]


def test_duplicate_before_empty(block):
    word = model.encode_command(model.OPCODE_READOUT, 4, [7, 7])
    beats, vectors = block.command(word)
    assert (beats[0] >> 12) & 15 == model.STATUS_DUPLICATE
    assert vectors == []


def test_empty_station(block):
    word = model.encode_command(model.OPCODE_EVALUATE, 5, [0, 6])
    beats, _ = block.command(word)
    assert (beats[0] >> 12) & 15 == model.STATUS_EMPTY
    assert beats[1:] == [0, 0]


def test_unused_entries_ignored(block):
    word = model.encode_command(model.OPCODE_EVALUATE, 6, [1, 2], 0xFF, [1, 7])
    beats, _ = block.command(word)
    assert (beats[0] >> 12) & 15 == model.STATUS_OK
    assert beats[0] >> 16 == word & 0xFFF


def test_evaluate_results(block):
    for stations in ([3], [0, 5], [4, 1, 2], [5, 3, 1, 0]):
        word = model.encode_command(model.OPCODE_EVALUATE, 7, stations)
        beats, _ = block.command(word)
        results = model.group_results([block.vectors[station] for station in stations])
        assert (beats[0] >> 12) & 15 == model.STATUS_OK
        for user in range(4):
            mean = (beats[1 + user // 2] >> (32 * (user % 2))) & 0xFFFF
            minimum = (beats[1 + user // 2] >> (32 * (user % 2) + 16)) & 0xFFFF
            assert (mean, minimum) == results[user]
            if user >= len(stations):
                assert (mean, minimum) == (0, 0)
            else:
                assert mean >= minimum


def test_readout_order(block):
    stations = [4, 0, 2]
    word = model.encode_command(model.OPCODE_READOUT, 8, stations)
    beats, vectors = block.command(word)
    assert (beats[0] >> 12) & 15 == model.STATUS_OK
    assert beats[1:] == [0, 0]
    assert len(vectors) == 64 * 3
    for index, vector in enumerate(vectors):
        tone, user = divmod(index, 3)
        assert (vector >> 112) & 63 == tone
        assert (vector >> 118) & 7 == stations[user]
        assert vector == block.vectors[stations[user]][tone]


def test_ingest():
    block = model.Mug()
    beats = [0x1234, 0xA000_0000_0000_0008 | 5]
    beats += [0xA000_0000_0000_0003] + REPORTS[3]
    for beat in beats:
        block.ingest(beat)
    assert block.header_errors == 2
    assert block.vectors[3] == model.station_vectors(3, REPORTS[3])
    assert all(block.vectors[station] is None for station in range(8) if station != 3)
