# deliberate test bug: one NAND2 of the placed netlist becomes a NOR2 in a copy (make equiv-faults)
set -euo pipefail
netlist=$1
out=$2
mkdir -p "$(dirname "$out")"
line=$(grep -n '^ *sg13g2_nand2_1 ' "$netlist" | sed -n 500p | cut -d: -f1)
sed "${line}s/sg13g2_nand2_1 /sg13g2_nor2_1 /" "$netlist" > "$out"
cmp -s "$netlist" "$out" && exit 1
sed -n "${line}p" "$out"
