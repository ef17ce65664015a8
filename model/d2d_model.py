"""Transaction-level reference model of the Haridwar-D2D bridge."""

import zlib
from collections import deque
from dataclasses import dataclass, field

# Flit and slot layout, as in the RTL package
BEAT_BITS = 512
BEATS_PER_FLIT = 4
SLOT_BITS = 320
CTRL_BITS = 192
PAYLOAD_BITS = 316
SLOT_TYPE_LSB = 317
SLOT_KIND_BIT = 316

SLOT_EMPTY, SLOT_AW, SLOT_W, SLOT_AR, SLOT_R, SLOT_B = range(6)
KIND_RESERVED, KIND_SHARED = 0, 1
FLIT_INIT, FLIT_DATA, FLIT_CTRL = 1, 2, 3

CF_TYPE_LSB = 0
CF_HEARD_BIT = 2
CF_SEQ_LSB = 3
CF_ACK_LSB = 11
CF_NAK_LSB = 19
CREDIT_KINDS = ("aw", "ar", "b", "wres", "rres", "shared")
CF_CREDIT_LSB = {"aw": 21, "ar": 29, "b": 37, "wres": 45, "rres": 53, "shared": 61}
CF_SAMPLED_LSB = 11
CF_SAMPLED_BITS = 58
CF_CRC_LSB = 160

ID_BITS = 12
LOCAL_ID_BITS = 13
REPLAY_FLITS = 32
SEQ_MOD = 256
NAK_MOD = 4
CREDIT_MOD = 256
IDLE_CTRL_CYCLES = 64

RESET_CREDITS = {"aw": 8, "ar": 8, "b": 8, "wres": 8, "rres": 8, "shared": 48}

# AW/AR, W, R and B payload fields: name -> (lsb, width)
AX_FIELDS = {"id": (0, 12), "addr": (12, 48), "len": (60, 8), "size": (68, 3), "burst": (71, 2),
             "lock": (73, 1), "cache": (74, 4), "prot": (78, 3), "qos": (81, 4), "region": (85, 4)}
W_FIELDS = {"data": (0, 256), "strb": (256, 32), "last": (288, 1)}
R_FIELDS = {"data": (0, 256), "id": (256, 12), "resp": (268, 2), "last": (270, 1)}
B_FIELDS = {"id": (0, 12), "resp": (12, 2)}
PAYLOAD_FIELDS = {SLOT_AW: AX_FIELDS, SLOT_AR: AX_FIELDS, SLOT_W: W_FIELDS, SLOT_R: R_FIELDS,
                  SLOT_B: B_FIELDS}

RESP_OKAY, RESP_EXOKAY, RESP_SLVERR = 0, 1, 2


def get_bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put_bits(value, lsb, width, field_value):
    if field_value >> width:
        raise ValueError(f"value {field_value:#x} does not fit in {width} bits")
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | (field_value << lsb)


# CRC-32

def flit_bytes(beats):
    """The 256 bytes of a flit, beat 0 bit 0 first as the LSB of byte 0."""
    return b"".join(beat.to_bytes(BEAT_BITS // 8, "little") for beat in beats)


def without_crc(beats):
    beats = list(beats)
    beats[3] = put_bits(beats[3], CF_CRC_LSB, 32, 0)
    return beats


def flit_crc(beats):
    """CRC-32 (IEEE 802.3, reflected) over the flit with the CRC field taken as zero."""
    return zlib.crc32(flit_bytes(without_crc(beats)))


_ZERO_FLIT_CRC = zlib.crc32(bytes(BEAT_BITS // 8 * BEATS_PER_FLIT))


def linear_crc(beats):
    """CRC with zero init and no final xor; the TX stage xors this of the sampled fields."""
    return flit_crc(beats) ^ _ZERO_FLIT_CRC


def crc_good(beats):
    return get_bits(beats[3], CF_CRC_LSB, 32) == flit_crc(beats)


# Messages and slots

@dataclass
class Message:
    """One AW, W, AR, R or B message; fields are the payload fields by name."""
    slot_type: int
    fields: dict
    kind: int = 0

    def payload(self):
        value = 0
        for name, (lsb, width) in PAYLOAD_FIELDS[self.slot_type].items():
            value = put_bits(value, lsb, width, self.fields.get(name, 0))
        return value


def encode_slot(message):
    if message is None:
        return 0
    kind = message.kind if message.slot_type in (SLOT_W, SLOT_R) else 0
    return (message.slot_type << SLOT_TYPE_LSB) | (kind << SLOT_KIND_BIT) | message.payload()


def decode_slot(slot):
    slot_type = get_bits(slot, SLOT_TYPE_LSB, 3)
    if slot_type == SLOT_EMPTY:
        return None
    if slot_type not in PAYLOAD_FIELDS:
        raise ValueError(f"slot type {slot_type} is not defined")
    fields = {name: get_bits(slot, lsb, width)
              for name, (lsb, width) in PAYLOAD_FIELDS[slot_type].items()}
    return Message(slot_type, fields, get_bits(slot, SLOT_KIND_BIT, 1))


# Flits

@dataclass
class Flit:
    ftype: int
    heard: int = 0
    seq: int = 0
    ack: int = 0
    nak: int = 0
    credits: dict = field(default_factory=lambda: {kind: 0 for kind in CREDIT_KINDS})
    slots: list = field(default_factory=lambda: [None] * BEATS_PER_FLIT)

    def control(self, sampled=True):
        value = put_bits(0, CF_TYPE_LSB, 2, self.ftype)
        value = put_bits(value, CF_HEARD_BIT, 1, self.heard)
        value = put_bits(value, CF_SEQ_LSB, 8, self.seq if self.ftype == FLIT_DATA else 0)
        if sampled:
            value = put_bits(value, CF_ACK_LSB, 8, self.ack)
            value = put_bits(value, CF_NAK_LSB, 2, self.nak)
            for kind in CREDIT_KINDS:
                value = put_bits(value, CF_CREDIT_LSB[kind], 8, self.credits[kind])
        return value

    def encode(self, sampled=True):
        """Beats of the flit; sampled=False gives the stored copy of the replay buffer."""
        beats = []
        for index in range(BEATS_PER_FLIT):
            control = self.control(sampled) if index == 0 else 0
            beats.append((encode_slot(self.slots[index]) << CTRL_BITS) | control)
        beats[3] = put_bits(beats[3], CF_CRC_LSB, 32, flit_crc(beats))
        return beats


def sampled_only(beats):
    """Beats holding only the sampled control fields of beat 0."""
    mask = ((1 << CF_SAMPLED_BITS) - 1) << CF_SAMPLED_LSB
    return [beats[0] & mask, 0, 0, 0]


def decode_flit(beats):
    """Flit from four beats, or None when the CRC is bad."""
    if not crc_good(beats):
        return None
    control = get_bits(beats[0], 0, CTRL_BITS)
    flit = Flit(get_bits(control, CF_TYPE_LSB, 2))
    flit.heard = get_bits(control, CF_HEARD_BIT, 1)
    flit.seq = get_bits(control, CF_SEQ_LSB, 8)
    flit.ack = get_bits(control, CF_ACK_LSB, 8)
    flit.nak = get_bits(control, CF_NAK_LSB, 2)
    flit.credits = {kind: get_bits(control, CF_CREDIT_LSB[kind], 8) for kind in CREDIT_KINDS}
    flit.slots = [decode_slot(beat >> CTRL_BITS) for beat in beats]
    return flit


# Link endpoint

CHANNEL_CREDIT = {SLOT_AW: "aw", SLOT_AR: "ar", SLOT_B: "b", SLOT_W: "wres", SLOT_R: "rres"}


class ProtocolError(Exception):
    """A flit field that the receiving state does not expect."""


class LinkEndpoint:
    """One side of the link at flit level: INIT handshake, go-back-N replay and credits.

    The fabric side puts messages into `outbound` (one deque per slot type) and takes
    accepted messages from `inbound`, calling free() for each entry it releases.
    """

    def __init__(self, sizes=None, replay_timeout=512):
        self.sizes = dict(sizes or RESET_CREDITS)
        self.replay_timeout = replay_timeout
        self.outbound = {t: deque() for t in CHANNEL_CREDIT}
        self.inbound = deque()
        self.restarts = 0
        self.counters = {"crc_errors": 0, "seq_errors": 0, "nak_replays": 0, "timeout_replays": 0}
        self.go_down()

    # state changes

    def go_down(self):
        self.state = "DOWN"
        self.inbound.clear()

    def start_init(self):
        """INIT sending starts once the flush handshake is complete."""
        assert self.state == "DOWN"
        self.state = "INIT"
        self.heard = 0
        self.next_seq = 0
        self.replay = deque()
        self.replay_index = 0
        self.sent = {kind: 0 for kind in CREDIT_KINDS}
        self.far_credit = {kind: 0 for kind in CREDIT_KINDS}
        self.far_nak = 0
        self.expected = 0
        self.dropping = False
        self.nak = 0
        self.freed = {kind: 0 for kind in CREDIT_KINDS}
        self.held = {kind: 0 for kind in CREDIT_KINDS}
        self.ctrl_pending = False
        self.idle_cycles = 0
        self.timer = 0

    def reset(self):
        self.restarts += 1
        self.go_down()

    # values sent

    def ack(self):
        return (self.expected - 1) % SEQ_MOD

    def credit_fields(self):
        return {kind: (self.sizes[kind] + self.freed[kind]) % CREDIT_MOD for kind in CREDIT_KINDS}

    def available(self, kind):
        return (self.far_credit[kind] - self.sent[kind]) % CREDIT_MOD

    def _sample(self, flit):
        flit.ack = self.ack()
        flit.nak = self.nak
        flit.credits = self.credit_fields()
        self.ctrl_pending = False
        return flit

    # transmit

    def _take_messages(self):
        """Up to four messages whose credits are available, in channel order W, R, AW, AR, B."""
        slots = []
        for slot_type in (SLOT_W, SLOT_R, SLOT_AW, SLOT_AR, SLOT_B):
            queue = self.outbound[slot_type]
            while queue and len(slots) < BEATS_PER_FLIT:
                kind = CHANNEL_CREDIT[slot_type]
                if self.available(kind) > 0:
                    queue[0].kind = KIND_RESERVED
                elif slot_type in (SLOT_W, SLOT_R) and self.available("shared") > 0:
                    kind = "shared"
                    queue[0].kind = KIND_SHARED
                else:
                    break
                self.sent[kind] = (self.sent[kind] + 1) % CREDIT_MOD
                slots.append(queue.popleft())
        return slots + [None] * (BEATS_PER_FLIT - len(slots))

    def transmit(self):
        """The next flit to send as beats, or None for four idle cycles."""
        if self.state == "DOWN":
            return None
        if self.state == "INIT":
            flit = Flit(FLIT_INIT, heard=self.heard, credits=dict(self.sizes))
            return flit.encode()

        flit = None
        if self.replay_index < len(self.replay):
            seq, stored = self.replay[self.replay_index]
            self.replay_index += 1
            flit = self._sample(Flit(FLIT_DATA, seq=seq, slots=stored))
        elif len(self.replay) < REPLAY_FLITS and any(self.outbound.values()):
            slots = self._take_messages()
            if any(slots):
                seq = self.next_seq
                self.next_seq = (self.next_seq + 1) % SEQ_MOD
                self.replay.append((seq, slots))
                self.replay_index = len(self.replay)
                flit = self._sample(Flit(FLIT_DATA, seq=seq, slots=slots))
        if flit is None and (self.ctrl_pending or self.idle_cycles >= IDLE_CTRL_CYCLES):
            flit = self._sample(Flit(FLIT_CTRL))

        if self.replay:
            self.timer += BEATS_PER_FLIT
            if self.timer >= self.replay_timeout:
                self.timer = 0
                self.replay_index = 0
                self.counters["timeout_replays"] += 1
        if flit is None:
            self.idle_cycles += BEATS_PER_FLIT
            return None
        self.idle_cycles = 0
        return flit.encode()

    # receive

    def receive(self, beats):
        flit = decode_flit(beats)
        if flit is None:
            self.counters["crc_errors"] += 1
            if self.state == "UP":
                self._error_event()
            return
        if self.state == "DOWN":
            return
        if self.state == "INIT":
            if flit.ftype == FLIT_INIT:
                self.heard = 1
                self.far_size = dict(flit.credits)
                self.far_credit = dict(flit.credits)
                if flit.heard:
                    self.state = "UP"
            elif self.heard:
                # the flit that brings the link up is not used
                self.state = "UP"
            return
        if flit.ftype == FLIT_INIT:
            if not flit.heard:
                self.restarts += 1
                self.go_down()
            return
        self._use_fields(flit)
        if flit.ftype == FLIT_DATA:
            self._check_sequence(flit)

    def _error_event(self):
        if not self.dropping:
            self.nak = (self.nak + 1) % NAK_MOD
            self.dropping = True
            self.ctrl_pending = True

    def _use_fields(self, flit):
        retire = (flit.ack + 1 - (self.replay[0][0] if self.replay else self.next_seq)) % SEQ_MOD
        if retire > len(self.replay):
            raise ProtocolError("ACK beyond the flits sent")
        if retire:
            self.timer = 0
        for _ in range(retire):
            self.replay.popleft()
        self.replay_index = max(0, self.replay_index - retire)
        if flit.nak != self.far_nak:
            self.far_nak = flit.nak
            self.replay_index = 0
            self.ctrl_pending = True
            self.counters["nak_replays"] += 1
        for kind in CREDIT_KINDS:
            if (flit.credits[kind] - self.sent[kind]) % CREDIT_MOD > self.far_size[kind]:
                raise ProtocolError(f"{kind} credit count beyond the far region")
            self.far_credit[kind] = flit.credits[kind]

    def _check_sequence(self, flit):
        diff = (flit.seq - self.expected) % SEQ_MOD
        if diff == 0:
            self._accept(flit)
        elif diff >= SEQ_MOD // 2:
            self.ctrl_pending = True
        else:
            self.counters["seq_errors"] += 1
            self._error_event()

    def _accept(self, flit):
        for message in flit.slots:
            if message is None:
                continue
            kind = CHANNEL_CREDIT[message.slot_type]
            if message.slot_type in (SLOT_W, SLOT_R) and message.kind == KIND_SHARED:
                kind = "shared"
            if self.held[kind] >= self.sizes[kind]:
                raise ProtocolError(f"inbound {kind} region overflow")
            self.held[kind] += 1
            self.inbound.append((kind, message))
        self.expected = (self.expected + 1) % SEQ_MOD
        self.dropping = False
        self.ctrl_pending = True

    def free(self, kind):
        """The fabric side released one inbound entry of this credit kind."""
        assert self.held[kind] > 0
        self.held[kind] -= 1
        self.freed[kind] = (self.freed[kind] + 1) % CREDIT_MOD
        self.ctrl_pending = True


# ID remapping

def exclusive_local_id(far_id, old_rule=False):
    """Local ID of an exclusive request: {1, far ID}, or 0x800 plus the low 11 bits before."""
    if old_rule:
        return 0x800 | (far_id & 0x7FF)
    return (1 << ID_BITS) | far_id


class IdRemap:
    """One remap table (read or write) at transaction level.

    request() gives the local ID, or None while the request must wait. A normal request
    reuses the entry of its far ID or takes the lowest free one. An exclusive request
    waits until its far ID has nothing outstanding; any request waits while an exclusive
    of its far ID is outstanding. The total outstanding is held at the depth.
    """

    def __init__(self, depth=128):
        self.depth = depth
        self.entries = [None] * depth     # (far ID, count) per index
        self.exclusive = {}               # far ID -> count (at most 1)

    def outstanding(self):
        return sum(e[1] for e in self.entries if e) + sum(self.exclusive.values())

    def far_outstanding(self, far_id):
        return any(e and e[0] == far_id for e in self.entries) or far_id in self.exclusive

    def request(self, far_id, exclusive=False):
        if self.outstanding() >= self.depth or far_id in self.exclusive:
            return None
        if exclusive:
            if self.far_outstanding(far_id):
                return None
            self.exclusive[far_id] = 1
            return exclusive_local_id(far_id)
        for index, entry in enumerate(self.entries):
            if entry and entry[0] == far_id:
                self.entries[index] = (far_id, entry[1] + 1)
                return index
        index = self.entries.index(None)
        self.entries[index] = (far_id, 1)
        return index

    def release(self, local_id):
        """B or R with RLAST for a local ID: returns the far ID restored."""
        if local_id >> ID_BITS:
            far_id = local_id & ((1 << ID_BITS) - 1)
            del self.exclusive[far_id]
            return far_id
        far_id, count = self.entries[local_id]
        self.entries[local_id] = (far_id, count - 1) if count > 1 else None
        return far_id


# AXI slave port outstanding tables and drain

@dataclass
class ReadEntry:
    rid: int
    beats: int
    delivered: int = 0


class SlavePort:
    """Outstanding tables of axi_slave_port and its SLVERR completion after link-down."""

    def __init__(self, depth=128):
        self.depth = depth
        self.reads = []
        self.writes = []          # [id, W beats still expected, AW accepted]
        self.draining = False
        self.forwarded_w = []

    def accept_ar(self, rid, arlen):
        if self.draining or len(self.reads) >= self.depth:
            return False
        self.reads.append(ReadEntry(rid, arlen + 1))
        return True

    def accept_aw(self, wid, awlen):
        if self.draining or len(self.writes) >= self.depth:
            return False
        self.writes.append([wid, awlen + 1])
        return True

    def w_ready(self):
        """W beats are taken only for an AW already accepted."""
        return any(w[1] > 0 for w in self.writes)

    def accept_w(self, beat):
        if not self.w_ready():
            return False
        entry = next(w for w in self.writes if w[1] > 0)
        entry[1] -= 1
        if not self.draining:
            self.forwarded_w.append(beat)
        return True

    def r_beat(self, rid, resp, last):
        """An R beat from the link handed over at s_axi_ (R handshake)."""
        entry = next(e for e in self.reads if e.rid == rid)
        entry.delivered += 1
        if last:
            assert entry.delivered == entry.beats
            self.reads.remove(entry)
        return (rid, resp, last)

    def b(self, wid):
        entry = next(w for w in self.writes if w[0] == wid)
        self.writes.remove(entry)
        return (wid, RESP_OKAY)

    def link_down(self):
        """Complete every outstanding request with SLVERR, in per-ID order."""
        self.draining = True
        responses = []
        for entry in list(self.reads):
            for beat in range(entry.delivered, entry.beats):
                responses.append(("R", entry.rid, RESP_SLVERR, beat == entry.beats - 1))
            self.reads.remove(entry)
        for entry in list(self.writes):
            while entry[1] > 0:
                self.accept_w(None)
            responses.append(("B", entry[0], RESP_SLVERR))
            self.writes.remove(entry)
        return responses

    def idle(self):
        return not self.reads and not self.writes


# Flush handshake between the link and fabric sides

class FlushHandshake:
    """link_ctrl and the fab-side sequencer with their synchronizers, one step per edge.

    Crossing pointers change only at link_clear and fab_clear. Each side sees the other's
    level through a two-stage synchronizer, modelled as a delay of `sync` steps.
    """

    def __init__(self, sync=2, restart_anywhere=False):
        self.sync = sync
        self.restart_anywhere = restart_anywhere
        self.link_state = "DOWN_WAIT_ACK_LOW"
        self.fab_state = "RESET"
        self.link_req = 0
        self.fab_ack = 0
        self.fab_restart = 1
        self.link_up = 0
        self.to_fab = deque([0] * sync)
        self.to_link = deque([(0, 1)] * sync)
        self.events = []

    def link_step(self, init_done=False):
        fab_ack, fab_restart = self.to_link[0]
        # restart_anywhere: fab_restart also restarts the sequence after link_clear, against
        # a stale fab_ack left in the synchronizer by a fab reset during the handshake
        if (self.restart_anywhere and fab_restart
                and self.link_state not in ("DOWN_WAIT_ACK_LOW", "DOWN_REQ")):
            self.link_state = "DOWN_WAIT_ACK_LOW"
            self.link_up = 0
            self.link_req = 0
        elif self.link_state == "UP" and fab_restart:
            self.link_state = "DOWN_WAIT_ACK_LOW"
            self.link_up = 0
        elif self.link_state == "DOWN_WAIT_ACK_LOW" and not fab_ack:
            self.link_state = "DOWN_REQ"
            self.link_req = 1
        elif self.link_state == "DOWN_REQ" and fab_ack:
            self.events.append("link_clear")
            self.link_state = "DOWN_RELEASE"
            self.link_req = 0
        elif self.link_state == "DOWN_RELEASE" and not fab_ack:
            self.link_state = "INIT"
        elif self.link_state == "INIT" and init_done:
            self.link_state = "UP"
            self.link_up = 1

    def link_reset(self):
        self.link_state = "DOWN_WAIT_ACK_LOW"
        self.link_up = 0
        self.link_req = 0

    def fab_step(self, idle=True):
        link_up, link_req = self.to_fab[0] if isinstance(self.to_fab[0], tuple) else (0, 0)
        if self.fab_state == "RESET" and link_req:
            self.fab_state = "DRAIN"
        elif self.fab_state == "UP" and (not link_up or link_req):
            self.fab_state = "DRAIN"
        elif self.fab_state == "DRAIN" and link_req and idle:
            self.events.append("fab_clear")
            self.fab_ack = 1
            self.fab_restart = 0
            self.fab_state = "ACKED"
        elif self.fab_state == "ACKED" and not link_req:
            self.fab_ack = 0
            self.fab_state = "WAIT_UP"
        elif self.fab_state == "WAIT_UP":
            if link_req:
                self.fab_state = "DRAIN"
            elif link_up:
                self.fab_state = "UP"

    def fab_reset(self):
        self.fab_state = "RESET"
        self.fab_ack = 0
        self.fab_restart = 1

    def propagate(self):
        self.to_fab.append((self.link_up, self.link_req))
        self.to_fab.popleft()
        self.to_link.append((self.fab_ack, self.fab_restart))
        self.to_link.popleft()
