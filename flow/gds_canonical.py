#!/usr/bin/env python3
import struct
import sys

# The stream writer stamps the library and every structure with the time of writing. The stamps are set to zero so
# that two builds of one database give the same bytes, and the digest in the release notes can be compared.
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

path = sys.argv[1]
data = bytearray(open(path, "rb").read())
offset = 0
stamps = 0
ended = False
while offset < len(data):
    if len(data) - offset < 4:
        sys.exit(f"gds_canonical: {path} ends inside a record header at byte {offset}")
    length, record = struct.unpack_from(">HB", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"gds_canonical: record of {length} bytes at byte {offset} of {path}")
    if record in (BGNLIB, BGNSTR):
        data[offset + 4:offset + length] = bytes(length - 4)
        stamps += 1
    offset += length
    if record == ENDLIB:
        ended = True
        break
if not ended:
    sys.exit(f"gds_canonical: {path} has no end of library")

open(path, "wb").write(data)
print(f"gds_canonical: {stamps} time stamps cleared in {path}")
