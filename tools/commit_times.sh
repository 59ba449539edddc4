#!/usr/bin/env bash
# Give every tracked, unmodified file the time of the last commit that changed
# it. A fresh checkout otherwise stamps every file with the checkout time, and
# make would then rebuild every stage of a kept build folder although no input
# changed. Files with local edits keep their own time.
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

git log --format='format:%ct' --name-only HEAD | awk '
    /^[0-9]+$/ { time = $0; next }
    NF && !($0 in seen) { seen[$0] = 1; print time, $0 }
' | while read -r time path; do
    if [ -f "$path" ] && git diff --quiet HEAD -- "$path"; then
        touch -m -d "@$time" "$path"
    fi
done
