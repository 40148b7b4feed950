"""Vector file reading and writing"""

from kva_ref import ELEMENTS, Engine, Query, Token


def hex_bytes(codes):
    return "".join(f"{code:02x}" for code in codes)


def hex_words(codes):
    return "".join(f"{code:04x}" for code in codes)


def parse_hex(text, digits):
    if len(text) != ELEMENTS * digits:
        raise ValueError(f"expected {ELEMENTS * digits} hex digits, got {len(text)}")
    return tuple(int(text[index:index + digits], 16) for index in range(0, len(text), digits))


def format_append(token):
    return (
        f"A {token.seq} {token.tag} {token.pos} {token.key_scale} {token.value_scale} "
        f"{hex_bytes(token.key)} {hex_bytes(token.value)}"
    )


def format_query(query):
    return f"Q {query.seq} {query.tag} {query.pos} {query.scale} {hex_bytes(query.elements)}"


def format_result(result):
    return f"R {int(result.empty)} {hex_words(result.codes)}"


def run(operations):
    """Replay operations in order through the engine and return its results and status."""
    engine = Engine()
    for kind, item in operations:
        if kind == "A":
            engine.append(item)
        else:
            engine.query(item)
    return engine.finish(), engine.status


def write(path, comments, operations, results):
    lines = [f"# {text}" if text else "#" for text in comments]
    answers = iter(results)
    for kind, item in operations:
        if kind == "A":
            lines.append(format_append(item))
        else:
            lines.append(format_query(item))
            lines.append(format_result(next(answers)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read(path):
    """Return the operations and the expected (empty, codes) of each query."""
    operations = []
    expected = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "A" and len(fields) == 8:
                seq, tag, pos, key_scale, value_scale = (int(text) for text in fields[1:6])
                token = Token(
                    seq, tag, pos, key_scale, value_scale,
                    parse_hex(fields[6], 2), parse_hex(fields[7], 2),
                )
                operations.append(("A", token))
            elif kind == "Q" and len(fields) == 6:
                seq, tag, pos, scale = (int(text) for text in fields[1:5])
                operations.append(("Q", Query(seq, tag, pos, scale, parse_hex(fields[5], 2))))
            elif kind == "R" and len(fields) == 3:
                if not operations or operations[-1][0] != "Q" or len(expected) != sum(
                    1 for item in operations if item[0] == "Q"
                ) - 1:
                    raise ValueError(f"{path}:{number}: result without its query")
                expected.append((fields[1] == "1", list(parse_hex(fields[2], 4))))
            else:
                raise ValueError(f"{path}:{number}: malformed record")
    queries = sum(1 for kind, _ in operations if kind == "Q")
    if len(expected) != queries:
        raise ValueError(f"{path}: {queries} queries but {len(expected)} results")
    return operations, expected
