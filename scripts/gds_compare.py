#!/usr/bin/env python3
"""Compares two GDS files record by record and passes when they differ only
in the dates of the library and structure headers (BGNLIB, BGNSTR), which
every stream-out writes anew."""
import itertools
import struct
import sys

DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    data = open(path, "rb").read()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise SystemExit(f"{path}: cut record at byte {index}")
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length < 4 or index + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {index}")
        yield data[index + 2], data[index:index + length]
        index += length
        if data[index - length + 2] == 0x04:    # ENDLIB
            return
    raise SystemExit(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_compare.py A.gds B.gds")
    dates = 0
    count = 0
    for number, pair in enumerate(itertools.zip_longest(records(sys.argv[1]), records(sys.argv[2]))):
        if None in pair:
            print(f"GDS DIFFER: one file ends at record {number}")
            return 1
        (kind, raw), (other_kind, other_raw) = pair
        count += 1
        if raw == other_raw:
            continue
        if kind == other_kind and kind in DATE_RECORDS and len(raw) == len(other_raw):
            dates += 1
            continue
        print(f"GDS DIFFER: record {number} (type 0x{kind:02x})")
        return 1
    print(f"GDS EQUAL but for dates: {count} records, {dates} header dates differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
