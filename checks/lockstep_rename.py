import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", type=pathlib.Path, help="folders whose .sv files, those below included, are copied")
parser.add_argument("--suffix", required=True)
parser.add_argument("--output", required=True, type=pathlib.Path)
parser.add_argument("--only", action="append", default=[], help="a declared name that alone is renamed (repeatable)")
arguments = parser.parse_args()

token = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)
declaration = re.compile(r"\b(module|macromodule|interface|program|package)\s+(?:(?:automatic|static)\s+)?([A-Za-z_][A-Za-z0-9_$]*)")

sources = sorted(path for folder in arguments.folders for path in folder.rglob("*.sv"))
if not sources:
    sys.exit(f"lockstep_rename: no .sv files in {' '.join(map(str, arguments.folders))}")
if len({path.name for path in sources}) != len(sources):
    sys.exit("lockstep_rename: two source files have the same name")

# declarations, read with comments and strings blanked
texts = {path: path.read_text() for path in sources}
declared = set()
packages = set()
for path, text in texts.items():
    code = "".join(" " if match.lastgroup in ("comment", "string") else match.group(0) for match in token.finditer(text))
    for kind, name in declaration.findall(code):
        declared.add(name)
        if kind == "package":
            packages.add(path)

missing = [name for name in arguments.only if name not in declared]
if missing:
    sys.exit(f"lockstep_rename: not declared in {' '.join(map(str, arguments.folders))}: {' '.join(missing)}")
names = set(arguments.only or declared)

# every use of a renamed name outside comments and strings, with the packages
# first in the list, so that their importers find them
arguments.output.mkdir(parents=True, exist_ok=True)
listed = []
for path in sorted(sources, key=lambda path: (path not in packages, path.name)):
    parts = []
    for match in token.finditer(texts[path]):
        word = match.group(0)
        parts.append(word + arguments.suffix if match.lastgroup == "name" and word in names else word)
    target = arguments.output / path.name
    target.write_text("".join(parts))
    listed.append(str(target))

(arguments.output / "files.txt").write_text("\n".join(listed) + "\n")
print(f"lockstep_rename: {len(names)} of {len(declared)} declared names renamed with {arguments.suffix} "
      f"in {len(sources)} files to {arguments.output}")
