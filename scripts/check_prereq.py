#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_prereq.py  Modules of Python scripts that make runs
# ------------------------------------------------------------------------------
"""Usage: check_prereq.py SCRIPT..

Runs under the interpreter that make gives the scripts, and fails when a
module that one of them imports is not found there. Modules beside a script
(such as the reference model beside its case generator) count as found."""

import ast
import importlib.util
import sys
from pathlib import Path


def imported(path):
    tree = ast.parse(path.read_text(), filename=str(path))
    names = set()
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            names.update(alias.name.split(".")[0] for alias in node.names)
        elif isinstance(node, ast.ImportFrom) and node.level == 0 and node.module:
            names.add(node.module.split(".")[0])
    return names


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    missing = []
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            missing.append(f"{name}: the script does not exist")
            continue
        try:
            modules = imported(path)
        except SyntaxError as error:
            missing.append(f"{name}: not readable by {sys.executable} ({error.msg}, line {error.lineno})")
            continue
        for module in sorted(modules):
            if (path.parent / f"{module}.py").is_file() or (path.parent / module).is_dir():
                continue
            if importlib.util.find_spec(module) is None:
                missing.append(f"{name}: {sys.executable} lacks the module '{module}'")
    for line in missing:
        print(f"check-prereq: {line}")
    if missing:
        sys.exit(1)
    print(f"check-prereq: {sys.executable} has the modules of {len(sys.argv) - 1} scripts")


if __name__ == "__main__":
    main()
