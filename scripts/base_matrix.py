#!/usr/bin/env python3
"""Print the shifts of the information columns of BASE_SHIFT in an RTL package as the
table of the Specification, section Decoder, or check that table against them."""

import argparse
import difflib
import re
import sys

CAPTION = ".. table:: Shifts of the information columns"

# The parity part is described in the text, not in the table, so it is held to that text here.
# Its first column holds these shifts by row, and its column j > 0 holds shift 0 in rows j - 1 and j.
FIRST_PARITY_COLUMN = {0: 1, 7: 0, 15: 1}


def fail(message):
    print("base matrix: " + message, file=sys.stderr)
    sys.exit(1)


def read_package(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))

    sizes = {}
    for name in ("Z", "BASE_ROWS", "BASE_COLUMNS"):
        match = re.search(r"^\s*localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text, re.M)
        if not match:
            fail("%s: no localparam %s" % (path, name))
        sizes[name] = int(match.group(1))

    lines = text.splitlines()
    starts = [n for n, line in enumerate(lines) if re.match(r"\s*localparam\s+int\s+BASE_SHIFT\b.*=\s*'\{\s*$", line)]
    if len(starts) != 1:
        fail("%s: %d declarations of BASE_SHIFT, expected one" % (path, len(starts)))

    rows = []
    for number, line in enumerate(lines[starts[0] + 1:], starts[0] + 2):
        if re.fullmatch(r"\s*\}\s*;\s*", line):
            break
        match = re.fullmatch(r"\s*'\{((?:\s*-?\d+\s*,)*\s*-?\d+\s*)\}\s*,?\s*", line)
        if not match:
            fail("%s:%d: unparsed line in BASE_SHIFT: %s" % (path, number, line.strip()))
        rows.append([int(value) for value in match.group(1).split(",")])
    else:
        fail("%s: BASE_SHIFT has no end" % path)

    if len(rows) != sizes["BASE_ROWS"]:
        fail("%s: BASE_SHIFT has %d rows, BASE_ROWS is %d" % (path, len(rows), sizes["BASE_ROWS"]))
    for row, shifts in enumerate(rows):
        if len(shifts) != sizes["BASE_COLUMNS"]:
            fail("%s: row %d of BASE_SHIFT has %d entries, BASE_COLUMNS is %d"
                 % (path, row, len(shifts), sizes["BASE_COLUMNS"]))
        for column, shift in enumerate(shifts):
            if not -1 <= shift < sizes["Z"]:
                fail("%s: shift %d at row %d, column %d is outside -1 to %d"
                     % (path, shift, row, column, sizes["Z"] - 1))
    return sizes, rows


def check_parity_part(path, rows, information):
    for row, shifts in enumerate(rows):
        expected = [-1] * (len(shifts) - information)
        expected[0] = FIRST_PARITY_COLUMN.get(row, -1)
        for column in range(1, len(expected)):
            if row in (column - 1, column):
                expected[column] = 0
        if shifts[information:] != expected:
            fail("%s: row %d of the parity part is %s, the Specification describes %s"
                 % (path, row, shifts[information:], expected))


# -1 (no circulant) is left blank
def table(rows, information):
    rule = "   " + "  ".join(["===="] + ["=="] * information)
    lines = [CAPTION, "", rule]
    lines.append("   " + "  ".join([" row"] + ["%2d" % column for column in range(information)]))
    lines.append(rule)
    for row, shifts in enumerate(rows):
        cells = ["%4d" % row] + [("%2d" % shift if shift >= 0 else "  ") for shift in shifts[:information]]
        lines.append(("   " + "  ".join(cells)).rstrip())
    lines.append(rule)
    return lines


def table_in(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))

    starts = [n for n, line in enumerate(lines) if line.rstrip() == CAPTION]
    if len(starts) != 1:
        fail("%s: %d tables headed '%s', expected one" % (path, len(starts), CAPTION))

    end = starts[0] + 1
    while end < len(lines) and (not lines[end].strip() or lines[end][0].isspace()):
        end += 1
    block = [line.rstrip() for line in lines[starts[0]:end]]
    while block and not block[-1]:
        block.pop()
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package", help="RTL package that declares BASE_SHIFT")
    parser.add_argument("--check", metavar="RST", help="compare with the table in this document instead of printing")
    arguments = parser.parse_args()

    sizes, rows = read_package(arguments.package)
    information = sizes["BASE_COLUMNS"] - sizes["BASE_ROWS"]
    check_parity_part(arguments.package, rows, information)
    expected = table(rows, information)

    if not arguments.check:
        print("\n".join(expected))
        return

    found = table_in(arguments.check)
    if found != expected:
        sys.stdout.writelines(difflib.unified_diff([line + "\n" for line in found], [line + "\n" for line in expected],
                                                   arguments.check, arguments.package))
        fail("the table in %s differs from BASE_SHIFT of %s" % (arguments.check, arguments.package))
    print("base matrix: the table in %s matches %s" % (arguments.check, arguments.package))


if __name__ == "__main__":
    main()
