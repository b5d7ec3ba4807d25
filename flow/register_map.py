#!/usr/bin/env python3
import argparse
import csv
import io
import re
import sys

COLUMNS = ["address", "name", "access", "reset", "fields"]
REQUIRED_ROWS = ["ID", "CTRL", "STATUS", "THRESHOLD", "DEAD_MASK", "LANE_ERRORS k", "HIT_COUNT",
                 "ROAD_COUNT", "EVENT_COUNT", "INDEX"]
REQUIRED_FIELDS = {"CTRL": ["enable", "dead_cap"]}
LANES = 4
SECTION = "Registers"


class MapError(Exception):
    pass


# TABLE READING
def section_lines(text, title):
    lines = text.splitlines()
    for number in range(len(lines) - 1):
        if lines[number].strip() == title and re.fullmatch(r"=+", lines[number + 1].strip()):
            start = number + 2
            break
    else:
        raise MapError(f"no section '{title}'")

    # The section ends at the next title, a line underlined with '=' or '-'.
    for number in range(start, len(lines) - 1):
        underline = lines[number + 1].strip()
        if lines[number].strip() and re.fullmatch(r"(=+|-+)", underline) and \
                not re.search(r"\s", lines[number + 1].rstrip()) and len(underline) >= len(lines[number].strip()):
            return [(line_number + 1, lines[line_number]) for line_number in range(start, number)]
    return [(line_number + 1, lines[line_number]) for line_number in range(start, len(lines))]


def simple_table(lines):
    borders = [index for index, (_, line) in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        raise MapError(f"no simple table of three border lines in section '{SECTION}'")
    top, middle, bottom = borders[:3]
    border_line = lines[top][1]
    spans = [match.span() for match in re.finditer(r"=+", border_line)]
    for index in (middle, bottom):
        if [match.span() for match in re.finditer(r"=+", lines[index][1])] != spans:
            raise MapError(f"line {lines[index][0]}: border does not match the table's first border")

    def cells(number, line):
        values = []
        for column, (begin, end) in enumerate(spans):
            last = column == len(spans) - 1
            values.append(line[begin:] if last else line[begin:end])
            gap_end = None if last else spans[column + 1][0]
            if not last and line[end:gap_end].strip():
                raise MapError(f"line {number}: text crosses the border after column {column + 1}")
        if line[:spans[0][0]].strip():
            raise MapError(f"line {number}: text left of the first column")
        return [value.strip() for value in values]

    header = [cells(number, line) for number, line in lines[top + 1:middle] if line.strip()]
    if len(header) != 1 or [name.lower() for name in header[0]] != COLUMNS:
        raise MapError(f"line {lines[top][0] + 1}: columns must be {', '.join(COLUMNS)}")

    rows = []
    for number, line in lines[middle + 1:bottom]:
        if not line.strip():
            continue
        values = cells(number, line)
        if values[0]:
            rows.append({"line": number, **dict(zip(COLUMNS, values))})
        elif not rows:
            raise MapError(f"line {number}: continuation before the first row")
        else:
            for column, value in zip(COLUMNS, values):
                if value:
                    rows[-1][column] = f"{rows[-1][column]} {value}".strip()
    if not rows:
        raise MapError("the table has no rows")
    return rows


# VALUES
def number(text, context):
    match = re.fullmatch(r"0x([0-9A-Fa-f_]+)|([0-9]+)", text.strip())
    if not match:
        raise MapError(f"{context}: '{text}' is not a number")
    return int(match.group(1), 16) if match.group(1) else int(match.group(2))


def field_items(text):
    items = []
    depth = 0
    current = ""
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if character == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += character
    items.append(current.strip())
    return [item for item in items if item]


# Fields qualified by the blocks that have them, as "(ECO revision and two-bank derivative)", are
# reserved in the other blocks.
def block_fields(row, banks, revision):
    kept = []
    for item in field_items(row["fields"]):
        match = re.fullmatch(r"(\[[0-9:]+\])\s+(\w+)\s+\(([^)]*)\)", item)
        if match and re.search(r"revision|derivative", match.group(3)):
            qualifier = match.group(3)
            present = (revision == "eco" and "ECO revision" in qualifier) or \
                      (banks == 2 and "two-bank derivative" in qualifier)
            kept.append(f"{match.group(1)} {match.group(2)}" if present else f"{match.group(1)} reserved")
        else:
            kept.append(item)
    return ", ".join(kept)


# A reset cell may list one value for each bank count, told apart by the bank count field.
def block_reset(row, banks):
    context = f"line {row['line']}, {row['name']} reset"
    values = [value for value in (part.strip() for part in row["reset"].split(",")) if value]
    if not values:
        raise MapError(f"{context}: empty")
    if len(values) == 1:
        if re.fullmatch(r"0x[0-9A-Fa-f_]+|[0-9]+", values[0]):
            return f"0x{number(values[0], context):08X}"
        return values[0]
    match = re.search(r"\[(\d+):(\d+)\]\s+bank count\s+\((\d+) means four\)", row["fields"])
    if not match:
        raise MapError(f"{context}: {len(values)} values and no bank count field to choose by")
    high, low, four = (int(group) for group in match.groups())
    code = four if banks == 4 else banks
    chosen = [value for value in values
              if (number(value, context) >> low) & ((1 << (high - low + 1)) - 1) == code]
    if len(chosen) != 1:
        raise MapError(f"{context}: {len(chosen)} of {', '.join(values)} hold {code} in [{high}:{low}]")
    return f"0x{number(chosen[0], context):08X}"


def block_address(row):
    context = f"line {row['line']}, {row['name']} address"
    text = row["address"]
    stride = re.fullmatch(r"(0x[0-9A-Fa-f_]+)\s*\+\s*(\d+)k", text)
    span = re.fullmatch(r"(0x[0-9A-Fa-f_]+)\s*-\s*(0x[0-9A-Fa-f_]+)", text)
    if stride:
        return number(stride.group(1), context), number(stride.group(2), context)
    if span:
        return f"0x{number(span.group(1), context):04X}-0x{number(span.group(2), context):04X}", None
    return number(text, context), None


# MAP OF ONE BLOCK
def register_map(text, banks, revision):
    rows = simple_table(section_lines(text, SECTION))
    names = [row["name"] for row in rows]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise MapError(f"rows given more than once: {', '.join(repeated)}")
    missing = [name for name in REQUIRED_ROWS if name not in names]
    if missing:
        raise MapError(f"rows missing from the table: {', '.join(missing)}")
    for name, fields in REQUIRED_FIELDS.items():
        row = rows[names.index(name)]
        absent = [field for field in fields if not re.search(rf"\]\s+{field}\b", row["fields"])]
        if absent:
            raise MapError(f"line {row['line']}, {name}: fields missing: {', '.join(absent)}")

    entries = []
    for row in rows:
        address, stride = block_address(row)
        reset = block_reset(row, banks)
        fields = block_fields(row, banks, revision).replace("``", "")
        name = row["name"]
        if stride is not None:
            if not name.endswith(" k"):
                raise MapError(f"line {row['line']}: {name} has a strided address but no index k")
            for lane in range(LANES):
                entries.append([f"0x{address + stride * lane:04X}", f"{name[:-2]}{lane}", row["access"], reset, fields])
        else:
            entries.append([address if isinstance(address, str) else f"0x{address:04X}", name, row["access"], reset, fields])
    return entries


# EXPECTED VALUES
# Every register with a numeric reset, ID first, as NAME ADDRESS VALUE in hexadecimal.
def expected_values(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise MapError(f"{path}: columns must be {', '.join(COLUMNS)}")
        rows = list(reader)
    names = [row[1] for row in rows if len(row) == len(COLUMNS)]
    if len(names) != len(rows):
        raise MapError(f"{path}: a row without {len(COLUMNS)} columns")
    needed = [name for name in REQUIRED_ROWS if name != "LANE_ERRORS k"] + [f"LANE_ERRORS{lane}" for lane in range(LANES)]
    missing = [name for name in needed if name not in names]
    if missing:
        raise MapError(f"{path}: rows missing: {', '.join(missing)}")
    if names[0] != "ID":
        raise MapError(f"{path}: the first row is {names[0]}, not ID")
    lines = []
    for address, name, _, reset, _ in rows:
        if re.fullmatch(r"0x[0-9A-F]{8}", reset):
            if not re.fullmatch(r"0x[0-9A-F]{4}", address):
                raise MapError(f"{path}: {name} has a numeric reset but address {address}")
            lines.append(f"{name} {address[2:]} {reset[2:]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--banks", type=int, choices=[2, 4], required=True)
    write.add_argument("--revision", choices=["base", "eco"], required=True)
    write.add_argument("document")
    write.add_argument("output")
    expect = commands.add_parser("expect")
    expect.add_argument("map")
    expect.add_argument("output")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            with open(arguments.document) as handle:
                entries = register_map(handle.read(), arguments.banks, arguments.revision)
            buffer = io.StringIO()
            writer = csv.writer(buffer, lineterminator="\n")
            writer.writerow(COLUMNS)
            writer.writerows(entries)
            content = buffer.getvalue()
            summary = f"{arguments.output}, {len(entries)} registers, ID {entries[0][3]}"
        else:
            lines = expected_values(arguments.map)
            content = "".join(f"{line}\n" for line in lines)
            summary = f"{arguments.map}, {len(lines)} registers with a numeric reset"
    except (MapError, OSError) as error:
        print(f"register map: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(content)
    print(f"register map: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
