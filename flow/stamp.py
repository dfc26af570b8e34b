#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(items):
    sha = hashlib.sha256()
    for item in items:
        path = Path(item)
        if path.is_file():
            sha.update(b"file\0" + item.encode() + b"\0")
            sha.update(path.read_bytes())
        elif "=" in item:
            sha.update(b"value\0" + item.encode() + b"\0")
        else:
            sys.exit(f"stamp: {item} is neither a file nor a NAME=VALUE setting")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    value = digest(sys.argv[2:]) + "\n"

    # Rewrite only on a change, so that make sees the stamp's old date otherwise.
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.stem} inputs changed")


if __name__ == "__main__":
    main()
