import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pktbuf_ref as ref  # noqa: E402
from pktbuf_ref import PktBuf, build_frame, corrupt_fcs, fcs, h0, h1  # noqa: E402

CASES = ROOT / "tests" / "cases"
BROADCAST = 0xFFFFFFFFFFFF


def station(number):
    return 0x020000000000 | number


def case_rows(name):
    text = (CASES / name).read_text().splitlines()
    return [line.split() for line in text if line and not line.startswith("#")]


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# FCS AND FRAME BUILDER

def test_fcs_check_value():
    assert fcs(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])


def test_fcs_matches_bitwise_crc():
    rng = random.Random(1)
    for length in (0, 1, 60, 1518):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert fcs(data) == bitwise_crc(data).to_bytes(4, "little")


def test_build_frame():
    frame = build_frame(station(2), station(1), length=100, pcp=5)
    assert len(frame) == 100
    assert ref.fcs_good(frame)
    assert frame[12:14] == b"\x81\x00" and frame[14] >> 5 == 5
    assert not ref.fcs_good(corrupt_fcs(frame))


# HASHES

@pytest.mark.parametrize("address, index0, index1", [
    (0x000000000001, 1, 1),         # bit 0 alone: S0 = 1, no rotation
    (0x000000000007, 7, 7),
    (0x000000000100, 256, 256),     # bit 8 is bit 8 of S0
    (0x000000000200, 1, 2),         # bit 9 is bit 0 of S1, rotated by one
    (0x020000000000, 32, 1),        # bit 41 is bit 5 of S4, rotated by four to bit 0
    (0x800000000000, 4, 128),       # bit 47 is bit 2 of S5, rotated by five to bit 7
    (0xFFFFFFFFFFFF, 0x1F8, 0x11F),  # five full slices give 0x1FF, then ^ 0x007 or ^ rotl(0x007, 5)
])
def test_hash_worked_values(address, index0, index1):
    assert (h0(address), h1(address)) == (index0, index1)


def test_hash_slices_random():
    rng = random.Random(2)
    for _ in range(200):
        address = rng.getrandbits(48)
        text = f"{address:048b}"[::-1]

        def field(high, low):
            return int(text[low:high + 1][::-1], 2)

        expect0 = (field(8, 0) ^ field(17, 9) ^ field(26, 18) ^ field(35, 27)
                   ^ field(44, 36) ^ field(47, 45))
        def rotate(value, places):
            return ((value << places) | (value >> (9 - places))) & 0x1FF

        expect1 = (field(8, 0) ^ rotate(field(17, 9), 1) ^ rotate(field(26, 18), 2)
                   ^ rotate(field(35, 27), 3) ^ rotate(field(44, 36), 4)
                   ^ rotate(field(47, 45), 5))
        assert (h0(address), h1(address)) == (expect0, expect1)


def test_address_byte_order():
    frame = build_frame(0x0123456789AB, station(1))
    assert frame[0] == 0x01 and frame[5] == 0xAB
    assert ref.mac_int(frame[0:6]) == 0x0123456789AB


# FRAME VALIDITY

@pytest.mark.parametrize("length", [64, 65, 1518, 1522])
def test_legal_lengths_forwarded(length):
    switch = PktBuf()
    result = switch.receive(0, build_frame(BROADCAST, station(1), length=length))
    assert result.status == "ok"
    assert switch.counter("RX_OK", 0) == 1


@pytest.mark.parametrize("frame, options, reason", [
    (build_frame(BROADCAST, station(1), length=64)[:63], {}, "short"),
    (build_frame(BROADCAST, station(1), length=1523), {}, "jabber"),
    (build_frame(BROADCAST, station(1), length=2000), {}, "jabber"),
    (corrupt_fcs(build_frame(BROADCAST, station(1))), {}, "fcs"),
    (build_frame(BROADCAST, station(1)), {"rx_er": True}, "rx_er"),
    (build_frame(BROADCAST, station(1)), {"partial_byte": True}, "partial byte"),
])
def test_errored_frames(frame, options, reason):
    switch = PktBuf()
    result = switch.receive(4, frame, **options)
    assert (result.status, result.reason) == ("error", reason)
    assert switch.counter("RX_ERR", 4) == 1
    assert switch.counter("RX_OK", 4) == switch.counter("RX_DROP", 4) == 0
    assert switch.read_reg(ref.FREE_CELLS) == 512
    assert switch.lookup(station(1)) is None


def test_short_frame_with_good_fcs_is_errored():
    body = ref.mac_bytes(BROADCAST) + ref.mac_bytes(station(1)) + bytes(44)
    assert switch_result(body + fcs(body)) == "short"


def switch_result(frame):
    return PktBuf().receive(0, frame).reason


def test_errored_frame_does_not_move_station():
    switch = PktBuf()
    switch.receive(2, build_frame(BROADCAST, station(9)))
    switch.receive(5, corrupt_fcs(build_frame(BROADCAST, station(9))))
    assert switch.lookup(station(9)).port == 2


# FORWARDING

def test_broadcast_goes_to_every_other_port():
    switch = PktBuf()
    result = switch.receive(3, build_frame(BROADCAST, station(1)))
    assert result.admitted == (0, 1, 2, 4, 5, 6, 7)


def test_group_address_floods():
    switch = PktBuf()
    switch.add_static(0x01005E000001, 6)
    result = switch.receive(0, build_frame(0x01005E000001, station(1)))
    assert result.admitted == (1, 2, 3, 4, 5, 6, 7)


def test_unknown_unicast_floods_and_known_goes_to_its_port():
    switch = PktBuf()
    assert switch.receive(0, build_frame(station(7), station(1))).admitted == (1, 2, 3, 4, 5, 6, 7)
    switch.receive(6, build_frame(BROADCAST, station(7)))
    assert switch.receive(0, build_frame(station(7), station(1))).admitted == (6,)


def test_same_port_stations_drop_and_free_cells():
    switch = PktBuf()
    switch.receive(2, build_frame(station(1), station(2)))
    switch.receive(2, build_frame(station(2), station(1)))
    for port in range(8):
        switch.drain(port)
    for _ in range(600):
        result = switch.receive(2, build_frame(station(1), station(2), length=1000))
        assert (result.status, result.reason) == ("drop", "no destination")
    assert switch.counter("RX_DROP", 2) == 601
    assert switch.read_reg(ref.FREE_CELLS) == 512
    assert switch.transmit(2) is None


def test_lookup_precedes_own_learn():
    switch = PktBuf()
    first = switch.receive(3, build_frame(station(4), station(4)))
    second = switch.receive(3, build_frame(station(4), station(4)))
    assert first.status == "ok" and len(first.admitted) == 7
    assert (second.status, second.reason) == ("drop", "no destination")


def test_early_lookup_misses_learn_of_frame_ending_first():
    switch = PktBuf()
    switch.begin_receive(1, station(5))
    switch.receive(5, build_frame(BROADCAST, station(5)))
    assert len(switch.receive(1, build_frame(station(5), station(1))).admitted) == 7
    assert switch.receive(1, build_frame(station(5), station(1))).admitted == (5,)


def test_sent_frame_is_unchanged_and_in_order():
    switch = PktBuf()
    frames = [build_frame(station(2), station(1), length=64 + n, payload=bytes([n]))
              for n in range(20)]
    switch.receive(4, build_frame(BROADCAST, station(2)))
    switch.drain(0)
    for frame in frames:
        switch.receive(0, frame)
    assert [data for _, data in switch.drain(4)] == frames


def test_fresh_fcs_replaces_stored_fcs():
    frame = build_frame(station(2), station(1), length=80)
    assert ref.transmitted(frame[:-4] + b"\x00\x00\x00\x00") == frame


# LEARNING AND THE TABLE

def test_learn_moves_station_and_clears_age():
    switch = PktBuf()
    switch.receive(1, build_frame(BROADCAST, station(3)))
    switch.age_tick()
    switch.age_tick()
    assert switch.lookup(station(3)).age == 2
    switch.receive(6, build_frame(BROADCAST, station(3)))
    entry = switch.lookup(station(3))
    assert (entry.port, entry.age) == (6, 0)


def test_group_source_not_learned():
    switch = PktBuf()
    result = switch.receive(1, build_frame(BROADCAST, 0x030000000001))
    assert result.status == "ok" and not result.learned
    assert switch.lookup(0x030000000001) is None


def test_static_entry_not_moved_by_learning():
    switch = PktBuf()
    assert switch.add_static(station(8), 2) == ref.FDB_DONE
    switch.receive(5, build_frame(BROADCAST, station(8)))
    entry = switch.lookup(station(8))
    assert (entry.port, entry.static) == (2, True)


def test_collision_sets_from_cases():
    rows = case_rows("fdb_collisions.txt")
    assert rows
    sets = {}
    for number, kind, order, address, index0, index1, result in rows:
        sets.setdefault(number, []).append((kind, int(order), address, int(index0),
                                            int(index1), result))
    for members in sets.values():
        switch = PktBuf()
        for port, (kind, _, address, index0, index1, result) in enumerate(members):
            assert (h0(address), h1(address)) == (index0, index1)
            assert not ref.is_group(address)
            switch.receive(port, build_frame(BROADCAST, address))
            entry = switch.lookup(address)
            if result == "none":
                assert entry is None
            else:
                way = int(result[-1])
                assert switch.table[way][(index0, index1)[way]] is entry
        kinds = {member[0] for member in members}
        assert len(kinds) == 1
        if "both" in kinds or "h0" in kinds:
            assert len({member[3] for member in members}) == 1
        if "both" in kinds or "h1" in kinds:
            assert len({member[4] for member in members}) == 1


def test_frame_without_cells_is_not_learned():
    switch = PktBuf()
    switch.write_reg(ref.PORT_LIMIT, 511)
    for number in range(21):
        assert switch.receive(0, build_frame(station(2), station(1), length=1522)).status == "ok"
    assert switch.read_reg(ref.FREE_CELLS) == 512 - 21 * 24
    result = switch.receive(3, build_frame(station(2), station(30), length=8 * 64 + 1))
    assert (result.status, result.reason) == ("drop", "no cell")
    assert switch.lookup(station(30)) is None
    assert switch.read_reg(ref.FREE_CELLS) == 8
    assert switch.receive(3, build_frame(station(2), station(30), length=8 * 64)).status == "ok"
    assert switch.read_reg(ref.FREE_CELLS) == 0


# AGING

def test_entry_removed_on_fourth_tick():
    switch = PktBuf()
    switch.receive(1, build_frame(BROADCAST, station(3)))
    for age in (1, 2, 3):
        switch.age_tick()
        assert switch.lookup(station(3)).age == age
    switch.age_tick()
    assert switch.lookup(station(3)) is None


def test_aging_ticks_follow_age_period():
    switch = PktBuf()
    switch.write_reg(ref.AGE_PERIOD, 10)
    switch.receive(1, build_frame(BROADCAST, station(3)))
    assert switch.advance(10 * 1024 - 1) == 0
    assert switch.advance(1) == 1
    assert switch.advance(3 * 10 * 1024) == 3
    assert switch.lookup(station(3)) is None


def test_aging_off_and_static_entries_kept():
    switch = PktBuf()
    switch.add_static(station(4), 4)
    switch.receive(1, build_frame(BROADCAST, station(3)))
    switch.write_reg(ref.AGE_PERIOD, 0)
    assert switch.advance(10 ** 12) == 0
    assert switch.lookup(station(3)) is not None
    for _ in range(10):
        switch.age_tick()
    assert switch.lookup(station(3)) is None
    entry = switch.lookup(station(4))
    assert (entry.static, entry.age) == (True, 0)


# TABLE COMMANDS

def test_table_commands():
    switch = PktBuf()
    address = 0x02AB_CDEF_1234
    assert switch.add_static(address, 5) == ref.FDB_DONE
    low, high = switch.read_entry(0, h0(address))
    assert low == 0xCDEF1234
    assert high == 0x02AB | 5 << 16 | 1 << 24 | 1 << 25

    switch.receive(1, build_frame(BROADCAST, station(3)))
    switch.age_tick()
    assert switch.add_static(station(3), 7) == ref.FDB_DONE
    entry = switch.lookup(station(3))
    assert (entry.port, entry.static, entry.age) == (7, True, 0)

    assert switch.delete(address) == ref.FDB_DONE
    assert switch.lookup(address) is None
    assert switch.delete(address) == ref.FDB_MISS
    assert switch.read_reg(ref.FDB_CMD) == ref.FDB_MISS << 9


def test_add_static_to_full_index():
    both = [row for row in case_rows("fdb_collisions.txt") if row[1] == "both"]
    rows = [row for row in both if row[0] == both[0][0]]
    switch = PktBuf()
    for row in rows[:2]:
        assert switch.add_static(row[3], 1) == ref.FDB_DONE
    assert switch.add_static(rows[2][3], 1) == ref.FDB_MISS


def test_commands_refused_before_ready():
    switch = PktBuf()
    switch.reset(ready=False)
    assert switch.add_static(station(1), 1) == ref.FDB_NOT_READY
    assert switch.read_reg(ref.STATUS) & 1 == 0


# CLASS MAPPING

def test_class_map_cases():
    rows = case_rows("class_map.txt")
    assert len({row[0] for row in rows}) == 3
    for classes, pcp_map, default, ethertype, byte14, expect in rows:
        switch = PktBuf(int(classes))
        switch.write_reg(ref.PCP_MAP, int(pcp_map, 16))
        switch.write_reg(ref.PORT_CFG + 2, int(default))
        frame = bytearray(build_frame(BROADCAST, station(1)))
        frame[12:14] = int(ethertype, 16).to_bytes(2, "big")
        frame[14] = int(byte14, 16)
        frame = bytes(frame[:-4]) + fcs(frame[:-4])
        assert switch.receive(2, frame).cls == int(expect)


@pytest.mark.parametrize("classes, mapping", [
    (2, [0, 0, 0, 0, 1, 1, 1, 1]),
    (4, [0, 0, 1, 1, 2, 2, 3, 3]),
    (8, [0, 1, 2, 3, 4, 5, 6, 7]),
])
def test_pcp_map_reset(classes, mapping):
    switch = PktBuf(classes)
    value = switch.read_reg(ref.PCP_MAP)
    assert [value >> (3 * k) & 7 for k in range(8)] == mapping
    for pcp in range(8):
        frame = build_frame(BROADCAST, station(1), pcp=pcp)
        assert switch.receive(0, frame).cls == mapping[pcp]


def test_class_clamped_to_last():
    switch = PktBuf(4)
    switch.write_reg(ref.PCP_MAP, 0o76543210)
    assert switch.read_reg(ref.PCP_MAP) == 0o76543210
    classes = [switch.receive(0, build_frame(BROADCAST, station(1), pcp=pcp)).cls
               for pcp in range(8)]
    assert classes == [0, 1, 2, 3, 3, 3, 3, 3]


def test_untagged_uses_port_default():
    switch = PktBuf(8)
    switch.write_reg(ref.PORT_CFG + 1, 6)
    assert switch.receive(1, build_frame(BROADCAST, station(1))).cls == 6
    assert switch.receive(2, build_frame(BROADCAST, station(2))).cls == 0
    assert switch.receive(1, build_frame(BROADCAST, station(1), pcp=2)).cls == 2


# BUFFER AND ADMISSION

@pytest.mark.parametrize("length, cells", [(64, 1), (128, 2), (129, 3), (1518, 24), (1522, 24)])
def test_cells_per_frame(length, cells):
    switch = PktBuf()
    switch.receive(0, build_frame(BROADCAST, station(1), length=length))
    assert switch.read_reg(ref.FREE_CELLS) == 512 - cells


def test_broadcast_stored_once_and_freed_after_last_copy():
    switch = PktBuf()
    switch.receive(0, build_frame(BROADCAST, station(1), length=200))
    for port in range(1, 7):
        switch.transmit(port)
        assert switch.read_reg(ref.FREE_CELLS) == 508
    switch.transmit(7)
    assert switch.read_reg(ref.FREE_CELLS) == 512
    assert [switch.counter("TX_OK", p) for p in range(8)] == [0] + [1] * 7


def test_port_limit_refuses_copies():
    switch = PktBuf(4)
    switch.write_reg(ref.PORT_LIMIT, 2)
    switch.receive(5, build_frame(BROADCAST, station(5)))
    for port in range(8):
        switch.drain(port)
    for pcp in (0, 4, 6):
        switch.receive(0, build_frame(station(5), station(1), pcp=pcp))
    assert switch.port_entries(5) == 2
    assert switch.read_reg(ref.QDROP + 8 * 5 + 3) == 1
    assert switch.counter("RX_OK", 0) == 2
    assert switch.counter("RX_DROP", 0) == 1
    assert switch.read_reg(ref.FREE_CELLS) == 510

    result = switch.receive(1, build_frame(BROADCAST, station(2), pcp=2))
    assert result.status == "ok" and result.refused == (5,)
    assert switch.read_reg(ref.QDROP + 8 * 5 + 1) == 1

    switch.start(5)
    assert switch.port_entries(5) == 1
    assert switch.receive(0, build_frame(station(5), station(1))).admitted == (5,)


def test_queue_entries_run_out():
    switch = PktBuf(4)
    assert switch.read_reg(ref.FREE_ENTRIES) == 480
    switch.write_reg(ref.PORT_LIMIT, 511)
    switch.receive(1, build_frame(BROADCAST, station(2)))
    for port in range(8):
        switch.drain(port)
    for _ in range(480):
        assert switch.receive(0, build_frame(station(2), station(1))).status == "ok"
    assert switch.read_reg(ref.FREE_ENTRIES) == 0
    result = switch.receive(0, build_frame(station(2), station(1)))
    assert (result.status, result.reason) == ("drop", "every copy refused")
    assert switch.read_reg(ref.QDROP + 8 * 1 + 0) == 1
    assert switch.read_reg(ref.FREE_CELLS) == 32


@pytest.mark.parametrize("classes", [2, 3, 8])
def test_entries_for_copies(classes):
    assert PktBuf(classes).read_reg(ref.FREE_ENTRIES) == 512 - 8 * classes


# EGRESS SCHEDULING

def queue_backlog(switch, port, backlog):
    switch.write_reg(ref.PCP_MAP, 0o76543210)
    for cls, count in enumerate(backlog):
        for number in range(count):
            switch.receive((port + 1) % 8, build_frame(station(port), station(100 + cls),
                                                       pcp=cls, payload=bytes([cls, number])))


def test_wrr_sequences_through_frames():
    rows = case_rows("wrr_sequences.txt")
    assert len(rows) >= 5
    for name, classes, strict, weights, backlog, order in rows:
        switch = PktBuf(int(classes))
        switch.write_reg(ref.PORT_LIMIT, 511)
        weights = [int(w) for w in weights.split(",")]
        switch.write_reg(ref.WRR_WEIGHT + 4, sum(w << (4 * c) for c, w in enumerate(weights)))
        switch.write_reg(ref.PORT_CFG + 4, int(strict, 16) << 8)
        switch.receive(4, build_frame(BROADCAST, station(4)))
        switch.drain(0)
        queue_backlog(switch, 4, [int(b) for b in backlog.split(",")])
        sent = [cls for cls, _ in switch.drain(4)]
        assert sent == [int(c) for c in order.split(",")], name


def test_wrr_worked_sequence():
    order = ref.wrr_order(4, (1, 2, 3, 4), 0x00, (10, 10, 10, 10))
    assert order[:20] == [0, 1, 1, 2, 2, 2, 3, 3, 3, 3] * 2
    assert order[20:] == [0, 1, 1, 2, 2, 2, 3, 3, 0, 1, 1, 2, 0, 1, 1, 0, 0, 0, 0, 0]


def test_strict_highest_first():
    assert ref.wrr_order(4, (1, 1, 1, 1), 0x06, (2, 2, 2, 2)) == [2, 2, 1, 1, 0, 3, 0, 3]


def test_zero_weight_served_as_one():
    assert ref.wrr_order(2, (0, 0), 0x00, (3, 3)) == [0, 1, 0, 1, 0, 1]


def test_reload_only_when_no_waiting_class_has_credit():
    order = ref.wrr_order(2, (1, 3), 0x00, (4, 1))
    assert order == [0, 1, 0, 0, 0]


def test_port_reset_clears_credits_and_pointer():
    switch = PktBuf(4)
    switch.write_reg(ref.PORT_CFG + 4, 0)
    switch.receive(4, build_frame(BROADCAST, station(4)))
    switch.drain(0)
    queue_backlog(switch, 4, [3, 3, 3, 3])
    assert [switch.transmit(4)[0] for _ in range(2)] == [0, 1]
    assert switch.ports[4].credits == [0, 1, 3, 4]
    switch.write_reg(ref.PORT_RESET, 1 << 4)
    assert switch.ports[4].credits == [0, 0, 0, 0] and switch.ports[4].pointer == 0
    assert [switch.transmit(4)[0] for _ in range(4)] == [0, 1, 1, 2]


def test_port_reset_mid_transmit():
    switch = PktBuf()
    switch.receive(0, build_frame(BROADCAST, station(1), length=1518))
    switch.receive(0, build_frame(BROADCAST, station(1), length=64))
    assert switch.read_reg(ref.FREE_CELLS) == 512 - 25
    switch.start(3)
    switch.write_reg(ref.PORT_RESET, 1 << 3)
    assert switch.counter("TX_OK", 3) == 0
    for port in (1, 2, 4, 5, 6, 7):
        assert len(switch.transmit(port)[1]) == 1518
    assert switch.read_reg(ref.FREE_CELLS) == 511
    assert len(switch.transmit(3)[1]) == 64


# COUNTERS AND REGISTERS

def test_counters_wrap_at_16_bits():
    switch = PktBuf()
    bad = corrupt_fcs(build_frame(BROADCAST, station(1)))
    for _ in range(0x10001):
        switch.receive(7, bad)
    assert switch.read_reg(ref.RX_ERR + 4 * 7) == 1


def test_frames_before_ready():
    switch = PktBuf()
    switch.reset(ready=False)
    assert switch.receive(0, build_frame(BROADCAST, station(1))).reason == "not ready"
    assert switch.receive(0, corrupt_fcs(build_frame(BROADCAST, station(1)))).status == "error"
    assert (switch.counter("RX_DROP", 0), switch.counter("RX_ERR", 0)) == (1, 1)
    assert switch.lookup(station(1)) is None
    assert switch.read_reg(ref.FREE_CELLS) == 512


@pytest.mark.parametrize("classes", [2, 4, 8])
def test_reset_values(classes):
    switch = PktBuf(classes)
    assert switch.read_reg(ref.ID) == 0x504B0100
    assert switch.read_reg(ref.STATUS) == 1
    assert switch.read_reg(ref.AGE_PERIOD) == 8606400
    assert switch.read_reg(ref.PORT_LIMIT) == 48
    assert switch.read_reg(ref.FREE_CELLS) == 512
    for port in range(8):
        assert switch.read_reg(ref.PORT_CFG + port) == 1 << (8 + classes - 1)
        weights = switch.read_reg(ref.WRR_WEIGHT + port)
        fields = [weights >> (4 * c) & 15 for c in range(8)]
        assert fields == [c + 1 if c < classes else 0 for c in range(8)]
        assert sum(1 for field in fields if field) == classes


def test_unmapped_and_reserved_bits():
    switch = PktBuf(4)
    for address in (0x000D, 0x000F, 0x0080, 0x0100, 0xFFFF):
        switch.write_reg(address, 0xFFFFFFFF)
        assert switch.read_reg(address) == 0
    switch.write_reg(ref.PORT_LIMIT, 0xFFFFFFFF)
    assert switch.read_reg(ref.PORT_LIMIT) == 511
    switch.write_reg(ref.AGE_PERIOD, 0xFFFFFFFF)
    assert switch.read_reg(ref.AGE_PERIOD) == 0xFFFFFF
    switch.write_reg(ref.WRR_WEIGHT, 0xFFFFFFFF)
    assert switch.read_reg(ref.WRR_WEIGHT) == 0xFFFF
    assert switch.read_reg(ref.QDROP + 4) == 0


# GENERATED CASES

def test_cases_up_to_date():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_cases_name_generator():
    for path in CASES.glob("*.txt"):
        assert path.read_text().startswith("# Generated by model/gen_cases.py"), path.name
