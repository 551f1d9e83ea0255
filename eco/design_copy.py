import json
import os
import sys

# design.json for a patched copy of the sources
# Every RTL and bench path that the copy holds is pointed into it; the rest (macro models,
# constraints, the specification) stays with the frozen design.
if len(sys.argv) != 4:
    sys.exit("usage: design_copy.py DESIGN_JSON COPY_DIR OUTPUT")
source, copy, output = sys.argv[1:]
with open(source) as stream:
    design = json.load(stream)


def moved(path):
    if os.path.isfile(os.path.join(copy, path)) or os.path.isdir(os.path.join(copy, path)):
        return os.path.join(copy, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
if design.get("model"):
    design["model"] = moved(design["model"])

# every path must exist, and the copy must be read at all
paths = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
missing = [path for path in paths if not os.path.exists(path)]
if missing:
    sys.exit(f"design_copy.py: paths missing: {' '.join(missing)}")
inside = [path for path in paths if path.startswith(copy + os.sep)]
if not any(path.startswith(copy + os.sep) for path in design["files"]) or not bench["files"]:
    sys.exit(f"design_copy.py: no RTL file of {source} found under {copy}")

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"{output}: {len(inside)} of {len(paths)} source paths in {copy}")
