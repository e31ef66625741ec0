#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--file", required=True, help="file of the register, in that folder")
    parser.add_argument("--register", required=True)
    parser.add_argument("-o", "--output", required=True, help="folder of the copy")
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(arguments.rtl, output)

    # The register's assignment in the branch right under a reset condition is deleted, so the register keeps
    # whatever it held when the reset arrived.
    path = output / arguments.file
    lines = path.read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(arguments.register)}\s*<=.*;\s*$")
    condition = re.compile(r"^\s*if\s*\(\s*!\s*\w*reset\w*\s*\)\s*begin\s*$")
    found = [index for index, line in enumerate(lines)
             if assignment.match(line) and index > 0 and condition.match(lines[index - 1])]
    if len(found) != 1:
        print(f"found {len(found)} reset assignments of {arguments.register} in {path}", file=sys.stderr)
        return 1
    print(f"{path}:{found[0] + 1}: removed '{lines[found[0]].strip()}'")
    del lines[found[0]]
    path.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
