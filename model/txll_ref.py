#!/usr/bin/env python3
import argparse
import math
import random
import sys
from collections import deque

CRC_POLY = 0xF053
CRC_INIT = 0xFFFF
PAYLOAD_BITS = 512
SLOT_BITS = 128
HEADER_BITS = 32
LINE_CHUNKS = 4

CHANNELS = ('req', 'rsp', 'ndr', 'drs', 'dh')
DATA_CHANNELS = ('dh', 'drs')
MESSAGE_CHANNELS = ('req', 'rsp', 'ndr')
AGE_ORDER = ('req', 'rsp', 'ndr', 'drs', 'dh')
MESSAGE_BITS = {'req': 79, 'rsp': 20, 'dh': 17, 'ndr': 30, 'drs': 40}
CHANNEL_CAP = 4
CREDIT_MAX = 1023
RETURN_MAX = 1023
ACK_MAX = 255
RETURN_FIELD_MAX = 15
RETURN_CLASSES = ('rsp', 'req', 'data')

HEADER_FORMATS = {
    0: (('dh', 32), ('rsp', 49), ('rsp', 69), ('ndr', 89)),
    1: (('req', 32), ('dh', 111)),
    2: (('dh', 32), ('dh', 49), ('dh', 66), ('dh', 83), ('rsp', 100)),
    3: (('drs', 32), ('ndr', 72)),
    4: (('ndr', 32), ('ndr', 62)),
    5: (('drs', 32), ('drs', 72)),
}

GENERIC_FORMATS = {
    1: (('rsp', 0), ('rsp', 20), ('rsp', 40), ('rsp', 60)),
    2: (('req', 0), ('dh', 79), ('rsp', 96)),
    3: (('dh', 0), ('dh', 17), ('dh', 34), ('dh', 51), ('rsp', 68)),
    4: (('drs', 0), ('ndr', 40), ('ndr', 70)),
    5: (('ndr', 0), ('drs', 30), ('drs', 70)),
    6: (('drs', 0), ('drs', 40), ('drs', 80)),
}

# flit header fields: (offset, width)
TYPE_FIELD = (0, 1)
AK_FIELD = (2, 1)
SLOT_CODE_FIELDS = ((5, 3), (8, 3), (11, 3), (14, 3))
CREDIT_FIELDS = {'rsp': (20, 4), 'req': (24, 4), 'data': (28, 4)}
HEADER_ZERO_BITS = (1, 3, 4, 17, 18, 19)


class ModelError(Exception):
    pass


def bits(value, offset, width):
    return (value >> offset) & ((1 << width) - 1)


def place(value, offset, width):
    if value >> width:
        raise ModelError(f'value {value:#x} does not fit in {width} bits')
    return value << offset


# crc

def crc16(payload):
    crc = CRC_INIT
    for position in range(PAYLOAD_BITS):
        feedback = ((payload >> position) & 1) ^ (crc >> 15)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_by_division(payload):
    # flit bit 0 is the highest power of the message polynomial
    message = int(format(payload, f'0{PAYLOAD_BITS}b')[::-1], 2)
    remainder = (message << 16) ^ (CRC_INIT << PAYLOAD_BITS)
    divisor = (1 << 16) | CRC_POLY
    for power in range(PAYLOAD_BITS + 15, 15, -1):
        if remainder >> power & 1:
            remainder ^= divisor << (power - 16)
    return remainder


def add_crc(payload):
    return payload | (crc16(payload) << PAYLOAD_BITS)


# flits

class Flit:
    def __init__(self, kind):
        self.kind = kind
        self.codes = [0, 0, 0, 0]
        self.fields = [[], [], [], []]
        self.chunks = [None, None, None, None]
        self.credits = {name: 0 for name in RETURN_CLASSES}
        self.ak = 0

    def messages(self):
        return [field for slot in self.fields for field in slot]

    def __eq__(self, other):
        return (self.kind == other.kind and self.codes == other.codes
                and self.fields == other.fields and self.chunks == other.chunks
                and self.credits == other.credits and self.ak == other.ak)

    def __repr__(self):
        return (f'Flit({self.kind}, codes={self.codes}, fields={self.fields}, '
                f'chunks={self.chunks}, credits={self.credits}, ak={self.ak})')


def slot_format(slot, code):
    return HEADER_FORMATS[code] if slot == 0 else GENERIC_FORMATS[code]


def encode_flit(flit):
    payload = 0
    if flit.kind == 'all-data':
        for slot, chunk in enumerate(flit.chunks):
            payload |= place(chunk, SLOT_BITS * slot, SLOT_BITS)
        return payload

    header = place(1 if flit.kind == 'control' else 0, *TYPE_FIELD)
    header |= place(flit.ak, *AK_FIELD)
    for name, field in CREDIT_FIELDS.items():
        header |= place(flit.credits[name], *field)
    if flit.kind == 'control':
        return header

    for slot in range(4):
        header |= place(flit.codes[slot], *SLOT_CODE_FIELDS[slot])
        base = SLOT_BITS * slot
        if slot > 0 and flit.chunks[slot] is not None:
            if flit.codes[slot] != 0:
                raise ModelError('a data chunk needs format code 0')
            payload |= place(flit.chunks[slot], base, SLOT_BITS)
            continue
        layout = slot_format(slot, flit.codes[slot])
        if len(flit.fields[slot]) > len(layout):
            raise ModelError('more messages than the format has fields')
        used = {}
        for channel, message in flit.fields[slot]:
            index = used.get(channel, 0)
            offsets = [offset for name, offset in layout if name == channel]
            if index >= len(offsets):
                raise ModelError(f'format has no free {channel} field')
            if not message & 1:
                raise ModelError('a sent message has its valid bit set')
            used[channel] = index + 1
            payload |= place(message, base + offsets[index], MESSAGE_BITS[channel])
    return payload | header


# owed is the number of chunks owed at the start of the flit
def decode_flit(flit_bits, owed):
    payload = bits(flit_bits, 0, PAYLOAD_BITS)
    if bits(flit_bits, PAYLOAD_BITS, 16) != crc16(payload):
        raise ModelError('CRC mismatch')
    if owed >= LINE_CHUNKS:
        flit = Flit('all-data')
        flit.chunks = [bits(payload, SLOT_BITS * slot, SLOT_BITS) for slot in range(4)]
        return flit, owed - LINE_CHUNKS

    header = bits(payload, 0, HEADER_BITS)
    for position in HEADER_ZERO_BITS:
        if header >> position & 1:
            raise ModelError(f'reserved header bit {position} set')
    kind = 'control' if bits(header, *TYPE_FIELD) else 'protocol'
    flit = Flit(kind)
    flit.ak = bits(header, *AK_FIELD)
    for name, field in CREDIT_FIELDS.items():
        flit.credits[name] = bits(header, *field)
    if kind == 'control':
        if payload >> HEADER_BITS or any(bits(header, *field) for field in SLOT_CODE_FIELDS):
            raise ModelError('control flit carries more than its header')
        return flit, owed

    for slot in range(4):
        code = bits(header, *SLOT_CODE_FIELDS[slot])
        flit.codes[slot] = code
        base = SLOT_BITS * slot
        slot_bits = bits(payload, base, SLOT_BITS)
        if slot > 0 and owed > 0:
            if code != 0:
                raise ModelError(f'slot {slot} must carry an owed chunk')
            flit.chunks[slot] = slot_bits
            owed -= 1
            continue
        if slot == 0 and code > 5 or slot > 0 and not 1 <= code <= 6:
            raise ModelError(f'format code {code} is never sent in slot {slot}')
        covered = (1 << HEADER_BITS) - 1 if slot == 0 else 0
        for channel, offset in slot_format(slot, code):
            width = MESSAGE_BITS[channel]
            covered |= ((1 << width) - 1) << offset
            message = bits(slot_bits, offset, width)
            if message & 1:
                flit.fields[slot].append((channel, message))
                if channel in DATA_CHANNELS:
                    owed += LINE_CHUNKS
            elif message:
                raise ModelError('an empty field is not zero')
        if slot_bits & ~covered:
            raise ModelError(f'slot {slot} has bits outside its fields')
    return flit, owed


# transmitter, one call per clk_core edge

class Line:
    def __init__(self, channel, number, chunks, arrival, header=None):
        self.channel = channel
        self.number = number
        self.chunks = chunks
        self.arrival = arrival
        self.header = header
        self.headered = False
        self.undecided = LINE_CHUNKS


class Decision:
    def __init__(self, kind):
        self.flit = Flit(kind)
        self.lines = [None, None, None, None]


class Transmitter:
    def __init__(self, queue_depth=16, ring_depth=64, age_limit=8):
        self.queue_depth = queue_depth
        self.ring_depth = ring_depth
        self.age_limit = max(1, age_limit)
        self.edge = 0

        self.header_in = {channel: None for channel in ('req', 'rsp', 'ndr', 'drs')}
        self.line_in = None
        self.queues = {channel: deque() for channel in CHANNELS}
        self.rings = {channel: deque() for channel in DATA_CHANNELS}
        self.line_numbers = {channel: 0 for channel in DATA_CHANNELS}
        self.arrivals = 0
        self.ready = {channel: True for channel in ('req', 'rsp', 'ndr', 'drs')}
        self.ready_line = True

        self.credits = {channel: 0 for channel in CHANNELS}
        self.grant_in = {channel: 0 for channel in CHANNELS}
        self.returns = {name: 0 for name in RETURN_CLASSES}
        self.acks = 0
        self.return_in = {name: 0 for name in RETURN_CLASSES}
        self.ack_in = 0

        self.address = None
        self.sram = None
        self.read_data = None
        self.staging = [None, None]
        self.owed = deque()

        self.stall = False
        self.stalls = 0
        self.ages = {channel: 0 for channel in CHANNELS}
        self.aged_last = len(AGE_ORDER) - 1
        self.decision = None
        self.slot = None

        self.flits_sent = 0

    # scheduler

    def staging_room(self):
        return any(half is None or half.undecided == 0 for half in self.staging)

    def available_lines(self, channel):
        lines = [half for half in self.staging
                 if half is not None and half.channel == channel and not half.headered]
        lines.sort(key=lambda line: line.number)
        read = self.read_data
        if read is not None and read.channel == channel and not read.headered and self.staging_room():
            lines.append(read)
        return lines

    def legal_counts(self):
        counts = {}
        for channel in MESSAGE_CHANNELS:
            counts[channel] = min(len(self.queues[channel]), self.credits[channel])
        for channel in DATA_CHANNELS:
            counts[channel] = min(len(self.queues[channel]), len(self.available_lines(channel)))
        return counts

    @staticmethod
    def load(layout, remaining, taken):
        return sum(min(sum(1 for name, _ in layout if name == channel),
                       remaining[channel], CHANNEL_CAP - taken[channel])
                   for channel in CHANNELS)

    def choose(self, formats, remaining, taken, channel=None):
        best = None
        for code, layout in formats.items():
            if channel is not None and all(name != channel for name, _ in layout):
                continue
            count = self.load(layout, remaining, taken)
            if best is None or count > best[1]:
                best = (code, count)
        return best[0]

    def take(self, decision, slot, code, remaining, taken):
        for channel, _ in slot_format(slot, code):
            if remaining[channel] == 0 or taken[channel] == CHANNEL_CAP:
                continue
            remaining[channel] -= 1
            taken[channel] += 1
            message = self.queues[channel].popleft()
            decision.flit.fields[slot].append((channel, message))
            if channel in DATA_CHANNELS:
                line = self.available_lines(channel)[0]
                line.headered = True
                self.owed.append([line, LINE_CHUNKS])
            else:
                self.credits[channel] -= 1
                if self.credits[channel] < 0:
                    raise ModelError(f'{channel} credit below zero')

    def owed_chunks(self):
        return sum(entry[1] for entry in self.owed)

    def next_chunk(self, decision, slot):
        entry = self.owed[0]
        line = entry[0]
        index = LINE_CHUNKS - entry[1]
        line.undecided -= 1
        decision.lines[slot] = (line, index)
        entry[1] -= 1
        if entry[1] == 0:
            self.owed.popleft()

    def take_returns(self, flit):
        for name in RETURN_CLASSES:
            flit.credits[name] = min(RETURN_FIELD_MAX, self.returns[name])
            self.returns[name] -= flit.credits[name]
        if self.acks:
            flit.ak = 1
            self.acks -= 1

    # the scheduler's send condition with the stall taken out
    def sendable(self):
        return (any(self.legal_counts().values()) or self.owed_chunks() > 0
                or any(self.returns.values()) or self.acks > 0)

    def decide(self):
        if self.stall:
            if self.sendable():
                self.stalls += 1
            return None
        if self.owed_chunks() >= LINE_CHUNKS:
            decision = Decision('all-data')
            for slot in range(4):
                self.next_chunk(decision, slot)
            self.age_after(decision, self.legal_counts())
            return decision

        remaining = self.legal_counts()
        start = dict(remaining)
        taken = {channel: 0 for channel in CHANNELS}
        decision = Decision('protocol')
        aged = [channel for channel in AGE_ORDER
                if remaining[channel] and self.ages[channel] >= self.age_limit]
        # aged channels take turns, from the one after the last served
        turn = [channel for channel in aged if AGE_ORDER.index(channel) > self.aged_last]
        aged_first = (turn or aged or [None])[0]
        if aged_first is not None:
            self.aged_last = AGE_ORDER.index(aged_first)
            # while an aged head waits, one new line at most, in the header slot
            for channel in DATA_CHANNELS:
                remaining[channel] = min(remaining[channel], 1)
        code = self.choose(HEADER_FORMATS, remaining, taken, aged_first)
        decision.flit.codes[0] = code
        self.take(decision, 0, code, remaining, taken)
        if aged_first is not None:
            for channel in DATA_CHANNELS:
                remaining[channel] = 0
        for slot in (1, 2, 3):
            if self.owed:
                self.next_chunk(decision, slot)
                continue
            code = self.choose(GENERIC_FORMATS, remaining, taken)
            decision.flit.codes[slot] = code
            self.take(decision, slot, code, remaining, taken)

        if not decision.flit.messages() and not any(decision.lines):
            if not any(self.returns.values()) and not self.acks:
                return None
            decision = Decision('control')
        self.take_returns(decision.flit)
        self.age_after(decision, start)
        return decision

    def age_after(self, decision, legal):
        sent = {name for name, _ in decision.flit.messages()}
        for channel in CHANNELS:
            if channel in sent or not legal[channel]:
                self.ages[channel] = 0
            else:
                self.ages[channel] += 1

    # packer

    def pack(self, decision):
        flit = decision.flit
        for slot, reference in enumerate(decision.lines):
            if reference is None:
                continue
            line, index = reference
            if all(half is not line for half in self.staging):
                raise ModelError('chunk missing from staging when the packer reads it')
            flit.chunks[slot] = line.chunks[index]
        return encode_flit(flit)

    # read path

    def in_path(self, channel):
        holders = [self.address, self.sram, self.read_data] + self.staging
        return sum(1 for line in holders
                   if line is not None and line.channel == channel and not line.headered)

    def next_line(self, channel):
        if self.rings[channel]:
            return self.rings[channel][0]
        if self.line_in is not None and self.line_in.channel == channel:
            return self.line_in
        return None

    def eligible(self, channel):
        if self.next_line(channel) is None or self.credits[channel] == 0:
            return False
        if channel == 'drs':
            headers = len(self.queues['drs']) + (self.header_in['drs'] is not None)
            return headers > self.in_path('drs')
        return True

    # one clk_core edge

    def step(self, ports):
        self.edge += 1
        lane = add_crc(self.slot) if self.slot is not None else None
        slot = self.pack(self.decision) if self.decision is not None else None

        freed = [half is not None and half.undecided == 0 for half in self.staging]
        room = self.staging_room()
        read_moves = self.read_data is not None and room
        sram_moves = self.sram is not None and (self.read_data is None or read_moves)
        address_moves = self.address is not None and (self.sram is None or sram_moves)
        launch = None
        if self.address is None or address_moves:
            candidates = [self.next_line(channel) for channel in DATA_CHANNELS if self.eligible(channel)]
            if candidates:
                launch = min(candidates, key=lambda line: line.arrival)

        decision = self.decide()

        # read-data register into staging, then the read path advances
        for half in (0, 1):
            if freed[half]:
                self.staging[half] = None
        if read_moves:
            half = 0 if self.staging[0] is None else 1
            if self.staging[half] is not None:
                raise ModelError('staging half overwritten while its line is needed')
            self.staging[half] = self.read_data
            self.read_data = None
        if self.read_data is not None and self.read_data.headered:
            raise ModelError('a sent header left its line in the read-data register')
        if sram_moves:
            self.read_data = self.sram
            self.sram = None
        if address_moves:
            self.sram = self.address
            self.address = None
        if launch is not None:
            self.address = launch
            self.credits[launch.channel] -= 1
            if launch is not self.line_in:
                self.rings[launch.channel].popleft()

        # ingress registers into queues and rings
        for channel, message in self.header_in.items():
            if message is not None:
                self.queues[channel].append(message)
        if self.line_in is not None:
            line = self.line_in
            if line is not launch:
                self.rings[line.channel].append(line)
            if line.channel == 'dh':
                self.queues['dh'].append(line.header)
        for channel in CHANNELS:
            if len(self.queues[channel]) > self.queue_depth:
                raise ModelError(f'{channel} queue overflow')

        # credits granted at the previous edge, returns after the flit took its share
        for channel in CHANNELS:
            self.credits[channel] += self.grant_in[channel]
            if self.credits[channel] > CREDIT_MAX:
                raise ModelError(f'{channel} credit counter overflow')
        for name in RETURN_CLASSES:
            self.returns[name] += self.return_in[name]
            if self.returns[name] > RETURN_MAX:
                raise ModelError(f'{name} return accumulator overflow')
        self.acks += self.ack_in
        if self.acks > ACK_MAX:
            raise ModelError('ack accumulator overflow')

        # ports sampled at this edge
        accepted = self.sample(ports)

        if lane is not None:
            self.flits_sent += 1
        self.slot = slot
        self.decision = decision
        return lane, accepted

    def sample(self, ports):
        accepted = {}
        for channel in ('req', 'rsp', 'ndr', 'drs'):
            value = ports.get(channel)
            self.header_in[channel] = None
            accepted[channel] = value is not None and self.ready[channel]
            if accepted[channel]:
                self.header_in[channel] = (value << 1) | 1
        line = ports.get('line')
        self.line_in = None
        accepted['line'] = line is not None and self.ready_line
        if accepted['line']:
            channel, chunks, data_header = line
            number = self.line_numbers[channel]
            self.line_numbers[channel] += 1
            self.arrivals += 1
            header = (data_header << 1) | 1 if channel == 'dh' else None
            self.line_in = Line(channel, number, chunks, self.arrivals, header)

        for channel in CHANNELS:
            self.grant_in[channel] = ports.get('grant', {}).get(channel, 0)
        for name in RETURN_CLASSES:
            self.return_in[name] = ports.get('freed', {}).get(name, 0)
        self.ack_in = int(bool(ports.get('ack')))
        self.stall = bool(ports.get('stall'))

        # ready registers, leaving room for what the ingress registers hold
        for channel in ('req', 'rsp', 'ndr', 'drs'):
            held = len(self.queues[channel]) + (self.header_in[channel] is not None)
            self.ready[channel] = held + 1 <= self.queue_depth
        ring_full = False
        for channel in DATA_CHANNELS:
            held = len(self.rings[channel])
            if self.line_in is not None and self.line_in.channel == channel:
                held += 1
            ring_full = ring_full or held + 1 > self.ring_depth
        data_headers = len(self.queues['dh'])
        if self.line_in is not None and self.line_in.channel == 'dh':
            data_headers += 1
        self.ready_line = not ring_full and data_headers + 1 <= self.queue_depth
        return accepted


# receiver: decodes the lanes and checks them against what was offered

class Receiver:
    def __init__(self):
        self.owed = 0
        self.sent = {channel: deque() for channel in CHANNELS}
        self.lines = {channel: deque() for channel in DATA_CHANNELS}
        self.awaited = deque()
        self.granted = {channel: 0 for channel in CHANNELS}
        self.received = {channel: 0 for channel in CHANNELS}
        self.returned = {name: 0 for name in RETURN_CLASSES}
        self.acks = 0
        self.header_edges = []
        self.line_edges = []
        self.kinds = {'protocol': 0, 'all-data': 0, 'control': 0}

    def offered(self, channel, message, edge):
        self.sent[channel].append((message, edge))

    def offered_line(self, channel, chunks, edge):
        self.lines[channel].append((chunks, edge))

    def flit(self, flit_bits, edge):
        flit, self.owed = decode_flit(flit_bits, self.owed)
        self.kinds[flit.kind] += 1
        for name in RETURN_CLASSES:
            self.returned[name] += flit.credits[name]
        self.acks += flit.ak
        if flit.kind == 'all-data' and (any(flit.credits.values()) or flit.ak):
            raise ModelError('all-data flit returns credits')
        for slot in range(4):
            if flit.kind == 'protocol':
                for channel, message in flit.fields[slot]:
                    self.message(channel, message, edge)
            if flit.chunks[slot] is not None:
                self.chunk(flit.chunks[slot], edge)

    def message(self, channel, message, edge):
        if not self.sent[channel]:
            raise ModelError(f'unexpected {channel} message')
        expected, start = self.sent[channel].popleft()
        if message != expected:
            raise ModelError(f'{channel} message out of order')
        self.received[channel] += 1
        if self.received[channel] > self.granted[channel]:
            raise ModelError(f'{channel} message beyond credit')
        if channel in DATA_CHANNELS:
            chunks, line_start = self.lines[channel].popleft()
            self.awaited.append([chunks, 0, max(start, line_start)])
            self.header_edges.append((channel, edge - start, edge - max(start, line_start)))
        else:
            self.header_edges.append((channel, edge - start, edge - start))

    def chunk(self, value, edge):
        if not self.awaited:
            raise ModelError('chunk with no owed header')
        entry = self.awaited[0]
        if value != entry[0][entry[1]]:
            raise ModelError('chunk does not belong to the oldest owed line')
        entry[1] += 1
        if entry[1] == LINE_CHUNKS:
            self.awaited.popleft()
            self.line_edges.append(edge - entry[2])


# workloads

class Bench:
    def __init__(self, seed=1, **options):
        self.transmitter = Transmitter(**options)
        self.receiver = Receiver()
        self.random = random.Random(seed)
        self.pending = {channel: deque() for channel in ('req', 'rsp', 'ndr', 'drs')}
        self.pending_lines = deque()
        self.serial = 0
        self.flit_edges = []

    def header(self, channel):
        self.serial += 1
        width = MESSAGE_BITS[channel] - 1
        value = (self.serial * 0x9E3779B1 + self.random.getrandbits(width)) & ((1 << width) - 1)
        self.pending[channel].append(value)

    def line(self, channel):
        self.serial += 1
        chunks = [self.random.getrandbits(SLOT_BITS) for _ in range(LINE_CHUNKS)]
        data_header = self.random.getrandbits(MESSAGE_BITS['dh'] - 1) if channel == 'dh' else 0
        self.pending_lines.append((channel, chunks, data_header))

    def step(self, extra=None):
        ports = dict(extra or {})
        for channel in self.pending:
            if self.pending[channel]:
                ports[channel] = self.pending[channel][0]
        if self.pending_lines:
            ports['line'] = self.pending_lines[0]
        for channel, count in ports.get('grant', {}).items():
            self.receiver.granted[channel] += count
        lane, accepted = self.transmitter.step(ports)
        edge = self.transmitter.edge
        for channel in self.pending:
            if accepted[channel]:
                value = self.pending[channel].popleft()
                self.receiver.offered(channel, (value << 1) | 1, edge)
        if accepted['line']:
            channel, chunks, data_header = self.pending_lines.popleft()
            self.receiver.offered_line(channel, chunks, edge)
            if channel == 'dh':
                self.receiver.offered('dh', (data_header << 1) | 1, edge)
        if lane is not None:
            self.receiver.flit(lane, edge)
            self.flit_edges.append(edge)
        return lane

    def run(self, cycles, extra=None):
        for _ in range(cycles):
            self.step(extra(self) if extra else None)


# one message on an idle link with credits granted, for DRS a positive gap sends
# the line that many cycles after its header and a negative gap before it
def uncontended_latency(kind, gap=0):
    bench = Bench(seed=7)
    grants = {channel: 8 for channel in CHANNELS}
    bench.run(1, lambda _: {'grant': grants})
    bench.run(4)
    if kind in MESSAGE_CHANNELS:
        bench.header(kind)
    elif kind == 'dh':
        bench.line('dh')
    else:
        if gap >= 0:
            bench.header('drs')
        if gap <= 0:
            bench.line('drs')
    for _ in range(abs(gap)):
        bench.step()
    if gap > 0:
        bench.line('drs')
    elif gap < 0:
        bench.header('drs')
    bench.run(30)
    receiver = bench.receiver
    if len(receiver.header_edges) != 1:
        raise ModelError(f'{kind}: expected one header at the lanes')
    channel, from_own_transfer, from_later_transfer = receiver.header_edges[0]
    line = receiver.line_edges[0] if receiver.line_edges else None
    return from_own_transfer, from_later_transfer, line


def sustained_workload(cycles=1000, warmup=200):
    bench = Bench(seed=11)

    def ports(bench):
        for channel in ('req', 'rsp', 'ndr', 'drs'):
            while len(bench.pending[channel]) < 2:
                bench.header(channel)
        while len(bench.pending_lines) < 2:
            bench.line('dh' if bench.random.random() < 0.5 else 'drs')
        granted = {}
        for channel in CHANNELS:
            if bench.transmitter.credits[channel] < 64:
                granted[channel] = 15
        return {'grant': granted, 'freed': {'rsp': 1, 'req': 1, 'data': 1},
                'ack': bench.random.random() < 0.5}

    bench.run(warmup, ports)
    start = bench.transmitter.flits_sent
    bench.run(cycles, ports)
    return bench, bench.transmitter.flits_sent - start


def drs_stream(cycles=1000, warmup=200):
    bench = Bench(seed=13)

    def ports(bench):
        while len(bench.pending['drs']) < 2:
            bench.header('drs')
        while len(bench.pending_lines) < 2:
            bench.line('drs')
        granted = {}
        if bench.transmitter.credits['drs'] < 64:
            granted['drs'] = 15
        return {'grant': granted}

    bench.run(warmup, ports)
    start = len(bench.receiver.line_edges)
    bench.run(cycles, ports)
    return bench, len(bench.receiver.line_edges) - start


# longest wait of a head with credits, from reaching the head to its decision,
# with every channel backlogged
def aged_wait(age_limit, cycles=2000, seed=17):
    bench = Bench(seed=seed, age_limit=age_limit)
    transmitter = bench.transmitter
    worst = {channel: 0 for channel in CHANNELS}
    heads = {}

    def ports(bench):
        for channel in ('req', 'rsp', 'ndr', 'drs'):
            while len(bench.pending[channel]) < 2:
                bench.header(channel)
        while len(bench.pending_lines) < 2:
            bench.line('dh' if bench.random.random() < 0.5 else 'drs')
        granted = {}
        for channel in CHANNELS:
            if transmitter.credits[channel] < 64:
                granted[channel] = 15
        return {'grant': granted}

    for _ in range(cycles):
        legal = transmitter.legal_counts()
        for channel in CHANNELS:
            head = transmitter.queues[channel][0] if transmitter.queues[channel] else None
            if head is None or not legal[channel]:
                heads.pop(channel, None)
            elif heads.get(channel, (None,))[0] != head:
                heads[channel] = (head, transmitter.edge)
        bench.step(ports(bench))
        for channel, (head, since) in list(heads.items()):
            if head not in transmitter.queues[channel]:
                worst[channel] = max(worst[channel], transmitter.edge - since)
                del heads[channel]
    for channel, (head, since) in heads.items():
        worst[channel] = max(worst[channel], transmitter.edge - since)
    return worst


# counter hold

CORE_PERIOD_NS = 0.941
PCLK_PERIOD_NS = 10.0
COUNTERS = ('flits', 'ctrl_flits', 'lines', 'stalls')
COUNTER_WRAP = 1 << 32
# edges between a counter's own event and the edge at which the bench sees it at the lanes
HOLD_SLACK = 4
# events that a counter may run ahead of the bench's count
SNAPSHOT_SLACK = 4


def edges_within(pclk_cycles, core_cycles, period_ns=CORE_PERIOD_NS, pclk_ns=PCLK_PERIOD_NS):
    return math.ceil(pclk_cycles * pclk_ns / period_ns) + core_cycles


class HoldWindow:
    def __init__(self, open_edge, close_edge, before):
        self.open_edge = open_edge
        self.close_edge = close_edge
        self.value = before
        self.seen = {before}


class CounterHold:
    """FLITS, CTRL_FLITS, LINES and STALLS as bounded from outside, on clk_core edges.

    Writes and resets come in time order, events in any order. The core copy of count_hold is known
    outside the windows that writes and resets open. Inside one it may be any value seen there,
    widened by HOLD_SLACK edges.
    """

    def __init__(self, period_ns=CORE_PERIOD_NS, pclk_ns=PCLK_PERIOD_NS):
        self.copy_edges = edges_within(4, 4, period_ns, pclk_ns)
        self.core_return_edges = edges_within(8, 4, period_ns, pclk_ns)
        self.apb_return_edges = edges_within(12, 4, period_ns, pclk_ns)
        self.lookback = edges_within(12, 2, period_ns, pclk_ns)
        self.windows = []
        self.core_copy = 0
        self.target = 0
        self.resets = []
        self.events = []
        self.anchors = []

    def last_value(self):
        return self.windows[-1].value if self.windows else self.core_copy

    def merges(self, open_edge):
        return bool(self.windows) and open_edge <= self.windows[-1].close_edge + 2 * HOLD_SLACK

    def open(self, open_edge, close_edge, value):
        if self.merges(open_edge):
            window = self.windows[-1]
            window.close_edge = max(window.close_edge, close_edge)
        else:
            window = HoldWindow(open_edge, close_edge, self.last_value())
            self.windows.append(window)
        window.value = value
        window.seen.add(value)

    # a refused write changes nothing
    def write(self, start, end, value, refused=False):
        if refused:
            self.open(start, end, self.last_value())
        else:
            self.target = value
            self.open(start, end + self.copy_edges, value)

    def core_reset(self, effect, end):
        self.open(effect, effect, 0)
        self.resets.append(effect)
        self.open(end, end + self.core_return_edges, self.target)

    def apb_reset(self, end):
        self.target = 0
        self.open(end, end + self.apb_return_edges, 0)

    def event(self, edge, counter, count=1):
        self.events.append((edge, COUNTERS.index(counter), count))

    # a set read while the hold is surely set is the count from then on
    def anchor(self, edge, counter, value):
        if self.possible(edge) != {1}:
            raise ModelError(f'{counter} anchored at edge {edge} while the hold may be clear')
        self.anchors.append((edge, COUNTERS.index(counter), value))

    def possible(self, edge):
        value = self.core_copy
        for window in self.windows:
            if edge < window.open_edge - HOLD_SLACK:
                return {value}
            if edge <= window.close_edge + HOLD_SLACK:
                return set(window.seen)
            value = window.value
        return {value}

    def bounds(self, counter, edge):
        which = COUNTERS.index(counter)
        epoch = max((effect for effect in self.resets if effect <= edge), default=-1)
        low = high = 0
        for anchor_edge, anchor_counter, value in self.anchors:
            if anchor_counter == which and epoch < anchor_edge <= edge:
                epoch = anchor_edge
                low = high = value
        for event_edge, event_counter, count in self.events:
            if event_counter != which or event_edge > edge or event_edge <= epoch:
                continue
            values = self.possible(event_edge)
            if values != {1}:
                high += count
            if values == {0}:
                low += count
        return low, high

    def read_range(self, counter, start, end):
        low, _ = self.bounds(counter, start - self.lookback)
        _, high = self.bounds(counter, end)
        return low, high + SNAPSHOT_SLACK

    def read_matches(self, counter, start, end, value):
        low, high = self.read_range(counter, start, end)
        return (value - low) % COUNTER_WRAP <= high - low


class CoreCounters:
    """The four counters as the core keeps them, given the edges at which its copy changes."""

    def __init__(self):
        self.copy_changes = []
        self.resets = []
        self.events = []

    def counts(self, edge):
        values = [0] * len(COUNTERS)
        for event_edge, which, count in self.events:
            if event_edge > edge or any(effect >= event_edge for effect in self.resets if effect <= edge):
                continue
            if self.copy_at(event_edge) == 0:
                values[which] = (values[which] + count) % COUNTER_WRAP
        return values

    def copy_at(self, edge):
        value = 0
        for change_edge, change_value in sorted(self.copy_changes):
            if change_edge <= edge:
                value = change_value
        return value


# self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=''):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f'FAIL {name} {detail}'.rstrip())

    def guard(self, name, action):
        try:
            return action()
        except ModelError as error:
            self.check(name, False, str(error))
            return None


def random_flit(generator, slot0, generic):
    flit = Flit('protocol')
    flit.codes = [slot0] + list(generic)
    owed = 0
    for slot in range(4):
        if slot > 0 and owed:
            flit.codes[slot] = 0
            flit.chunks[slot] = generator.getrandbits(SLOT_BITS)
            owed -= 1
            continue
        for channel, _ in slot_format(slot, flit.codes[slot]):
            if generator.random() < 0.8:
                message = (generator.getrandbits(MESSAGE_BITS[channel] - 1) << 1) | 1
                flit.fields[slot].append((channel, message))
                if channel in DATA_CHANNELS:
                    owed += LINE_CHUNKS
    for name in RETURN_CLASSES:
        flit.credits[name] = generator.randrange(16)
    flit.ak = generator.randrange(2)
    return flit, owed


def counter_hold_cases(test):
    hold = CounterHold()
    test.check('copy window at the nominal clocks', hold.copy_edges == 47, f'{hold.copy_edges}')
    test.check('core reset bound at the nominal clocks', hold.core_return_edges == 90, f'{hold.core_return_edges}')

    # no hold: the bounds are the events
    for edge in range(100, 200):
        hold.event(edge, 'flits')
    test.check('no hold counts every event', hold.bounds('flits', 300) == (100, 100), f'{hold.bounds("flits", 300)}')

    # set in traffic: events of the copy window are uncertain, later ones are never counted
    hold.write(300, 320, 1)
    for edge in range(300, 600):
        hold.event(edge, 'flits')
        if edge % 10 == 0:
            hold.event(edge, 'stalls')
    low, high = hold.bounds('flits', 599)
    test.check('hold set in traffic', (low, high) == (100, 100 + (320 + 47 + 4) - 300 + 1), f'{(low, high)}')
    test.check('held counters keep one value', hold.bounds('flits', 599) == hold.bounds('flits', 450))
    test.check('held stalls', hold.bounds('stalls', 599) == (0, 8), f'{hold.bounds("stalls", 599)}')

    # cleared: counting resumes from the held value
    hold.write(600, 620, 0)
    for edge in range(600, 800):
        hold.event(edge, 'flits')
    low, high = hold.bounds('flits', 799)
    test.check('counting resumes from the held value', (low, high) == (100 + 799 - (620 + 47 + 4), 172 + 4 + 200),
               f'{(low, high)}')

    # merged writes: set then cleared in flight leave one window, then counting
    hold = CounterHold()
    hold.write(100, 120, 1)
    hold.write(121, 141, 0)
    test.check('merged writes open one window', len(hold.windows) == 1 and hold.windows[0].close_edge == 141 + 47)
    for edge in range(50, 400):
        hold.event(edge, 'flits')
    test.check('the last write reaches the core', hold.possible(300) == {0} and hold.possible(150) == {0, 1})
    hold.write(400, 420, 1)
    hold.write(421, 441, 1)
    test.check('a write that keeps the hold keeps it', hold.possible(600) == {1})

    # a refused write changes nothing
    hold = CounterHold()
    hold.write(100, 120, 1, refused=True)
    test.check('refused write changes nothing', hold.possible(110) == {0} and hold.target == 0)

    # core reset: counters clear and the hold returns within the bound
    hold = CounterHold()
    hold.write(100, 120, 1)
    for edge in list(range(50, 400)) + list(range(461, 1000)):
        hold.event(edge, 'flits')
    hold.core_reset(400, 460)
    low, high = hold.bounds('flits', 999)
    test.check('core reset clears and counts until the hold returns', (low, high) == (0, 90 + HOLD_SLACK),
               f'{(low, high)}')
    test.check('the hold returns after the core reset', hold.possible(460 + 90 + HOLD_SLACK + 1) == {1})

    # APB reset: the cleared hold reaches the core and the counters count from the held value
    hold = CounterHold()
    hold.write(100, 120, 1)
    for edge in range(50, 1200):
        hold.event(edge, 'lines')
    hold.apb_reset(500)
    low, high = hold.bounds('lines', 1199)
    test.check('apb reset clears the hold', hold.target == 0 and hold.possible(500 + 132 + HOLD_SLACK + 1) == {0})
    test.check('counters hold until the copy after the apb reset', hold.possible(450) == {1})
    test.check('apb reset bounds', (low, high) == (46 + 1199 - (500 + 132 + 4), 46 + 76 + 141 + 1199 - 636),
               f'{(low, high)}')

    # the held set once read is where counting resumes
    hold = CounterHold()
    hold.write(100, 120, 1)
    for edge in range(50, 600):
        hold.event(edge, 'lines')
    hold.anchor(300, 'lines', 60)
    hold.write(400, 420, 0)
    test.check('counting resumes from the read held set',
               hold.bounds('lines', 599) == (60 + 599 - (420 + 47 + 4), 60 + 599 - 396 + 1), f'{hold.bounds("lines", 599)}')
    try:
        hold.anchor(590, 'lines', 0)
        test.check('no anchor while the hold is clear', False)
    except ModelError:
        test.check('no anchor while the hold is clear', True)

    # wrap
    hold = CounterHold()
    hold.event(10, 'flits', COUNTER_WRAP + 5)
    test.check('counters wrap', hold.read_matches('flits', 400, 420, 5))

    # the core's counters lie within the bounds for any copy edge inside each window
    generator = random.Random(11)
    for trial in range(200):
        hold = CounterHold()
        core = CoreCounters()
        edge = 20
        quiet = []
        for step in range(6):
            kind = generator.choice(('write', 'write', 'write', 'core', 'apb'))
            edge += generator.randrange(30, 200)
            if kind == 'write':
                start = edge
                end = start + generator.randrange(15, 30)
                value = generator.randrange(2)
                hold.write(start, end, value)
                core.copy_changes.append((generator.randrange(start, end + hold.copy_edges + 1), value))
                edge = end + hold.copy_edges
            elif kind == 'core':
                end = edge + generator.randrange(10, 60)
                hold.core_reset(edge, end)
                core.resets.append(edge)
                quiet.append((edge - HOLD_SLACK - 1, end + HOLD_SLACK + 1))
                core.copy_changes.append((edge, 0))
                core.copy_changes.append((generator.randrange(end, end + hold.core_return_edges + 1), hold.target))
                edge = end + hold.core_return_edges
            else:
                hold.apb_reset(edge)
                core.copy_changes.append((generator.randrange(edge, edge + hold.apb_return_edges + 1), 0))
                edge += hold.apb_return_edges
        offset = generator.randrange(-HOLD_SLACK, HOLD_SLACK + 1)
        for event_edge in range(0, edge + 200):
            if generator.random() < 0.6 and not any(low <= event_edge <= high for low, high in quiet):
                which = generator.choice(COUNTERS)
                hold.event(event_edge, which)
                core.events.append((event_edge + offset, COUNTERS.index(which), 1))
        for probe in range(0, edge + 200, 37):
            if any(low <= probe <= high for low, high in quiet):
                continue
            counts = core.counts(probe + offset)
            for which in COUNTERS:
                low, high = hold.bounds(which, probe)
                value = counts[COUNTERS.index(which)]
                if not low <= value <= high:
                    test.check(f'core counters within the hold bounds, trial {trial}', False,
                               f'{which} at edge {probe} is {value}, bounds {low} to {high}')
                    return
    test.check('core counters within the hold bounds', True)


def selftest():
    test = SelfTest()
    generator = random.Random(5)

    # crc against polynomial division
    for payload in [0, 1, (1 << PAYLOAD_BITS) - 1, 1 << 511] + [generator.getrandbits(PAYLOAD_BITS) for _ in range(40)]:
        test.check('crc', crc16(payload) == crc16_by_division(payload), f'payload {payload:#x}')
    test.check('crc of zero payload', crc16(0) == crc16_by_division(0))

    # format layouts fit their slot without overlap
    for slot, formats in ((0, HEADER_FORMATS), (1, GENERIC_FORMATS)):
        for code, layout in formats.items():
            covered = (1 << HEADER_BITS) - 1 if slot == 0 else 0
            fits = True
            for channel, offset in layout:
                mask = ((1 << MESSAGE_BITS[channel]) - 1) << offset
                fits = fits and not covered & mask and offset + MESSAGE_BITS[channel] <= SLOT_BITS
                covered |= mask
            test.check(f'layout of {"H" if slot == 0 else "G"}{code}', fits)

    # encode and decode every header and generic format in every slot
    for slot0 in HEADER_FORMATS:
        for generic in GENERIC_FORMATS:
            for _ in range(3):
                flit, _ = random_flit(generator, slot0, (generic, generic, generic))
                encoded = add_crc(encode_flit(flit))
                decoded = test.guard('decode', lambda: decode_flit(encoded, 0))
                if decoded:
                    test.check(f'round trip H{slot0} G{generic}', decoded[0] == flit, repr(decoded[0]))
    flit = Flit('all-data')
    flit.chunks = [generator.getrandbits(SLOT_BITS) for _ in range(4)]
    decoded = test.guard('decode all-data', lambda: decode_flit(add_crc(encode_flit(flit)), 5))
    test.check('round trip all-data', decoded is not None and decoded[0] == flit and decoded[1] == 1)
    flit = Flit('control')
    flit.credits = {'rsp': 3, 'req': 15, 'data': 1}
    flit.ak = 1
    decoded = test.guard('decode control', lambda: decode_flit(add_crc(encode_flit(flit)), 0))
    test.check('round trip control', decoded is not None and decoded[0] == flit)

    # rollover: a DRS header in slot 3 owes four chunks, so the next flit is all-data
    flit = Flit('protocol')
    flit.codes = [4, 1, 1, 6]
    flit.fields[3] = [('drs', 1)]
    decoded = test.guard('rollover', lambda: decode_flit(add_crc(encode_flit(flit)), 0))
    test.check('header in slot 3 owes four chunks', decoded is not None and decoded[1] == 4)
    flit = Flit('protocol')
    flit.codes = [5, 0, 0, 0]
    flit.fields[0] = [('drs', 1), ('drs', 3)]
    flit.chunks[1:] = [1, 2, 3]
    decoded = test.guard('rollover', lambda: decode_flit(add_crc(encode_flit(flit)), 0))
    test.check('two headers in slot 0 leave five chunks owed', decoded is not None and decoded[1] == 5)

    # decoder rejects what the rules forbid
    flit = Flit('protocol')
    flit.codes = [0, 1, 1, 1]
    encoded = add_crc(encode_flit(flit))
    for name, damaged, owed in (
            ('CRC error', encoded ^ (1 << 300), 0),
            ('G0 without an owed chunk', add_crc(encode_flit(flit) & ~(0x7 << 8)), 0),
            ('message where a chunk is owed', encoded, 2),
            ('reserved bit', add_crc(encode_flit(flit) | 1 << 1), 0)):
        try:
            decode_flit(damaged, owed)
            test.check(f'decoder rejects {name}', False)
        except ModelError:
            test.check(f'decoder rejects {name}', True)

    # uncontended latency, edges from the transfer at the port to the lane registers
    figures = {}
    for kind in ('req', 'rsp', 'ndr', 'dh', 'drs'):
        result = test.guard(f'latency {kind}', lambda: uncontended_latency(kind))
        if result is None:
            continue
        header, _, line = result
        figures[kind] = (header, line)
        test.check(f'{kind} header within 7 edges', header <= 7, f'{header}')
        if kind in DATA_CHANNELS:
            test.check(f'{kind} line within 9 edges', line is not None and line <= 9, f'{line}')
    for gap in (-6, -1, 1, 6):
        result = test.guard(f'latency drs gap {gap}', lambda: uncontended_latency('drs', gap))
        if result is None:
            continue
        _, header, line = result
        figures[f'drs gap {gap}'] = result
        test.check(f'drs header within 7 edges of the later transfer, gap {gap}', header <= 7, f'{header}')
        test.check(f'drs line within 9 edges of the later transfer, gap {gap}', line <= 9, f'{line}')

    # sustained workload, data-only stream and the age rule at its reset value
    result = test.guard('sustained workload', sustained_workload)
    flits = result[1] if result else 0
    test.check('sustained workload sends a flit every cycle', flits == 1000, f'{flits}')
    result = test.guard('drs stream', drs_stream)
    lines = result[1] if result else 0
    test.check('drs stream sends at least 800 lines per 1000 cycles', lines >= 800, f'{lines}')
    worst = test.guard('age rule', lambda: aged_wait(8))
    if worst:
        test.check('every head leaves within age_limit + 8 cycles', max(worst.values()) <= 8 + 8, f'{worst}')

    # control flit with nothing queued
    bench = Bench()
    bench.run(1, lambda _: {'freed': {'rsp': 2}, 'ack': True})
    bench.run(6)
    receiver = bench.receiver
    test.check('returns with nothing queued leave in a control flit',
               receiver.kinds['control'] == 1 and receiver.returned['rsp'] == 2 and receiver.acks == 1,
               f'{receiver.kinds} {receiver.returned}')

    # stall: at most three flits after arb_stall is sampled high
    bench = Bench()
    bench.run(1, lambda _: {'grant': {'rsp': 100}})
    for _ in range(40):
        bench.header('rsp')
    bench.run(10)
    stall_edge = bench.transmitter.edge + 1
    bench.run(8, lambda _: {'stall': True})
    late = [edge for edge in bench.flit_edges if edge >= stall_edge + 3]
    test.check('no flit from the third edge after arb_stall', not late, f'{late}')
    resume = bench.transmitter.edge + 1
    bench.run(6)
    test.check('flits resume three edges after arb_stall falls',
               resume + 3 in bench.flit_edges and resume + 2 not in bench.flit_edges)

    # STALLS counts a stall only where a flit would have gone
    bench = Bench()
    bench.run(4, lambda _: {'stall': True})
    test.check('stall with nothing queued not counted', bench.transmitter.stalls == 0,
               f'{bench.transmitter.stalls}')
    for _ in range(4):
        bench.header('req')
    bench.run(12, lambda _: {'stall': True})
    test.check('stall with headers but no credit not counted', bench.transmitter.stalls == 0,
               f'{bench.transmitter.stalls}')
    bench.run(1, lambda _: {'stall': True, 'grant': {'req': 4}})
    bench.run(6, lambda _: {'stall': True})
    bench.run(10)
    counted = bench.transmitter.stalls
    test.check('stall with credited headers counted', 0 < counted <= 7, f'{counted}')
    bench.run(5, lambda _: {'stall': True})
    bench.run(1)
    test.check('stall after the queue drained not counted', bench.transmitter.stalls == counted,
               f'{bench.transmitter.stalls}')
    bench.run(1, lambda _: {'stall': True, 'freed': {'rsp': 1}})
    bench.run(4, lambda _: {'stall': True})
    bench.run(1)
    test.check('stall with a return waiting counted', bench.transmitter.stalls > counted,
               f'{bench.transmitter.stalls}')

    counter_hold_cases(test)

    print(f'FIGURE flits_per_kcycle {flits}')
    print(f'FIGURE lines_per_kcycle {lines}')
    for kind in ('req', 'rsp', 'ndr', 'dh', 'drs'):
        if kind in figures:
            header, line = figures[kind]
            text = f' line {line}' if line is not None else ''
            print(f'FIGURE latency_{kind} header {header}{text}')
    if worst:
        print(f'FIGURE age_limit_8_worst_wait {max(worst.values())}')
    print(f'{test.passed} passed, {test.failed} failed')
    return test.failed == 0


def write_vectors(path, count=64):
    generator = random.Random(3)
    payloads = [0, (1 << PAYLOAD_BITS) - 1] + [1 << position for position in (0, 1, 15, 16, 127, 128, 511)]
    payloads += [generator.getrandbits(PAYLOAD_BITS) for _ in range(count - len(payloads))]
    with open(path, 'w') as output:
        output.write(f'// generated by python3 model/txll_ref.py --vectors {path}, do not edit\n')
        output.write('// one flit per line: CRC (bits 527 to 512) then payload (bits 511 to 0)\n')
        for payload in payloads:
            output.write(f'{crc16(payload):04x}_{payload:0128x}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--vectors', metavar='FILE')
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.vectors:
        parser.error('give --selftest or --vectors FILE')
    if arguments.vectors:
        write_vectors(arguments.vectors)
    if arguments.selftest and not selftest():
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
