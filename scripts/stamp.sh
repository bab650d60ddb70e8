#!/bin/bash
# Content stamp: rewrites STAMP with the sha256 of each input only when one has changed
# A folder counts with every file below it. The stamp's date then moves only with the
# content, so make's date comparison against it becomes a content comparison.
set -uo pipefail

dry_run=0
if [ "${1:-}" = --dry-run ]; then
    dry_run=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "usage: stamp.sh [--dry-run] STAMP INPUT..." >&2
    exit 2
fi
stamp=$1
name=${stamp#"$PWD"/}
shift

files=()
for input in "$@"; do
    if [ -d "$input" ]; then
        while IFS= read -r -d '' file; do files+=("$file"); done \
            < <(find "$input" -type f ! -name '*.pyc' -print0 | LC_ALL=C sort -z)
    elif [ -f "$input" ] && [ -r "$input" ]; then
        files+=("$input")
    elif [ $dry_run = 1 ]; then
        # make -n: a result that the run would make first is not there yet
        echo "stamp: $name: no $input yet (dry run)"
        exit 0
    else
        echo "FAIL: stamp $name: cannot read $input" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
sha256sum -- "${files[@]}" > "$stamp.new" || { rm -f "$stamp.new"; echo "FAIL: stamp $name: hashing failed" >&2; exit 1; }

if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
    rm -f "$stamp.new"
    exit 0
fi

if [ -f "$stamp" ]; then
    changed=$(diff "$stamp" "$stamp.new" | sed -n 's/^> [0-9a-f]*  //p' | paste -sd' ')
    # A dry run (make -n) only reports: writing the stamp would date it after the
    # results, and the next real make would build them again with nothing changed.
    if [ $dry_run = 1 ]; then
        rm -f "$stamp.new"
        echo "stamp: $name changed: ${changed:-inputs removed} (dry run)"
        exit 0
    fi
    echo "stamp: $name changed: ${changed:-inputs removed}"
    mv "$stamp.new" "$stamp"
    exit 0
fi

# A dry run leaves a new stamp unwritten, and make then lists every result after it.
if [ $dry_run = 1 ]; then
    rm -f "$stamp.new"
    echo "stamp: $name new (dry run)"
    exit 0
fi

# A new stamp carries the current date, so every result after it is made again. With
# STAMP_TRUST=1 it is dated at the epoch instead, so that results already in build/ are
# taken once as they are, when the stamps are adopted beside an existing build.
mv "$stamp.new" "$stamp"
if [ "${STAMP_TRUST:-0}" = 1 ]; then
    touch -d @0 "$stamp"
    echo "stamp: $name new, results on hand trusted"
else
    echo "stamp: $name new"
fi
