#!/usr/bin/env python3
"""Digest of a GDS stream with the dates of its library and cells left out."""

import argparse
import hashlib
import struct
import sys

# Record types whose body is two dates: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def digest(data, name):
    result = hashlib.md5()
    dated = 0
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{name}: record header cut off at byte {offset}")
        length, record_type = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{name}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if record_type in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        result.update(record)
        offset += length
    if dated == 0:
        raise ValueError(f"{name}: no BGNLIB or BGNSTR record, not a GDS stream")
    return result.hexdigest(), dated


# SELF-TEST
def record(record_type, body=b""):
    return struct.pack(">HH", 4 + len(body), record_type) + body


def small_stream(year, x):
    dates = struct.pack(">12h", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    points = struct.pack(">10i", 0, 0, x, 0, x, 10, 0, 10, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, dates),
        record(0x0206, b"TEST"),
        record(0x0305, struct.pack(">dd", 0.001, 1e-9)),
        record(0x0502, dates),
        record(0x0606, b"CELL"),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 1)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, points),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def selftest():
    base = digest(small_stream(2020, 10), "base")
    redated = digest(small_stream(2026, 10), "redated")
    moved = digest(small_stream(2020, 12), "moved")
    if base != redated:
        sys.exit("self-test: a change of date alone changed the digest")
    if base == moved:
        sys.exit("self-test: a moved shape left the digest unchanged")
    try:
        digest(small_stream(2020, 10)[:-2], "cut")
    except ValueError:
        pass
    else:
        sys.exit("self-test: a stream cut short was read")
    print("gds_digest.py: dates ignored, a moved shape and a cut stream found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="*")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if not args.gds:
        parser.error("give GDS files or --selftest")
    for path in args.gds:
        with open(path, "rb") as stream:
            value, dated = digest(stream.read(), path)
        print(f"{value}  {path}  ({dated} dated records)")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(str(error))
