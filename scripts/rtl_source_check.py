#!/usr/bin/env python3
"""Source rules of the RTL: one module per Verilog file, named as the file, and no generated file."""

import argparse
import pathlib
import re
import sys

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*(?:macro)?module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
GENERATED = re.compile(r"generated\s+(?:by|from|with)|auto-?generated|do\s+not\s+edit", re.I)


def check(folder):
    faults = []
    files = sorted(path for path in folder.iterdir() if path.suffix in (".v", ".vh", ".sv", ".svh"))
    if not files:
        faults.append(f"no RTL files in {folder}")
    for path in files:
        text = path.read_text()
        if GENERATED.search(text):
            faults.append(f"{path.name}: says that it is generated")
        modules = MODULE.findall(COMMENTS.sub("", text))
        if path.suffix in (".vh", ".svh"):
            if modules:
                faults.append(f"{path.name}: header holds module {', '.join(modules)}")
        elif modules != [path.stem]:
            faults.append(f"{path.name}: holds {', '.join(modules) or 'no module'}, not exactly {path.stem}")
    return files, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="rtl")
    args = parser.parse_args()
    files, faults = check(pathlib.Path(args.folder))
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {len(files)} files in {args.folder}: one module each, named as the file, none generated")


if __name__ == "__main__":
    main()
