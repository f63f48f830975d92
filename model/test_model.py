import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from slb_model import (  # noqa: E402
    DROP, EPOCH_ADVANCE, FORWARD, HASH_KEY, KEY_LOAD, KEY_STAGE, MAP_SWAP, MAP_WRITE,
    MASK32, REG_COMMAND, REG_CONTROL, REG_COUNT, REG_DATA, REG_TIME,
    SLOT_ADVANCE, STEER, SYN_ACK, Decision, Descriptor, SlbModel, byte_tables,
    cookie_state, cookie_words, flow_index, hash_rows, make_cookie, toeplitz,
    toeplitz_by_definition,
)

# the low 26 hex digits of the key, read off its literal
KEY_LOW_103 = 0x06446924300810041142D4D122
KEY_BITS_103_TO_1 = 0x32234921804080208A16A6891


def matches_key_vectors(key):
    tables = byte_tables(hash_rows(key))
    return (toeplitz(1, tables) == KEY_LOW_103
            and toeplitz(0b11, tables) == KEY_LOW_103 ^ KEY_BITS_103_TO_1)


def test_hash_single_bits_read_the_key():
    assert toeplitz(1) == KEY_LOW_103
    assert toeplitz(0b10) == KEY_BITS_103_TO_1
    assert toeplitz(0b11) == KEY_LOW_103 ^ KEY_BITS_103_TO_1


def test_hash_vectors_reject_a_flipped_key_bit():
    assert matches_key_vectors(HASH_KEY)
    assert not matches_key_vectors(HASH_KEY ^ (1 << 40))
    assert not matches_key_vectors(HASH_KEY ^ (1 << 1))


def test_hash_matches_its_definition():
    rng = random.Random(11)
    for _ in range(8):
        tuple_bits = rng.getrandbits(296)
        assert toeplitz(tuple_bits) == toeplitz_by_definition(tuple_bits)


def test_hash_fields():
    index = flow_index(1)
    assert index.bank == 0x2
    assert index.bucket == 0x24
    assert index.tag == (KEY_LOW_103 >> 11) & ((1 << 48) - 1)
    assert index.hazard_tag == (KEY_LOW_103 >> 59) & 0xFFFFFFFF
    assert index.map_index == KEY_LOW_103 >> 91


def test_cookie_message_words():
    descriptor = Descriptor(src_addr=0x44444444_33333333_22222222_11111111,
                            dst_addr=0x88888888_77777777_66666666_55555555,
                            src_port=0x1234, dst_port=0x5678)
    words = cookie_words(descriptor.tuple_bits, slot=3, mss_code=5)
    assert words[:8] == [0x11111111 * k for k in range(1, 9)]
    assert words[8] == 0x12345678
    assert words[9] == 0x061D0000


def test_cookie_first_round_by_hand():
    assert cookie_state(0, 0, 0, secret=1, rounds=1) == [
        0x80, 0x1, 0x0, 0x81, 0x80, 0x1, 0x0, 0x81]
    tcp = Descriptor(0, 0, 0, 0).tuple_bits
    assert cookie_state(tcp, 3, 5, secret=0, rounds=1) == [
        0x0E800003, 0x0E800003, 0, 0, 0, 0, 0x061D0000, 0]


def test_cookie_second_round_by_hand():
    assert cookie_state(0, 0, 0, secret=1, rounds=2) == [
        0x81081, 0x1080, 0x81000, 0x101000, 0x81081, 0x1080, 0x81000, 0x101000]


def cookie_as_written(source, destination, source_port, destination_port, protocol,
                      slot, mss_code, secret):
    mask = 0xFFFFFFFF
    s = [(secret >> 32 * k) & mask for k in range(4)]
    w = [(source >> 32 * k) & mask for k in range(4)]
    w += [(destination >> 32 * k) & mask for k in range(4)]
    w.append(source_port << 16 | destination_port)
    w.append(protocol << 24 | slot << 19 | mss_code << 16)
    x = [w[j] ^ s[j % 4] for j in range(8)]
    x[0] ^= w[8]
    x[1] ^= w[9]
    for r, amount in ((1, 7), (2, 12), (3, 19), (4, 25)):
        new = []
        for j in range(8):
            total = (x[j] + x[(j + 1) % 8]) & mask
            rotated = ((total << amount) | (total >> (32 - amount))) & mask
            new.append(rotated ^ x[(j + 3) % 8] ^ s[(j + r) % 4])
        x = new
    mac = 0
    for word in x:
        mac ^= word
    return slot << 27 | mss_code << 24 | (mac & 0xFFFFFF)


def test_cookie_matches_the_written_rounds():
    rng = random.Random(5)
    for _ in range(16):
        descriptor = Descriptor(rng.getrandbits(128), rng.getrandbits(128),
                                rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(8))
        slot, mss_code, secret = rng.getrandbits(5), rng.getrandbits(3), rng.getrandbits(128)
        assert make_cookie(descriptor.tuple_bits, slot, mss_code, secret) == cookie_as_written(
            descriptor.src_addr, descriptor.dst_addr, descriptor.src_port, descriptor.dst_port,
            descriptor.protocol, slot, mss_code, secret)


def test_cookie_of_zero_input():
    assert make_cookie(0, 0, 0, 0) == 0
    assert make_cookie(0, 0x1F, 0x7, 0) >> 24 == 0xFF


def programmed_model(engine=7, timeout=0):
    model = SlbModel()
    model.command(KEY_LOAD, key_select=0, data=0x0123456789ABCDEF_FEDCBA9876543210)
    model.command(KEY_LOAD, key_select=1, data=0x0F1E2D3C4B5A6978_8796A5B4C3D2E1F0)
    word = int.from_bytes(bytes([engine]) * 16, "little")
    for address in range(256):
        model.command(MAP_WRITE, address=address, data=word)
    model.command(MAP_SWAP)
    model.control(1 | timeout << 8)
    return model


def client(number=1):
    return Descriptor(src_addr=0x0A000000 + number, dst_addr=0xC6336410,
                      src_port=40000 + number, dst_port=443)


def with_flags(descriptor, **flags):
    copy = Descriptor.unpack(descriptor.pack())
    for name, value in flags.items():
        setattr(copy, name, value)
    return copy


def test_decision_bit_positions():
    assert Decision(handle=0xBEEF).pack() == 0xBEEF
    assert Decision(engine=0xA5).pack() == 0xA5 << 16
    assert Decision(action=DROP).pack() == 0x3000000
    assert Decision(cookie=0xFFFFFFFF).pack() == 0x03FFFFFFFC000000
    assert Decision(bank=7, bucket=0xFF, way=3).pack() == 0x7FFC00000000000000
    assert Decision(hit=True).pack() == 0x80 << 64
    assert Decision(installed=True).pack() == 0x100 << 64
    assert Decision(released=True).pack() == 0x200 << 64
    assert Decision(unvalidated=True).pack() == 0x400 << 64
    assert Decision(full=True).pack() == 0x800 << 64
    assert Decision(closed=True).pack() == 0x1000 << 64


def test_handshake_install_and_close():
    model = programmed_model()
    syn = with_flags(client(), syn=True, mss_code=5)
    answer = model.decide(syn)
    assert answer.action == SYN_ACK and answer.engine == 0
    assert answer.cookie >> 24 == 0x05
    index = flow_index(syn.tuple_bits)

    ack = with_flags(client(), ack=True, ack_number=answer.cookie + 1)
    installed = model.decide(ack)
    assert (installed.action, installed.engine, installed.installed) == (FORWARD, 7, True)
    assert (installed.bank, installed.bucket, installed.way) == (index.bank, index.bucket, 0)

    data = with_flags(client(), ack=True, ack_number=answer.cookie + 1000)
    assert model.decide(data).hit
    assert model.decide(with_flags(data, fin=True)).closed
    again = model.decide(with_flags(data, fin=True))
    assert again.hit and not again.closed
    assert model.decide(with_flags(data, rst=True)).closed
    assert model.decide(data).action == DROP


def test_syn_with_ack_is_not_answered():
    model = programmed_model()
    assert model.decide(with_flags(client(), syn=True, ack=True)).action == DROP
    assert model.decide(with_flags(client(), syn=True, fin=True)).action == SYN_ACK


def test_bad_cookie_and_non_tcp():
    model = programmed_model()
    answer = model.decide(with_flags(client(), syn=True))
    bad = with_flags(client(), ack=True, ack_number=answer.cookie + 2)
    assert model.decide(bad).action == DROP
    udp = with_flags(client(), protocol=17)
    decision = model.decide(udp)
    assert (decision.action, decision.engine, decision.hit) == (STEER, 7, False)


def test_cookie_window_and_staged_secret():
    model = programmed_model()
    answer = model.decide(with_flags(client(), syn=True))
    ack = with_flags(client(), ack=True, ack_number=answer.cookie + 1)
    model.command(KEY_STAGE, data=0x5555)
    model.command(SLOT_ADVANCE)
    assert model.keys[1] == 0x5555 and not model.armed
    assert model.cookie_valid(ack.tuple_bits, ack.ack_number)
    model.command(SLOT_ADVANCE)
    assert not model.cookie_valid(ack.tuple_bits, ack.ack_number)


def test_slot_wraps_for_the_previous_slot():
    model = programmed_model()
    for _ in range(31):
        model.command(SLOT_ADVANCE)
    answer = model.decide(with_flags(client(), syn=True))
    assert answer.cookie >> 27 == 31
    model.command(SLOT_ADVANCE)
    ack = with_flags(client(), ack=True, ack_number=answer.cookie + 1)
    assert model.decide(ack).installed


def fill_bucket(model, count):
    first = client(0)
    target = flow_index(first.tuple_bits)
    members = []
    number = 0
    while len(members) < count:
        candidate = client(number)
        number += 1
        index = flow_index(candidate.tuple_bits)
        if (index.bank, index.bucket) != (target.bank, target.bucket):
            continue
        cookie = model.cookie_for(candidate.tuple_bits, model.slot, 0)
        members.append(with_flags(candidate, ack=True, ack_number=cookie + 1))
    return members


def test_full_bucket_sets_the_overflow_mark():
    model = programmed_model()
    members = fill_bucket(model, 5)
    for way, ack in enumerate(members[:4]):
        assert model.decide(ack).way == way
    refused = model.decide(members[4])
    assert refused.action == STEER and refused.full and refused.engine == 7
    later = model.decide(with_flags(members[4], ack_number=members[4].ack_number + 1))
    assert later.action == STEER and later.unvalidated
    model.decide(with_flags(members[2], fin=True))
    assert model.decide(members[4]).way == 2


def test_install_into_an_empty_bucket_clears_the_mark():
    model = programmed_model()
    members = fill_bucket(model, 6)
    for ack in members[:4]:
        model.decide(ack)
    assert model.decide(members[4]).full
    for ack in members[:3]:
        model.decide(with_flags(ack, rst=True))
    assert model.decide(members[4]).way == 0
    stray = with_flags(members[5], ack_number=9)
    assert model.decide(stray).unvalidated
    for ack in members[:4]:
        model.decide(with_flags(ack, rst=True))
    model.decide(with_flags(members[4], rst=True))
    assert model.decide(members[5]).way == 0
    assert model.decide(with_flags(members[0], ack_number=9)).action == DROP


def test_expiry_takes_the_lowest_expired_way():
    model = programmed_model(timeout=2)
    members = fill_bucket(model, 6)
    for ack in members[:4]:
        model.decide(ack)
    model.command(EPOCH_ADVANCE)
    model.decide(with_flags(members[0], ack_number=5))
    assert model.decide(members[4]).full
    model.command(EPOCH_ADVANCE)
    installed = model.decide(members[4])
    assert installed.installed and installed.way == 1
    expired = model.decide(with_flags(members[2], ack_number=5))
    assert expired.hit and expired.way == 2


def test_install_takes_the_current_epoch():
    model = programmed_model(timeout=2)
    members = fill_bucket(model, 6)
    model.command(EPOCH_ADVANCE)
    for ack in members[:4]:
        model.decide(ack)
    model.command(EPOCH_ADVANCE)
    assert model.decide(members[4]).full
    model.command(EPOCH_ADVANCE)
    assert model.decide(members[4]).way == 0


def test_unwritten_map_is_refused():
    model = SlbModel()
    with pytest.raises(ValueError):
        model.decide(with_flags(client(), protocol=17))


def test_window_check_catches_a_side_dependent_command():
    case = gen_cases.Case("check", 1, 0)
    gen_cases.setup(case)
    connection = case.population.fresh(accept=case.room_for())
    case.command(SLOT_ADVANCE, traffic=True)
    case.send(connection.syn())
    with pytest.raises(AssertionError):
        case.wait()


def test_park_check_catches_a_packet_behind_its_install():
    case = gen_cases.Case("check", 1, 0)
    gen_cases.setup(case)
    connection = case.population.fresh(accept=case.room_for())
    case.establish(connection)
    case.send(connection.data())
    with pytest.raises(AssertionError):
        case.check_no_parks()


CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    values = {}
    address = 0
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        values[address] = int(line, 16)
        address += 1
    return values


def replay(name):
    # commands take effect when they are written
    stimulus = read_hex(CASES / f"{name}.stim.hex")
    expected = read_hex(CASES / f"{name}.expect.hex")
    model = SlbModel()
    data = [0, 0, 0, 0]
    control = 0
    seen = set()
    for position in range(len(stimulus)):
        word = stimulus[position]
        code, arg, payload = word >> 408, (word >> 384) & 0xFFFFFF, word & ((1 << 384) - 1)
        if code == gen_cases.OP_END:
            break
        if code == gen_cases.OP_DESCRIPTOR:
            descriptor = Descriptor.unpack(payload)
            assert descriptor.handle not in seen
            seen.add(descriptor.handle)
            assert model.decide(descriptor).pack() == expected[descriptor.handle], (
                f"{name}: handle {descriptor.handle:#06x}")
        elif code == gen_cases.OP_WRITE and not payload >> 36 & 1:
            address, value, strobe = arg & 0xFFF, payload & MASK32, payload >> 32 & 0xF
            if address in REG_DATA:
                number = REG_DATA.index(address)
                data[number] = gen_cases.merge_bytes(data[number], value, strobe)
            elif address == REG_CONTROL:
                control = gen_cases.merge_bytes(control, value, strobe)
                model.control(control)
            elif address == REG_COMMAND:
                staged = data[0] | data[1] << 32 | data[2] << 64 | data[3] << 96
                model.command(value & 0xF, value >> 8 & 0xFF, value >> 16 & 1, staged)
        elif code == gen_cases.OP_READ and not payload >> 64 & 1:
            address, value, mask = arg & 0xFFF, payload & MASK32, payload >> 32 & MASK32
            if address == REG_TIME:
                assert (model.time_register ^ value) & mask == 0
            elif address in REG_COUNT[:7]:
                assert model.snapshot_counters[REG_COUNT.index(address)] == value
    else:
        raise AssertionError(f"{name}: no end of case")
    assert seen == set(expected), f"{name}: expected decisions without a descriptor"
    return len(seen)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_case_replays_on_the_model(name):
    assert replay(name) > 0
