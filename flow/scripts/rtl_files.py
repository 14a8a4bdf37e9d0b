#!/usr/bin/env python3
# RTL files of one level

import re
import sys
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: rtl_files.py RTL_DIR TOP")
    rtl_dir = Path(sys.argv[1])
    top = sys.argv[2]

    # Index modules and packages by file
    sources = {}
    module_file = {}
    package_file = {}
    for path in sorted(rtl_dir.glob("*.sv")):
        text = strip_comments(path.read_text())
        sources[path] = text
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            module_file[name] = path
        for name in re.findall(r"^\s*package\s+(\w+)", text, flags=re.M):
            package_file[name] = path
    if top not in module_file:
        sys.exit(f"rtl_files: no module {top} in {rtl_dir}")

    # Walk the hierarchy from the top
    # A black box keeps its sources, because the reader still resolves the
    # modules that it instantiates.
    files = []
    packages = []
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        path = module_file[name]
        if path not in files:
            files.append(path)
        text = sources[path]
        for package in re.findall(r"\b(\w+)::", text):
            if package in package_file and package_file[package] not in packages:
                packages.append(package_file[package])
        for child in module_file:
            if child == name:
                continue
            if re.search(rf"(?<!module)\s\b{child}\b\s*(#|\w)", text):
                pending.append(child)

    for path in packages + [path for path in files if path not in packages]:
        print(path)


if __name__ == "__main__":
    main()
