#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# content_hash.py  Stamp file that changes only with its inputs' content
# -----------------------------------------------------------------------------

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_hash: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    text = digest.hexdigest() + "\n"

    # Rewriting an equal stamp would make every later stage run again.
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
