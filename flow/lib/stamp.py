#!/usr/bin/env python3
# ==============================================================================
# stamp.py : content stamp of a stage's inputs
# ==============================================================================
"""Usage: stamp.py STAMP [--text WORDS]... [--optional FILE]... FILE...

Writes the SHA-256 of the named files (path and content, folders walked in
order) and texts into STAMP, and leaves STAMP untouched when the sum is the one
it holds. A make target that depends on STAMP is then redone only when the
content of its inputs changes, whatever their dates.
"""

import hashlib
import os
import sys


def walk(path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders[:] = sorted(name for name in folders if name != "__pycache__")
            for name in sorted(files):
                if not name.endswith(".pyc"):
                    yield os.path.join(root, name)
    else:
        yield path


def digest(files, optional, texts):
    total = hashlib.sha256()
    lines = []
    for text in texts:
        lines.append(f"text {hashlib.sha256(text.encode()).hexdigest()} {text}")
    for path in files + optional:
        if not os.path.exists(path):
            if path in optional:
                lines.append(f"absent {path}")
                continue
            sys.exit(f"stamp: missing input {path}")
        for member in walk(path):
            with open(member, "rb") as handle:
                lines.append(f"file {hashlib.sha256(handle.read()).hexdigest()} {member}")
    for line in lines:
        total.update(line.encode() + b"\n")
    return total.hexdigest(), lines


def main(argv):
    if not argv:
        sys.exit(__doc__)
    stamp, files, optional, texts = argv[0], [], [], []
    words = iter(argv[1:])
    for word in words:
        if word == "--text":
            texts.append(next(words))
        elif word == "--optional":
            optional.append(next(words))
        else:
            files.append(word)

    summary, lines = digest(files, optional, texts)
    content = summary + "\n" + "\n".join(lines) + "\n"

    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == content:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(content)
    os.replace(stamp + ".tmp", stamp)
    print(f"stamp: {stamp} {summary[:12]}")


if __name__ == "__main__":
    main(sys.argv[1:])
