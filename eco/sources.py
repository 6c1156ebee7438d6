"""Design file of release 1.2: the copy's design file with each source,
bench and model path taken into the copy, so that sign-off and the
simulator read the changed RTL from the project's root."""

import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, tb/ and model/")
parser.add_argument("--design", required=True, help="design file of the copy")
args = parser.parse_args()

copy = pathlib.Path(args.copy)
design = json.loads(pathlib.Path(args.design).read_text())


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        target = copy / path
        if not target.exists():
            raise SystemExit(f"{target} is missing from the copy")
        return str(target)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
for macro in design.get("macros") or []:
    if macro.get("model"):
        macro["model"] = moved(macro["model"])
print(json.dumps(design, indent=2))
