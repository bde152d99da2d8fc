#!/bin/bash
# Release 1.2 sources

# Copy the frozen RTL and model, apply the release's patch to the copy, and write a design
# file whose RTL and model are the patched copies. The bench and its vectors stay the
# project's own. Only files whose content changed are written, so that a run that reads
# the copy meanwhile never sees it half made.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${ECO_SOURCE:-build/eco/src}
patch_file=eco/threshold_readback.patch
work=$(mktemp -d "${TMPDIR:-/tmp}/eco_source.XXXXXX")
trap 'rm -rf "$work"' EXIT

echo "eco_source: applying $patch_file to a copy of rtl, model and design.json" >&2
cp -r rtl model design.json "$work/"
rm -rf "$work/model/__pycache__"
patch -s -d "$work" -p1 --no-backup-if-mismatch < "$patch_file"

# Point the design file at the copies, then bring the copy in $out up to date.
python3 - "$work" "$out" <<'PY'
import filecmp, json, os, shutil, sys
work, out = sys.argv[1:]
path = os.path.join(work, "design.json")
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["model"] = f"{out}/{design['model']}"
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
wanted = set()
changed = 0
for root, _, files in os.walk(work):
    for name in files:
        relative = os.path.relpath(os.path.join(root, name), work)
        wanted.add(relative)
        target = os.path.join(out, relative)
        if not os.path.exists(target) or not filecmp.cmp(os.path.join(root, name), target, shallow=False):
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(root, name), target + ".new")
            os.replace(target + ".new", target)
            changed += 1
for root, _, files in os.walk(out):
    for name in files:
        relative = os.path.relpath(os.path.join(root, name), out)
        if relative not in wanted and "__pycache__" not in relative:
            os.remove(os.path.join(root, name))
            changed += 1
print(f"eco_source: {out} has {len(design['files'])} RTL files, {changed} files written or removed",
      file=sys.stderr)
PY
