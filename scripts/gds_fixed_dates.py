#!/usr/bin/env python3
# ============================================================================
# gds_fixed_dates.py  Fixed dates in a GDS, for repeatable streams
# ============================================================================
"""Sets the dates of the library and of every structure in a GDS file to
2000-01-01 00:00:00, in place, so that two streams of one layout are equal
byte for byte.

Usage: gds_fixed_dates.py FILE.gds
"""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    offset = 0
    dated = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit("gds_fixed_dates: bad record at byte %d of %s" % (offset, path))
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit("gds_fixed_dates: date record of %d bytes at byte %d" % (length, offset))
            data[offset + 4:offset + 28] = FIXED
            dated += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended or dated == 0:
        sys.exit("gds_fixed_dates: no ENDLIB or no dated record in %s" % path)

    with open(path, "wb") as stream:
        stream.write(data)
    print("gds_fixed_dates: %d dates fixed in %s" % (dated, path))


if __name__ == "__main__":
    main()
