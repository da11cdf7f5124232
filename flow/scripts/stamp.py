#!/usr/bin/env python3
"""Write a stage's input stamp: a hash of each input file's content and of
each setting. The stamp is rewritten only when it changes, so make sees a
stage as out of date when its inputs change, whatever their dates."""
import hashlib
import pathlib
import sys


def main(argv):
    stamp, rest = pathlib.Path(argv[1]), argv[2:]
    files, settings = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])
    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting  {one}" for one in settings]
    text = "\n".join(lines) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
