#!/usr/bin/env python3
# Hand-off SDC check
import re
import sys

COMMAND_START = re.compile(r"(?:^|[;\[])\s*(\w+)")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s\[=;:,(])(/[^\s\]};]*)")


def blank_object_names(text):
    """The text with every braced or quoted span blanked, newlines kept."""
    out = []
    depth = 0
    quoted = False
    escaped = False
    for char in text:
        if escaped:
            out.append(" " if char != "\n" else char)
            escaped = False
            continue
        if char == "\\":
            escaped = True
            out.append(" ")
            continue
        if quoted:
            if char == '"':
                quoted = False
            out.append(char if char == "\n" else " ")
        elif depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
            out.append(char if char == "\n" else " ")
        elif char == "{":
            depth = 1
            out.append(" ")
        elif char == '"':
            quoted = True
            out.append(" ")
        else:
            out.append(char)
    if depth or quoted:
        raise ValueError("unbalanced braces or quotes")
    return "".join(out)


def main():
    if len(sys.argv) != 2:
        print("usage: check_view_sdc.py SDC")
        return 1
    path = sys.argv[1]
    print(f"check-view-sdc: {path}")
    try:
        lines = blank_object_names(open(path).read()).split("\n")
    except (OSError, ValueError) as error:
        print(f"check-view-sdc: FAIL, cannot read {path}: {error}")
        return 1

    # Look at each command word and each word outside object names
    problems = []
    commands = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if not text.startswith("#"):
            words = COMMAND_START.findall(text)
            commands += 1
            if "source" in words:
                problems.append(f"line {number}: source command")
        for found in ABSOLUTE_PATH.findall(text):
            problems.append(f"line {number}: absolute path {found}")
    if not commands:
        problems.append("no command at all")

    print(f"check-view-sdc: {commands} lines with commands")
    for problem in problems[:20]:
        print(f"check-view-sdc: {problem}")
    if len(problems) > 20:
        print(f"check-view-sdc: and {len(problems) - 20} more")
    print("check-view-sdc: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
