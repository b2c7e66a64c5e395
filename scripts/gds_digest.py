"""SHA-256 of a GDS stream with the dates of its library and structures set to zero."""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access dates
DATED = {0x0102, 0x0502}


def digest(path):
    hash = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ValueError(f"{path}: stream ends inside a record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                if length == 0 and kind == 0:
                    break
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: stream ends inside a record")
            if kind in DATED:
                body = bytes(len(body))
            hash.update(head)
            hash.update(body)
            records += 1
            if kind == 0x0400:
                break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return hash.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...", file=sys.stderr)
        return 2
    try:
        for path in sys.argv[1:]:
            print(f"{digest(path)}  {path}")
    except (OSError, ValueError) as error:
        print(f"gds_digest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
