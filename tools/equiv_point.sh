#!/bin/bash
# Equivalence of two combinational modules
set -uo pipefail

# Check the arguments
if [ $# -ne 4 ]; then
    echo "usage: $0 GOLDEN.v CANDIDATE.v TOP FOLDER" >&2
    exit 2
fi
golden=$1
candidate=$2
top=$3
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_POINT_WALL_S:-600}
job=$(dirname "$0")/equiv_point.yaml

# Work in the real folder, with both inputs one folder below it, as the checker requires
rm -rf "$4"
mkdir -p "$4/in" || exit 2
out=$(realpath "$4")
cp "$golden" "$out/in/golden.v" && cp "$candidate" "$out/in/candidate.v" || exit 2
sed -e "s|@TOP@|$top|g" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$job" > "$out/job.yaml" || exit 2

# Bound the search steps as well when asked, so that a test can force a run without an answer
if [ -n "${EQUIV_POINT_STEPS:-}" ]; then
    echo "budget_steps: $EQUIV_POINT_STEPS" >> "$out/job.yaml"
fi

# Stop a run that outlives its own budget, because a hang is no answer
echo "equiv_point: proving $candidate against $golden in $out"
status=0
(cd "$out" && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict:" "$out/run.log" | tail -1

case $status in
    0) ;;
    1)
        grep -h "Found difference\|diagnosis:" "$out/run.log" | head -8
        echo "equiv_point: DIFFERENT (exit 1), see $out/run.log"
        exit 1
        ;;
    *)
        tail -5 "$out/run.log"
        echo "equiv_point: NO ANSWER (exit $status), see $out/run.log"
        exit 2
        ;;
esac

# Take a pass only when the report shows every output of both modules compared
python3 "$(dirname "$0")/equiv_point_report.py" "$out/report.json" || {
    echo "equiv_point: NO ANSWER (the report does not show every output compared)"
    exit 2
}
echo "equiv_point: EQUAL"
