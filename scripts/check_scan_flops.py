#!/usr/bin/env python3
"""Every scan flop of the given Liberty files takes SI and ignores D while SE is 1, and takes D while SE is 0."""
import argparse
import gzip
import itertools
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_flops(text):
    """(cell, pins, next_state, clocked_on) for every cell named SDF*"""
    flops = []
    for match in re.finditer(r"\bcell\s*\(\s*\"?(SDF\w*)\"?\s*\)", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
        clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
        pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        flops.append((name, pins, state.group(1) if state else None, clock.group(1) if clock else None))
    return flops


def evaluate(expression, values):
    """a Liberty boolean function: ! for not, * & or a space for and, + | for or, ^ for xor"""
    if "'" in expression:
        raise ValueError(f"postfix negation in {expression!r} is not read")
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^]|[01]", expression)
    python = []
    previous = None
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) or token in "(!"
        if operand and previous is not None and (re.fullmatch(r"[A-Za-z_]\w*|[01]", previous) or previous == ")"):
            python.append("and")
        if token == "!":
            python.append("not")
        elif token in "*&":
            python.append("and")
        elif token in "+|":
            python.append("or")
        elif token == "^":
            python.append("!=")
        elif token in "01":
            python.append("True" if token == "1" else "False")
        elif token in "()":
            python.append(token)
        else:
            if token not in values:
                raise ValueError(f"unknown name {token} in {expression!r}")
            python.append(str(values[token]))
        previous = token
    return bool(eval(" ".join(python), {"__builtins__": {}}))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()
    passed = failed = 0
    for path in arguments.libs:
        flops = scan_flops(read(path))
        if not flops:
            print(f"FAIL scan_flops: no scan flop in {path}")
            failed += 1
            continue
        for name, pins, state, clock in flops:
            problems = []
            if state is None or clock is None:
                problems.append("no ff group with next_state and clocked_on")
            elif not {"D", "SE", "SI"} <= pins:
                problems.append(f"pins {sorted(pins)} lack D, SE or SI")
            else:
                for d, si in itertools.product((False, True), repeat=2):
                    def next_state(d, se, si):
                        return evaluate(state, {"D": d, "SE": se, "SI": si})
                    if next_state(d, True, si) != next_state(not d, True, si):
                        problems.append(f"with SE 1 the next state follows D (SI {int(si)})")
                    if next_state(d, True, si) == next_state(d, True, not si):
                        problems.append(f"with SE 1 the next state ignores SI (D {int(d)})")
                    if next_state(d, False, si) == next_state(not d, False, si):
                        problems.append(f"with SE 0 the next state ignores D (SI {int(si)})")
            if problems:
                print(f"FAIL {name} ({path}): {'; '.join(sorted(set(problems)))}")
                failed += 1
            else:
                passed += 1
    print(f"scan flop check: {passed} cells passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
