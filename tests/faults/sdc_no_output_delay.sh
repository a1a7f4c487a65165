# deliberate test bug: a copy of the constraints loses the functional output delay of the stream (make check-place-faults)
set -euo pipefail
out=$1
mkdir -p "$out"
cp constraints/*.sdc "$out/"
sed -i '/set_output_delay.*-max 3.7 \$stream_outputs/d' "$out/vaduz_hist.sdc"
! grep -q -- '-max 3.7 $stream_outputs' "$out/vaduz_hist.sdc"
