#!/usr/bin/env python3
# ======================================================================
# gds_stamps.py
# Fixed time stamps in GDS library and structure records
# ======================================================================

# The stream writer puts the time of writing into every BGNLIB and
# BGNSTR record, so two streams of one DEF differ. The twelve date fields
# of those records are set to zero, as a writer does with its time stamps
# turned off, and nothing else in the file changes.

import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATE_BYTES = 24


def stamped_records(data):
    """Offsets of the date fields of every BGNLIB and BGNSTR record."""
    offsets = []
    position = 0
    size = len(data)
    ended = False
    while position < size:
        if position + 4 > size:
            raise ValueError(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > size:
            raise ValueError(f"record of length {length} at byte {position} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of length {length} at byte {position}")
            offsets.append(position + 4)
        position += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if not offsets or data[position:].strip(b"\0"):
        raise ValueError("no library record, or data after ENDLIB")
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="only report records that carry a time")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.gds:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
        try:
            offsets = stamped_records(data)
        except ValueError as error:
            print(f"{path}: not a readable stream file: {error}")
            failed = True
            continue
        timed = [offset for offset in offsets if any(data[offset:offset + DATE_BYTES])]
        if args.check:
            if timed:
                print(f"{path}: {len(timed)} of {len(offsets)} library and structure records carry a time")
                failed = True
            else:
                print(f"{path}: {len(offsets)} library and structure records, none with a time")
            continue
        for offset in timed:
            data[offset:offset + DATE_BYTES] = bytes(DATE_BYTES)
        with open(path, "wb") as stream:
            stream.write(data)
        print(f"{path}: time cleared in {len(timed)} of {len(offsets)} library and structure records")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
