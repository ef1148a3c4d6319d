#!/usr/bin/env python3
"""Reference model of the srio_port link layer, and writer of its known-answer vectors."""

import argparse
import os
import random
import sys

# symbol kinds
KIND_IDLE = 0
KIND_CONTROL = 1
KIND_DATA = 2
KIND_ERROR = 3

# stype0
PACKET_ACCEPTED = 0
PACKET_RETRY = 1
PACKET_NOT_ACCEPTED = 2
STATUS = 4
LINK_RESPONSE = 6

# stype1
START_OF_PACKET = 0
STOMP = 1
END_OF_PACKET = 2
RESTART_FROM_RETRY = 3
LINK_REQUEST = 4
NOP = 7

CMD_RESET_DEVICE = 3
CMD_INPUT_STATUS = 4

PORT_STATUS_OK = 0x10
BUFFER_STATUS = 0x1F

# packet-not-accepted causes, RapidIO's codes as the interface page gives them
CAUSE_UNEXPECTED_ACKID = 0x01
CAUSE_BAD_CONTROL_CRC = 0x02
CAUSE_BAD_PACKET_CRC = 0x04
CAUSE_INVALID_CHARACTER = 0x05
CAUSE_GENERAL = 0x1F

# input states
NORMAL = 0
RETRY_STOPPED = 1
ERROR_STOPPED = 2

MIN_PACKET_BYTES = 8
MAX_PACKET_BYTES = 272
INTERMEDIATE_CRC_AFTER = 80


def crc5(fields):
    """RapidIO's CRC-5: x^5+x^4+x^2+1, preset all ones, over the 19 bits stype0..cmd and one more zero bit."""
    state = 0x1F
    bits = fields << 1
    for bit in range(19, -1, -1):
        feedback = ((bits >> bit) & 1) ^ (state >> 4)
        state = (state << 1) & 0x1F
        if feedback:
            state ^= 0x15
    return state


def control_symbol(stype0, param0, param1, stype1, cmd=0):
    fields = (stype0 << 16) | (param0 << 11) | (param1 << 6) | (stype1 << 3) | cmd
    return (fields << 13) | (crc5(fields) << 8)


def control_fields(symbol):
    """Split a control symbol; returns a dict and whether its CRC-5 checks."""
    fields = symbol >> 13
    return {
        "stype0": (symbol >> 29) & 7,
        "param0": (symbol >> 24) & 0x1F,
        "param1": (symbol >> 19) & 0x1F,
        "stype1": (symbol >> 16) & 7,
        "cmd": (symbol >> 13) & 7,
    }, crc5(fields) == ((symbol >> 8) & 0x1F)


def crc16_update(crc, byte):
    for bit in range(7, -1, -1):
        feedback = ((byte >> bit) & 1) ^ (crc >> 15)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(data, crc=0xFFFF):
    """CRC-16 over line bytes; the six leading bits of byte 0 count as zero."""
    for index, byte in enumerate(data):
        if index == 0:
            byte &= 0x03
        crc = crc16_update(crc, byte)
    return crc


def encode_packet(fabric, ackid):
    """Fabric bytes to line words (32 bits, first byte in bits 31:24)."""
    line = list(fabric)
    line[0] = (ackid << 3) | (line[0] & 0x03)
    if len(fabric) > INTERMEDIATE_CRC_AFTER:
        middle = crc16(line[:INTERMEDIATE_CRC_AFTER])
        line[INTERMEDIATE_CRC_AFTER:INTERMEDIATE_CRC_AFTER] = [middle >> 8, middle & 0xFF]
    final = crc16(line)
    line += [final >> 8, final & 0xFF]
    if len(line) % 4:
        line += [0, 0]
    return [int.from_bytes(bytes(line[i:i + 4]), "big") for i in range(0, len(line), 4)]


def decode_packet(words):
    """Receiver's reading of a packet's data symbols.

    Returns (cause, ackid, fabric bytes), cause 0 when the packet checks.
    The padded form is taken when the last two bytes are zero and the CRC
    checks at the half-symbol boundary, the unpadded form otherwise. A packet
    that fails more than one check takes the cause of the first of length
    and CRC-16.
    """
    line = []
    for word in words:
        line += list(word.to_bytes(4, "big"))
    if not line:
        return CAUSE_GENERAL, 0, []
    ackid = line[0] >> 3
    if len(line) >= 4 and line[-2:] == [0, 0] and crc16(line[:-2]) == 0:
        end = len(line) - 2
    else:
        end = len(line)
    content = line[:end - 2]

    # length, with the intermediate CRC taken out
    if len(content) >= INTERMEDIATE_CRC_AFTER + 4:
        length = len(content) - 2
    elif len(content) > INTERMEDIATE_CRC_AFTER:
        # 82 bytes before the CRC fit neither form
        return CAUSE_GENERAL, ackid, []
    else:
        length = len(content)
    if not MIN_PACKET_BYTES <= length <= MAX_PACKET_BYTES or length % 2:
        return CAUSE_GENERAL, ackid, []

    # final and intermediate CRC-16
    if crc16(line[:end]) != 0:
        return CAUSE_BAD_PACKET_CRC, ackid, []
    if len(content) >= INTERMEDIATE_CRC_AFTER + 4:
        if crc16(content[:INTERMEDIATE_CRC_AFTER + 2]) != 0:
            return CAUSE_BAD_PACKET_CRC, ackid, []
        del content[INTERMEDIATE_CRC_AFTER:INTERMEDIATE_CRC_AFTER + 2]
    content[0] &= 0x03
    return 0, ackid, content


def destination_matches(fabric, device_id):
    transport = (fabric[1] >> 4) & 3
    if transport == 0:
        return fabric[2] == (device_id & 0xFF)
    if transport == 1:
        return (fabric[2] << 8 | fabric[3]) == (device_id & 0xFFFF)
    return True


class Receiver:
    """Input side of the port: the outcomes table for received packets."""

    def __init__(self, expected=None, dest_check=True, device_id=0):
        self.state = NORMAL
        self.expected = expected
        self.dest_check = dest_check
        self.device_id = device_id

    def packet(self, words, symbol_error=False, room=True):
        """A packet ended by start- or end-of-packet; returns the response or None."""
        # an error symbol counts where it arrives, before the packet ends
        if symbol_error:
            return self._not_accepted(CAUSE_INVALID_CHARACTER)
        if self.expected is None or self.state != NORMAL:
            return None
        # length and CRC-16 come before the ackID
        cause, ackid, fabric = decode_packet(words)
        if cause:
            return self._not_accepted(cause)
        if ackid != self.expected:
            return self._not_accepted(CAUSE_UNEXPECTED_ACKID)
        if not room:
            self.state = RETRY_STOPPED
            return (PACKET_RETRY, ackid, BUFFER_STATUS)
        self.expected = (self.expected + 1) % 32
        return (PACKET_ACCEPTED, ackid, BUFFER_STATUS)

    def delivered(self, words):
        cause, _, fabric = decode_packet(words)
        if cause or (self.dest_check and not destination_matches(fabric, self.device_id)):
            return None
        return fabric

    def stomp(self, ackid):
        if self.expected is None or self.state != NORMAL:
            return None
        self.state = RETRY_STOPPED
        return (PACKET_RETRY, ackid, BUFFER_STATUS)

    def bad_control(self):
        return self._not_accepted(CAUSE_BAD_CONTROL_CRC)

    def error_symbol(self):
        return self._not_accepted(CAUSE_INVALID_CHARACTER)

    def restart_from_retry(self):
        # refused with the general error while the input is normal
        if self.state == NORMAL:
            return self._not_accepted(CAUSE_GENERAL)
        if self.state == RETRY_STOPPED:
            self.state = NORMAL
        return None

    def link_request(self, cmd=CMD_INPUT_STATUS):
        if self.expected is None or cmd != CMD_INPUT_STATUS:
            return None
        self.state = NORMAL
        return (LINK_RESPONSE, self.expected, PORT_STATUS_OK)

    def _not_accepted(self, cause):
        if self.expected is None or self.state == ERROR_STOPPED:
            return None
        self.state = ERROR_STOPPED
        return (PACKET_NOT_ACCEPTED, 0, cause)


def transmitter_outcome(outstanding, stype0, param0, retry_stopped=False):
    """Output side's reaction to a received stype0.

    outstanding is the list of outstanding ackIDs, oldest first. Returns
    (action, released) with action one of none, release, restart (send
    restart-from-retry and resend from param0), recover (send link-request).
    """
    if stype0 == PACKET_ACCEPTED:
        if param0 in outstanding:
            return "release", outstanding[:outstanding.index(param0) + 1]
        return "recover", []
    if stype0 == PACKET_RETRY:
        if retry_stopped:
            return "none", []
        if param0 in outstanding:
            return "restart", []
        return "recover", []
    if stype0 == PACKET_NOT_ACCEPTED:
        return "recover", []
    return "none", []


# known-answer vectors

HEADER = "// generated by model/srio_ref.py (python3 model/srio_ref.py), do not edit\n"


def fabric_packet(generator, length, priority, transport=0, destination=0):
    data = [generator.randrange(256) for _ in range(length)]
    data[0] &= 0x03
    data[1] = (priority << 6) | (transport << 4) | generator.randrange(16)
    if transport == 0:
        data[2] = destination & 0xFF
    else:
        data[2] = (destination >> 8) & 0xFF
        data[3] = destination & 0xFF
    return data


def pack_words(data):
    padded = list(data) + [0] * (-len(data) % 4)
    return [int.from_bytes(bytes(padded[i:i + 4]), "big") for i in range(0, len(padded), 4)]


def hex_words(words):
    return " ".join(f"{word:08x}" for word in words)


def write_crc5(path, generator):
    lines = [HEADER, "// record: fields (bits 31:13 of the symbol) crc5\n"]
    cases = [0, 0x7FFFF, 0x40000, 1]
    cases += [control_symbol(s0, p0, 0x1F, s1, 0) >> 13
              for s0 in (0, 1, 2, 4, 6) for p0 in (0, 5, 31) for s1 in (0, 2, 3, 4, 7)]
    cases += [control_symbol(STATUS, 0, BUFFER_STATUS, LINK_REQUEST, CMD_INPUT_STATUS) >> 13,
              control_symbol(LINK_RESPONSE, 7, PORT_STATUS_OK, NOP) >> 13]
    cases += [generator.randrange(1 << 19) for _ in range(64)]
    for fields in cases:
        lines.append(f"{fields:08x} {crc5(fields):08x}\n")
    lines.append("ffffffff ffffffff\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def packet_cases(generator):
    lengths = [8, 10, 12, 14, 16, 78, 80, 82, 84, 86, 88, 96, 100, 126, 128, 254, 268, 270, 272]
    cases = []
    for index, length in enumerate(lengths):
        transport = index % 2
        cases.append(fabric_packet(generator, length, index % 4, transport, 0))
    for _ in range(12):
        length = 2 * generator.randrange(4, 137)
        cases.append(fabric_packet(generator, length, generator.randrange(4), generator.randrange(2), 0))
    # all ones and all zeros beyond the header
    cases.append([0x03, 0x3F] + [0] * 6)
    cases.append([0x03, 0xF2] + [0xFF] * 270)
    return cases


def write_packets(path, generator):
    lines = [HEADER, "// record: ackid bytes words, fabric words (first byte in bits 31:24), line words\n"]
    for index, fabric in enumerate(packet_cases(generator)):
        ackid = index % 32
        line = encode_packet(fabric, ackid)
        lines.append(f"// {len(fabric)} bytes, priority {fabric[1] >> 6}, ackID {ackid}\n")
        lines.append(f"{ackid:08x} {len(fabric):08x} {len(line):08x}\n")
        lines.append(hex_words(pack_words(fabric)) + "\n")
        lines.append(hex_words(line) + "\n")
    lines.append("ffffffff ffffffff ffffffff\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def corrupt(line, word, bit):
    changed = list(line)
    changed[word] ^= 1 << bit
    return changed


def decode_cases(generator):
    cases = []
    for fabric in packet_cases(generator)[:20]:
        ackid = generator.randrange(32)
        line = encode_packet(fabric, ackid)
        cases.append(("good", line))
        cases.append(("data bit", corrupt(line, len(line) // 2, generator.randrange(32))))
        cases.append(("last bit", corrupt(line, len(line) - 1, generator.randrange(32))))
        # the ackID bits are outside the CRC
        cases.append(("ackID bit", corrupt(line, 0, 27 + generator.randrange(5))))
    # intermediate CRC alone wrong, final CRC recomputed over it
    fabric = fabric_packet(generator, 200, 1, 0, 0)
    line = []
    for word in encode_packet(fabric, 3):
        line += list(word.to_bytes(4, "big"))
    line[80] ^= 0x10
    body = line[:202]
    final = crc16(body)
    line = body + [final >> 8, final & 0xFF]
    cases.append(("intermediate", [int.from_bytes(bytes(line[i:i + 4]), "big") for i in range(0, len(line), 4)]))
    # illegal lengths with good CRCs
    for length in (2, 4, 6, 274, 276, 280):
        fabric = fabric_packet(generator, length, 0, 0, 0) if length >= 4 else [0, 0]
        cases.append((f"length {length}", encode_packet(fabric, 5)))
    # unpadded packet whose final CRC is zero reads as padded
    fabric = fabric_packet(generator, 8, 0, 0, 0)
    check = crc16(fabric)
    fabric += [check >> 8, check & 0xFF]
    cases.append(("zero CRC", encode_packet(fabric, 7)))
    return cases


def write_decode(path, generator):
    lines = [HEADER, "// record: words cause ackid bytes, line words, fabric words\n"]
    for name, line in decode_cases(generator):
        cause, ackid, fabric = decode_packet(line)
        lines.append(f"// {name}\n")
        lines.append(f"{len(line):08x} {cause:08x} {ackid:08x} {len(fabric):08x}\n")
        lines.append(hex_words(line) + "\n")
        if fabric:
            lines.append(hex_words(pack_words(fabric)) + "\n")
    lines.append("ffffffff ffffffff ffffffff ffffffff\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def write_responses(path, generator):
    """Receiver outcomes: event sequences and the expected responses."""
    event_codes = {"packet": 1, "bad crc": 2, "wrong ackid": 3, "symbol error": 4,
                   "no room": 5, "stomp": 6, "bad control": 7, "restart": 8,
                   "link-request": 9, "reset-device": 10, "error symbol": 11, "short": 12,
                   "wrong ackid bad crc": 13, "short wrong ackid": 14}
    lines = [HEADER,
             "// record: event expected_before state_before, then stype0 param0 param1 (ffffffff: none),"
             " state_after expected_after\n",
             "// events: " + ", ".join(f"{code} {name}" for name, code in event_codes.items()) + "\n"]
    receiver = Receiver(expected=0)
    names = list(event_codes)
    sequence = ["packet", "packet", "restart", "packet", "link-request", "bad crc", "packet", "link-request",
                "packet", "no room", "packet",
                "restart", "packet", "stomp", "restart", "wrong ackid", "reset-device", "link-request",
                "short", "link-request", "symbol error", "error symbol", "link-request", "bad control",
                "link-request", "packet", "wrong ackid bad crc", "link-request", "short wrong ackid",
                "link-request", "packet"]
    sequence += [generator.choice(names) for _ in range(120)]
    for event in sequence:
        before = (receiver.expected, receiver.state)
        ackid = receiver.expected
        fabric = fabric_packet(generator, 16, 0, 0, 0)
        if event == "packet":
            response = receiver.packet(encode_packet(fabric, ackid))
        elif event == "bad crc":
            response = receiver.packet(corrupt(encode_packet(fabric, ackid), 2, 5))
        elif event == "wrong ackid":
            response = receiver.packet(encode_packet(fabric, (ackid + 1) % 32))
        elif event == "symbol error":
            response = receiver.packet(encode_packet(fabric, ackid), symbol_error=True)
        elif event == "no room":
            response = receiver.packet(encode_packet(fabric, ackid), room=False)
        elif event == "stomp":
            response = receiver.stomp(ackid)
        elif event == "bad control":
            response = receiver.bad_control()
        elif event == "error symbol":
            response = receiver.error_symbol()
        elif event == "restart":
            response = receiver.restart_from_retry()
        elif event == "link-request":
            response = receiver.link_request(CMD_INPUT_STATUS)
        elif event == "reset-device":
            response = receiver.link_request(CMD_RESET_DEVICE)
        elif event == "wrong ackid bad crc":
            response = receiver.packet(corrupt(encode_packet(fabric, (ackid + 1) % 32), 2, 5))
        elif event == "short wrong ackid":
            response = receiver.packet(encode_packet(fabric[:4], (ackid + 1) % 32))
        else:
            response = receiver.packet(encode_packet(fabric[:4], ackid))
        result = response if response else (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF)
        lines.append(f"{event_codes[event]:08x} {before[0]:08x} {before[1]:08x} "
                     f"{hex_words(result)} {receiver.state:08x} {receiver.expected:08x}\n")
    lines.append(" ".join(["ffffffff"] * 8) + "\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def self_check():
    """Figures from doc/interface.rst."""
    generator = random.Random(1)
    assert len(encode_packet(fabric_packet(generator, 272, 0), 0)) == 69
    assert len(encode_packet(fabric_packet(generator, 8, 0), 0)) == 3
    assert len(encode_packet(fabric_packet(generator, 80, 0), 0)) == 21
    assert len(encode_packet(fabric_packet(generator, 82, 0), 0)) == 22
    for length in range(8, 274, 2):
        fabric = fabric_packet(generator, length, length % 4, length % 2)
        ackid = length % 32
        cause, decoded_ackid, decoded = decode_packet(encode_packet(fabric, ackid))
        assert (cause, decoded_ackid) == (0, ackid), length
        # an unpadded packet whose CRC is zero reads as padded
        assert decoded == fabric or crc16(fabric) == 0, length
    symbol = control_symbol(STATUS, 0, BUFFER_STATUS, NOP)
    assert symbol == 0x80FF0F00
    assert control_fields(symbol)[1]
    assert not control_fields(symbol ^ (1 << 20))[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    self_check()
    os.makedirs(arguments.out, exist_ok=True)
    writers = [("crc5.hex", write_crc5), ("packets.hex", write_packets),
               ("decode.hex", write_decode), ("responses.hex", write_responses)]
    for name, writer in writers:
        writer(os.path.join(arguments.out, name), random.Random(f"{arguments.seed}-{name}"))
        print(f"srio_ref: wrote {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
