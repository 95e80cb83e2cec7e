#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp file holds a hash of the command, of every input file's content
and of the outputs of the stages before it, and on a second line a hash of
this stage's own outputs. The stage runs when the first line differs or an
output is missing, and the stamp is written only after the command succeeds.
Later stages read the second line, so a rerun that gives the same results
(an RTL edit in assertions only, for example) stops there.
"""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs, after):
    sha = hashlib.sha256()
    # the checkout's own path stays out, so that a copy elsewhere agrees
    root = os.getcwd()
    sha.update(("\0".join(part.replace(root, ".") for part in command)).encode())
    for path in sorted(set(inputs)):
        sha.update(b"\0file\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        with open(path, "rb") as handle:
            sha.update(hashlib.sha256(handle.read()).digest())
    for stamp in after:
        if not os.path.isfile(stamp):
            sys.exit(f"stage.py: earlier stage {stamp} has not run")
        with open(stamp) as handle:
            lines = handle.read().split()
        if len(lines) != 2:
            sys.exit(f"stage.py: earlier stage {stamp} has no output hash")
        sha.update(b"\0after\0" + lines[1].encode())
    return sha.hexdigest()


def output_digest(outputs):
    sha = hashlib.sha256()
    for path in outputs:
        sha.update(b"\0output\0" + path.encode() + b"\0")
        if path.endswith(".sdc") and os.path.isfile(path):
            # OpenSTA's write_sdc lists some statements (the memories'
            # derates) in a different order from run to run, so the lines
            # are hashed in sorted order.
            with open(path, "rb") as handle:
                sha.update(b"\n".join(sorted(handle.read().splitlines())))
        elif os.path.isfile(path):
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 24), b""):
                    sha.update(block)
        else:
            sha.update(b"\0not a file\0")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage.py: no command")

    name = os.path.basename(args.stamp)
    current = digest(command, args.inputs, args.after)
    previous = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            previous = (handle.read().split() or [""])[0]
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if current == previous and not missing:
        print(f"{name}: up to date")
        return 0

    reason = "inputs changed" if current != previous else f"{missing[0]} is missing"
    print(f"{name}: {reason}, running")
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    start = time.monotonic()
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    for path in args.outputs:
        if not os.path.exists(path):
            sys.exit(f"stage.py: {name} left no {path}")
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(current + "\n" + output_digest(args.outputs) + "\n")
    print(f"{name}: done in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
