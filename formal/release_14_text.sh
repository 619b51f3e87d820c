#!/bin/sh
set -e
. "$(dirname "$0")/text_changes.sh"

# $1 release commit, then the RTL files expected to differ from it
release=$1
shift
expected="$*"

rtl_dir=${RTL_DIR:-rtl}
compare=$(mktemp -d)
trap 'rm -rf "$compare"' EXIT
trap 'exit 1' HUP INT TERM
read_text() {
    cat "$1"
}
text_changes "$release" "$rtl_dir" read_text "$compare"
if [ "$changed" != " $expected" ] || [ -n "$added" ]; then
    echo "the RTL changed beyond the listed files"
    exit 1
fi
echo "every other RTL file is the text of $release"
