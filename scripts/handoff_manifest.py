#!/usr/bin/env python3
"""Write or check the manifest of the hand-off views."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def revision():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if changed else "")


def session_origins(run_dir):
    """The session log that announced each view, with the tool line and the session's own figures."""
    origins = {}
    for log in sorted(run_dir.glob("*.log")):
        lines = log.read_text(errors="replace").splitlines()
        tool = lines[0].strip() if lines else ""
        session = next((line for line in lines if line.startswith("session ")), "session unfinished")
        for line in lines:
            match = re.match(r"view (\S+)$", line)
            if match:
                origins[Path(match.group(1)).name] = "%s/%s (%s, %s)" % (run_dir.name, log.name, tool, session)
    return origins


def write(args):
    origins = session_origins(args.dir / "run")
    for copy in args.copied:
        name, source = copy.split("=", 1)
        origins[name] = "copy of %s" % source
    rows = []
    for name in args.views:
        path = args.dir / name
        if name not in origins:
            print("no run made %s" % name, file=sys.stderr)
            return 1
        if not path.is_file() or path.stat().st_size == 0:
            print("%s is missing or empty" % name, file=sys.stderr)
            return 1
        rows.append("%s\t%d\t%s\t%s" % (name, path.stat().st_size, sha256(path), origins[name]))
    with (args.dir / MANIFEST).open("w") as manifest:
        manifest.write("# Written by scripts/handoff_manifest.py from the runs of make handoff.\n")
        manifest.write("# revision %s\n" % revision())
        manifest.write("file\tbytes\tsha256\tmade by\n")
        manifest.write("\n".join(rows) + "\n")
    return 0


def check(args):
    path = args.dir / MANIFEST
    if not path.is_file():
        print("FAIL %s missing" % MANIFEST)
        return 1
    listed = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "file" or len(fields) < 3:
            continue
        listed[fields[0]] = fields[2]
    failed = False
    for name in args.views:
        view = args.dir / name
        if name not in listed:
            verdict, detail = False, "not in the manifest"
        elif not view.is_file():
            verdict, detail = False, "missing"
        elif view.stat().st_size == 0:
            verdict, detail = False, "empty"
        elif sha256(view) != listed[name]:
            verdict, detail = False, "sha256 differs from the manifest"
        else:
            verdict, detail = True, "%d bytes, sha256 as listed" % view.stat().st_size
        print("%s %s %s" % ("PASS" if verdict else "FAIL", name, detail))
        failed |= not verdict
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--dir", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--views", nargs="+", required=True, help="file names of the views")
    parser.add_argument("--copied", nargs="*", default=[], help="NAME=SOURCE for views copied from the flow")
    args = parser.parse_args()
    return write(args) if args.action == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
