#!/usr/bin/env python3
# ============================================================================
# release_manifest.py: hand-off files against a release's manifest
# ============================================================================
import argparse
import hashlib
import pathlib
import struct
import sys

# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------
# The stream writer stamps each library and structure with the time of
# writing, so two builds of one layout differ there alone. The GDS checksum
# is taken with those stamps set to zero.
BGNLIB = 0x01
BGNSTR = 0x05


def gds_checksum(path):
    data = bytearray(path.read_bytes())
    offset = 0
    stamps = 0
    while offset + 4 <= len(data):
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            sys.exit(f"release manifest: {path} is no GDS stream at byte {offset}")
        if data[offset + 2] in (BGNLIB, BGNSTR):
            data[offset + 4:offset + 28] = bytes(24)
            stamps += 1
        offset += length
        if data[offset - length + 2] == 0x04:
            break
    if stamps == 0:
        sys.exit(f"release manifest: no library or structure record in {path}")
    return hashlib.sha256(data).hexdigest()


def file_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    entries = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"release manifest: unparsed line {number} of {path}: {line}")
        entries[fields[1]] = fields[0]
    if not entries:
        sys.exit(f"release manifest: no file listed in {path}")
    return entries


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
stamp = commands.add_parser("gds", help="print the GDS checksums without time stamps")
stamp.add_argument("folder", help="hand-off folder")
check = commands.add_parser("check", help="compare a hand-off folder with a manifest")
check.add_argument("manifest", help="the release's MANIFEST")
check.add_argument("gds_manifest", help="the release's GDS checksums without time stamps")
check.add_argument("folder", help="hand-off folder built again")
args = parser.parse_args()

if args.command == "gds":
    folder = pathlib.Path(args.folder)
    files = sorted(folder.glob("*/*.gds"))
    if not files:
        sys.exit(f"release manifest: no GDS in {folder}")
    for path in files:
        print(f"{gds_checksum(path)}  {path.relative_to(folder)}")
    sys.exit(0)

manifest = read_manifest(args.manifest)
gds = read_manifest(args.gds_manifest)
folder = pathlib.Path(args.folder)
failed = 0
for name in sorted(manifest):
    path = folder / name
    if not path.is_file():
        print(f"{name:28s} MISSING")
        failed += 1
        continue
    if name.endswith(".gds"):
        if name not in gds:
            print(f"{name:28s} NO GDS CHECKSUM in {args.gds_manifest}")
            failed += 1
        elif gds_checksum(path) == gds[name]:
            print(f"{name:28s} same, time stamps aside")
        else:
            print(f"{name:28s} DIFFERS")
            failed += 1
    elif file_checksum(path) == manifest[name]:
        print(f"{name:28s} same")
    else:
        print(f"{name:28s} DIFFERS")
        failed += 1
extra = sorted(str(path.relative_to(folder)) for path in folder.glob("*/*") if str(path.relative_to(folder)) not in manifest)
for name in extra:
    print(f"{name:28s} NOT IN THE MANIFEST")
    failed += 1
print(f"release manifest: {len(manifest)} files, {failed} differ")
sys.exit(1 if failed else 0)
