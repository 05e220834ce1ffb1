#!/usr/bin/env python3
# ============================================================================
# sdc_resolved.py : hand-off constraints free of procedures and variables
# ============================================================================
"""Usage: sdc_resolved.py SDC...

Each SDC must be a file as write_sdc gives it: plain commands with literal
values, no sourced file, procedure, variable or expression, and a number
for every clock period and port delay. The exit status is 1 on any miss.
"""

import argparse
import re
import sys
from pathlib import Path

BARRED_COMMANDS = {"source", "proc", "set", "expr", "foreach", "for", "if", "while", "eval",
                   "uplevel", "namespace", "package", "global", "upvar", "rename", "array", "dict"}
BARRED_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|SDC_HELPER")
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-network_latency_included",
         "-source_latency_included", "-clock_fall", "-level_sensitive"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class SdcError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
def commands(text):
    """Commands as lists of words, with continued lines joined and braces and
    brackets kept whole."""
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        yield number, split_words(stripped, number)


def split_words(line, number):
    words, word, depth = [], "", 0
    for char in line:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise SdcError(f"line {number}: unbalanced {char}")
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise SdcError(f"line {number}: unbalanced braces or brackets")
    if word:
        words.append(word)
    return words


def positional(words):
    """Arguments of a command that are neither options nor their values."""
    found, index = [], 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and not NUMBER.match(word):
            index += 1 if word in FLAGS else 2
            continue
        found.append(word)
        index += 1
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(path):
    text = Path(path).read_text()
    problems, counts = [], {"create_clock": 0, "set_input_delay": 0, "set_output_delay": 0}
    for number, words in commands(text):
        command = words[0]
        if command in BARRED_COMMANDS:
            problems.append(f"line {number}: {command} in a resolved file")
        if "$" in re.sub(r"\{[^{}]*\}", "", " ".join(words)):
            problems.append(f"line {number}: variable outside braces")
        if BARRED_WORDS.search(" ".join(words)):
            problems.append(f"line {number}: names the sign-off helper")
        if command in counts:
            counts[command] += 1
        if command == "create_clock":
            period = words[words.index("-period") + 1] if "-period" in words[:-1] else ""
            if not NUMBER.match(period):
                problems.append(f"line {number}: clock period {period or 'missing'} is not a number")
        if command in DELAY_COMMANDS:
            values = positional(words)
            if len(values) != 2 or not NUMBER.match(values[0]):
                problems.append(f"line {number}: {command} without a numeric delay")
    for command, count in counts.items():
        if count == 0:
            problems.append(f"no {command}")
    return counts, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", nargs="+", type=Path)
    args = parser.parse_args(argv)

    failed = False
    for path in args.sdc:
        try:
            if not path.is_file():
                raise SdcError("no such file")
            counts, problems = check(path)
        except (SdcError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
        status = "FAIL" if problems else "PASS"
        print(f"{status} {path}: {counts['create_clock']} clocks, {counts['set_input_delay']} input "
              f"and {counts['set_output_delay']} output delays, {len(problems)} problems")
        failed |= bool(problems)
    print(f"resolved constraints {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
