# deliberate test bug: the stream's tready port is misspelled in a copy of the constraints (make check-place-faults)
set -euo pipefail
out=$1
mkdir -p "$out"
cp constraints/*.sdc "$out/"
sed -i 's/get_ports m_axis_tready/get_ports m_axis_tredy/' "$out/vaduz_hist.sdc"
grep -q m_axis_tredy "$out/vaduz_hist.sdc"
