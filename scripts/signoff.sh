#!/bin/bash
set -uo pipefail
signed=$SIGNED
spef_dir=$SIGNOFF_OUT/parasitics
status=0

# FINGERPRINT
python3 scripts/fingerprint.py --work "$FLOW_WORK" --out "$FLOW_WORK/fingerprint.txt" || status=1

# SIGN-OFF
signoff run signoff/ofe.toml -j "$SIGNOFF_JOBS" -D work="$signed" --out "$SIGNOFF_OUT" $SIGNOFF_FLAGS || status=1

# OWN CHECKS
make --no-print-directory check-floorplan CHECK_ODB="$signed/6_final.odb" || status=1
make --no-print-directory clock-layers CHECK_ODB="$signed/6_final.odb" || status=1
make --no-print-directory clock-slew CHECK_ODB="$signed/6_final.odb" CLOCK_SLEW_SPEF_DIR="$spef_dir" || status=1
make --no-print-directory scan-shift SCAN_ODB="$signed/6_final.odb" || status=1
make --no-print-directory reset-unknowns || status=1
make --no-print-directory scan-function || status=1

# HAND-OFF VIEWS
make --no-print-directory views VIEWS_RESULTS="$signed" VIEWS_SPEF_DIR="$spef_dir" || status=1

exit $status
