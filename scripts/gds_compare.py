#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_compare.py : two GDS files, record by record, write times aside
# ----------------------------------------------------------------------------
"""Compares two GDS files record by record, or one with the content digest of
another. The write times that the library and structure headers carry
(BGNLIB, BGNSTR) are left out; every other byte must match. Prints one line
and exits 1 on the first difference."""

import argparse
import hashlib
import struct
import sys

STAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(name):
    with open(name, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"FAIL {name}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"FAIL {name}: record of length {length} at byte {offset}")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x0400:
            return


def content(name):
    """The records with their write times blanked, and the digest of them."""
    digest = hashlib.sha256()
    kept = []
    for offset, kind, record in records(name):
        if kind in STAMPED:
            record = record[:4] + bytes(len(record) - 4)
        digest.update(record)
        kept.append((offset, kind, record))
    return kept, digest.hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first")
parser.add_argument("second", nargs="?")
parser.add_argument("--digest", help="the content sha256 that FIRST must have, instead of a second file")
args = parser.parse_args()
if (args.second is None) == (args.digest is None):
    sys.exit("gds_compare: give a second file or --digest")

first, first_digest = content(args.first)
if args.digest:
    if first_digest != args.digest:
        print(f"FAIL {args.first}: content sha256 {first_digest}, not {args.digest}")
        sys.exit(1)
    print(f"PASS {args.first}: content sha256 {first_digest}, {len(first)} records")
    sys.exit(0)
second, second_digest = content(args.second)
for (offset, kind, a), (_, _, b) in zip(first, second):
    if a != b:
        print(f"FAIL {args.first} and {args.second} differ in the record of type 0x{kind:04x} at byte {offset}")
        sys.exit(1)
if len(first) != len(second):
    print(f"FAIL {args.first} has {len(first)} records, {args.second} {len(second)}")
    sys.exit(1)
stamped = sum(1 for _, kind, _ in first if kind in STAMPED)
print(f"PASS {len(first)} records equal, {stamped} header write times left out; content sha256 {first_digest}")
