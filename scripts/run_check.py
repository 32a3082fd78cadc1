#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ITEM = re.compile(r"^(PASS|FAIL)\b\s*(.*)$")
FIGURE = re.compile(r"^FIGURE\s+\S+\s+\S+")
BENCH = re.compile(r"^BENCH (PASS|FAIL)$")
ERROR = re.compile(r"^ERROR\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--need", action="append", default=[], help="a file that must exist before the run")
    parser.add_argument("--bench", action="store_true",
                        help="read the top-level bench's verdict line and the simulator's errors as items")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    passed = 0
    failed = 0
    problems = []

    missing = [name for name in args.need if not Path(name).is_file()]
    for name in missing:
        problems.append(f"missing input {name}")

    status = None
    output = ""
    if not command:
        problems.append("no command to run")
    elif not missing:
        args.log.parent.mkdir(parents=True, exist_ok=True)
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, errors="replace", timeout=args.timeout)
            status = run.returncode
            output = run.stdout
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            problems.append(f"timed out after {args.timeout:.0f} s")
        except OSError as error:
            problems.append(f"could not start {command[0]}: {error}")
        args.log.write_text(output)

    done = False
    errors = 0
    for line in output.splitlines():
        line = line.strip()
        match = ITEM.match(line)
        verdict = BENCH.match(line) if args.bench else None
        if match:
            print(line)
            if match.group(1) == "PASS":
                passed += 1
            else:
                failed += 1
        elif FIGURE.match(line):
            print(line)
        elif line == "DONE":
            done = True
        elif verdict:
            print(line)
            done = True
            if verdict.group(1) == "PASS":
                passed += 1
            else:
                failed += 1
        elif args.bench and ERROR.match(line):
            # Each failed assertion or $error counts, and the first few are shown.
            if errors < 5:
                print(f"FAIL {line}")
            errors += 1
            failed += 1

    # A run that stops before its DONE line fails even when every item it printed passed.
    if command and not missing:
        if status not in (None, 0):
            problems.append(f"the run exited with {status}")
        if not done and status is not None:
            problems.append("the run did not reach its end")
        if passed + failed == 0 and status is not None:
            problems.append("the log holds no checked item")

    for problem in problems:
        print(f"FAIL {problem} (log {args.log})")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
