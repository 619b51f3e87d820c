#!/bin/sh
set -e

# $1 folder, $2 RTL file of one module, $3 sed expression that makes the
# mutant. Writes FOLDER/MODULE/release (the stepping's module) and
# FOLDER/MODULE/working (the mutant), each with BASE_STEPPING_1 defined, for
# the unit proof, which proves the mutant's netlist equal to the stepping's
# module at its ports from reset on. A mutant proved so cannot change any
# output of the block.
folder=$1
source=$2
edit=$3
module=$(basename "$source" .v)

rm -rf "$folder/$module"
mkdir -p "$folder/$module/release" "$folder/$module/working"
{ echo '`define BASE_STEPPING_1'; cat "$source"; } > "$folder/$module/release/$module.v"
sed "$edit" "$folder/$module/release/$module.v" > "$folder/$module/working/$module.v"
if cmp -s "$folder/$module/release/$module.v" "$folder/$module/working/$module.v"; then
    echo "the edit '$edit' changes nothing in $source"
    exit 1
fi
diff "$folder/$module/release/$module.v" "$folder/$module/working/$module.v" || true
