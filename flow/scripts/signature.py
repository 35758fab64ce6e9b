import argparse
import hashlib
import json
import pathlib
import sys

# writes the stamp only when the content of its inputs changed, so that make, which compares dates,
# reruns a stage on an edit and not on a touch
parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--files-of", action="append", default=[], help="a design JSON whose top, clocks and files count")
arguments = parser.parse_intermixed_args()

inputs = list(arguments.inputs)
lines = []
for name in arguments.files_of:
    design = json.loads(pathlib.Path(name).read_text())
    lines.append(f"design  {json.dumps([design[key] for key in ('top', 'files', 'inc', 'clocks')])}")
    inputs.extend(design["files"])

for name in inputs:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"signature: {name} is missing")
    lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
content = "\n".join(lines) + "\n"

stamp = pathlib.Path(arguments.stamp)
if not stamp.is_file() or stamp.read_text() != content:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"{stamp}: inputs changed")
