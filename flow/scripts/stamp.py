#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stamp.py
# Content stamp that changes only when its inputs do
# -----------------------------------------------------------------------------
"""Usage: stamp.py STAMP [--json DESIGN.json] [--section FILE "TITLE|TITLE"] [--text WORDS] FILE...

Writes a hash of the named files' contents (and of the RTL that a design
description lists) to STAMP, but only when it differs from the one there, so
that make's dates follow content. With --section only the named sections of a
settings file count: a section runs from its label line ("# Title" at the
start of a line, after a blank line) to the next label.
"""

import hashlib
import json
import os
import re
import sys


def sections(path, titles):
    wanted = [title.strip() for title in titles.split("|")]
    found = {}
    current = None
    previous_blank = True
    with open(path) as handle:
        for line in handle:
            label = re.match(r"# ([A-Z][\w ]*\w)\s*$", line)
            if label and previous_blank:
                current = label.group(1)
            if current in wanted:
                found.setdefault(current, []).append(line)
            previous_blank = not line.strip()
    missing = [title for title in wanted if title not in found]
    if missing:
        sys.exit(f"stamp.py: {path} has no section {', '.join(missing)}")
    return "".join("".join(found[title]) for title in wanted)


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp, rest = argv[1], argv[2:]
    digest = hashlib.sha256()
    files = []
    while rest:
        word = rest.pop(0)
        if word == "--text":
            digest.update(b"text\0" + rest.pop(0).encode() + b"\0")
        elif word == "--section":
            path, titles = rest.pop(0), rest.pop(0)
            digest.update(b"section\0" + path.encode() + b"\0" + sections(path, titles).encode() + b"\0")
        elif word == "--json":
            description = rest.pop(0)
            files.append(description)
            with open(description) as handle:
                files.extend(json.load(handle)["files"])
        else:
            files.append(word)

    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} is missing")
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        digest.update(b"\0")

    value = digest.hexdigest() + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == value:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main(sys.argv)
