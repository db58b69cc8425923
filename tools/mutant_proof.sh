#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh  Equivalence proof of one mutated unit
# ============================================================================

set -uo pipefail

patch_file=$(realpath "$1")
run_dir=$2
root=$(pwd -P)
name=$(basename "$patch_file" .patch)

: "${SYNTH_TOOL:=gatesyn}"
: "${EQUIV_TOOL:=eqcheck}"
: "${MUTANT_JOB:=tools/mutant_proof_job.yaml}"
: "${MUTANT_THREADS:=2}"
: "${MUTANT_BUDGET_S:=3600}"
: "${MUTANT_SYNTHESIS_BUDGET_S:=1800}"
: "${MUTANT_LIBRARY:?the cell library is not set}"
: "${MUTANT_RTL:?the RTL files are not set}"

job_template=$root/$MUTANT_JOB
dont_use=()
for cell in 'sg13g2_sdf*' 'sg13g2_dl*' 'sg13g2_ebufn_*' 'sg13g2_einvn_*' sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp; do
    dont_use+=(--dont-use "$cell")
done

# One line per mutant: name, unit, result, then exit and seconds of the
# synthesis proof and of the mutant proof (- where not run)
outcome() {
    echo "$name ${unit:--} $1 ${2:--} ${3:--} ${4:--} ${5:--}" > outcome.txt
    cat outcome.txt
    exit 0
}

# ----------------------------------------------------------------------------
# Mutated copy of the RTL
# ----------------------------------------------------------------------------
rm -rf "$run_dir"
mkdir -p "$run_dir/rtl" "$run_dir/inputs"
cd -P "$run_dir" || exit 1

unit=$(sed -n 's/^Unit: *\([A-Za-z_0-9]*\) *$/\1/p' "$patch_file" | head -1)
[ -n "$unit" ] || { echo "$name: no 'Unit:' line in $patch_file"; outcome error; }

for file in $MUTANT_RTL; do
    cp "$root/$file" rtl/
done
patch -p0 --fuzz=0 --forward --batch --no-backup-if-mismatch < "$patch_file" > patch.log 2>&1 \
    || { cat patch.log; outcome error; }

changed=0
for file in $MUTANT_RTL; do
    cmp -s "$root/$file" "rtl/$(basename "$file")" || changed=$((changed + 1))
done
[ $changed -gt 0 ] || { echo "$name: the patch changes no RTL file"; outcome error; }

original_files=()
mutant_files=()
for file in $MUTANT_RTL; do
    original_files+=("$root/$file")
    mutant_files+=("rtl/$(basename "$file")")
done

# ----------------------------------------------------------------------------
# References and the mutant's netlist
# ----------------------------------------------------------------------------
$SYNTH_TOOL ref --top "$unit" --lib "$MUTANT_LIBRARY" -o inputs/original.v \
    --findings inputs/original.findings "${original_files[@]}" > original.log 2>&1 \
    || { tail -20 original.log; outcome error; }

$SYNTH_TOOL ref --top "$unit" --lib "$MUTANT_LIBRARY" -o inputs/mutant.v \
    --findings inputs/mutant.findings "${mutant_files[@]}" > mutant_ref.log 2>&1 \
    || { tail -20 mutant_ref.log; outcome error; }

# Registers keep their names and polarity, so that a register without a
# reset pairs with its namesake in either reference. Without
# --keep-power-up a register that loads only a constant is taken to power
# up with it, which the proofs from any power-up refuse.
$SYNTH_TOOL --top "$unit" --lib "$MUTANT_LIBRARY" --same-polarity --registers keep --keep-power-up \
    --threads "$MUTANT_THREADS" "${dont_use[@]}" --stages inputs/stages \
    -o inputs/netlist.v "${mutant_files[@]}" > netlist.log 2>&1 \
    || { tail -20 netlist.log; outcome error; }

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# $1 job name, $2 golden reference, $3 budget; sets status and seconds
prove() {
    sed -e "s|@GOLDEN@|$2|g" -e "s|@UNIT@|$unit|" -e "s|@LIBRARY@|$MUTANT_LIBRARY|" \
        -e "s|@THREADS@|$MUTANT_THREADS|" -e "s|@BUDGET_S@|$3|" \
        -e "s|@NAME@|$1|g" "$job_template" > "$1_job.yaml"
    local start
    start=$(date +%s)
    status=0
    $EQUIV_TOOL --config "$1_job.yaml" > "$1_run.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    echo "$name $1: exit $status after $seconds s: $(grep -h 'Verdict' "$1_run.log" | tail -1 | sed 's/.*Verdict: //')"
}

prove mutant original "$MUTANT_BUDGET_S"
mutant_status=$status
mutant_seconds=$seconds

# The netlist must match the mutated RTL, so that a pass against the
# original speaks for the mutant and not for a fault of synthesis.
prove synthesis mutant "$MUTANT_SYNTHESIS_BUDGET_S"

case $mutant_status/$status in
    0/0) result=proved ;;
    1/*) result=counterexample ;;
    0/*|2/*) result=undecided ;;
    *) result=error ;;
esac
outcome $result $status $seconds $mutant_status $mutant_seconds
