# Sawfly-TOPK model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import topk_model as model

ROOT = Path(__file__).resolve().parent.parent


def keys_of(rows):
    return [key for key, _ in rows]


def test_order_follows_query_direction():
    rows = [(7, 0), (2, 1), (9, 2), (4, 3)]
    assert keys_of(model.query(rows, 3, desc=False)) == [2, 4, 7]
    assert keys_of(model.query(rows, 3, desc=True)) == [9, 7, 4]
    assert keys_of(model.heap_query(rows, 3, desc=False)) == [2, 4, 7]
    assert keys_of(model.heap_query(rows, 3, desc=True)) == [9, 7, 4]


def test_k_out_of_range_is_refused():
    with pytest.raises(ValueError):
        model.query([(1, 0)], 0, True)
    with pytest.raises(ValueError):
        model.query([(1, 0)], 512, True)


def test_fewer_rows_than_k_and_zero_rows():
    rows = [(5, 0), (3, 1)]
    assert model.query(rows, 511, True) == [(5, 0), (3, 1)]
    assert model.heap_query(rows, 511, False) == [(3, 1), (5, 0)]
    assert model.query([], 10, True) == []
    assert model.heap_query([], 10, True) == []


def test_heap_agrees_with_sort():
    chooser = random.Random(7)
    for _ in range(200):
        count = chooser.randrange(0, 80)
        k = chooser.choice([1, 2, 3, 8, 9, 64, 511, chooser.randrange(1, 512)])
        desc = chooser.random() < 0.5
        rows = [(chooser.choice([chooser.getrandbits(32), chooser.randrange(6)]), i)
                for i in range(count)]
        result = model.heap_query(rows, k, desc)
        assert model.check_result(rows, k, desc, result) == []


def test_ties_at_boundary_accept_either_row():
    rows = [(9, 0), (5, 1), (5, 2), (1, 3)]
    assert model.check_result(rows, 2, True, [(9, 0), (5, 1)]) == []
    assert model.check_result(rows, 2, True, [(9, 0), (5, 2)]) == []
    assert model.check_result(rows, 2, True, [(9, 0), (5, 3)]) != []
    assert model.check_result(rows, 2, True, [(5, 1), (9, 0)]) != []
    assert model.check_result(rows, 3, True, [(9, 0), (5, 1), (5, 1)]) != []


def test_fill_goes_down_the_left_edge():
    heap = model.Heap(511)
    assert heap.replace_root(100, 0) == 8
    assert heap.state[256] == model.ROW
    assert heap.replace_root(200, 1) == 8
    assert heap.state[257] == model.ROW
    assert not heap.root_full()


def test_slots_past_k_stay_unused():
    heap = model.Heap(3)
    for i, tkey in enumerate([10, 20, 30]):
        heap.replace_root(tkey, i)
    assert heap.root_full()
    assert heap.tkey[1] == 10
    assert all(heap.state[slot] == model.EMPTY for slot in range(4, 512))
    assert not heap.admits(10)
    assert heap.admits(11)


def test_feeder_drops_rest_of_batch():
    heap = model.Heap(2)
    survivors = [(50, 0), (60, 1), (10, 2), (70, 3), (65, 4), (20, 5), (80, 6), (61, 7)]
    admitted = model.feed(heap, survivors, batch=4)
    assert [rowid for _, rowid, _ in admitted] == [3, 1, 6]
    assert sorted(heap.tkey[1:3]) == [70, 80]


def test_rising_opening_stops_some_maxima_at_level_7():
    levels = model.virus_levels(model.opening_keys(), 0, 200)
    assert 7 in levels


def test_virus_opening_sends_every_maximum_to_level_8():
    opening = model.virus_opening()
    assert sorted(opening) == model.opening_keys()
    assert all(key > 1 << 31 for key in opening)
    for passed in (0, 1, 7, 40, 64, 133):
        levels = model.virus_levels(opening, passed, 1400)
        assert levels and all(level == 8 for level in levels)


def test_committed_cases_are_current(tmp_path):
    model.write_cases(tmp_path, "python3 model/topk_model.py cases tests/cases")
    for name in ("directed.hex", "virus_opening.hex"):
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text()


def test_case_words_decode():
    lines = (ROOT / "tests/cases/directed.hex").read_text().splitlines()
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    position = 0
    cases = 0
    while words[position] >> 48 == model.CASE_MAGIC:
        header = words[position]
        k = (header >> 16) & 0xFFFF
        beats = header & 0xFFFF
        rows, expected = words[position + 1] >> 32, words[position + 1] & 0xFFFFFFFF
        assert 1 <= k <= 511
        assert expected == min(k, rows)
        position += 2 + 9 * beats + expected
        cases += 1
    assert words[position] >> 48 == model.END_MAGIC
    assert cases == len(model.directed_cases())


# Ring station

RING_ID = 0xA


def serve(station, write, addr, data=0):
    return station.frame(model.Frame(True, write, RING_ID, addr, data, False))


def test_ring_registers_after_reset():
    station = model.RingStation(RING_ID)
    assert station.read(model.REG_CONFIG) == 0x000101FF
    assert station.read(model.REG_COMMAND) == 0
    assert station.read(model.REG_STATUS) == model.STATE_IDLE


def test_ring_id_reads_mark_version_and_node():
    assert model.RingStation(RING_ID).read(model.REG_ID) == 0x544B010A
    for ring_id in range(16):
        assert model.RingStation(ring_id).read(model.REG_ID) & 0xFFFF == 0x0100 | ring_id


def test_ring_frames_for_other_nodes_pass_unchanged():
    station = model.RingStation(RING_ID)
    for addr in range(model.REGISTERS):
        for frame in (model.Frame(True, True, RING_ID ^ 1, addr, 0xFFFFFFFF, False),
                      model.Frame(True, False, RING_ID ^ 8, addr, 0x1234, True),
                      model.Frame(False, True, RING_ID, addr, 0xFFFFFFFF, False)):
            assert station.frame(frame) == frame
    assert station.errors == 0
    assert station.read(model.REG_CONFIG) == 0x000101FF


def test_ring_frames_for_this_node_are_acknowledged():
    station = model.RingStation(RING_ID)
    answer = serve(station, False, model.REG_CONFIG, 0xDEADBEEF)
    assert answer.ack and answer.data == 0x000101FF
    answer = serve(station, True, model.REG_CONFIG, 0x00010000)
    assert answer.ack and answer.data == 0x00010000
    assert station.errors == model.ERR_K


def test_ring_config_fields_and_refusals():
    station = model.RingStation(RING_ID)
    station.write(model.REG_CONFIG, 0xFFFF0007)
    assert station.read(model.REG_CONFIG) == 0x00010007
    for bad in (0x00010000, 0x00000200, 0x0001FFFF, 0x00008001):
        station.write(model.REG_CONFIG, bad)
        assert station.errors == model.ERR_K
        assert station.read(model.REG_CONFIG) == 0x00010007
        station.write(model.REG_STATUS, model.ERR_K)
    station.engine(model.STATE_BUSY)
    station.write(model.REG_CONFIG, 5)
    assert station.errors == model.ERR_CONFIG
    station.write(model.REG_CONFIG, 0)
    assert station.errors == model.ERR_CONFIG | model.ERR_K
    assert station.read(model.REG_CONFIG) == 0x00010007


def test_ring_start_count_and_count_valid():
    station = model.RingStation(RING_ID)
    station.write(model.REG_COMMAND, 0xFFFFFFFE)
    assert station.starts == 0
    station.write(model.REG_COMMAND, 1)
    assert station.state() == model.STATE_BUSY
    station.write(model.REG_COMMAND, 1)
    station.write(model.REG_CONFIG, 9)
    assert station.starts == 1
    assert station.errors == model.ERR_START | model.ERR_CONFIG
    station.engine(model.STATE_DONE, 7)
    assert station.read(model.REG_STATUS) & 0x7 == model.COUNT_VALID | model.STATE_DONE
    assert station.read(model.REG_COUNT) == 7
    station.write(model.REG_COMMAND, 1)
    assert station.starts == 2
    assert station.read(model.REG_STATUS) & model.COUNT_VALID == 0


def test_ring_test_mode_refuses_start_and_config():
    station = model.RingStation(RING_ID)
    station.engine(model.STATE_RESET)
    station.write(model.REG_CONFIG, 5)
    station.write(model.REG_COMMAND, 1)
    assert station.starts == 0
    assert station.errors == model.ERR_START | model.ERR_CONFIG
    assert station.read(model.REG_STATUS) & 0x7 == model.STATE_RESET


def test_ring_writes_to_id_and_count_are_ignored():
    station = model.RingStation(RING_ID)
    station.write(model.REG_ID, 0xFFFFFFFF)
    station.write(model.REG_COUNT, 0xFFFFFFFF)
    assert station.errors == 0
    assert station.read(model.REG_ID) == 0x544B010A
    assert station.read(model.REG_COUNT) == 0


def test_ring_w1c_clears_only_the_flags_written():
    station = model.RingStation(RING_ID)
    station.write(9, 0)
    station.write(model.REG_CONFIG, 0)
    assert station.errors == model.ERR_ADDR | model.ERR_K
    station.write(model.REG_STATUS, model.ERR_K | 0xF7)
    assert station.errors == model.ERR_ADDR
    station.write(model.REG_STATUS, 0)
    assert station.errors == model.ERR_ADDR
    station.reset()
    assert station.errors == 0


def test_ring_unused_addresses():
    station = model.RingStation(RING_ID)
    station.write(model.REG_CONFIG, 0)
    for addr in range(model.REG_COUNT + 1, model.REGISTERS):
        assert serve(station, False, addr, 0xFFFFFFFF) == (True, False, RING_ID, addr, 0, True)
        assert station.errors == model.ERR_K | model.ERR_ADDR
        station.write(model.REG_STATUS, model.ERR_ADDR)
        assert serve(station, True, addr, 0xFFFFFFFF).ack
        assert station.errors == model.ERR_K | model.ERR_ADDR
        station.write(model.REG_STATUS, model.ERR_ADDR)
        assert station.errors == model.ERR_K
