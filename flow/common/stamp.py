#!/usr/bin/env python3
"""Rewrite a stage's stamp file only when the hash of its inputs changes."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    lines = []
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
        lines.append(f"text {hashlib.sha256(text.encode()).hexdigest()[:16]} {text[:60]}")

    # Tool versions count as inputs, so an upgrade redoes the stage.
    for command in args.tool:
        result = subprocess.run(command, shell=True, capture_output=True, text=True)
        version = (result.stdout + result.stderr).strip()
        if result.returncode != 0 or not version:
            sys.exit(f"stamp: '{command}' gave no version")
        digest.update(b"tool\0" + version.encode() + b"\0")
        lines.append(f"tool {version.splitlines()[-1][:60]}")

    for path in args.files:
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(b"file\0" + str(path).encode() + b"\0" + content.encode())
        lines.append(f"file {content[:16]} {path}")

    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
