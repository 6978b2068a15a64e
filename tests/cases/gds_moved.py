#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_moved.py : copy of a GDS with one point moved by one unit
# ----------------------------------------------------------------------------

import struct
import sys

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
offset = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if kind == 0x1003 and offset > len(data) // 2:
        x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
        data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
        open(target, "wb").write(data)
        print(f"moved the first point of the XY record at byte {offset} from x = {x} to {x + 1}")
        sys.exit(0)
    offset += length
sys.exit("no XY record found in the second half of the file")
