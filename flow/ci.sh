#!/usr/bin/env bash
# Flow through global placement and scan stitching, with its checks
set -euo pipefail
cd "$(dirname "$0")/.."
export BUILD=build/flow
config=${SIGNOFF_CONFIG:-signoff/ucluelet_llc.toml}

# Synthesis through global placement; stages stop on unconstrained endpoints
make scan

# Unmatched constraints and unconnected supplies in the stage logs
python3 flow/checks/log_check.py $BUILD/logs/place.log $BUILD/logs/scan.log $BUILD/logs/grid.log

# Constraints and taps by the sign-off command
signoff run $config --early $BUILD/6_scan.odb --out build/signoff/early

# Floorplan and scan targets
make check-floorplan
