#!/bin/bash
# Manifest of one level's hand-off views: each file, its sha256 and what it came from
set -euo pipefail
cd "$(dirname "$0")/.."

flow_files=""
while [ $# -gt 0 ]; do
    case $1 in
        --dir) dir=$2; shift 2 ;;
        --variant) variant=$2; shift 2 ;;
        --database) database=$2; shift 2 ;;
        --extraction) extraction=$2; shift 2 ;;
        --flow-commit) flow_commit=$2; shift 2 ;;
        --flow-files) flow_files=$2; shift 2 ;;
        --*) echo "FAIL: unknown option $1"; exit 1 ;;
        *) break ;;
    esac
done

root=$(pwd)
relative() { echo "${1#"$root"/}"; }
level=$(basename "$dir")

for path in "$database" "$extraction"; do
    test -s "$path" || { echo "FAIL: cannot read $path"; exit 1; }
done
database_sha=$(sha256sum < "$database" | cut -d' ' -f1)
grep -q "\"$database_sha\"" "$extraction" \
    || { echo "FAIL: $extraction names another database than $database"; exit 1; }

git rev-parse --verify -q "$flow_commit^{commit}" >/dev/null \
    || { echo "FAIL: no commit $flow_commit"; exit 1; }
changed=$(git diff --name-only "$flow_commit" HEAD -- $flow_files | paste -sd' ')
head=$(git rev-parse --short HEAD)
dirty=$(git status --porcelain -- flow/views.mk scripts/hand_off_views.tcl scripts/views_manifest.sh | wc -l)
state="clean"
[ "$dirty" -eq 0 ] || state="with uncommitted changes"

source_of() {
    case $1 in
        *.gds) echo "6_final.gds of the database folder, copied" ;;
        *.lef) echo "write_abstract_lef of 6_final.odb, obstructions widened to the die, antenna data added" ;;
        *.v) echo "write_verilog of 6_final.odb, every cell with a signal pin" ;;
        *_slow.lib|*_typ.lib|*_fast.lib)
            corner=${1%.lib}; corner=${corner##*_}
            echo "write_timing_model of 6_final.odb, $corner corner alone, its SPEF, func SDC without set_driving_cell" ;;
        *.spef)
            corner=${1%.spef}; corner=${corner##*_}
            echo "sign-off extraction of 6_final.odb, $corner corner" ;;
        *.sdc) echo "constraints/$1 as committed" ;;
        *) echo "FAIL: no source known for $1" >&2; return 1 ;;
    esac
}

{
    echo "# $level hand-off views, written by make views (flow/views.mk)"
    echo "variant           $variant"
    echo "database          $(relative "$database")"
    echo "database sha256   $database_sha"
    echo "flow commit       $flow_commit (the flow that built the database, from its run record)"
    echo "flow files since  ${changed:-none changed}"
    echo "view scripts      $head ($state)"
    echo "extraction        $(relative "$extraction") (signoff --only parasitics)"
    echo
    for name in "$@"; do
        test -s "$dir/$name" || { echo "FAIL: missing or empty view $dir/$name" >&2; exit 1; }
        printf '%s  %s  %s\n' "$(sha256sum < "$dir/$name" | cut -d' ' -f1)" "$name" "$(source_of "$name")"
    done
} > "$dir/MANIFEST.tmp"
mv "$dir/MANIFEST.tmp" "$dir/MANIFEST"
echo "views: $(relative "$dir")/MANIFEST, $# files"
