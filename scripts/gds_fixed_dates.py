import argparse
import struct
import sys

# the GDS writer stamps the library and every structure with the time of writing, so that two runs from the same
# inputs give different files; zeroing those dates makes the stream a function of the layout alone
BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source, "rb") as stream:
    data = bytearray(stream.read())

offset = 0
dated = 0
ended = False
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"{args.source}: record header cut off at byte {offset}")
    length, kind = struct.unpack_from(">HH", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"{args.source}: bad record length {length} at byte {offset}")
    if kind in (BGNLIB, BGNSTR):
        if length != 4 + DATE_BYTES:
            sys.exit(f"{args.source}: date record of {length} bytes at byte {offset}")
        data[offset + 4:offset + length] = bytes(DATE_BYTES)
        dated += 1
    offset += length
    if kind == 0x0400:
        ended = True
        break

if not ended or dated == 0:
    sys.exit(f"{args.source}: no ENDLIB record or no dated record")

# padding after ENDLIB is kept as it is
with open(args.target, "wb") as stream:
    stream.write(data)
print(f"{args.target}: {dated} dates zeroed")
