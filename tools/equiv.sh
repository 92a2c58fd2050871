#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

: "${DESIGN:?}" "${NETLIST:?}" "${STAGES:?}" "${OUT:?}" "${RTL_FILES:?}" "${BUTTERFLIES:?}"
threads=${EQUIV_THREADS:-4}

# Work in the real folder, with every input one folder below it, as the checker requires
rm -rf "$OUT"
mkdir -p "$OUT"
out=$(realpath "$OUT")
mkdir -p "$out/ref" "$out/net"
cp -r "$STAGES" "$out/stages"

# Read the slow corner's cells, as synthesis did
libs=$(tclsh <<'TCL'
source flow/platform.tcl
puts [join [concat [corner_libs SS] $macro_libs] " "]
TCL
)
physical=$(grep -o 'TAPCELL_ASAP7_75t_[A-Z]*' "$NETLIST" | sort -u | paste -sd, -)

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference"
lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" -G "BUTTERFLIES=$BUTTERFLIES" "${lib_flags[@]}" \
    --remove-port scan_out --findings "$out/ref/findings.txt" \
    -o "$out/ref/$DESIGN.v" $RTL_FILES > "$out/ref.log" 2>&1

# Take the scan outputs off a copy of the netlist, keeping their nets as wires
echo "equiv: copying the netlist without scan_out"
python3 - "$NETLIST" "$out/net/$DESIGN.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\)', ')', text, count=1)
text = re.sub(r'\(\s*scan_out,', '(', text, count=1)
text = re.sub(r'\bscan_out,\s*', '', text, count=1)
text = re.sub(r'^\s*output\s*\[15:0\]\s*scan_out;', ' wire [15:0] scan_out;', text, count=1, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

# Let an x of the RTL take any value only where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/ref/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the RTL holds x values, which may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$out/ref/findings.txt"
fi

quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@DESIGN@|$DESIGN|g" -e "s|@LIBS@|$quoted|" -e "s|@PHYSICAL@|$physical|" \
    -e "s|@THREADS@|$threads|" -e "s|@GOLDEN_X@|$golden_x|" tools/equiv.yaml > "$out/job.yaml"

echo "equiv: proving $NETLIST against the RTL"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $out/run.log"
    exit 1
fi
echo "equiv: PASS"
