#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for path in sorted(set(paths)):
        hasher.update(path.encode())
        file = Path(path)
        if not file.is_file():
            sys.exit(f"stage: input {path} is missing")
        hasher.update(file.read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage again only when the content of its inputs changed.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamps", default="build/stamps")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = " ".join(args.command[1:] if args.command[:1] == ["--"] else args.command)
    if not command:
        sys.exit("stage: no command")

    stamp = Path(args.stamps) / f"{args.name}.sha256"
    key = digest(args.inputs, command)
    outputs_there = all(Path(path).exists() for path in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == key and outputs_there:
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command, shell=True)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not Path(path).exists()]
    if missing:
        sys.exit(f"stage {args.name}: command left no {' '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
