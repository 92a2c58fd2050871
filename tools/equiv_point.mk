# ECO point proofs

# Equivalence of two combinational modules, run as COMMAND GOLDEN.v CANDIDATE.v TOP FOLDER
EQUIVALENCE_POINT = tools/equiv_point.sh
EQUIVALENCE_POINT_FILES = tools/equiv_point.sh tools/equiv_point.yaml tools/equiv_point_report.py
