#!/usr/bin/env python3
"""Manifest of a folder of hand-off views: each file with its SHA-256 and the commit it was built from."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("manifest: not in a git checkout, so the views have no commit")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if status.returncode != 0:
        sys.exit(f"manifest: git status failed: {status.stderr.strip()}")
    changed = [line[3:] for line in status.stdout.splitlines()]
    return head.stdout.strip() + (f" with uncommitted changes to {', '.join(changed)}" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--kit", required=True, help="which kit the views belong to")
    args = parser.parse_args()

    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        sys.exit(f"manifest: {args.folder} holds no views")
    lines = [f"# views of Mahanadi-WCB for the {args.kit}", f"# commit {commit()}", "# sha256  bytes  file"]
    for path in files:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if path.stat().st_size == 0:
            sys.exit(f"manifest: {path} is empty")
        lines.append(f"{digest}  {path.stat().st_size}  {path.relative_to(args.folder)}")
    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {args.folder}")


if __name__ == "__main__":
    main()
