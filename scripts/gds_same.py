#!/usr/bin/env python3
"""Compare two GDS streams record by record, leaving out only the dates.

GDS writes the time of writing into each BGNLIB and BGNSTR record, so two
streams of the same layout differ in those bytes. This reads both files as
GDS records, hashes every record whole except the payload of BGNLIB and
BGNSTR (their type is still hashed), and prints one line for each file and a
verdict. Exit 0 when the two are equal but for the dates, 1 when they
differ, 2 when a file cannot be read as GDS (a short or zero-length record,
or no ENDLIB).

    python3 scripts/gds_same.py A.gds B.gds
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = b"\x01\x02", b"\x05\x02", b"\x04\x00"


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha, records, dated, offset = hashlib.sha1(), 0, 0, 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        kind = record[2:4]
        if kind in (BGNLIB, BGNSTR):
            sha.update(record[:4])
            dated += 1
        else:
            sha.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            return sha.hexdigest(), records, dated
    raise ValueError(f"{path}: no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    try:
        results = [digest(path) for path in argv[1:]]
    except (OSError, ValueError) as error:
        print(f"GDS-SAME ERROR: {error}")
        return 2
    for path, (sha, records, dated) in zip(argv[1:], results):
        print(f"{path}: {records} records, {dated} dated, SHA-1 without dates {sha}")
    if results[0][0] == results[1][0]:
        print("GDS-SAME PASS: equal record for record, dates aside")
        return 0
    print("GDS-SAME FAIL: the streams differ")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
