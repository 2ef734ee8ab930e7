import argparse
import hashlib
import os
import sys

# the routed DEF, final netlist and GDS of each release, by build folder
RELEASES = {
    "1.0": "flow",
    "1.1": "eco",
    "2.0": "grade",
    "3.0": "compact",
    "3.1": "compact_eco",
}
KINDS = ("def", "v", "gds")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files(build, releases):
    for release in releases:
        for kind in KINDS:
            yield release, kind, os.path.join(build, releases[release], "final", f"bullhead_rte.{kind}")


parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--release", action="append", help="release=folder, added to the releases of 1.0 to 3.1")
parser.add_argument("--write", help="write the digests to this file")
parser.add_argument("--header", default="", help="the first line's text after the comment mark")
parser.add_argument("--check", help="compare the built files with the digests in this file")
arguments = parser.parse_args()

releases = dict(RELEASES)
for entry in arguments.release or []:
    release, _, folder = entry.partition("=")
    releases[release] = folder

if arguments.write:
    lines = [f"# {arguments.header}"] if arguments.header else []
    for release, kind, path in files(arguments.build, releases):
        if not os.path.isfile(path):
            print(f"release_hashes: FAIL no {path}")
            sys.exit(1)
        lines.append(f"{release} {kind} {digest(path)}")
    with open(arguments.write, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"release_hashes: {len(lines) - bool(arguments.header)} digests written to {arguments.write}")
    sys.exit(0)

if not arguments.check:
    parser.error("give --write or --check")

expected = {}
for number, line in enumerate(open(arguments.check), 1):
    text = line.strip()
    if not text or text.startswith("#"):
        continue
    fields = text.split()
    if len(fields) != 3 or fields[1] not in KINDS or len(fields[2]) != 64:
        print(f"release_hashes: FAIL line {number} of {arguments.check} not understood: {text}")
        sys.exit(1)
    expected[(fields[0], fields[1])] = fields[2]

passed = failed = 0
for release, kind, path in files(arguments.build, releases):
    if (release, kind) not in expected:
        print(f"FAIL  {release} {kind}: no digest in {arguments.check}")
        failed += 1
    elif not os.path.isfile(path):
        print(f"FAIL  {release} {kind}: no {path}")
        failed += 1
    elif digest(path) != expected[(release, kind)]:
        print(f"FAIL  {release} {kind}: {path} differs from the recorded build")
        failed += 1
    else:
        print(f"pass  {release} {kind}: {path} equal to the recorded build")
        passed += 1
print(f"release_hashes: {passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
