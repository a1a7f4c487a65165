#!/usr/bin/env bash
set -uo pipefail

netlist=$1
top=$EQUIV_TOP
tools_dir=$(cd "$(dirname "$0")" && pwd)
project_dir=$(dirname "$tools_dir")

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with every input one folder below.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

fail() {
    echo "equivalence check FAILED: $*"
    exit 1
}

# REFERENCE FROM THE RTL
library_options=()
liberty_list=""
for library in $EQUIV_LIBERTY; do
    library=$(realpath "$library") || fail "no library $library"
    library_options+=(--lib "$library")
    liberty_list+="'$library', "
done
removed_options=()
for port in $EQUIV_REMOVED_PORTS; do
    removed_options+=(--remove-port "$port")
done
"$REFERENCE_TOOL" ref --top "$top" "${library_options[@]}" "${removed_options[@]}" --threads "$EQUIV_THREADS" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES \
    > "$work/reference.log" 2>&1 || fail "the reference was not written (see $work/reference.log)"
if grep -q '^stop' "$work/in/reference.findings"; then
    fail "the reference was refused (see $work/in/reference.findings)"
fi

# NETLIST WITHOUT THE REMOVED PORTS
port_options=()
for port in $EQUIV_REMOVED_PORTS; do
    port_options+=(--port "$port")
done
python3 "$project_dir/scripts/remove_ports.py" "$netlist" "$work/in/netlist.v" --top "$top" "${port_options[@]}" \
    || fail "no copy of $netlist"
cp -r "$EQUIV_STAGES" "$work/in/stages" || fail "no synthesis stages in $EQUIV_STAGES"

# JOB
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
constants=$(printf '%s, ' $EQUIV_HELD | sed 's/=/: /g')
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|${constants%, }|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    "$tools_dir/equiv_job.yaml.in" > "$work/job.yaml"

# CHECK
# Only exit 0 passes: 1 is a difference, 2 an undecided proof or a spent budget, and the rest refusals.
# The outer limit catches a run that overruns its own budget.
cd "$work"
start=$(date +%s)
timeout $((EQUIV_BUDGET_S + 300)) "$EQUIV_TOOL" --config job.yaml > run.log 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

python3 - "$work/report.json" "$netlist" "$status" "$elapsed" > summary.txt <<'EOF'
import json
import sys

path, netlist, status, elapsed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
try:
    report = json.load(open(path))
except (OSError, ValueError):
    print(f"netlist {netlist}\nverdict none (exit {status}, {elapsed} s, no report)")
    sys.exit(0)
golden, candidate = report["designs"]
counted = report.get("counted", {})
comparison = report.get("comparison", {})
print(f"netlist {netlist}")
print(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}, {elapsed} s in all, "
      f"{report['resources']['wall_s']:.1f} s checking, peak {report['resources']['peak_rss_mb']} MB)")
print(f"compare points {comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')}: "
      f"{counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro input pins, "
      f"{golden['compare_points']['sequential_inputs']} register inputs of the reference")
print(f"registers {counted.get('stores')[0]} in the reference, {counted.get('stores')[1]} in the netlist")
print(f"open {golden['compare_points']['open']}, differences {comparison.get('differences_found')}")
for assumption in report.get("assumes", []):
    print(f"assumes {assumption}")
EOF
cat summary.txt
tail -n 3 run.log

if [ "$status" -ne 0 ] || ! grep -q '^verdict EQUIVALENT ' summary.txt; then
    fail "exit $status (see $work/run.log)"
fi
echo "equivalence check passed: $netlist"
