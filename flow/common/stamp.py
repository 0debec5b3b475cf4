# Content stamp of a stage's inputs

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | NAME=VALUE] ...")
    stamp = pathlib.Path(sys.argv[1])

    # Hash each input's name and content, or a setting as given
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        digest.update(item.encode() + b"\0")
        if "=" not in item and path.is_file():
            digest.update(path.read_bytes())
        elif "=" not in item:
            sys.exit(f"stamp.py: missing input {item}")
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the hash changes, so make sees no new date
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
