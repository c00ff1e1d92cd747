#!/usr/bin/env python3
"""Manifest of the hand-off, written last: every file with its size and sha256."""
import argparse
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--dir", required=True, help="the hand-off folder")
parser.add_argument("--netlist", required=True, help="the netlist, relative to the hand-off folder")
parser.add_argument("--recorded", nargs="+", default=[], help="check results that record the netlist's sha256")
parser.add_argument("--expect", nargs="+", required=True, help="files that the hand-off must hold")
args = parser.parse_args()
folder = pathlib.Path(args.dir)
manifest = folder / "MANIFEST.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    manifest.unlink(missing_ok=True)
    files = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file())
    missing = [name for name in args.expect if name not in files]
    empty = [name for name in files if (folder / name).stat().st_size == 0]
    for name in missing:
        print(f"handoff: missing {folder / name}")
    for name in empty:
        print(f"handoff: empty {folder / name}")
    if missing or empty:
        return 1

    rows = [(name, (folder / name).stat().st_size, sha256(folder / name)) for name in files]
    manifest.write_text("path\tbytes\tsha256\n" + "".join(f"{name}\t{size}\t{digest}\n" for name, size, digest in rows))

    # The simulations must have run on the netlist that the manifest lists
    listed = {}
    for line in manifest.read_text().splitlines()[1:]:
        name, _, digest = line.split("\t")
        listed[name] = digest
    failed = False
    for name in args.recorded:
        found = re.search(r"^netlist sha256 ([0-9a-f]{64}) ", (folder / name).read_text(), re.M)
        if found is None:
            print(f"handoff: {name} records no netlist sha256")
            failed = True
        elif found[1] != listed.get(args.netlist):
            print(f"handoff: {name} ran on a netlist with sha256 {found[1]}, the manifest lists {listed.get(args.netlist)}")
            failed = True
    if failed:
        manifest.unlink()
        return 1
    total = sum(size for _, size, _ in rows)
    print(f"{manifest}: {len(rows)} files, {total / 1e6:.1f} MB")
    return 0


sys.exit(main())
