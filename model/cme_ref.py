#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

TYPE_URI = 0
TYPE_BODY = 1
TYPE_CHUNKED = 2
TYPE_NAMES = {"uri": TYPE_URI, "body": TYPE_BODY, "chunked": TYPE_CHUNKED, "other": 3}

CHUNK_SIZE = 0
CHUNK_EXT = 1
CHUNK_SIZE_LF = 2
CHUNK_DATA = 3
CHUNK_DATA_CR = 4
CHUNK_DATA_LF = 5
CHUNK_TRAILER_START = 6
CHUNK_TRAILER_LINE = 7
CHUNK_COUNT_MAX = 0xFFFFFF

CR = 0x0D
LF = 0x0A
PERCENT = 0x25

LOST_RULE = 0
REPO = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_CASES = REPO / "tests" / "cases" / "spec_examples.json"


# BYTE FUNCTIONS

def fold(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    return byte


def hex_value(byte):
    if 0x30 <= byte <= 0x39:
        return byte - 0x30
    if 0x41 <= byte <= 0x46:
        return byte - 0x41 + 10
    if 0x61 <= byte <= 0x66:
        return byte - 0x61 + 10
    return None


# CONTEXT WORD

class Context:
    def __init__(self, flow):
        self.flow = flow
        self.valid = 1
        self.state = 0
        self.pending_count = 0
        self.pending_byte = 0
        self.pending_offset = 0
        self.chunk_state = CHUNK_SIZE
        self.chunk_count = 0

    def pack(self):
        # Escape fields that are not in use are saved as zero.
        if self.pending_count < 2:
            self.pending_byte = 0
        if self.pending_count == 0:
            self.pending_offset = 0

        word = self.flow & 0xFFFF
        word |= self.valid << 16
        word |= (self.state & 0x1FF) << 17
        word |= (self.pending_count & 0x3) << 26
        word |= (self.pending_byte & 0xFF) << 28
        word |= (self.pending_offset & 0xFFFFFFFF) << 36
        word |= (self.chunk_state & 0xF) << 68
        word |= (self.chunk_count & 0xFFFFFF) << 72
        return word

    @classmethod
    def unpack(cls, word):
        context = cls(word & 0xFFFF)
        context.valid = (word >> 16) & 0x1
        context.state = (word >> 17) & 0x1FF
        context.pending_count = (word >> 26) & 0x3
        context.pending_byte = (word >> 28) & 0xFF
        context.pending_offset = (word >> 36) & 0xFFFFFFFF
        context.chunk_state = (word >> 68) & 0xF
        context.chunk_count = (word >> 72) & 0xFFFFFF
        return context


# NORMALIZER AND COMPACTOR

def percent_decode(context, byte, offset, out):
    if context.pending_count == 0:
        if byte == PERCENT:
            context.pending_count = 1
            context.pending_offset = offset
        else:
            out.append((fold(byte), offset))
        return

    if context.pending_count == 1:
        if hex_value(byte) is not None:
            context.pending_count = 2
            context.pending_byte = byte
            return
        out.append((PERCENT, context.pending_offset))
        context.pending_count = 0
        percent_decode(context, byte, offset, out)
        return

    if hex_value(byte) is not None:
        value = hex_value(context.pending_byte) * 16 + hex_value(byte)
        out.append((fold(value), context.pending_offset))
        context.pending_count = 0
        return

    # Invalid second digit: the '%' passes through and decoding resumes at the
    # held digit, which can only be a plain byte.
    out.append((PERCENT, context.pending_offset))
    out.append((fold(context.pending_byte), context.pending_offset + 1))
    context.pending_count = 0
    percent_decode(context, byte, offset, out)


def end_of_size_line(context):
    if context.chunk_count == 0:
        context.chunk_state = CHUNK_TRAILER_START
    else:
        context.chunk_state = CHUNK_DATA


def unchunk(context, byte, offset, out):
    state = context.chunk_state

    if state == CHUNK_SIZE:
        digit = hex_value(byte)
        if digit is not None:
            context.chunk_count = min(context.chunk_count * 16 + digit, CHUNK_COUNT_MAX)
        elif byte == CR:
            context.chunk_state = CHUNK_SIZE_LF
        elif byte == LF:
            end_of_size_line(context)
        else:
            context.chunk_state = CHUNK_EXT
    elif state == CHUNK_EXT:
        if byte == CR:
            context.chunk_state = CHUNK_SIZE_LF
        elif byte == LF:
            end_of_size_line(context)
    elif state == CHUNK_SIZE_LF:
        end_of_size_line(context)
    elif state == CHUNK_DATA:
        out.append((fold(byte), offset))
        context.chunk_count -= 1
        if context.chunk_count == 0:
            context.chunk_state = CHUNK_DATA_CR
    elif state == CHUNK_DATA_CR:
        context.chunk_state = CHUNK_DATA_LF
    elif state == CHUNK_DATA_LF:
        context.chunk_state = CHUNK_SIZE
        context.chunk_count = 0
    elif state == CHUNK_TRAILER_START:
        if byte == LF:
            context.chunk_state = CHUNK_SIZE
            context.chunk_count = 0
        elif byte != CR:
            context.chunk_state = CHUNK_TRAILER_LINE
    elif state == CHUNK_TRAILER_LINE:
        if byte == LF:
            context.chunk_state = CHUNK_TRAILER_START
    else:
        raise ValueError("chunk state %d is not defined" % state)


def normalize(context, segment_type, data, offset):
    stream = [(byte, offset + index) for index, byte in enumerate(data)]

    # A segment of another type takes the held escape bytes back as raw bytes
    # in front of its own, under its own rules.
    if segment_type != TYPE_URI and context.pending_count > 0:
        held = [(PERCENT, context.pending_offset)]
        if context.pending_count == 2:
            held.append((context.pending_byte, context.pending_offset + 1))
        stream = held + stream
        context.pending_count = 0

    out = []
    for byte, byte_offset in stream:
        if segment_type == TYPE_URI:
            percent_decode(context, byte, byte_offset, out)
        elif segment_type == TYPE_CHUNKED:
            unchunk(context, byte, byte_offset, out)
        else:
            out.append((fold(byte), byte_offset))
    return out


# CLASS MAP AND TRANSITION TABLE

def encode_transition(accept, rule, next_state):
    return (accept & 1) << 15 | (rule & 0x3F) << 9 | (next_state & 0x1FF)


def transition_place(state, byte_class):
    bank = ((state >> 8) & 1) * 2 + ((byte_class >> 3) & 1)
    word = state & 0xFF
    lsb = 16 * (byte_class & 0x7)
    return bank, word, lsb


class Tables:
    def __init__(self):
        self.class_map = [0] * 256
        self.banks = [[0] * 256 for _ in range(4)]

    def set_transition(self, state, byte_class, accept, rule, next_state):
        bank, word, lsb = transition_place(state, byte_class)
        value = encode_transition(accept, rule, next_state)
        cleared = self.banks[bank][word] & ~(0xFFFF << lsb)
        self.banks[bank][word] = cleared | value << lsb

    def step(self, state, byte):
        byte_class = self.class_map[byte]
        bank, word, lsb = transition_place(state, byte_class)
        value = (self.banks[bank][word] >> lsb) & 0xFFFF
        return (value >> 15) & 1, (value >> 9) & 0x3F, value & 0x1FF

    def class_map_registers(self):
        words = []
        for index in range(32):
            value = 0
            for j in range(8):
                value |= (self.class_map[8 * index + j] & 0xF) << (4 * j)
            words.append(value)
        return words

    @staticmethod
    def table_register_writes(bank, word, value):
        parts = [(value >> (32 * p)) & 0xFFFFFFFF for p in range(4)]
        return bank << 8 | word, parts

    @classmethod
    def from_description(cls, description):
        tables = cls()
        for key, byte_class in description.get("class_map", {}).items():
            tables.class_map[parse_byte(key)] = byte_class
        for state, byte_class, accept, rule, next_state in description.get("transitions", []):
            tables.set_transition(state, byte_class, accept, rule, next_state)
        return tables


# FLOW TABLE HASHES

def rotl8(value, amount):
    value &= 0xFF
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def flow_hash(flow, way):
    key = (flow & 0x1FFF) ^ (((flow >> 13) & 0x7) << 10)
    low = key & 0xFF
    high = (key >> 8) & 0x1F
    if way == 0:
        return low ^ high
    if way == 1:
        return rotl8(low, 3) ^ (high << 2)
    if way == 2:
        return rotl8(low, 5) ^ ((high << 3) & 0xFF)
    return rotl8(low, 7) ^ rotl8(high, 1)


# ENGINE

class Engine:
    def __init__(self, tables=None):
        self.tables = tables or Tables()
        self.saved = {}
        self.lost = 0
        self.bytes = 0
        self.matches = 0

    def segment(self, flow, offset, segment_type, data, start=False):
        records = []
        word = self.saved.get(flow)
        if start:
            context = Context(flow)
        elif word is None:
            context = Context(flow)
            if offset != 0:
                records.append((LOST_RULE, flow, offset))
                self.lost += 1
        else:
            context = Context.unpack(word)

        decoded = normalize(context, segment_type, data, offset)
        for byte, byte_offset in decoded:
            accept, rule, next_state = self.tables.step(context.state, byte)
            context.state = next_state
            self.bytes += 1
            if accept:
                records.append((rule, flow, byte_offset))
                self.matches += 1

        self.saved[flow] = context.pack()
        return decoded, records

    def lose(self, flow):
        self.saved.pop(flow, None)

    def reset(self):
        self.saved.clear()


# EXAMPLE CHECK

def parse_byte(text):
    if isinstance(text, int):
        return text
    if text.startswith("0x"):
        return int(text, 16)
    return ord(text)


def segment_bytes(segment):
    if "hex" in segment:
        return bytes.fromhex(segment["hex"])
    return segment["text"].encode("latin-1")


def run_case(case, tables):
    engine = Engine(tables.get(case.get("tables")))
    decoded = []
    records = []
    for step in case["steps"]:
        if "segment" in step:
            segment = step["segment"]
            out, found = engine.segment(segment["flow"], segment["offset"],
                                        TYPE_NAMES[segment["type"]], segment_bytes(segment),
                                        segment.get("start", False))
            decoded.extend(out)
            records.extend(found)
        elif "lose" in step:
            engine.lose(step["lose"])
        elif "reset" in step:
            engine.reset()
        else:
            raise ValueError("unknown step %r" % step)
    return engine, decoded, records


def check_case(case, tables):
    engine, decoded, records = run_case(case, tables)
    expect = case["expect"]
    errors = []

    if "decoded" in expect:
        text = bytes(byte for byte, _ in decoded).decode("latin-1")
        if text != expect["decoded"]:
            errors.append("decoded %r, expected %r" % (text, expect["decoded"]))
    if "offsets" in expect:
        offsets = [offset for _, offset in decoded]
        if offsets != expect["offsets"]:
            errors.append("offsets %r, expected %r" % (offsets, expect["offsets"]))
    if "records" in expect:
        found = [list(record) for record in records]
        if found != expect["records"]:
            errors.append("records %r, expected %r" % (found, expect["records"]))
    if "lost" in expect and engine.lost != expect["lost"]:
        errors.append("lost count %d, expected %d" % (engine.lost, expect["lost"]))
    for flow, value in expect.get("context", {}).items():
        word = engine.saved.get(int(flow))
        if word != int(value, 16):
            shown = "none" if word is None else "0x%x" % word
            errors.append("context of flow %s %s, expected %s" % (flow, shown, value))
    return errors


def check_layout(entry, tables):
    errors = []
    table = tables[entry["tables"]]
    bank, word, lsb = transition_place(entry["state"], entry["class"])
    if [bank, word, lsb] != entry["place"]:
        errors.append("place %r, expected %r" % ([bank, word, lsb], entry["place"]))
    value = (table.banks[bank][word] >> lsb) & 0xFFFF
    if value != int(entry["value"], 16):
        errors.append("value 0x%04x, expected %s" % (value, entry["value"]))
    if "registers" in entry:
        address, parts = Tables.table_register_writes(bank, word, table.banks[bank][word])
        found = ["0x%03x" % address] + ["0x%08x" % part for part in parts]
        if found != entry["registers"]:
            errors.append("registers %r, expected %r" % (found, entry["registers"]))
    return errors


def check_class_register(entry, tables):
    words = tables[entry["tables"]].class_map_registers()
    value = words[entry["index"]]
    if value != int(entry["value"], 16):
        return ["CLASS_MAP%d 0x%08x, expected %s" % (entry["index"], value, entry["value"])]
    return []


def check_hash(entry):
    flow = int(entry["flow"], 16)
    found = ["0x%02x" % flow_hash(flow, way) for way in range(4)]
    if found != entry["ways"]:
        return ["hashes %r, expected %r" % (found, entry["ways"])]
    return []


def check_file(path):
    examples = json.loads(pathlib.Path(path).read_text())
    tables = {name: Tables.from_description(description)
              for name, description in examples.get("tables", {}).items()}
    tables[None] = Tables()

    results = []
    for case in examples.get("cases", []):
        results.append((case["name"], check_case(case, tables)))
    for entry in examples.get("layout", []):
        results.append((entry["name"], check_layout(entry, tables)))
    for entry in examples.get("class_registers", []):
        results.append((entry["name"], check_class_register(entry, tables)))
    for entry in examples.get("hashes", []):
        results.append((entry["name"], check_hash(entry)))
    return results


def main():
    parser = argparse.ArgumentParser(description="Reference model of the content match engine.")
    parser.add_argument("cases", nargs="?", default=str(DEFAULT_CASES),
                        help="examples to check (default: the specification's worked examples)")
    arguments = parser.parse_args()

    results = check_file(arguments.cases)
    failed = 0
    for name, errors in results:
        if errors:
            failed += 1
            print("FAIL %s" % name)
            for error in errors:
                print("     %s" % error)
        else:
            print("pass %s" % name)
    print("%d of %d examples match" % (len(results) - failed, len(results)))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
