#!/bin/bash
# Patched source copy for an ECO
#
# Usage: eco/make_source.sh PATCH_DIR OUT_DIR
# Copies design.json, rtl, tb, tests and model into OUT_DIR, applies PATCH_DIR/*.patch in name
# order, runs PATCH_DIR/cases.sh there if it exists, and rewrites the copy's design.json so that
# its paths name the copy from the project's root.
set -euo pipefail
patches=$1
out=$2

echo "make_source: copying the sources to $out"
rm -rf "$out"
mkdir -p "$out"
cp -r design.json rtl tb tests model "$out"/

shopt -s nullglob
for patch_file in "$patches"/*.patch; do
  echo "make_source: applying $patch_file"
  patch -p1 -s -d "$out" --no-backup-if-mismatch < "$patch_file"
done

if [ -f "$patches/cases.sh" ]; then
  echo "make_source: writing the new cases with $patches/cases.sh"
  (cd "$out" && bash "$OLDPWD/$patches/cases.sh")
fi

# Point the copy's design.json at the copy
python3 - "$out" <<'PYTHON'
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
def moved(name):
    return f"{out}/{name}"
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
echo "make_source: wrote $out"
