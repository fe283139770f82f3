#!/usr/bin/env bash
# Equivalence of a netlist of the flow with the RTL, by eqcheck
set -euo pipefail

netlist=$1
folder=${2:-eqcheck}
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-1200}
library_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the run's real
# folder, with its inputs in the folder named by the second word and the synthesis hints in hints/.
work=$(realpath "$RUN")
proof=$work/$folder
rm -rf "$proof"
mkdir -p "$proof"
if [ ! -f "$work/hints/hints.lec" ]; then
    echo "eqcheck: no synthesis hints in $work/hints; synthesize again"
    exit 1
fi

# Slow-corner libraries of every threshold, then the macros
libraries=()
for vt in SLVT LVT RVT; do
    libraries+=("$library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
        "$library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$library_dir/fakeram_32x46.lib" "$library_dir/fakeram7_64x28.lib")

# Write the reference from the RTL, without the scan outputs and with the revision wrapper a box, as synthesis left it
echo "eqcheck: writing the reference from the RTL"
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done
# shellcheck disable=SC2086
gatesyn ref --top "$DESIGN" -G "LANES=$LANES" "${library_options[@]}" --remove-port scan_out --blackbox ren_revision \
    --findings "$proof/findings.txt" -o "$proof/reference.v" $RTL_FILES > "$proof/reference.log" 2>&1 \
    || { tail -20 "$proof/reference.log"; exit 1; }

# Copy the netlist without the scan outputs, its open scan inputs fed from a scan port
python3 tools/proof_netlist.py "$netlist" "$proof/netlist.v" 'scan_in[0]' scan_out

# Let an x of the RTL take any value where the findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$proof/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, such as $(grep -m1 -E '^(x|undriven|full_case|parallel_case) ' "$proof/findings.txt"), so golden_x is dont_care"
fi

# Write the job, with the keys that the hints ask for
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@FOLDER@|$folder|g" -e "s|@DESIGN@|$DESIGN|" -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/eqcheck_job.yaml > "$proof/job.yaml"
sed -n 's/^# the job needs //p' "$work/hints/hints.lec" | tee -a "$proof/job.yaml" | sed 's/^/eqcheck: the hints ask for /'

# Prove it; only exit 0 is a proof
echo "eqcheck: proving $netlist equal to the RTL, within $budget s"
status=0
(cd "$work" && eqcheck --config "$folder/job.yaml" > "$folder/eqcheck.out" 2>&1) || status=$?
grep -h "Verdict:" "$proof/eqcheck.out" | sed 's/^.*\] //' || echo "eqcheck: no verdict in $proof/eqcheck.out"
differing=$(sed -n 's/^.*Found difference for PO: \([^ ]*\).*$/\1/p' "$proof/eqcheck.out" | sort -u | tr '\n' ' ')
[ -z "$differing" ] || echo "eqcheck: outputs that differ: $differing"
if [ "$status" -ne 0 ]; then
    echo "eqcheck: exit $status, not a proof"
    tail -5 "$proof/eqcheck.out"
    exit 1
fi
echo "eqcheck: the netlist equals the RTL"
