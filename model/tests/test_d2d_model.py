import pathlib
import random
import subprocess
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))
import d2d_model as m  # noqa: E402


# CRC

def crc_bit_serial(beats):
    crc = 0xFFFFFFFF
    for beat in m.without_crc(beats):
        for bit in range(m.BEAT_BITS):
            feedback = (crc ^ (beat >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xEDB88320
    return crc ^ 0xFFFFFFFF


def random_flit(rng):
    flit = m.Flit(m.FLIT_DATA, seq=rng.randrange(256), ack=rng.randrange(256), nak=rng.randrange(4),
                  credits={k: rng.randrange(256) for k in m.CREDIT_KINDS})
    flit.slots = [
        m.Message(m.SLOT_W, {"data": rng.getrandbits(256), "strb": rng.getrandbits(32), "last": 1}, 1),
        None,
        m.Message(m.SLOT_AR, {"id": rng.getrandbits(12), "addr": rng.getrandbits(48), "len": 3, "lock": 1}),
        m.Message(m.SLOT_R, {"data": rng.getrandbits(256), "id": 0x805, "resp": 2, "last": 1}, 0),
    ]
    return flit


def test_crc_matches_bit_serial_order():
    rng = random.Random(1)
    for beats in ([1, 0, 0, 0], [0, 0, 0, 1 << 511], random_flit(rng).encode()):
        assert m.flit_crc(beats) == crc_bit_serial(beats)


def test_crc_of_stored_copy_plus_linear_sampled_fields():
    rng = random.Random(2)
    for _ in range(20):
        flit = random_flit(rng)
        wire = flit.encode()
        stored = flit.encode(sampled=False)
        sampled = m.sampled_only(wire)
        crc = m.get_bits(stored[3], m.CF_CRC_LSB, 32) ^ m.linear_crc(sampled)
        assert crc == m.get_bits(wire[3], m.CF_CRC_LSB, 32)
        assert m.crc_good(wire)


def test_flit_round_trip_and_corruption():
    rng = random.Random(3)
    flit = random_flit(rng)
    beats = flit.encode()
    back = m.decode_flit(beats)
    assert back.seq == flit.seq and back.ack == flit.ack and back.credits == flit.credits
    assert [m.encode_slot(s) for s in back.slots] == [m.encode_slot(s) for s in flit.slots]
    assert back.slots[2].fields["lock"] == 1 and back.slots[1] is None
    for beat in range(4):
        broken = list(beats)
        broken[beat] ^= 1 << rng.randrange(512)
        assert m.decode_flit(broken) is None


def test_control_field_positions():
    flit = m.Flit(m.FLIT_DATA, heard=0, seq=0xA5, ack=0x3C, nak=2,
                  credits={"aw": 1, "ar": 2, "b": 3, "wres": 4, "rres": 5, "shared": 6})
    beat0 = flit.encode()[0]
    assert beat0 & 3 == m.FLIT_DATA
    assert (beat0 >> 3) & 0xFF == 0xA5
    assert (beat0 >> 11) & 0xFF == 0x3C
    assert (beat0 >> 19) & 3 == 2
    assert [(beat0 >> lsb) & 0xFF for lsb in (21, 29, 37, 45, 53, 61)] == [1, 2, 3, 4, 5, 6]
    assert beat0 >> 69 & ((1 << (192 - 69)) - 1) == 0


def test_crc_vectors_file_is_current(tmp_path):
    path = MODEL.parent / "tests" / "cases" / "crc_vectors.txt"
    before = path.read_text()
    subprocess.run([sys.executable, str(MODEL / "crc_vectors.py")], check=True)
    assert path.read_text() == before


# Link

def run_link(a, b, steps, rng, error_rate=0.0, fabric=None):
    """Exchange flits for a number of flit slots; corrupt each with error_rate."""
    for _ in range(steps):
        for sender, receiver in ((a, b), (b, a)):
            beats = sender.transmit()
            if beats is None:
                continue
            if rng.random() < error_rate:
                beats = list(beats)
                beats[rng.randrange(4)] ^= 1 << rng.randrange(512)
            receiver.receive(beats)
        if fabric:
            fabric()


def bring_up(a, b, rng, stagger=0, error_rate=0.0):
    a.start_init()
    for _ in range(stagger):
        a.transmit()
    b.start_init()
    run_link(a, b, 200, rng, error_rate)
    assert a.state == "UP" and b.state == "UP"


def drain(endpoint, delivered):
    while endpoint.inbound:
        kind, message = endpoint.inbound.popleft()
        endpoint.free(kind)
        delivered.append(message.fields["data"])


@pytest.mark.parametrize("seed", range(6))
def test_link_delivers_in_order_exactly_once_under_errors(seed):
    rng = random.Random(seed)
    a, b = m.LinkEndpoint(), m.LinkEndpoint(replay_timeout=256)
    bring_up(a, b, rng, stagger=rng.randrange(80), error_rate=0.2)
    sent_ab, sent_ba, got_ab, got_ba = [], [], [], []
    for index in range(300):
        a.outbound[m.SLOT_W].append(m.Message(m.SLOT_W, {"data": index, "strb": 1, "last": 1}))
        b.outbound[m.SLOT_R].append(m.Message(m.SLOT_R, {"data": index, "id": 1, "last": 1}))
        sent_ab.append(index)
        sent_ba.append(index)

    def fabric():
        if rng.random() < 0.7:
            drain(b, got_ab)
            drain(a, got_ba)

    run_link(a, b, 3000, rng, error_rate=0.05, fabric=fabric)
    run_link(a, b, 2000, rng, fabric=fabric)
    assert got_ab == sent_ab and got_ba == sent_ba
    assert a.state == "UP" and b.state == "UP"
    assert a.counters["crc_errors"] + b.counters["crc_errors"] > 0


def test_link_credits_bound_inbound_region():
    rng = random.Random(7)
    a, b = m.LinkEndpoint(), m.LinkEndpoint()
    bring_up(a, b, rng)
    for index in range(100):
        a.outbound[m.SLOT_W].append(m.Message(m.SLOT_W, {"data": index, "last": 1}))
    run_link(a, b, 200, rng)
    # the fabric never frees, so exactly the reserved W and the shared region are filled
    assert len(b.inbound) == m.RESET_CREDITS["wres"] + m.RESET_CREDITS["shared"]
    kinds = [kind for kind, _ in b.inbound]
    assert kinds.count("wres") == 8 and kinds.count("shared") == 48


def test_lost_credit_return_is_sent_again_by_idle_ctrl():
    rng = random.Random(8)
    a, b = m.LinkEndpoint(sizes={**m.RESET_CREDITS, "b": 1}), m.LinkEndpoint(sizes={**m.RESET_CREDITS, "b": 1})
    bring_up(a, b, rng)
    a.outbound[m.SLOT_B].extend(m.Message(m.SLOT_B, {"id": i}) for i in range(2))
    run_link(a, b, 10, rng)
    assert len(b.inbound) == 1
    kind, _ = b.inbound.popleft()
    b.free(kind)
    lost = b.transmit()                      # the credit-return CTRL, lost on the wire
    assert m.decode_flit(lost).ftype == m.FLIT_CTRL
    run_link(a, b, 40, rng)
    assert len(b.inbound) == 1               # the second B arrived after the idle CTRL


def test_staggered_init_with_corrupted_inits_comes_up():
    for seed in range(10):
        rng = random.Random(seed)
        a, b = m.LinkEndpoint(), m.LinkEndpoint()
        bring_up(a, b, rng, stagger=rng.randrange(300 // 4), error_rate=0.3)


def test_one_sided_reset_restarts_both_sides():
    rng = random.Random(9)
    a, b = m.LinkEndpoint(), m.LinkEndpoint()
    bring_up(a, b, rng)
    a.reset()
    run_link(a, b, 20, rng)          # the down state outlasts the flits in flight
    a.start_init()
    run_link(a, b, 5, rng)
    assert b.state == "DOWN" and b.restarts == 1
    b.start_init()
    run_link(a, b, 50, rng)
    assert a.state == "UP" and b.state == "UP"


# ID remapping (second review cases 1 and 2)

def test_case1_exclusive_ids_differ_for_far_ids_differing_in_top_bit():
    assert m.exclusive_local_id(0x005, old_rule=True) == m.exclusive_local_id(0x805, old_rule=True) == 0x805
    assert m.exclusive_local_id(0x005) == 0x1005
    assert m.exclusive_local_id(0x805) == 0x1805
    table = m.IdRemap(depth=4)
    assert table.request(0x005, exclusive=True) == 0x1005
    assert table.request(0x805, exclusive=True) == 0x1805
    assert table.release(0x1805) == 0x805
    assert table.release(0x1005) == 0x005


def test_case2_request_waits_behind_outstanding_exclusive():
    table = m.IdRemap(depth=4)
    assert table.request(0x005, exclusive=True) == 0x1005
    assert table.request(0x005) is None
    assert table.request(0x005, exclusive=True) is None
    assert table.request(0x006) == 0
    table.release(0x1005)
    assert table.request(0x005) == 1


def test_exclusive_waits_for_far_id_to_drain_and_limit_holds():
    table = m.IdRemap(depth=2)
    assert table.request(0x005) == 0
    assert table.request(0x005) == 0
    assert table.request(0x006) is None          # limit of two outstanding
    table.release(0)
    assert table.request(0x005, exclusive=True) is None
    table.release(0)
    assert table.request(0x005, exclusive=True) == 0x1005
    assert table.outstanding() == 1


# Slave port drain (second review cases 3 and 5)

def test_case3_w_before_aw_is_not_accepted():
    port = m.SlavePort(depth=4)
    assert not port.w_ready()
    assert not port.accept_w("early")
    assert port.accept_aw(7, awlen=1)
    assert port.accept_w("beat0")
    responses = port.link_down()
    assert responses == [("B", 7, m.RESP_SLVERR)]
    assert port.forwarded_w == ["beat0"] and port.idle()


def test_case5_partly_returned_read_gets_only_undelivered_beats():
    port = m.SlavePort(depth=4)
    assert port.accept_ar(3, arlen=7)
    assert port.accept_ar(4, arlen=0)
    for _ in range(5):
        port.r_beat(3, m.RESP_OKAY, False)
    responses = port.link_down()
    r3 = [r for r in responses if r[1] == 3]
    assert len(r3) == 3 and [r[3] for r in r3] == [False, False, True]
    assert [r for r in responses if r[1] == 4] == [("R", 4, m.RESP_SLVERR, True)]
    assert not port.accept_ar(5, arlen=0)


# Flush handshake (second review case 4)

def handshake_faults(seed, restart_anywhere):
    """Clears that meet a side passing traffic, under random resets of either domain."""
    rng = random.Random(seed)
    h = m.FlushHandshake(restart_anywhere=restart_anywhere)
    faults = []
    for step in range(600):
        if step < 400 and rng.random() < 0.02:
            h.link_reset()
        if step < 400 and rng.random() < 0.02:
            h.fab_reset()
        before = len(h.events)
        h.link_step(init_done=rng.random() < 0.3)
        if len(h.events) > before and h.fab_state == "UP":
            faults.append((step, "link_clear while the fab side is up"))
        before = len(h.events)
        h.fab_step(idle=rng.random() < 0.5)
        if len(h.events) > before and h.link_state == "UP":
            faults.append((step, "fab_clear while the link is up"))
        h.propagate()
    if not (h.link_state == "UP" and h.fab_state == "UP"):
        faults.append((600, "not up after the resets stop"))
    return faults


@pytest.mark.parametrize("seed", range(40))
def test_case4_pointers_clear_only_under_the_handshake(seed):
    assert handshake_faults(seed, restart_anywhere=False) == []
    assert handshake_faults(seed, restart_anywhere=True) == []


# Two bridges back to back

def test_two_bridges_writes_complete_once_under_errors():
    rng = random.Random(11)
    a, b = m.LinkEndpoint(), m.LinkEndpoint()
    bring_up(a, b, rng, error_rate=0.1)
    slave = m.SlavePort(depth=8)
    table = m.IdRemap(depth=4)
    memory_pending = []
    completed = []
    next_id = iter(range(10**6))
    issued = []

    def fabric():
        # slave port of bridge A: new single-beat writes, far IDs from a small set
        if rng.random() < 0.5:
            wid = rng.choice([0x005, 0x805, 0x006])
            if slave.accept_aw(wid, 0):
                serial = next(next_id)
                issued.append((wid, serial))
                a.outbound[m.SLOT_AW].append(m.Message(m.SLOT_AW, {"id": wid, "addr": serial, "len": 0}))
                slave.accept_w(serial)
                a.outbound[m.SLOT_W].append(m.Message(m.SLOT_W, {"data": serial, "strb": 1, "last": 1}))
        # master port of bridge B: remap AW, memory answers in any order of local IDs
        while b.inbound:
            kind, message = b.inbound[0]
            if message.slot_type == m.SLOT_AW:
                local = table.request(message.fields["id"])
                if local is None:
                    break
                memory_pending.append((local, message.fields["addr"]))
            b.inbound.popleft()
            b.free(kind)
        if memory_pending and rng.random() < 0.5:
            choices = {}
            for position, (local, serial) in enumerate(memory_pending):
                choices.setdefault(local, position)
            position = rng.choice(list(choices.values()))
            local, serial = memory_pending.pop(position)
            far = table.release(local)
            b.outbound[m.SLOT_B].append(m.Message(m.SLOT_B, {"id": far, "resp": m.RESP_OKAY}))
        while a.inbound:
            kind, message = a.inbound.popleft()
            a.free(kind)
            completed.append(slave.b(message.fields["id"]))

    run_link(a, b, 3000, rng, error_rate=0.05, fabric=fabric)
    assert len(issued) > 100
    assert len(completed) + len(slave.writes) == len(issued)
    assert all(resp == m.RESP_OKAY for _, resp in completed)
