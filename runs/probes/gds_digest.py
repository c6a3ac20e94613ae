#!/usr/bin/env python3
"""Probe of run clean_signoff: SHA-256 of a GDS stream without its dates.

GDSII writes the time of writing into each BGNLIB and BGNSTR record, so two streams of the
same layout differ in bytes. This digest hashes every record with the bodies of those two
kinds left out, and prints it with the record count, one line per file.

Usage: gds_digest.py FILE...
"""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    total = hashlib.sha256()
    records = 0
    with open(path, 'rb') as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f'{path}: stream ends inside a record header')
            length, kind = struct.unpack('>HH', header)
            if length < 4:
                raise SystemExit(f'{path}: record {records} has length {length}')
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f'{path}: stream ends inside record {records}')
            if kind >> 8 in (BGNLIB, BGNSTR):
                body = b''
            total.update(header)
            total.update(body)
            records += 1
    if records == 0:
        raise SystemExit(f'{path}: no records')
    return total.hexdigest(), records


if __name__ == '__main__':
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for name in sys.argv[1:]:
        value, count = digest(name)
        print(f'{value}  {count} records  {name}')
