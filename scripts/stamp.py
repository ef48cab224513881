#!/usr/bin/env python3
"""Content stamp of a build step's inputs."""

import argparse
import hashlib
import os
import sys

# The stamp file is rewritten only when the digest changes, so make sees a new date exactly
# when some input's content changed, whatever the files' own dates say.


def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("files", nargs="*", help="input files")
    parser.add_argument("--text", action="append", default=[], help="settings that count as inputs")
    arguments = parser.parse_args()

    # Digest every input
    lines = []
    for path in arguments.files:
        if not os.path.isfile(path):
            print(f"stamp: ERROR: missing input {path}", file=sys.stderr)
            sys.exit(1)
        lines.append(f"{digest_file(path)}  {os.path.basename(path)}")
    for text in arguments.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text:{text[:60]}")
    content = "\n".join(lines) + "\n"

    # Rewrite only on change
    old = None
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            old = handle.read()
    if old == content:
        return
    os.makedirs(os.path.dirname(os.path.abspath(arguments.stamp)), exist_ok=True)
    with open(arguments.stamp, "w") as handle:
        handle.write(content)
    print(f"stamp: {arguments.stamp} changed")


if __name__ == "__main__":
    main()
