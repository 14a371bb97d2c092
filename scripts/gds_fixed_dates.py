#!/usr/bin/env python3
"""Fixed GDS dates"""

# The GDS writer stamps the library and every structure with the time of writing, so two builds of one layout differ
# in those bytes alone. Setting the dates to one fixed value makes the file's checksum follow its content.

import os
import struct
import sys
import tempfile

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
FIXED_DATE = (2000, 1, 1, 0, 0, 0) * 2


def fix_dates(data):
    output = bytearray(data)
    offset = 0
    stamped = 0
    record_type = None
    while offset < len(output):
        if offset + 4 > len(output):
            raise ValueError(f"record header cut short at byte {offset}")
        length, record_type = struct.unpack_from(">HB", output, offset)
        if length < 4 or length % 2 or offset + length > len(output):
            raise ValueError(f"record of length {length} at byte {offset}")
        if record_type in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of length {length} at byte {offset}")
            struct.pack_into(">12h", output, offset + 4, *FIXED_DATE)
            stamped += 1
        offset += length
        if record_type == ENDLIB:
            break
    if record_type != ENDLIB:
        raise ValueError("no end-of-library record")
    return bytes(output), stamped


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_fixed_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as source:
        data = source.read()
    try:
        fixed, stamped = fix_dates(data)
    except ValueError as error:
        sys.exit(f"GDS dates: FAIL, {path} is not a GDS stream: {error}")
    if stamped == 0:
        sys.exit(f"GDS dates: FAIL, {path} holds no library or structure record")

    # Replace the file only once the new one is written, with the old one's permissions
    folder = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile(dir=folder, delete=False) as target:
        target.write(fixed)
    os.chmod(target.name, os.stat(path).st_mode & 0o7777)
    os.replace(target.name, path)
    print(f"GDS dates: {stamped} library and structure dates set to 2000-01-01 in {path}")


if __name__ == "__main__":
    main()
