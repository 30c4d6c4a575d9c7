#!/usr/bin/env python3
"""Copy the RTL of one release into a build folder, with its module names suffixed."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def read_release(root, revision, path):
    if revision:
        return subprocess.run(["git", "-C", str(root), "show", f"{revision}:{path}"],
                              check=True, capture_output=True, text=True).stdout
    return (root / path).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--revision", help="git revision to read; the working tree if left out")
    parser.add_argument("--suffix", default="", help="appended to every module that the RTL defines")
    parser.add_argument("--files", nargs="*", help="RTL files to copy instead of the design's list")
    parser.add_argument("--out", required=True, help="folder for the copies and files.f")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = args.files or json.loads(read_release(root, args.revision, "design.json"))["files"]
    sources = {path: read_release(root, args.revision, path) for path in files}

    modules = sorted({name for text in sources.values() for name in MODULE.findall(text)})
    if not modules:
        sys.exit("release_copy: no module found")

    # Declarations and instantiations start their line with the module name,
    # so only line starts are renamed and signals of the same name are left.
    names = "|".join(modules)
    declaration = re.compile(rf"^(\s*module\s+)({names})\b", re.M)
    instance = re.compile(rf"^(\s*)({names})(\s*(#|[A-Za-z_]\w*\s*[(\[]))", re.M)

    listed = []
    for path, text in sources.items():
        if args.suffix:
            text = declaration.sub(lambda m: m.group(1) + m.group(2) + args.suffix, text)
            text = instance.sub(lambda m: m.group(1) + m.group(2) + args.suffix + m.group(3), text)
        target = out / pathlib.Path(path).name
        target.write_text(text)
        listed.append(str(target))

    (out / "files.f").write_text("\n".join(listed) + "\n")
    (out / "modules.txt").write_text("\n".join(name + args.suffix for name in modules) + "\n")
    print(f"{args.revision or 'working tree'}: {len(listed)} files, {len(modules)} modules"
          f"{', suffix ' + args.suffix if args.suffix else ''}")


if __name__ == "__main__":
    main()
