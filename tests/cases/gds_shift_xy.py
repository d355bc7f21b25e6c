#!/usr/bin/env python3
"""Failing case of flow/compare_gds.py: copy a GDSII stream with the first coordinate
of its first XY record moved by one database unit.

usage: gds_shift_xy.py IN.gds OUT.gds
"""
import struct
import sys

XY = 0x10
data = bytearray(open(sys.argv[1], "rb").read())
at = 0
while at + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[at:at + 4])
    if length < 4:
        sys.exit(f"gds_shift_xy: bad record length at byte {at}")
    if kind >> 8 == XY and length >= 12:
        (x,) = struct.unpack(">i", data[at + 4:at + 8])
        data[at + 4:at + 8] = struct.pack(">i", x + 1)
        open(sys.argv[2], "wb").write(data)
        print(f"gds_shift_xy: moved x {x} to {x + 1} in the XY record at byte {at}")
        sys.exit(0)
    at += length
sys.exit("gds_shift_xy: no XY record")
