#!/bin/sh
set -e

# $1 folder, $2 property of formal/guard_block.sv (see the case below), $3
# RTL folder (rtl unless given). A property in prove mode must pass by
# k-induction, and one in cover mode must reach every cover.
folder=$1
property=$2
rtl_dir=${3:-rtl}

case $property in
    WINDOW_LEMMA) mode=prove; depth=3 ;;
    STATE_READS) mode=prove; depth=20 ;;
    STATE_READS_REACH) mode=cover; depth=60 ;;
    WRAP_LEMMA) mode=prove; depth=20 ;;
    CLOSE_VALID) mode=prove; depth=20 ;;
    CLOSE_VALID_REACH) mode=cover; depth=60 ;;
    CLOSE_VALID_PARTING) mode=cover; depth=60 ;;
    *) echo "unknown property $property"; exit 1 ;;
esac
for file in formal/guard_block.sv formal/cell_boxes.v "$rtl_dir/atwater_bf.v" "$rtl_dir/engine_codes.vh"; do
    [ -f "$file" ] || { echo "$file is missing"; exit 1; }
done

rm -rf "$folder"
mkdir -p "$folder"

# MODEL
# Every cut leaves a signal free in each cycle, so the model has every
# behaviour of the block and more: the SRAM and cell outputs, the command
# input's outputs, the epoch queue's head, the code wrap, the steering
# vector and the result space. The guard proofs also cut window_done,
# which the window lemma then bounds. The wrap lemma keeps the code wrap and
# proves one wrap a slot, which the close_valid proofs assume of the cut
# wrap. The prover steps every register on one clock, which is exact here
# because the cone of these properties holds no gated register and no
# register of the APB clock.
if [ "$property" = WINDOW_LEMMA ]; then
    cuts=""
else
    cuts="w:dut.window_done w:dut.command_busy w:dut.command_state_request w:dut.command_state_address"
    cuts="$cuts w:dut.command_state_write_data w:dut.start_pending w:dut.stop_pending w:dut.covariance_reset_pending"
    cuts="$cuts w:dut.attitude_* w:dut.u_rls_engine.queue_available w:dut.u_rls_engine.queue_channel"
    cuts="$cuts w:dut.u_rls_engine.queue_occupied w:dut.u_rls_engine.take_collision"
    cuts="$cuts w:dut.steer_valid w:dut.steer_vector_tag w:dut.steer_state_request w:dut.steer_state_address"
    cuts="$cuts w:dut.result_space"
    [ "$property" = WRAP_LEMMA ] || cuts="$cuts w:dut.u_correlator.u_code_nco.wrap"
fi

yosys -q -l "$folder/model.log" -p "
    read_slang -D BASE_STEPPING_1 -D $property -I $rtl_dir $rtl_dir/*.v formal/cell_boxes.v formal/guard_block.sv --top guard_block
    cutpoint -blackbox
    ${cuts:+cutpoint $cuts}
    prep -top guard_block
    memory_map
    opt -fast
    async2sync
    dffunmap
    setundef -anyseq
    opt_clean
    stat
    write_rtlil $folder/model.il
" > /dev/null
grep -Eq '[$](assert|cover)$' "$folder/model.log" || { echo "the model of $property holds no assertion or cover"; exit 1; }

# PROOF OR COVER
cat > "$folder/proof.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock off

[engines]
smtbmc yices

[script]
read_rtlil model.il

[files]
$(cd "$folder" && pwd -P)/model.il
SBY

start=$(date +%s)
(cd "$folder" && sby -f proof.sby > proof.log 2>&1) || true
seconds=$(( $(date +%s) - start ))
grep -E "summary: +(engine_0 .* returned|reached|unreached)" "$folder/proof.log" | sed 's/^.*summary: *//'
if [ "$mode" = prove ] && grep -q "DONE (PASS, rc=0)" "$folder/proof.log" \
    && grep -q "successful proof by k-induction" "$folder/proof.log"; then
    echo "$property proved ($seconds s)"
elif [ "$mode" = cover ] && grep -q "DONE (PASS, rc=0)" "$folder/proof.log" \
    && ! grep -q "unreached cover" "$folder/proof.log"; then
    echo "$property reached every cover ($seconds s)"
else
    echo "$property failed ($seconds s): $(grep -o 'DONE (.*)' "$folder/proof.log" || echo 'the prover did not finish')"
    exit 1
fi
