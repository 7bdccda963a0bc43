#!/bin/bash
# Proves a netlist of jpp_slice equal to the RTL: run.sh WORK_DIR NETLIST HINTS_DIR|- SOURCES..
# The netlist and sources are read from the copies below WORK_DIR/src. LIB_FILES,
# EQCHECK_THREADS and EQCHECK_BUDGET_S come from the environment, and
# PAIRING_REPORT, where set, names the report of the register pairing.
set -euo pipefail

here=$(dirname "$(realpath "$0")")
work=$(realpath "$1")
netlist=$work/src/$2
hints=$3
shift 3
sources=("${@/#/$work/src/}")

find "$work" -mindepth 1 -maxdepth 1 ! -name src -exec rm -rf {} +
mkdir -p "$work/in"

# reference, without the scan outputs
lib_args=()
for lib in $LIB_FILES; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top jpp_slice "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# netlist, with its scan outputs turned into wires
python3 "$here/strip_port.py" "$netlist" "$work/in/net.v" jpp_slice scan_out

# An x in the RTL must then match any value of the netlist.
golden_x=free
if awk '{print $1}' "$work/in/ref.findings" | grep -qxE 'x|undriven|full_case|parallel_case'; then
    golden_x=dont_care
fi

hint_list="[]"
if [ "$hints" != "-" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_list="['in/hints']"
fi

# Tap, fill and decap cells of a layout have no Liberty and no function.
physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/net.v" | tr -d ' ' | sort -u || true)

liberty="[$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$EQCHECK_THREADS|" -e "s|@BUDGET@|$EQCHECK_BUDGET_S|" \
    "$here/job.yaml.in" > "$work/job.yaml"
if [ -n "$physical" ]; then
    echo "ignored_cells: [$(printf "'%s', " $physical | sed 's/, $//')]" >> "$work/job.yaml"
fi

# With PAIRING_REPORT set, every register on both sides must pair by name
# before the search starts (scripts/register_pairs.py).
if [ -n "${PAIRING_REPORT:-}" ]; then
    python3 "$here/../../scripts/register_pairs.py" --golden "$work/in/ref.v" --candidate "$work/in/net.v" \
        --report "$PAIRING_REPORT" || { echo "run.sh: registers are unpaired, so the proof does not start"; exit 1; }
fi

cd "$work"
eqcheck --config job.yaml
