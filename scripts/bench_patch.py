#!/usr/bin/env python3
"""Holds a testbench patch to the released testbench that it applies to.

Every task, function, always block and initial block of the released testbench, and every
declaration between them, keeps its text. Two kinds of patch are checked:

  added  (the reset cases of release 4.1, and any later program): lines may only be added,
         and none inside a block of the released testbench except the two open ones
         below, which take the new operation codes and the new programs' place in a run.
  race   (the patches that remove the testbench's race on tf_valid): every line that the
         patch adds, removes or changes must be one of the RACE_LINES below, in its block
         and after its anchor; comment lines and blank lines may be added.

In both kinds an added line may not assign, force or release tf_valid or tf_ready outside
RACE_LINES, so that no patch can undo the mid-cycle check of tf_ready from a block of its own.
"""

import argparse
import re
import sys
from pathlib import Path

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")
TASK = re.compile(r"^\s*task\s+(?:automatic\s+)?(\w+)")
FUNCTION = re.compile(r"^\s*function\s+(?:automatic\s+)?(?:.*\s)?(\w+)\s*\(")
PROCESS = re.compile(r"^\s*(always\b.*?|initial\b.*?)\s*\bbegin\b")
WORD = re.compile(r"\b(begin|end)\b")
PROTECTED = re.compile(r"(\b(force|release)\b.*\btf_(valid|ready)\b)|(\btf_(valid|ready)\s*(<=|=)(?!=))")

# Blocks that take new lines from an added-lines patch: the program loop takes the new
# operation codes, and next_program names the program that follows a released one in its run.
OPEN_BLOCKS = {"task run_program", "function next_program"}

# The lines that a race patch may change, each with its block, its kind (+ added, - removed),
# its text, and for an added line the released line that it follows. The same four changes
# serve the 1.1 copy and the 1.3 copy.
RACE_LINES = [
    {
        "block": "module",
        "kind": "+",
        "text": "bit valid_inverted = 1'b0;",
        "after": "bit checking = 1'b0;",
        "reason": "the flag that the mid-cycle check holds at 1 while tf_valid is inverted, "
                  "declared before begin_session, which reads it",
    },
    {
        "block": "task begin_session",
        "kind": "-",
        "text": "offered = tf_valid && first_beats > 0;",
        "reason": "the one read of tf_valid that can fall in the inverted window: begin_session "
                  "runs from the program at any time within a core cycle",
    },
    {
        "block": "task begin_session",
        "kind": "+",
        "text": "offered = (tf_valid ^ valid_inverted) && first_beats > 0;",
        "after": "offered = tf_valid && first_beats > 0;",
        "reason": "the same read, of the value that the testbench drives: the inversion undone "
                  "while the flag is set",
    },
    {
        "block": "always @(negedge core_clk)",
        "kind": "+",
        "text": "valid_inverted = 1'b1;",
        "after": "tf_valid = !held;",
        "reason": "raises the flag in the same step that inverts tf_valid, so no other process "
                  "sees one without the other",
    },
    {
        "block": "always @(negedge core_clk)",
        "kind": "+",
        "text": "valid_inverted = 1'b0;",
        "after": "tf_valid = held;",
        "reason": "lowers the flag in the same step that restores tf_valid, after tf_ready "
                  "has been compared",
    },
]


def code_of(line: str) -> str:
    """The line without its comment and strings."""
    line = re.sub(r'"([^"\\]|\\.)*"', '""', line)
    return line.split("//", 1)[0]


def blocks_of(lines: list[str]) -> list[tuple[str, int, int]]:
    """Each block of the testbench: its name and first and last line."""
    found = []
    number = 0
    total = len(lines)
    while number < total:
        line = lines[number]
        code = code_of(line)
        start = number + 1
        task = TASK.match(code)
        function = None if task else FUNCTION.match(code)
        process = None if (task or function) else PROCESS.match(code)
        if task or function:
            kind = "task" if task else "function"
            name = f"{kind} {(task or function).group(1)}"
            closing = re.compile(rf"^\s*end{kind}\b")
            while number < total and not closing.match(code_of(lines[number])):
                number += 1
            if number >= total:
                raise ValueError(f"{name} from line {start} has no end{kind}")
            found.append((name, start, number + 1))
        elif process:
            name = re.sub(r"\s+", " ", process.group(1).strip())
            depth = 0
            while number < total:
                for word in WORD.findall(code_of(lines[number])):
                    depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
                number += 1
            if number >= total:
                raise ValueError(f"{name} from line {start} has no closing end")
            found.append((name, start, number + 1))
        number += 1
    return found


def block_at(blocks: list[tuple[str, int, int]], old_line: int, added: bool) -> str:
    """The block that holds an old line, or in which a line added before old_line stands."""
    for name, start, end in blocks:
        if (start < old_line <= end) if added else (start <= old_line <= end):
            return name
    return "module"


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


def race_entry(block: str, kind: str, text: str, anchor: str, used: set[int]) -> int:
    for number, entry in enumerate(RACE_LINES):
        if number in used or entry["block"] != block or entry["kind"] != kind or entry["text"] != text:
            continue
        if kind == "+" and entry["after"] != anchor:
            continue
        return number
    return -1


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kind", choices=["added", "race"], required=True)
    parser.add_argument("patch", type=Path)
    parser.add_argument("bench", type=Path, help="the released testbench that the patch applies to")
    arguments = parser.parse_args()

    try:
        target, hunks = read_patch(arguments.patch)
        old = arguments.bench.read_text().splitlines()
        blocks = blocks_of(old)
    except (OSError, ValueError) as error:
        print(f"bench_patch FAIL: {error}")
        return 1

    faults = []
    added = removed = 0
    used: set[int] = set()
    for old_start, body in hunks:
        old_line = old_start
        for text in body:
            kind = text[0]
            line = text[1:].strip()
            if kind == " ":
                if old_line > len(old) or old[old_line - 1] != text[1:]:
                    faults.append(f"context at old line {old_line} does not match the bench")
                old_line += 1
                continue
            is_added = kind == "+"
            block = block_at(blocks, old_line, is_added)
            anchor = old[old_line - 2].strip() if is_added and old_line >= 2 else ""
            if is_added:
                added += 1
            else:
                removed += 1
            if arguments.kind == "race":
                if is_added and (line == "" or line.startswith("//")):
                    pass
                else:
                    number = race_entry(block, kind, line, anchor, used)
                    if number < 0:
                        where = "added after" if is_added else "removed or changed at"
                        faults.append(f"{block}: line {where} old line {old_line - (1 if is_added else 0)} "
                                      f"not on the race list: {line}")
                    else:
                        used.add(number)
            else:
                if not is_added:
                    faults.append(f"old line {old_line} removed or changed ({block}): {line}")
                elif block != "module" and block not in OPEN_BLOCKS:
                    faults.append(f"line added inside {block} (before old line {old_line}): {line}")
                elif PROTECTED.search(code_of(line)):
                    faults.append(f"line added that drives tf_valid or tf_ready ({block}): {line}")
            if not is_added:
                old_line += 1

    if arguments.kind == "race":
        for number, entry in enumerate(RACE_LINES):
            if number not in used:
                faults.append(f"race list line not in the patch ({entry['block']}, {entry['kind']}): {entry['text']}")

    print(f"{arguments.patch} ({arguments.kind}): {len(hunks)} hunks, {added} lines added, {removed} removed, "
          f"in {target}; {len(blocks)} blocks in the bench")
    for fault in faults:
        print(fault)
    if faults:
        print(f"bench_patch FAIL: {len(faults)} faults")
        return 1
    print("bench_patch PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
