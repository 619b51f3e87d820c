#!/bin/sh
set -e
. "$(dirname "$0")/text_changes.sh"

# $1 folder, $2 release commit, $3 ID word for the release copy (hex), then
# the RTL files expected to differ from the release
folder=$1
release=$2
identifier=$3
shift 3
expected="$*"

# Both sides read as the final revision reads them.
read_final() {
    python3 scripts/without_define.py $2 BASE_STEPPING_1 "$1" | python3 scripts/without_define.py --defined FINAL_REVISION -
}

# CHANGED AND ADDED FILES
# RTL_DIR (rtl unless given) holds the files to compare. Whole comment lines
# do not count.
rtl_dir=${RTL_DIR:-rtl}
compare=$(mktemp -d)
trap 'rm -rf "$compare"' EXIT
trap 'exit 1' HUP INT TERM
read_final_text() {
    read_final "$1" --drop-comment-lines
}
text_changes "$release" "$rtl_dir" read_final_text "$compare"
if [ "$changed" != " $expected" ] || [ -n "$added" ]; then
    echo "the RTL changed beyond the listed files"
    exit 1
fi

rm -rf "$folder"
mkdir -p "$folder"

# FINAL REVISION PARAMETERS
# The parent's values become the defaults of both copies.
parameters_of() {
    case $1 in
        apb_config|apb_registers) echo "REVISION=16'd2" ;;
        engine_epoch_queue) echo "GUARD=1" ;;
        engine_sequencer|rls_engine) echo "FINAL=1" ;;
        result_output) echo "DEPTH=16" ;;
    esac
}

# Cell wrappers are read on both sides, the SRAM macros as the testbench's
# cycle models, and every other module below a changed one is a box.
cell_wrappers="clock_gate stepping_tie sync_cell"
rtl_modules=$(cd "$rtl_dir" && ls *.v | sed 's/\.v$//')

header_only() {
    awk '{ print } /^\);/ { print "endmodule"; exit }'
}

for file in $changed; do
    module=${file%.v}
    unit="$folder/$module"
    mkdir -p "$unit/release" "$unit/working"
    git show "$release:rtl/$file" > "$compare/release_text.v"
    read_final "$compare/release_text.v" > "$compare/release.v"
    read_final "$rtl_dir/$file" > "$unit/working/$file"

    # The release copy takes the scan_en input and its connections to the
    # modules below, which the release reads nowhere.
    python3 formal/add_scan_enable.py "$compare/release.v" "$unit/working/$file" > "$unit/release/$file"

    for setting in $(parameters_of "$module"); do
        name=${setting%%=*}
        value=${setting#*=}
        for copy in release working; do
            sed -i "s/^\(    parameter \(\[[0-9:]*\] \)\?$name *= \)[^ ,]*/\1$value/" "$unit/$copy/$file"
            grep -q "^    parameter \(\[[0-9:]*\] \)\?$name *= $value\b" "$unit/$copy/$file" \
                || { echo "no $name parameter in the $copy $module"; exit 1; }
        done
    done

    # ID word
    if [ "$module" = apb_registers ]; then
        design_release=$(echo "$identifier" | cut -c6-7)
        sed -i "s/^\(    localparam \[7:0\]  DESIGN_RELEASE *= 8'h\)[0-9A-Fa-f]*;/\1$design_release;/" "$unit/release/$file"
        grep -q "^    localparam \[15:0\] BLOCK_CODE *= 16'h$(echo "$identifier" | cut -c1-4);" "$unit/release/$file" \
            || { echo "the release copy's block code is not that of $identifier"; exit 1; }
        grep -q "^    localparam \[7:0\]  DESIGN_RELEASE *= 8'h$design_release;" "$unit/release/$file" \
            || { echo "no design release field to set in the release copy"; exit 1; }
    fi

    # MODULES BELOW
    boxes=""
    models=""
    inlined=""
    children=$(sed -n 's/^ *\([a-z_0-9]*\) *\(#(\|u_[a-z_0-9]* *(\).*$/\1/p' "$unit/working/$file" "$unit/release/$file" | sort -u)
    for child in $children; do
        case " $cell_wrappers " in
            *" $child "*)
                git show "$release:rtl/$child.v" > "$compare/child.v"
                read_final "$compare/child.v" > "$unit/release/$child.v"
                read_final "$rtl_dir/$child.v" > "$unit/working/$child.v"
                continue ;;
        esac
        case $child in
            sky130_sram_*)
                cp "tb/models/$child.v" "$unit/release/"
                cp "tb/models/$child.v" "$unit/working/"
                models="$models $child"
                continue ;;
        esac
        echo "$rtl_modules" | grep -qx "$child" || continue
        git show "$release:rtl/$child.v" > "$compare/child.v"
        read_final "$compare/child.v" | header_only > "$compare/child_header.v"
        read_final "$rtl_dir/$child.v" | header_only > "$unit/working/$child.v"
        python3 formal/add_scan_enable.py "$compare/child_header.v" "$unit/working/$child.v" > "$unit/release/$child.v"
        if cmp -s "$unit/release/$child.v" "$unit/working/$child.v" && [ "$module.$child" != correlator.correlator_accumulators ]; then
            boxes="$boxes $child"
            continue
        fi

        # A module below that gained a port other than scan_en (a load
        # condition from here) is proved inside this one, not alone. So are
        # the accumulators, which read the gated despread sums only while
        # they accumulate.
        read_final "$compare/child.v" > "$compare/child_final.v"
        read_final "$rtl_dir/$child.v" > "$unit/working/$child.v"
        python3 formal/add_scan_enable.py "$compare/child_final.v" "$unit/working/$child.v" > "$unit/release/$child.v"
        inlined="$inlined $child"
    done
    for wrapper in $cell_wrappers; do
        git show "$release:rtl/$wrapper.v" > "$compare/child.v"
        read_final "$compare/child.v" > "$unit/release/$wrapper.v"
        read_final "$rtl_dir/$wrapper.v" > "$unit/working/$wrapper.v"
    done
    for include in "$rtl_dir"/*.vh; do
        cp "$include" "$unit/working/"
        git show "$release:rtl/$(basename "$include")" > "$unit/release/$(basename "$include")"
    done

    # PROOF SETUP
    # Clocks and resets are the module's own inputs of those names.
    ports=$(header_only < "$unit/working/$file")
    clocks=""
    resets=""
    for clock in clk pclk; do
        echo "$ports" | grep -q "input  *wire  *$clock,\?\( *//.*\)\?$" && clocks="$clocks $clock"
    done
    for reset in rst_n presetn; do
        echo "$ports" | grep -q "input  *wire  *$reset,\?\( *//.*\)\?$" && resets="$resets $reset"
    done
    {
        echo "clocks='${clocks# }'"
        echo "resets='${resets# }'"
        echo "boxes='${boxes# }'"
        echo "models='${models# }'"
    } > "$unit/setup"
    echo "$module: clocks${clocks:- none}, resets${resets:- none}, boxes${boxes:- none}${models:+, models$models}${inlined:+, inside$inlined}"
    echo "$inlined" >> "$compare/inlined"
done

# MODULES PROVED ALONE
for file in $changed; do
    grep -qw "${file%.v}" "$compare/inlined" || echo "${file%.v}"
done > "$folder/units"
echo "proved alone: $(tr '\n' ' ' < "$folder/units")"

git show "$release:rtl/apb_registers.v" > "$compare/release_text.v"
read_final "$compare/release_text.v" | diff - "$folder/apb_registers/release/apb_registers.v" | grep "DESIGN_RELEASE" || true
