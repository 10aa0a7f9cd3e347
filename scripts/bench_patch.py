#!/usr/bin/env python3
"""Holds a testbench patch to added lines: no line of the bench it applies to may be
removed or changed, and no existing task may gain a line, except the program loop
(run_program), which takes the new operation codes."""

import argparse
import re
import sys
from pathlib import Path

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
TASK = re.compile(r"^\s*task\s+(?:automatic\s+)?(\w+)")
END_TASK = re.compile(r"^\s*endtask\b")
OPEN_TASKS = {"run_program"}


def tasks_of(lines: list[str]) -> list[tuple[str, int, int]]:
    found = []
    name = None
    start = 0
    for number, line in enumerate(lines, 1):
        if name is None:
            match = TASK.match(line)
            if match:
                name = match.group(1)
                start = number
        elif END_TASK.match(line):
            found.append((name, start, number))
            name = None
    if name is not None:
        raise ValueError(f"task {name} from line {start} has no endtask")
    return found


def read_patch(path: Path) -> tuple[str, list[tuple[int, list[str]]]]:
    target = None
    hunks = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("diff ") and target is not None:
            raise ValueError("the patch changes more than one file")
        if line.startswith("--- "):
            if target is not None:
                raise ValueError("the patch changes more than one file")
            continue
        if line.startswith("+++ "):
            target = line[4:].split("\t")[0].strip()
            continue
        match = HUNK.match(line)
        if not match:
            # a description may stand above the first file
            if target is not None:
                raise ValueError(f"line {index}: outside any hunk: {line!r}")
            continue
        old_start = int(match.group(1))
        old_count = int(match.group(2) or 1)
        new_count = int(match.group(4) or 1)
        body = []
        old_seen = new_seen = 0
        while old_seen < old_count or new_seen < new_count:
            if index >= len(lines):
                raise ValueError(f"hunk at old line {old_start} ends early")
            text = lines[index]
            index += 1
            if text.startswith("\\"):
                continue
            kind = text[:1]
            if kind == " " or text == "":
                old_seen += 1
                new_seen += 1
            elif kind == "+":
                new_seen += 1
            elif kind == "-":
                old_seen += 1
            else:
                raise ValueError(f"line {index}: unknown hunk line {text!r}")
            body.append(text if text else " ")
        hunks.append((old_start, body))
    if target is None or not hunks:
        raise ValueError("no file and hunk found")
    return target, hunks


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", type=Path)
    parser.add_argument("bench", type=Path, help="the bench before the patch")
    arguments = parser.parse_args()

    try:
        target, hunks = read_patch(arguments.patch)
        old = arguments.bench.read_text().splitlines()
        tasks = tasks_of(old)
    except (OSError, ValueError) as error:
        print(f"bench_patch FAIL: {error}")
        return 1

    faults = []
    added = 0
    for old_start, body in hunks:
        old_line = old_start
        for text in body:
            kind = text[0]
            if kind == "-":
                faults.append(f"old line {old_line} removed or changed: {text[1:].strip()}")
                old_line += 1
            elif kind == " ":
                if old_line > len(old) or old[old_line - 1] != text[1:]:
                    faults.append(f"context at old line {old_line} does not match the bench")
                old_line += 1
            else:
                added += 1
                # the new line stands between old lines old_line - 1 and old_line
                for name, start, end in tasks:
                    if start < old_line <= end and name not in OPEN_TASKS:
                        faults.append(f"line added inside task {name} (old lines {start} to {end}): "
                                      f"{text[1:].strip()}")

    print(f"{arguments.patch}: {len(hunks)} hunks, {added} lines added to {target}, "
          f"{len(tasks)} tasks in the bench")
    for fault in faults:
        print(fault)
    if faults:
        print(f"bench_patch FAIL: {len(faults)} faults")
        return 1
    print("bench_patch PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
