#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


# The writer stamps the library and every structure with the time of the run,
# so those dates are cleared before hashing.
def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:
            break
    if records == 0:
        raise SystemExit(f"{path}: no records")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        if path.endswith(".gds"):
            print(f"{gds_digest(path)}  {path}  (dates cleared)")
        else:
            with open(path, "rb") as file:
                print(f"{hashlib.sha256(file.read()).hexdigest()}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
