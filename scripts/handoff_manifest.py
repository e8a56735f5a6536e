#!/usr/bin/env python3
"""Writes the hand-off manifest: each file with its sha256, level, view, corner or mode, the stage of the flow
that it comes from, the script that wrote it and the commit of the checkout that built it."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# view and writer of each kind of file, by the name that it has in the hand-off folder
KINDS = [
    (r"{level}\.gds", "layout with fill", "flow/merge_gds.py"),
    (r"{level}\.lef", "abstract", "flow/views.tcl"),
    (r"{level}\.v", "netlist without fill, decap and tap cells", "flow/final.tcl"),
    (r"{level}_physical\.v", "netlist with every cell and supply connection", "flow/handoff_netlist.tcl"),
    (r"{level}\.odb", "routed database", "flow/final.tcl"),
    (r"{level}\.def", "routed DEF", "flow/final.tcl"),
    (r"{level}_(?P<corner>slow|typical|fast)\.lib", "timing model", "flow/views.tcl"),
    (r"{level}_(?P<corner>slow|typical|fast)\.spef", "parasitics", "flow/views.tcl"),
    (r"{level}_(?P<mode>func|shift|capture|bist)\.sdc", "constraints as read on the routed layout",
     "flow/mce_top_mode_sdc.tcl"),
    (r"scan_chains\.txt", "scan chain list", "scripts/chain_list.py"),
    (r"clock_insertion_(?P<corner>slow|typical|fast)\.txt", "clock arrival at the registers and macro clock pins",
     "flow/handoff_clocks.tcl"),
]


def fail(text):
    print(f"FAIL handoff: {text}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def describe(level, name):
    for pattern, view, writer in KINDS:
        match = re.fullmatch(pattern.format(level=re.escape(level)), name)
        if match:
            found = match.groupdict()
            entry = {"view": view, "written_by": writer}
            if found.get("corner"):
                entry["corner"] = f"{found['corner']} ({CORNERS[found['corner']]})"
            if found.get("mode"):
                entry["mode"] = found["mode"]
            return entry
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="LEVEL STAGE FILE",
                        help="a level, the stage that its views come from, and its files")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    source = commit if not changed else f"{commit} with local changes to {', '.join(changed)}"
    base = os.path.dirname(os.path.abspath(arguments.out))

    files = []
    problems = []
    for level, stage, *paths in arguments.level:
        if not paths:
            problems.append(f"no files given for {level}")
        for path in paths:
            name = os.path.basename(path)
            entry = describe(level, name)
            if entry is None:
                problems.append(f"{path} is no view of {level}")
                continue
            if not os.path.isfile(path):
                problems.append(f"missing {path}")
                continue
            if os.path.getsize(path) == 0:
                problems.append(f"empty {path}")
                continue
            files.append({"file": os.path.relpath(os.path.abspath(path), base), "sha256": digest(path),
                          "bytes": os.path.getsize(path), "level": level, **entry, "stage": stage, "commit": source})
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} of the hand-off files are missing or unknown")

    manifest = {"commit": source, "files": files}
    temporary = arguments.out + ".new"
    with open(temporary, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    os.replace(temporary, arguments.out)
    print(f"handoff: {len(files)} files of {len(arguments.level)} levels in {arguments.out}, commit {source}")


if __name__ == "__main__":
    main()
