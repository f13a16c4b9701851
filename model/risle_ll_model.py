#!/usr/bin/env python3
"""Reference model of Risle-LL at transaction level."""

import argparse
import collections
import os
import random
import sys

# Micropacket types
IDLE = 0
INIT = 1
ERROR = 2
HEADER = 3
DATA = 4

# Receive sideband kinds
KIND_MESSAGE = 0
KIND_PARAMETER = 1
KIND_ST_DATA = 2
KIND_COMPLETION = 3

LCRC_POLY = 0x1021
ECRC_POLY = 0x8BB7
SLOTS_PER_CHANNEL = 128
MAX_UNACKED = 255
OVERRUN_LIMIT = 255
MASK64 = (1 << 64) - 1


# CRCs

def crc16_bits(value, width, poly, crc=0xFFFF):
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 15) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= poly
    return crc


# The link runs spend most of their time in the LCRC, so whole bytes go
# through a table built from the bit-serial definition above.
def crc_table(poly):
    return [crc16_bits(0, 8, poly, index << 8) for index in range(256)]


CRC_TABLES = {LCRC_POLY: crc_table(LCRC_POLY), ECRC_POLY: crc_table(ECRC_POLY)}


def crc16_bytes(value, width, poly, crc=0xFFFF):
    table = CRC_TABLES[poly]
    for byte in (value & ((1 << width) - 1)).to_bytes(width // 8, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ table[(crc >> 8) ^ byte]
    return crc


def lcrc(mpkt):
    crc = crc16_bytes(mpkt >> 64, 256, LCRC_POLY)
    return crc16_bytes(mpkt & 0xFFFFFFFFFFFF, 48, LCRC_POLY, crc)


def ecrc_update(crc, data):
    return crc16_bytes(data, 256, ECRC_POLY, crc)


def ecrc(beats):
    crc = 0xFFFF
    for data in beats:
        crc = ecrc_update(crc, data)
    return crc


# Micropacket pack and unpack

CONTROL_FIELDS = (
    ("type", 0, 3),
    ("vc", 3, 2),
    ("tail", 5, 1),
    ("tseq", 6, 8),
    ("rseq", 14, 8),
    ("credit_vc", 22, 2),
    ("credit_count", 24, 8),
    ("ecrc", 32, 16),
    ("lcrc", 48, 16),
)


def pack(data=0, fill_lcrc=True, **fields):
    control = 0
    for name, low, width in CONTROL_FIELDS:
        value = fields.get(name, 0)
        if value >> width:
            raise ValueError("%s does not fit in %d bits" % (name, width))
        control |= value << low
    mpkt = (data << 64) | control
    if fill_lcrc:
        mpkt = (mpkt & ~(0xFFFF << 48)) | (lcrc(mpkt) << 48)
    return mpkt


def unpack(mpkt):
    fields = {"data": mpkt >> 64}
    for name, low, width in CONTROL_FIELDS:
        fields[name] = (mpkt >> low) & ((1 << width) - 1)
    fields["lcrc_good"] = fields["lcrc"] == lcrc(mpkt)
    return fields


def seq_distance(later, earlier):
    return (later - earlier) & 0xFF


# One end of the link

class LinkEnd:
    """A link end stepped once per link cycle: sequencing, acknowledgment,
    go-back replay, ERROR rules, cumulative credits, credit overruns and
    initialization."""

    def __init__(self, name, timeout=1024, drain_per_cycle=1):
        self.name = name
        self.timeout = max(1, timeout)
        self.drain_per_cycle = drain_per_cycle
        self.enabled = True
        self.queues = [collections.deque() for _ in range(4)]
        self.delivered = [[] for _ in range(4)]
        # micropacket on its way to this end
        self.wire = None
        # A far end that breaks the credit rule grants this many words
        # of a channel without credit
        self.beyond_credit = [0] * 4
        self.errors_sent = 0
        self.replays = 0
        self.restarts = 0
        self.restart()
        self.restarts = 0

    def restart(self):
        self.state = "down"
        self.ready = False
        self.next_tseq = 0
        self.unacked = collections.deque()
        self.replay_index = None
        self.timer = 0
        self.expected = 0
        self.rseq = 0xFF
        self.error_pending = False
        self.freed = [0] * 4
        self.accepted = [0] * 4
        self.overruns = [0] * 4
        self.sent = [0] * 4
        self.peer_freed = [0] * 4
        self.slots = [collections.deque() for _ in range(4)]
        self.partial = [[] for _ in range(4)]
        self.credit_vc = 0
        self.restarts += 1
        # drop the rest of any message cut by the restart
        for queue in self.queues:
            while queue and not queue[0][1]:
                queue.popleft()

    def credit(self, vc):
        outstanding = seq_distance(self.sent[vc], self.peer_freed[vc])
        return max(0, SLOTS_PER_CHANNEL - outstanding)

    def channel_full(self, vc):
        return seq_distance(self.accepted[vc], self.freed[vc]) >= SLOTS_PER_CHANNEL

    def _come_up(self):
        self.state = "up"
        self.accepted = list(self.freed)

    def _control(self, kind, **fields):
        fields.setdefault("rseq", self.rseq)
        fields["credit_vc"] = self.credit_vc
        fields["credit_count"] = self.freed[self.credit_vc]
        self.credit_vc = (self.credit_vc + 1) & 3
        return pack(type=kind, **fields)

    def transmit(self):
        if self.state != "up":
            return self._control(INIT, tail=int(self.ready), rseq=0xFF)
        if self.error_pending == "send":
            self.error_pending = True
            self.errors_sent += 1
            return self._control(ERROR)
        if self.replay_index is not None:
            if self.replay_index < len(self.unacked):
                tseq, vc, first, last, data, check = self.unacked[self.replay_index]
                self.replay_index += 1
                return self._control(HEADER if first else DATA, vc=vc, tail=int(last),
                                     tseq=tseq, ecrc=check if last else 0, data=data)
            self.replay_index = None
        if len(self.unacked) < MAX_UNACKED:
            for offset in range(4):
                vc = (self.credit_vc + offset) & 3
                if not self.queues[vc]:
                    continue
                if not self.credit(vc):
                    if not self.beyond_credit[vc]:
                        continue
                    self.beyond_credit[vc] -= 1
                data, first, last, check = self.queues[vc].popleft()
                tseq = self.next_tseq
                self.next_tseq = (tseq + 1) & 0xFF
                self.sent[vc] = (self.sent[vc] + 1) & 0xFF
                if not self.unacked:
                    self.timer = 0
                self.unacked.append((tseq, vc, first, last, data, check))
                return self._control(HEADER if first else DATA, vc=vc, tail=int(last),
                                     tseq=tseq, ecrc=check if last else 0, data=data)
        return self._control(IDLE)

    def _free_acknowledged(self, rseq):
        if not self.unacked:
            return
        oldest = self.unacked[0][0]
        count = seq_distance(rseq, oldest) + 1

        # outside the window, the repeated rseq just below it included
        if count > len(self.unacked):
            return
        for _ in range(count):
            self.unacked.popleft()
        if self.replay_index is not None:
            self.replay_index = max(0, self.replay_index - count)
        self.timer = 0

    def _start_replay(self):
        self.replays += 1
        self.replay_index = 0
        self.timer = 0

    def receive(self, mpkt):
        if mpkt is None:
            return
        fields = unpack(mpkt)
        kind = fields["type"]
        if not fields["lcrc_good"] or kind > DATA:
            if self.state == "up" and not self.error_pending:
                self.error_pending = "send"
            return
        if self.state != "up":
            if kind == INIT:
                self.ready = True
                if fields["tail"]:
                    self._come_up()
                return
            if not self.ready:
                return
            self._come_up()
        if kind == INIT:
            # A ready INIT still in flight from the other end's start-up is
            # not a restart, so only an INIT without the ready flag is one.
            if not fields["tail"]:
                self.restart()
            return
        self._free_acknowledged(fields["rseq"])
        self.peer_freed[fields["credit_vc"]] = fields["credit_count"]
        if kind == ERROR:
            self._start_replay()
            return
        if kind in (HEADER, DATA):
            if fields["tseq"] != self.expected:
                return
            vc = fields["vc"]

            # credit overrun, refused like a word that the FIFO cannot take
            if self.channel_full(vc):
                self.overruns[vc] = min(self.overruns[vc] + 1, OVERRUN_LIMIT)
                return

            if len(self.slots[vc]) >= SLOTS_PER_CHANNEL:
                raise AssertionError("%s: word written to the full queue of channel %d" % (self.name, vc))
            self.accepted[vc] = (self.accepted[vc] + 1) & 0xFF
            self.expected = (self.expected + 1) & 0xFF
            self.rseq = fields["tseq"]
            if self.error_pending is True:
                self.error_pending = False
            self.slots[vc].append(fields)

    def tick(self):
        if self.state == "up" and self.unacked:
            self.timer += 1
            if self.timer >= self.timeout:
                self._start_replay()
        for vc in range(4):
            for _ in range(self.drain_per_cycle if self.enabled else 0):
                if not self.slots[vc]:
                    break
                fields = self.slots[vc].popleft()
                self.freed[vc] = (self.freed[vc] + 1) & 0xFF
                self.delivered[vc].append(fields)

    def send_message(self, vc, beats):
        check = ecrc(beats)
        for index, data in enumerate(beats):
            last = index == len(beats) - 1
            self.queues[vc].append((data, index == 0, last, check))


def run_link(end_a, end_b, cycles, corrupt=None):
    """Connect two link ends for a number of cycles. corrupt(cycle, direction,
    mpkt) returns the micropacket as the other end receives it."""
    for cycle in range(cycles):
        out_a = end_a.transmit()
        out_b = end_b.transmit()
        if corrupt:
            out_a = corrupt(cycle, "ab", out_a)
            out_b = corrupt(cycle, "ba", out_b)
        end_b.receive(end_b.wire)
        end_a.receive(end_a.wire)
        end_b.wire, end_a.wire = out_a, out_b
        end_a.tick()
        end_b.tick()


# Receive path to the host and scheduled transfers

class Context:
    def __init__(self, words):
        self.words = list(words)

    @property
    def valid(self):
        return self.words[1] & 1

    @property
    def buffer_shift(self):
        return (self.words[1] >> 8) & 0x1F

    @property
    def block_shift(self):
        return (self.words[1] >> 16) & 0x1F

    @property
    def base(self):
        return self.words[2] | (self.words[3] << 32)


def parameter_fields(data):
    """Split the data of a parameter micropacket (host bits 255:0)."""
    return {
        "op": (data >> 240) & 0xFFFF,
        "m_count": (data >> 224) & 0xFFFF,
        "d_port": (data >> 208) & 0xFFFF,
        "r_port": (data >> 192) & 0xFFFF,
        "key": (data >> 160) & 0xFFFFFFFF,
        "tid": (data >> 128) & 0xFFFFFFFF,
        "bufx": (data >> 96) & 0xFFFFFFFF,
        "offset": (data >> 64) & 0xFFFFFFFF,
        "t_len": (data >> 32) & 0xFFFFFFFF,
        "b_num": data & 0xFFFFFFFF,
    }


def parameter_data(tid, bufx, offset, b_num, t_len=0, op=0, m_count=0,
                   d_port=0, r_port=0, key=0):
    return ((op << 240) | (m_count << 224) | (d_port << 208) | (r_port << 192)
            | (key << 160) | (tid << 128) | (bufx << 96) | (offset << 64)
            | (t_len << 32) | b_num)


def first_address(base, buffer_shift, block_shift, bufx, offset, b_num):
    return (base + (bufx << buffer_shift) + offset + (b_num << block_shift)) & MASK64


def sideband(vc, first=0, last=0, kind=0, ecrc_error=0, st_error=0, context=0):
    return (vc | (first << 2) | (last << 3) | (kind << 4) | (ecrc_error << 6)
            | (st_error << 7) | (context << 8))


class HostReceive:
    """Turns the micropackets of one channel's messages into host beats,
    write addresses and completion records."""

    def __init__(self):
        self.table = [Context([0] * 8) for _ in range(64)]
        self.beats = []
        self.addresses = []
        self.ecrc_errors = 0
        self.st_misses = 0

    def commit(self, row, words):
        self.table[row] = Context(words)

    def message(self, vc, beats, check=None):
        """beats: host data words of one message, HEADER first. check: the
        ECRC carried on the tail (the correct one when None)."""
        expected = ecrc(beats)
        check = expected if check is None else check
        bad = int(check != expected)
        self.ecrc_errors += bad
        scheduled = vc != 0 and (beats[0] & 1) and len(beats) > 1
        context = None
        miss = False
        address = 0
        if scheduled:
            tid = parameter_fields(beats[1])["tid"]
            entry = self.table[tid & 0x3F]
            miss = not (entry.valid and entry.words[0] == tid)
        for index, data in enumerate(beats):
            last = int(index == len(beats) - 1)
            flags = dict(vc=vc, first=int(index == 0), last=last)
            if last:
                flags["ecrc_error"] = bad
            completion = None
            if not scheduled:
                pass
            elif miss:
                # a miss marks every beat of the message, its HEADER too
                flags.update(st_error=1)
                self.st_misses += int(index == 1)
            elif index == 0:
                pass
            elif index == 1:
                fields = parameter_fields(data)
                context = fields["tid"] & 0x3F
                entry = self.table[context]
                address = first_address(entry.base, entry.buffer_shift, entry.block_shift,
                                        fields["bufx"], fields["offset"], fields["b_num"])
                flags.update(kind=KIND_PARAMETER, context=context)
            else:
                entry = self.table[context]
                if entry.words[4] == 0:
                    flags.update(st_error=1)
                else:
                    flags.update(kind=KIND_ST_DATA, context=context)
                    self.addresses.append(address)
                    address = (address + 32) & MASK64
                    entry.words[4] = (entry.words[4] - 32) & 0xFFFFFFFF
                    entry.words[5] = (entry.words[5] + 1) & 0xFFFFFFFF
                    if entry.words[4] == 0:
                        record = (entry.words[0] << 224) | (entry.words[5] << 192)
                        completion = (record, sideband(vc, 1, 1, KIND_COMPLETION, context=context))
            self.beats.append((data, sideband(**flags)))
            if completion:
                self.beats.append(completion)


# Self-test

def check(condition, text):
    if not condition:
        raise AssertionError(text)


def overrun_run(vc, extra, index, seed, timeout=40, holds=2):
    """Far end A grants `extra` words of channel vc beyond its credit while
    B's host does not drain. The first of them is word `index` of a
    three-word message."""
    rng = random.Random(seed)
    end_a = LinkEnd("a", timeout=timeout)
    end_b = LinkEnd("b", timeout=timeout)
    run_link(end_a, end_b, 10)
    end_b.enabled = False
    end_a.beyond_credit[vc] = extra
    name = "channel %d, %d beyond credit at word %d" % (vc, extra, index)

    # messages, word 129 of the channel at the chosen place
    lengths = []
    words = SLOTS_PER_CHANNEL - index
    while words:
        lengths.append(min(words, rng.randrange(1, 7)))
        words -= lengths[-1]
    lengths.append(3)
    words = extra + 4
    while words > 0:
        lengths.append(rng.randrange(1, 7))
        words -= lengths[-1]
    messages = []
    value = 2
    for length in lengths:
        messages.append(list(range(value, value + 2 * length, 2)))
        value += 2 * length
        end_a.send_message(vc, messages[-1])

    # held: each copy of the refused word is counted, nothing gets past it
    for _ in range(50 * timeout):
        if end_a.replays == holds and end_a.timer == timeout // 2:
            break
        run_link(end_a, end_b, 1)
    check(end_a.replays == holds, "%s: replays while held" % name)
    check(len(end_b.slots[vc]) == SLOTS_PER_CHANNEL, "%s: queue while held" % name)
    check(end_b.expected == SLOTS_PER_CHANNEL, "%s: expected tseq while held" % name)
    check(end_b.overruns == [holds + 1 if v == vc else 0 for v in range(4)],
          "%s: overruns while held %s" % (name, end_b.overruns))

    # draining again
    end_b.enabled = True
    run_link(end_a, end_b, 2 * len(sum(messages, [])) + 4 * timeout)
    received = []
    for fields in end_b.delivered[vc]:
        if fields["type"] == HEADER:
            received.append([])
        received[-1].append(fields["data"])
        if fields["tail"]:
            check(fields["ecrc"] == ecrc(received[-1]), "%s: ECRC of message %d" % (name, len(received)))
    check(received == messages, "%s: messages whole and in order" % name)
    check(end_b.overruns[vc] == holds + 1, "%s: overruns after draining" % name)
    check(end_a.errors_sent == end_b.errors_sent == 0, "%s: no ERROR" % name)
    check(end_b.accepted == end_b.freed, "%s: refused words hold no slot" % name)
    check(not end_a.unacked, "%s: everything acknowledged" % name)
    check([end_a.credit(v) for v in range(4)] == [SLOTS_PER_CHANNEL] * 4,
          "%s: credit back to 128 (%s)" % (name, [end_a.credit(v) for v in range(4)]))


def overrun_count_test():
    """Overrun counts saturate per channel and restart at zero."""
    end_a = LinkEnd("a")
    end_b = LinkEnd("b")
    run_link(end_a, end_b, 10)
    end_b.enabled = False
    for tseq in range(SLOTS_PER_CHANNEL):
        end_b.receive(pack(type=HEADER, vc=3, tail=1, tseq=tseq, rseq=0xFF, data=2 * tseq))
    refused = pack(type=HEADER, vc=3, tail=1, tseq=128, rseq=0xFF, data=256)
    for _ in range(300):
        end_b.receive(refused)
    check(end_b.overruns == [0, 0, 0, OVERRUN_LIMIT], "overruns %s after 300 refusals" % end_b.overruns)
    check(end_b.expected == 128 and end_b.rseq == 127 and not end_b.error_pending,
          "a refused word neither advances nor raises ERROR")
    end_b.receive(pack(type=HEADER, vc=2, tail=1, tseq=128, rseq=0xFF, data=256))
    check(end_b.expected == 129 and len(end_b.slots[2]) == 1, "another channel still accepts")
    end_b.enabled = True
    end_b.tick()
    end_b.receive(pack(type=HEADER, vc=3, tail=1, tseq=129, rseq=0xFF, data=258))
    check(end_b.expected == 130 and end_b.overruns[3] == OVERRUN_LIMIT,
          "a freed slot takes the next word")
    end_b.restart()
    check(end_b.overruns == [0] * 4, "a restart clears the overrun counts")


def rseq_window_test():
    """An rseq outside the window frees nothing and leaves the timer, here
    with a window that wraps from 253 to 1."""
    end_a = LinkEnd("a")
    end_b = LinkEnd("b")
    run_link(end_a, end_b, 10)
    end_a.next_tseq = 253
    end_a.send_message(1, [2, 4, 6, 8, 10])
    for _ in range(5):
        end_a.transmit()
    end_a.timer = 7
    for rseq in (252, 200, 2, 100):
        end_a.receive(pack(type=IDLE, rseq=rseq))
        check(len(end_a.unacked) == 5 and end_a.timer == 7,
              "rseq %d outside 253 to 1 freed %d entries, timer %d"
              % (rseq, 5 - len(end_a.unacked), end_a.timer))
    end_a.receive(pack(type=IDLE, rseq=255))
    check(len(end_a.unacked) == 2 and end_a.timer == 0, "rseq 255 frees three and restarts the timer")
    end_a.receive(pack(type=IDLE, rseq=1))
    check(not end_a.unacked, "rseq 1 frees the rest")

    # and with nothing unacknowledged
    for rseq in (1, 2, 130):
        end_a.receive(pack(type=IDLE, rseq=rseq))
    end_a.send_message(1, [12])
    end_a.transmit()
    end_a.tick()
    end_a.tick()
    for rseq in (1, 0, 3, 130):
        end_a.receive(pack(type=IDLE, rseq=rseq))
        check(len(end_a.unacked) == 1 and end_a.timer == 2,
              "rseq %d outside the window of tseq 2 freed or restarted" % rseq)


def self_test():
    # CRC examples that fix the bit order
    idle = pack(type=IDLE, fill_lcrc=False)
    check(lcrc(idle) == 0x4E5F, "LCRC of the all-zero IDLE is %04x" % lcrc(idle))
    ones = (1 << 256) - 1
    check(ecrc([ones]) == 0x832B, "ECRC of the all-ones message is %04x" % ecrc([ones]))
    check(ecrc([]) == 0xFFFF, "ECRC of no data")

    # Byte tables against the bit-serial CRC
    rng = random.Random(7)
    for poly in (LCRC_POLY, ECRC_POLY):
        for width in (8, 48, 256):
            value = rng.getrandbits(width)
            check(crc16_bytes(value, width, poly) == crc16_bits(value, width, poly),
                  "table CRC %04x over %d bits" % (poly, width))

    # A micropacket with its own LCRC has a zero remainder on its LCRC-covered bits
    rng = random.Random(1)
    for _ in range(32):
        mpkt = pack(data=rng.getrandbits(256), type=rng.randrange(5), vc=rng.randrange(4),
                    tseq=rng.randrange(256), rseq=rng.randrange(256), ecrc=rng.getrandbits(16))
        fields = unpack(mpkt)
        check(fields["lcrc_good"], "packed micropacket has a good LCRC")
        flipped = mpkt ^ (1 << rng.choice([b for b in range(320) if not 48 <= b < 64]))
        check(not unpack(flipped)["lcrc_good"], "a flipped bit is caught")
        check(pack(fill_lcrc=False, **{k: fields[k] for k in fields if k != "lcrc_good"}) == mpkt,
              "pack and unpack agree")

    # Two link ends without errors deliver everything in order
    for seed, corrupt_rate in ((2, 0.0), (3, 0.01), (4, 0.03)):
        rng = random.Random(seed)
        end_a = LinkEnd("a", timeout=60)
        end_b = LinkEnd("b", timeout=60)
        sent = {"a": [[] for _ in range(4)], "b": [[] for _ in range(4)]}
        for end in (end_a, end_b):
            for _ in range(60):
                vc = rng.randrange(4)
                beats = [rng.getrandbits(256) & ~1 for _ in range(rng.randrange(1, 6))]
                end.send_message(vc, beats)
                sent[end.name][vc].extend(beats)
        corruptions = {"ab": 0, "ba": 0}

        def corrupt(cycle, direction, mpkt):
            if cycle > 20 and rng.random() < corrupt_rate:
                corruptions[direction] += 1
                return mpkt ^ (1 << rng.randrange(320))
            return mpkt

        run_link(end_a, end_b, 6000, corrupt)
        for receiver, sender in ((end_b, "a"), (end_a, "b")):
            for vc in range(4):
                got = [fields["data"] for fields in receiver.delivered[vc]]
                check(got == sent[sender][vc], "seed %d: channel %d from %s in order" % (seed, vc, sender))
        check(end_a.errors_sent <= corruptions["ba"] and end_b.errors_sent <= corruptions["ab"],
              "no more ERRORs than corrupted micropackets")
        if corrupt_rate == 0:
            check(end_a.errors_sent == end_b.errors_sent == 0, "no ERROR on a clean link")
            check(end_a.replays == end_b.replays == 0, "no replay on a clean link")

    # Duplicates after a replay are dropped without a second ERROR
    end_a = LinkEnd("a", timeout=1000)
    end_b = LinkEnd("b", timeout=1000)
    run_link(end_a, end_b, 10)
    check(end_a.state == end_b.state == "up", "link comes up")
    end_a.send_message(1, list(range(2, 60, 2)))
    state = {"done": False}

    def corrupt_idle(cycle, direction, mpkt):
        if direction == "ba" and cycle == 4 and not state["done"]:
            state["done"] = True
            return mpkt ^ 1 << 100
        return mpkt

    run_link(end_a, end_b, 200, corrupt_idle)
    check(end_a.errors_sent == 1, "one ERROR for one bad micropacket, not %d" % end_a.errors_sent)
    check(end_b.replays == 1, "one replay")

    # Replay timeout with acknowledgments lost
    end_a = LinkEnd("a", timeout=50)
    end_b = LinkEnd("b", timeout=50)
    run_link(end_a, end_b, 10)
    end_a.send_message(2, [4, 6, 8])

    def lose_acks(cycle, direction, mpkt):
        return mpkt ^ (1 << 200) if direction == "ba" and cycle < 80 else mpkt

    run_link(end_a, end_b, 200, lose_acks)
    check(end_a.replays >= 1 and [f["data"] for f in end_b.delivered[2]] == [4, 6, 8],
          "timeout replay delivers once")

    # Credits: a stalled receiver takes exactly 128 micropackets of a channel
    end_a = LinkEnd("a")
    end_b = LinkEnd("b")
    run_link(end_a, end_b, 10)
    end_b.enabled = False
    end_a.send_message(0, [2 * n for n in range(200)])
    run_link(end_a, end_b, 400)
    check(len(end_b.slots[0]) == SLOTS_PER_CHANNEL, "128 slots fill and no more")
    end_b.enabled = True
    run_link(end_a, end_b, 400)
    check(len(end_b.delivered[0]) == 200, "credits recover")

    # Sequence wrap: more than 256 micropackets on one channel
    check(end_a.next_tseq == 200 and end_a.sent[0] == 200, "counts after 200")
    end_a.send_message(0, [2 * n for n in range(100)])
    run_link(end_a, end_b, 400)
    check(end_a.next_tseq == 44 and len(end_b.delivered[0]) == 300, "sequence wraps past 255")

    # Credit overruns on every channel, one word or many beyond the credit,
    # the first of them at the start, middle or end of a message
    seed = 10
    for vc in range(4):
        for extra in (1, 20):
            for index in (0, 1, 2):
                overrun_run(vc, extra, index, seed)
                seed += 1
    overrun_count_test()
    rseq_window_test()

    # An INIT on a running link restarts the other end
    end_b.restart()
    run_link(end_a, end_b, 20)
    check(end_a.restarts == 1 and end_a.state == end_b.state == "up", "restart and recovery")

    # Scheduled transfers: address, completion, miss, bytes left at zero
    host = HostReceive()
    host.commit(5, [0x045, 1 | (12 << 8) | (9 << 16), 0x1000_0000, 0x2, 96, 0, 0, 0])
    header = (0xABCD << 8) | 1
    parameter = parameter_data(tid=0x045, bufx=3, offset=0x40, b_num=2)
    host.message(1, [header, parameter, 10, 12, 14, 16])
    base = (0x2 << 32) | 0x1000_0000
    start = base + (3 << 12) + 0x40 + (2 << 9)
    check(host.addresses == [start, start + 32, start + 64], "addresses of three data micropackets")
    kinds = [(side >> 4) & 3 for _, side in host.beats]
    check(kinds == [0, 1, 2, 2, 2, 3, 0], "kinds %s" % kinds)
    data, side = host.beats[5]
    check(data == (0x045 << 224) | (3 << 192) and (side >> 8) & 0x3F == 5, "completion record")
    check((host.beats[6][1] >> 7) & 1, "data after bytes left reached zero has st_error")
    host.message(3, [header, parameter_data(tid=0x085, bufx=0, offset=0, b_num=0), 2])
    check(host.st_misses == 1 and all((side >> 7) & 1 for _, side in host.beats[-3:]),
          "a transfer-ID miss marks every beat of its message")
    host.message(0, [header, parameter, 2])
    check(all((side >> 4) & 3 == 0 for _, side in host.beats[-3:]), "channel 0 is never scheduled")
    host.message(2, [2, 4], check=0x1234)
    check(host.ecrc_errors == 1 and (host.beats[-1][1] >> 6) & 1, "ECRC error on the last beat")
    return 0


# Vector files for the testbench

HEADER_LINE = "// generated by model/risle_ll_model.py --vectors; do not edit\n"
LCRC_VECTORS = 64
ECRC_LINES = 48
ST_VECTORS = 32


def write_vectors(directory):
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(6400)

    # LCRC: whole micropackets with their LCRC in place
    lines = [pack(type=IDLE)]
    lines.append(pack(data=(1 << 256) - 1, type=DATA, vc=3, tail=1, tseq=255, rseq=255,
                      credit_vc=3, credit_count=255, ecrc=0xFFFF))
    while len(lines) < LCRC_VECTORS:
        lines.append(pack(data=rng.getrandbits(256), type=rng.randrange(5), vc=rng.randrange(4),
                          tail=rng.randrange(2), tseq=rng.randrange(256), rseq=rng.randrange(256),
                          credit_vc=rng.randrange(4), credit_count=rng.randrange(256),
                          ecrc=rng.getrandbits(16)))
    with open(os.path.join(directory, "lcrc_vectors.hex"), "w") as handle:
        handle.write(HEADER_LINE)
        handle.write("// micropacket[319:0] with its LCRC in [63:48]\n")
        for mpkt in lines:
            handle.write("%080x\n" % mpkt)

    # ECRC: messages as beats, the expected ECRC on each last beat
    messages = [[(1 << 256) - 1], [0]]
    count = 2
    while count < ECRC_LINES:
        length = min(rng.randrange(1, 8), ECRC_LINES - count)
        messages.append([rng.getrandbits(256) & ~1 for _ in range(length)])
        count += length
    with open(os.path.join(directory, "ecrc_vectors.hex"), "w") as handle:
        handle.write(HEADER_LINE)
        handle.write("// [287:272] ECRC on the last beat, [257] last, [256] first, [255:0] data\n")
        for beats in messages:
            value = ecrc(beats)
            for index, data in enumerate(beats):
                last = index == len(beats) - 1
                line = ((value if last else 0) << 272) | (int(last) << 257) | (int(index == 0) << 256) | data
                handle.write("%072x\n" % line)

    # Scheduled-transfer first addresses
    cases = [(MASK64 - 31, 0, 0, 0, 32, 0), (0x1000, 31, 31, 1, 0, 1),
             (0xFFFF_FFFF_0000_0000, 12, 9, 0xFFFF_FFFF, 0xFFFF_FFE0, 0xFFFF_FFFF)]
    while len(cases) < ST_VECTORS:
        cases.append((rng.getrandbits(64) & ~31, rng.randrange(5, 24), rng.randrange(5, 20),
                      rng.getrandbits(12), rng.getrandbits(16) & ~31, rng.getrandbits(10)))
    with open(os.path.join(directory, "st_vectors.hex"), "w") as handle:
        handle.write(HEADER_LINE)
        handle.write("// [239:176] base, [175:168] buffer shift, [167:160] block shift, "
                     "[159:128] Bufx, [127:96] Offset, [95:64] B-num, [63:0] first address\n")
        for base, buffer_shift, block_shift, bufx, offset, b_num in cases:
            address = first_address(base, buffer_shift, block_shift, bufx, offset, b_num)
            line = ((base << 176) | (buffer_shift << 168) | (block_shift << 160) | (bufx << 128)
                    | (offset << 96) | (b_num << 64) | address)
            handle.write("%060x\n" % line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model's own examples")
    parser.add_argument("--vectors", metavar="DIR", help="write the testbench's vector files")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.vectors:
        parser.error("give --self-test or --vectors DIR")
    if arguments.self_test:
        try:
            self_test()
        except AssertionError as failure:
            print("model self-test FAILED: %s" % failure)
            return 1
        print("model self-test passed")
    if arguments.vectors:
        write_vectors(arguments.vectors)
    return 0


if __name__ == "__main__":
    sys.exit(main())
