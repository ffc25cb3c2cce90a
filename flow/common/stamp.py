import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="+", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[])
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for text in arguments.text:
        digest.update(text.encode() + b"\0")
    for path in arguments.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest.update(str(path).encode() + b"\0")
        with path.open("rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"

    if not arguments.stamp.is_file() or arguments.stamp.read_text() != value:
        arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
        arguments.stamp.write_text(value)


if __name__ == "__main__":
    main()
