#!/usr/bin/env python3
"""Compare two GDSII streams record by record, ignoring only the dates.

BGNLIB and BGNSTR records carry the time a stream was written, so two
streams of one layout differ in those bytes alone. Every other record,
its type and its data, must be equal. Prints SAME or DIFFERENT with the
first differing record and exits 0 only for SAME.
"""
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(path):
    data = open(path, "rb").read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"FAIL {path}: truncated record header at byte {at}")
        size, kind = struct.unpack(">HH", data[at:at + 4])
        if size < 4 or at + size > len(data):
            raise SystemExit(f"FAIL {path}: bad record size {size} at byte {at}")
        yield at, kind, (b"" if kind in DATED else data[at + 4:at + size])
        at += size
        if kind == 0x0400:  # ENDLIB
            return
    raise SystemExit(f"FAIL {path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_same.py A.gds B.gds")
    first, second = sys.argv[1:]
    count = 0
    for left, right in zip_all(records(first), records(second)):
        if left is None or right is None or left[1:] != right[1:]:
            where = left[0] if left else right[0]
            print(f"DIFFERENT at record {count} (byte {where} of the first that differs)")
            return 1
        count += 1
    print(f"SAME {count} records, dates aside")
    return 0


def zip_all(a, b):
    a, b = iter(a), iter(b)
    while True:
        x, y = next(a, None), next(b, None)
        if x is None and y is None:
            return
        yield x, y


if __name__ == "__main__":
    sys.exit(main())
