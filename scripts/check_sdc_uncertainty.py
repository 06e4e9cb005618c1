#!/usr/bin/env python3
"""Own check: every set_clock_uncertainty in the constraints gives its objects both checks.

A clock uncertainty set on pins or on a pair of clocks replaces the clock's own uncertainty for the setup
and the hold check alike, so a command that names -setup alone leaves that object's hold check with no
uncertainty, and -hold alone its setup check. This check reads the SDC text: it gathers the
set_clock_uncertainty commands of each file by the objects they name, written as in the file, and fails
where an object gets only one of the two checks. A command without -setup or -hold gives both.

It judges the text, not the timer: two commands that name the same pins through different expressions
are taken as different objects. Any set_clock_uncertainty command that it cannot read fails.

Usage: check_sdc_uncertainty.py FILE.sdc [FILE.sdc ...]
"""
import sys

RANGE_FLAGS = {"-from": "from", "-rise_from": "from", "-fall_from": "from",
               "-to": "to", "-rise_to": "to", "-fall_to": "to"}


def logical_lines(text):
    """Lines with backslash continuations joined and whole-line comments left out."""
    lines, current = [], ""
    for raw in text.split("\n"):
        if raw.endswith("\\"):
            current += raw[:-1] + " "
            continue
        current += raw
        if not current.strip().startswith("#"):
            lines.append(current)
        current = ""
    if current:
        lines.append(current)
    return lines


def words(command):
    """Tcl words of one command: brackets, braces and quotes keep their contents in one word."""
    result, word, depth, quote = [], "", 0, False
    for char in command:
        if char == '"' and depth == 0:
            quote = not quote
        elif char in "[{" and not quote:
            depth += 1
        elif char in "]}" and not quote:
            depth -= 1
        if char.isspace() and depth == 0 and not quote:
            if word:
                result.append(word)
            word = ""
        else:
            word += char
    if depth != 0 or quote:
        raise ValueError("unbalanced brackets, braces or quotes")
    if word:
        result.append(word)
    return result


def commands_in(line):
    """The set_clock_uncertainty commands of one line, which may stand inside a loop's braces."""
    found = []
    start = line.find("set_clock_uncertainty")
    while start >= 0:
        end = start
        depth = 0
        while end < len(line):
            char = line[end]
            if char in "[{":
                depth += 1
            elif char in "]}":
                if depth == 0:
                    break
                depth -= 1
            elif char == ";" and depth == 0:
                break
            end += 1
        found.append(line[start:end])
        start = line.find("set_clock_uncertainty", end)
    return found


def read_command(command):
    """(checks, object key) of one command, or raises ValueError."""
    tokens = words(command)[1:]
    checks, ends, rest = set(), {}, []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("-setup", "-hold"):
            checks.add(token[1:])
        elif token in RANGE_FLAGS:
            if index + 1 >= len(tokens):
                raise ValueError(f"{token} without a clock")
            ends[RANGE_FLAGS[token]] = tokens[index + 1]
            index += 1
        elif token.startswith("-") and not token[1:2].isdigit() and not token[1:2] == ".":
            raise ValueError(f"unknown option {token}")
        else:
            rest.append(token)
        index += 1
    if ends:
        if set(ends) != {"from", "to"} or len(rest) != 1:
            raise ValueError("a clock pair needs -from, -to and one value")
        key = f"from {ends['from']} to {ends['to']}"
    else:
        if len(rest) != 2:
            raise ValueError("expected one value and one object list")
        key = rest[1]
    return (checks or {"setup", "hold"}), key


def main(paths):
    if not paths:
        print("FAIL sdc_uncertainty no constraint file given")
        return 1
    failed = 0
    count = 0
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL sdc_uncertainty/{path} cannot be read: {error}")
            failed += 1
            continue
        given = {}
        for line in logical_lines(text):
            for command in commands_in(line):
                try:
                    checks, key = read_command(command)
                except ValueError as error:
                    print(f"FAIL sdc_uncertainty/{path} unread command '{command.strip()}': {error}")
                    failed += 1
                    continue
                count += 1
                given.setdefault(key, set()).update(checks)
        for key, checks in given.items():
            missing = {"setup", "hold"} - checks
            if missing:
                alone = " and ".join(sorted(checks))
                print(f"FAIL sdc_uncertainty/{path} {key}: -{alone} alone, no -{missing.pop()}: give both -setup and -hold")
                failed += 1
    if failed:
        print(f"sdc uncertainty: {failed} failures in {len(paths)} files")
        return 1
    print(f"sdc uncertainty: {count} commands in {len(paths)} files, every object given both setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
