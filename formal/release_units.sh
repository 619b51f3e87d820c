#!/bin/sh
set -e
. "$(dirname "$0")/text_changes.sh"

# $1 folder, $2 release commit, $3 epoch queue, $4 GUARD, $5 REVISION, $6 ID
# word for the release copy (hex)
folder=$1
release=$2
queue=$3
guard=$4
revision=$5
identifier=$6

# CHANGED AND ADDED FILES
# RTL_DIR (rtl unless given) holds the files to compare. A file counts as
# unchanged when it reads as the release's text with BASE_STEPPING_1 and
# FINAL_REVISION undefined and whole comment lines and blank lines left out,
# as the base revision reads it. Release 1.4 changes the final revision's
# text, which equivalence-release-1-3 compares with release 1.3.
rtl_dir=${RTL_DIR:-rtl}
compare=$(mktemp -d)
trap 'rm -rf "$compare"' EXIT
trap 'exit 1' HUP INT TERM
read_base() {
    python3 scripts/without_define.py --drop-comment-lines BASE_STEPPING_1 "$1" \
        | python3 scripts/without_define.py FINAL_REVISION - | sed '/^[[:space:]]*$/d'
}
text_changes "$release" "$rtl_dir" read_base "$compare"
rm -rf "$compare"

# The composition holds only while these two modules are all that changed and
# the tie cell wrapper is read by the ID register alone.
if [ "$changed" != " apb_registers.v engine_epoch_queue.v" ] || [ "$added" != " stepping_tie.v" ]; then
    echo "the RTL changed beyond the epoch queue and the ID register"
    exit 1
fi
users=$(cd "$rtl_dir" && grep -l "stepping_tie " *.v | tr '\n' ' ')
if [ "$users" != "apb_registers.v stepping_tie.v " ]; then
    echo "stepping_tie is used outside the ID register: $users"
    exit 1
fi
unchanged=$(git ls-tree --name-only "$release" rtl/ | wc -l)
echo "unchanged RTL files: $((unchanged - 2))"

rm -rf "$folder"

# EPOCH QUEUE
# The revision's GUARD becomes the default of both copies, as rls_engine
# passes it.
mkdir -p "$folder/engine_epoch_queue/release" "$folder/engine_epoch_queue/working"
set_guard="s/^\(    parameter GUARD    = \)0/\1$guard/"
git show "$release:rtl/engine_epoch_queue.v" | sed "$set_guard" > "$folder/engine_epoch_queue/release/engine_epoch_queue.v"
sed "$set_guard" "$queue" > "$folder/engine_epoch_queue/working/engine_epoch_queue.v"
for copy in release working; do
    grep -q "^    parameter GUARD    = $guard " "$folder/engine_epoch_queue/$copy/engine_epoch_queue.v" \
        || { echo "no GUARD parameter in the $copy epoch queue"; exit 1; }
done

# ID REGISTER
# The release copy reads the new ID word as a constant. The working copy takes
# its stepping from the four tie cells.
mkdir -p "$folder/apb_registers/release" "$folder/apb_registers/working"
set_revision="s/^\(    parameter \[15:0\] REVISION = \)16'd1$/\116'd$revision/"
git show "$release:rtl/apb_registers.v" \
    | sed -e "$set_revision" -e "s/= {16'h4142, REVISION};/= 32'h$identifier;/" \
    > "$folder/apb_registers/release/apb_registers.v"
git show "$release:rtl/sync_cell.v" > "$folder/apb_registers/release/sync_cell.v"
sed "$set_revision" rtl/apb_registers.v > "$folder/apb_registers/working/apb_registers.v"
cp rtl/stepping_tie.v rtl/sync_cell.v "$folder/apb_registers/working/"
grep -q "IDENTIFIER *= 32'h$identifier;" "$folder/apb_registers/release/apb_registers.v" \
    || { echo "no ID constant to replace in the release copy"; exit 1; }
for copy in release working; do
    grep -q "parameter \[15:0\] REVISION = 16'd$revision$" "$folder/apb_registers/$copy/apb_registers.v" \
        || { echo "no REVISION parameter in the $copy ID register"; exit 1; }
done
git show "$release:rtl/apb_registers.v" | diff - "$folder/apb_registers/release/apb_registers.v" || true
