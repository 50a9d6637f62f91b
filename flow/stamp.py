#!/usr/bin/env python3
# Stage input stamp

import hashlib
import sys
from pathlib import Path


def main():
    stamp = Path(sys.argv[1])

    # Hash every input file and setting
    lines = []
    for word in sys.argv[2:]:
        path = Path(word)
        if path.is_file():
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            lines.append(f"{digest}  {word}")
        elif "=" in word:
            digest = hashlib.sha256(word.encode()).hexdigest()
            lines.append(f"{digest}  setting {word.split('=', 1)[0]}")
        else:
            sys.exit(f"stamp: missing input {word}")

    # Rewrite the stamp only when the content changed
    # Make compares the stamp's date with the stage's outputs, so an untouched stamp keeps
    # the stage from running again.
    text = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: inputs of {stamp.stem} changed")


if __name__ == "__main__":
    main()
