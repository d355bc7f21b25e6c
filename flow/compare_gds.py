#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out only the dates.

A GDSII writer stamps the library header (BGNLIB) and each structure header (BGNSTR)
with the time of writing, so two streams of the same layout written at different
times differ in those records alone. This reads every record of both files and
compares them in order, with the data of BGNLIB and BGNSTR left out.

Exit status: 0 if the streams are the same apart from those dates, 1 if they differ,
2 if either file cannot be read to its ENDLIB record.

usage: compare_gds.py A.gds B.gds
"""
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04
DATED = (BGNLIB, BGNSTR)


def records(path):
    data = open(path, "rb").read()
    at, out = 0, []
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {at}")
        rtype = kind >> 8
        out.append((rtype, kind & 0xFF, b"" if rtype in DATED else data[at + 4:at + length]))
        at += length
        if rtype == ENDLIB:
            return out
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        a, b = records(sys.argv[1]), records(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"compare_gds: FAIL, {error}")
        return 2
    for index, (x, y) in enumerate(zip(a, b)):
        if x != y:
            print(f"compare_gds: FAIL, record {index} differs (record types {x[0]:#04x} and {y[0]:#04x})")
            return 1
    if len(a) != len(b):
        print(f"compare_gds: FAIL, {len(a)} and {len(b)} records")
        return 1
    print(f"compare_gds: PASS, {len(a)} records, the same apart from the dates of the library and structure headers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
