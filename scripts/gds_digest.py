#!/usr/bin/env python3
"""Print a digest of a GDS file with the library and structure time stamps blanked."""
import argparse
import hashlib
import sys

TIME_STAMPED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    ended = False
    while offset < len(data):
        size = int.from_bytes(data[offset:offset + 2], "big")
        if size < 4 or offset + size > len(data):
            raise ValueError(f"{path}: bad record at byte {offset}")
        record = data[offset:offset + size]
        if record[2] in TIME_STAMPED:
            record = record[:4] + bytes(size - 4)
        sha.update(record)
        offset += size
        records += 1
        if record[2] == 0x04:  # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"{value}  {records} records  {path}")
    sys.exit(status)


if __name__ == "__main__":
    main()
