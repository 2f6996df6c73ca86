import sys

# CONSTANTS

Q = [
    0x1e2, 0x0f2, 0x45d, 0x1fa, 0x19a, 0x5ac, 0x661, 0x36e,
    0x34d, 0x631, 0x6d3, 0x32a, 0x306, 0x0c0, 0x5ba, 0x076,
    0x24d, 0x14a, 0x213, 0x726, 0x27c, 0x371, 0x701, 0x1f2,
    0x38d, 0x7eb, 0x70f, 0x4ae, 0x2ee, 0x7cb, 0x4d7, 0x522,
    0x235, 0x5be, 0x1f3, 0x2b4, 0x09f, 0x02c, 0x522, 0x464,
    0x244, 0x773, 0x2a4, 0x318, 0x1cd, 0x204, 0x2eb, 0x38b,
    0x658, 0x615, 0x76a, 0x50a, 0x023, 0x1e1, 0x508, 0x688,
    0x3f3, 0x34d, 0x211, 0x565, 0x7b0, 0x0ff, 0x063, 0x338,
]

BANKS = 8
BUCKETS = 256
WAYS = 4
PAGE_LIMIT = 1024
ENTRY_MAX = 2048
GENERATIONS = 16

OP_CONFIGURE = 0x01
OP_CHUNK_END = 0x02
OP_STATUS = 0x03

KIND_INDEX = 0
KIND_PLAIN = 1
KIND_DICTIONARY = 2

CAUSE_NONE = 0
CAUSE_FULL = 1
CAUSE_LIMIT = 2
CAUSE_RATIO = 3

TUSER_PAYLOAD = 0
TUSER_DESCRIPTOR = 1
TUSER_STATUS = 2

KEEP_ALL = (1 << 32) - 1


# HASH AND ENCODING HELPERS

def h3(value):
    h = 0
    for i in range(64):
        if (value >> i) & 1:
            h ^= Q[i]
    return h


def bank_bucket(value):
    h = h3(value)
    return h & 7, h >> 3


def bit_width(entries):
    if entries <= 1:
        return 0
    return (entries - 1).bit_length()


def uleb128(number):
    out = bytearray()
    while True:
        byte = number & 0x7F
        number >>= 7
        if number:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def hybrid_encode(indices, width):
    blocks = [indices[i:i + 8] for i in range(0, len(indices), 8)]
    value_bytes = (width + 7) // 8
    out = bytearray([width])
    i = 0
    while i < len(blocks):
        first = blocks[i]
        if all(x == first[0] for x in first):

            # rle run over uniform blocks of one index
            count = 0
            while i < len(blocks) and all(x == first[0] for x in blocks[i]):
                count += len(blocks[i])
                i += 1
            out += uleb128(count << 1)
            out += first[0].to_bytes(value_bytes, "little")
        else:

            # bit-packed run over mixed blocks
            group = []
            while i < len(blocks) and not all(x == blocks[i][0] for x in blocks[i]):
                group.append(blocks[i])
                i += 1
            out += uleb128((len(group) << 1) | 1)
            packed = 0
            position = 0
            for block in group:
                for x in block + [0] * (8 - len(block)):
                    packed |= x << position
                    position += width
            out += packed.to_bytes(len(group) * width, "little")
    return bytes(out)


def descriptor(kind, cause, width_code, width, count, length):
    return (kind | (cause << 2) | (width_code << 4) | (width << 8)
            | (count << 16) | (length << 32))


def packet_beats(head, payload):
    beats = [{"tdata": head, "tkeep": KEEP_ALL, "tuser": TUSER_DESCRIPTOR,
              "tlast": int(len(payload) == 0)}]
    for start in range(0, len(payload), 32):
        chunk = payload[start:start + 32]
        beats.append({"tdata": int.from_bytes(chunk, "little"),
                      "tkeep": (1 << len(chunk)) - 1,
                      "tuser": TUSER_PAYLOAD,
                      "tlast": int(start + 32 >= len(payload))})
    return beats


# ENCODER

class Encoder:

    def __init__(self):
        self.reset()

    def reset(self):
        self.width_code = 3
        self.ratio = 100
        self.entry_limit = ENTRY_MAX
        self.generation = 0
        self._sweep()
        self.pages_sent = 0
        self.protocol_error = 0
        self.chunk_open = False
        self.plain_mode = False
        self.dictionary = []
        self.page_open = False
        self.page_values = []
        self.output = []

        # figures for tests
        self.pages = []
        self.new_values = 0
        self.fallbacks = 0
        self.chunks = 0

    # INPUT

    def push(self, beat):
        tdata = beat.get("tdata", 0)
        tkeep = beat.get("tkeep", 0)
        if beat.get("tuser", 0) & 1:
            self._control(tdata & 0xFF, tdata)
            return

        mask = (1 << (8 << self.width_code)) - 1
        values = [(tdata >> (64 * i)) & mask
                  for i in range(4) if (tkeep >> (8 * i)) & 1]
        self.chunk_open = True
        if self.page_open and len(self.page_values) + len(values) > PAGE_LIMIT:
            self.protocol_error = 1
            self._close_page()
        self.page_open = True
        self.page_values += values
        if beat.get("tlast", 0):
            self._close_page()

    def pop_output(self):
        beats = self.output
        self.output = []
        return beats

    # CONTROL BEATS

    def _control(self, opcode, tdata):
        if self.page_open or opcode not in (OP_CONFIGURE, OP_CHUNK_END, OP_STATUS):
            self.protocol_error = 1
            return

        if opcode == OP_STATUS:
            self._status()
            return

        self._end_chunk()
        if opcode == OP_CONFIGURE:
            self.width_code = (tdata >> 16) & 3
            self.ratio = (tdata >> 24) & 0x7F or 100
            limit = (tdata >> 32) & 0xFFF
            self.entry_limit = limit if 0 < limit <= ENTRY_MAX else ENTRY_MAX

    def _end_chunk(self):
        if not self.chunk_open:
            return
        if not self.plain_mode:
            self._send_dictionary()
        self.chunk_open = False
        self.plain_mode = False
        self.dictionary = []
        self.chunks += 1
        self.generation = (self.generation + 1) % GENERATIONS
        if self.generation == 0:
            self._sweep()

    def _status(self):
        entries = len(self.dictionary) if self.chunk_open else 0
        word = (OP_STATUS
                | (entries << 8)
                | (self.generation << 20)
                | (int(self.plain_mode) << 24)
                | (self.protocol_error << 25)
                | ((self.pages_sent & 0xFFFF) << 32)
                | (self.width_code << 48)
                | (self.ratio << 50)
                | (self.entry_limit << 64))
        self.output.append({"tdata": word, "tkeep": KEEP_ALL,
                            "tuser": TUSER_STATUS, "tlast": 1})
        self.protocol_error = 0

    # TABLE

    def _sweep(self):
        self.table = [[[None] * WAYS for _ in range(BUCKETS)] for _ in range(BANKS)]

    def _lookup(self, value):
        bank, bucket = bank_bucket(value)
        ways = self.table[bank][bucket]
        free = None
        for way in range(WAYS):
            entry = ways[way]
            if entry is not None and entry[0] == self.generation:
                if entry[1] == value:
                    return entry[2], None
            elif free is None:
                free = way
        return None, free

    def _insert(self, value, way):
        bank, bucket = bank_bucket(value)
        index = len(self.dictionary)
        self.table[bank][bucket][way] = (self.generation, value, index)
        self.dictionary.append(value)
        return index

    # PAGE DECISION

    def _close_page(self):
        values = self.page_values
        self.page_open = False
        self.page_values = []
        width = 1 << self.width_code
        record = {"values": len(values), "new": 0, "cause": CAUSE_NONE,
                  "generation": self.generation}

        if self.plain_mode:
            record["kind"] = KIND_PLAIN
            self._send_plain(values, CAUSE_NONE)
            record["entries"] = len(self.dictionary)
            self.pages.append(record)
            return

        start = len(self.dictionary)
        indices = []
        cause = CAUSE_NONE
        for value in values:
            index, way = self._lookup(value)
            if index is None:
                if len(self.dictionary) + 1 > self.entry_limit:
                    cause = CAUSE_LIMIT
                    break
                if way is None:
                    cause = CAUSE_FULL
                    break
                index = self._insert(value, way)
            indices.append(index)

        if cause == CAUSE_NONE:
            payload = hybrid_encode(indices, bit_width(len(self.dictionary)))
            encoded = len(payload) + width * (len(self.dictionary) - start)
            plain = width * len(values)
            if values and 100 * encoded > self.ratio * plain:
                cause = CAUSE_RATIO

        if cause == CAUSE_NONE:
            record["kind"] = KIND_INDEX
            record["new"] = len(self.dictionary) - start
            record["bit_width"] = payload[0]
            record["length"] = len(payload)
            self.new_values += record["new"]
            self._send(descriptor(KIND_INDEX, CAUSE_NONE, self.width_code,
                                  payload[0], len(values), len(payload)), payload)
        else:

            # cut back and replay plain
            del self.dictionary[start:]
            self.plain_mode = True
            self.fallbacks += 1
            record["kind"] = KIND_PLAIN
            self._send_dictionary()
            self._send_plain(values, cause)

        record["cause"] = cause
        record["entries"] = len(self.dictionary)
        self.pages.append(record)

    # OUTPUT PAGES

    def _send(self, head, payload):
        self.output += packet_beats(head, payload)
        self.pages_sent += 1

    def _pack(self, values):
        width = 1 << self.width_code
        return b"".join(v.to_bytes(width, "little") for v in values)

    def _send_plain(self, values, cause):
        payload = self._pack(values)
        self._send(descriptor(KIND_PLAIN, cause, self.width_code, 0,
                              len(values), len(payload)), payload)

    def _send_dictionary(self):
        payload = self._pack(self.dictionary)
        self._send(descriptor(KIND_DICTIONARY, CAUSE_NONE, self.width_code, 0,
                              len(self.dictionary), len(payload)), payload)


# HEX FILES

WORD_DIGITS = 73
END_MARKER = 1 << 291
FILE_COMMENT = "// generated by model/make_cases.py, do not edit"


def beat_word(beat):
    return ((beat["tuser"] & 3) << 289 | (beat["tlast"] & 1) << 288
            | (beat["tkeep"] & KEEP_ALL) << 256 | (beat["tdata"] & ((1 << 256) - 1)))


def write_hex(path, beats):
    with open(path, "w") as handle:
        handle.write(FILE_COMMENT + "\n")
        for beat in beats:
            handle.write("%0*x\n" % (WORD_DIGITS, beat_word(beat)))
        handle.write("%0*x\n" % (WORD_DIGITS, END_MARKER))


def read_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = int(line, 16)
            if word & END_MARKER:
                break
            beats.append({"tdata": word & ((1 << 256) - 1),
                          "tkeep": (word >> 256) & KEEP_ALL,
                          "tlast": (word >> 288) & 1,
                          "tuser": (word >> 289) & 3})
    return beats


def run(beats):
    encoder = Encoder()
    for beat in beats:
        encoder.push(beat)
    return encoder.pop_output()


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: stavanger_model.py INPUT.hex OUTPUT.hex")
    write_hex(sys.argv[2], run(read_hex(sys.argv[1])))
