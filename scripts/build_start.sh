#!/bin/bash
# Release 1.1 start database

# Build the routed database of release 1.1 from its record commit, with that run's thread
# count, in a folder of its own. The files are taken from git, so their content is the
# commit's, and the start's own stage hashes decide what is built again.
set -euo pipefail
cd "$(dirname "$0")/.."
commit=${START_COMMIT:?}
threads=${START_THREADS:?}
dir=${START_DIR:?}

git rev-parse --verify -q "$commit^{commit}" > /dev/null || {
    echo "build_start: commit $commit is not in this repository" >&2
    exit 1
}
echo "build_start: release 1.1 from $commit in $dir with $threads threads"
mkdir -p "$dir"
git archive "$commit" | tar -x -C "$dir"
# Run the start's make in an environment without this make's exported settings.
env -i PATH="$PATH" HOME="$HOME" TMPDIR="${TMPDIR:-/tmp}" PDK_ROOT="$PDK_ROOT" PDK="$PDK" \
    FLOW_HOME="$FLOW_HOME" PYTHON_EXE="${PYTHON_EXE:-}" \
    make -C "$dir" finish spef THREADS="$threads"
for file in 6_final.odb 6_final_slow.spef 6_final_fast.spef reports/scan_chains.txt; do
    [ -f "$dir/build/flow/$file" ] || { echo "build_start: $dir/build/flow/$file missing" >&2; exit 1; }
done
echo "build_start: done"
