KEEP_ALL = (1 << 32) - 1
PAGE_LIMIT = 1024


class StreamError(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise StreamError(message)


# INPUT PAGES

def input_pages(beats):
    """Split an input stream into (chunk, width code, values) pages and count STATUS commands."""
    width_code = 3
    chunk = 0
    chunk_open = False
    page = None
    pages = []
    statuses = 0
    for beat in beats:
        tdata = beat["tdata"]
        if beat["tuser"] & 1:
            opcode = tdata & 0xFF
            if page is not None:
                continue
            if opcode == 3:
                statuses += 1
            elif opcode in (1, 2):
                if chunk_open:
                    chunk += 1
                    chunk_open = False
                if opcode == 1:
                    width_code = (tdata >> 16) & 3
            continue

        chunk_open = True
        slot_mask = (1 << (8 << width_code)) - 1
        values = []
        for slot in range(4):
            if beat["tkeep"] >> (8 * slot) & 1:
                values.append(tdata >> (64 * slot) & slot_mask)
        if page is not None and len(page) + len(values) > PAGE_LIMIT:
            pages.append((chunk, width_code, page))
            page = None
        page = (page or []) + values
        if beat["tlast"]:
            pages.append((chunk, width_code, page))
            page = None
    return pages, statuses


# OUTPUT FRAMING

def output_packets(beats):
    """Yield ("status", word) or ("page", fields, payload bytes) from an output stream."""
    position = 0
    while position < len(beats):
        head = beats[position]
        position += 1
        require(head["tkeep"] == KEEP_ALL, "descriptor or status beat without full tkeep")

        if head["tuser"] == 2:
            require(head["tlast"] == 1, "status beat without tlast")
            require(head["tdata"] >> 76 == 0, "status beat with bits set above 75")
            require(head["tdata"] & 0xFF == 3, "status beat opcode is not 0x03")
            yield ("status", head["tdata"])
            continue

        require(head["tuser"] == 1, "packet starts with tuser %d" % head["tuser"])
        word = head["tdata"]
        fields = {
            "kind": word & 3,
            "cause": word >> 2 & 3,
            "width_code": word >> 4 & 3,
            "bit_width": word >> 8 & 0xF,
            "count": word >> 16 & 0xFFF,
            "length": word >> 32 & 0xFFFF,
        }
        unused = word & ~(0xFFFF << 32 | 0x0FFF0F3F)
        require(unused == 0, "descriptor has unused bits set: %x" % unused)
        length = fields["length"]
        require(head["tlast"] == int(length == 0), "descriptor tlast does not match length %d" % length)

        payload = bytearray()
        beat_count = (length + 31) // 32
        require(position + beat_count <= len(beats), "stream ends inside a payload")
        for number in range(beat_count):
            beat = beats[position + number]
            last = number == beat_count - 1
            size = length - 32 * number if last else 32
            require(beat["tuser"] == 0, "payload beat with tuser %d" % beat["tuser"])
            require(beat["tkeep"] == (1 << size) - 1, "payload beat tkeep %x for %d bytes" % (beat["tkeep"], size))
            require(beat["tlast"] == int(last), "payload tlast misplaced")
            payload += (beat["tdata"] & ((1 << 8 * size) - 1)).to_bytes(size, "little")
        position += beat_count
        yield ("page", fields, bytes(payload))


# HYBRID DECODER

def read_varint(data, position):
    number = 0
    shift = 0
    start = position
    while True:
        require(position < len(data), "varint runs past the payload")
        byte = data[position]
        position += 1
        number |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            break
    require(position - start == 1 or data[position - 1] != 0, "varint is not minimal")
    return number, position


def decode_hybrid(payload, count):
    require(len(payload) >= 1, "index page without bit-width byte")
    width = payload[0]
    require(width <= 32, "bit width %d over 32" % width)
    value_bytes = (width + 7) // 8
    indices = []
    position = 1
    while len(indices) < count:
        header, position = read_varint(payload, position)
        if header & 1 == 0:
            run = header >> 1
            require(run > 0, "empty RLE run")
            require(len(indices) + run <= count, "RLE run past the page end")
            require(position + value_bytes <= len(payload), "RLE value past the payload")
            value = int.from_bytes(payload[position:position + value_bytes], "little")
            position += value_bytes
            require(value >> width == 0, "RLE value wider than the bit width")
            indices += [value] * run
        else:
            groups = header >> 1
            require(groups > 0, "empty bit-packed run")
            size = groups * width
            require(position + size <= len(payload), "bit-packed run past the payload")
            bits = int.from_bytes(payload[position:position + size], "little")
            position += size
            values = [bits >> (width * k) & ((1 << width) - 1) for k in range(8 * groups)]
            room = count - len(indices)
            require(8 * groups - room < 8, "bit-packed run with a whole block past the page end")
            require(all(v == 0 for v in values[room:]), "padding after the page end is not zero")
            indices += values[:room]
    require(position == len(payload), "payload has %d bytes after the last run" % (len(payload) - position))
    return width, indices


# DECODE AND COMPARE

def decode_pages(beats):
    """Decode every data page to its values. Returns (pages, status words)."""
    pages = []
    statuses = []
    pending = []
    chunk_indices = []
    previous = None
    group = 0
    descriptors = 0
    for packet in output_packets(beats):
        if packet[0] == "status":
            statuses.append((packet[1], descriptors))
            previous = "status"
            continue

        _, fields, payload = packet
        descriptors += 1
        width = 1 << fields["width_code"]
        kind = fields["kind"]
        count = fields["count"]
        require(kind != 3, "descriptor kind 3")
        require(count <= (2048 if kind == 2 else PAGE_LIMIT), "%d values in a page of kind %d" % (count, kind))

        if kind == 0:
            require(fields["cause"] == 0, "index page with a cause")
            require(fields["length"] >= 1, "index page without payload")
            bit_width, indices = decode_hybrid(payload, count)
            require(bit_width == fields["bit_width"], "descriptor bit width differs from payload")

            # dense numbering in order of first use
            for index in indices:
                if index == len(chunk_indices):
                    chunk_indices.append(index)
                require(index < len(chunk_indices), "index %d used before %d" % (index, len(chunk_indices)))
            entries = len(chunk_indices)
            expected = 0 if entries <= 1 else (entries - 1).bit_length()
            require(bit_width == expected, "bit width %d for %d entries" % (bit_width, entries))
            pending.append((fields, indices))
            previous = "index"

        elif kind == 2:
            require(fields["cause"] == 0 and fields["bit_width"] == 0, "dictionary descriptor fields")
            require(fields["length"] == width * count, "dictionary length")
            dictionary = [int.from_bytes(payload[width * k:width * (k + 1)], "little") for k in range(count)]
            require(len(set(dictionary)) == count, "dictionary holds a value twice")
            require(count == len(chunk_indices), "dictionary of %d entries for %d indices" % (count, len(chunk_indices)))
            for index_fields, indices in pending:
                require(index_fields["width_code"] == fields["width_code"], "width changed inside a chunk")
                pages.append({"kind": 0, "cause": 0, "width_code": fields["width_code"],
                              "group": group, "values": [dictionary[i] for i in indices]})
            pending = []
            group += 1
            chunk_indices = []
            previous = "dictionary"

        else:
            require(fields["bit_width"] == 0, "plain page with a bit width")
            require(fields["length"] == width * count, "plain length")
            require(not pending, "plain page while index pages wait for a dictionary")
            if fields["cause"]:
                require(previous == "dictionary", "replayed page not preceded by its dictionary page")
            values = [int.from_bytes(payload[width * k:width * (k + 1)], "little") for k in range(count)]
            pages.append({"kind": 1, "cause": fields["cause"], "width_code": fields["width_code"],
                          "group": group - 1 if fields["cause"] else None, "values": values})
            previous = "plain"

    require(not pending, "index pages without a dictionary page at the end of the stream")
    return pages, statuses


def check(in_beats, out_beats):
    """Raise StreamError unless the output decodes to the input, page by page."""
    expected, status_count = input_pages(in_beats)
    decoded, statuses = decode_pages(out_beats)
    require(len(decoded) == len(expected), "%d pages out for %d pages in" % (len(decoded), len(expected)))
    require(len(statuses) == status_count, "%d status beats for %d STATUS commands" % (len(statuses), status_count))

    for word, descriptors in statuses:
        require(word >> 32 & 0xFFFF == descriptors & 0xFFFF, "status page count %d, %d pages sent" % (word >> 32 & 0xFFFF, descriptors))

    chunk_modes = {}
    chunk_groups = {}
    for number, (page, (chunk, width_code, values)) in enumerate(zip(decoded, expected)):
        require(page["width_code"] == width_code, "page %d width code %d, expected %d" % (number, page["width_code"], width_code))
        require(page["values"] == values, "page %d values differ" % number)

        # once plain, a chunk stays plain
        mode = chunk_modes.get(chunk, 0)
        require(not (mode == 1 and page["kind"] == 0), "page %d is an index page after a fallback" % number)
        require(not (mode == 1 and page["cause"]), "page %d falls back twice in one chunk" % number)
        chunk_modes[chunk] = max(mode, page["kind"])

        # one dictionary page serves exactly one chunk
        if page["group"] is not None:
            require(chunk_groups.setdefault(chunk, page["group"]) == page["group"], "page %d uses another chunk's dictionary" % number)
    owners = {}
    for chunk, group in chunk_groups.items():
        require(owners.setdefault(group, chunk) == chunk, "one dictionary page serves two chunks")
    return decoded
