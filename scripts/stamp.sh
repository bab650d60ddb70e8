#!/bin/bash
# Content stamp: rewrites STAMP with the sha256 of each input only when one has changed
# A folder counts with every file below it. The stamp's date then moves only with the
# content, so make's date comparison against it becomes a content comparison.
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: stamp.sh STAMP INPUT..." >&2
    exit 2
fi
stamp=$1
shift

files=()
for input in "$@"; do
    if [ -d "$input" ]; then
        while IFS= read -r -d '' file; do files+=("$file"); done \
            < <(find "$input" -type f ! -name '*.pyc' -print0 | LC_ALL=C sort -z)
    elif [ -f "$input" ] && [ -r "$input" ]; then
        files+=("$input")
    else
        echo "FAIL: stamp $(basename "$stamp"): cannot read $input" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
sha256sum -- "${files[@]}" > "$stamp.new" || { rm -f "$stamp.new"; echo "FAIL: stamp $(basename "$stamp"): hashing failed" >&2; exit 1; }

if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
    rm -f "$stamp.new"
    exit 0
fi

if [ -f "$stamp" ]; then
    changed=$(diff "$stamp" "$stamp.new" | sed -n 's/^> [0-9a-f]*  //p' | paste -sd' ')
    echo "stamp: $(basename "$stamp") changed: ${changed:-inputs removed}"
    mv "$stamp.new" "$stamp"
    exit 0
fi

# A new stamp carries the current date, so every result after it is made again. With
# STAMP_TRUST=1 it is dated at the epoch instead, so that results already in build/ are
# taken once as they are, when the stamps are adopted beside an existing build.
mv "$stamp.new" "$stamp"
if [ "${STAMP_TRUST:-0}" = 1 ]; then
    touch -d @0 "$stamp"
    echo "stamp: $(basename "$stamp") new, results on hand trusted"
else
    echo "stamp: $(basename "$stamp") new"
fi
