#!/usr/bin/env bash
# ==============================================================================
# run_all.sh  Unit tests of every RTL group
# ==============================================================================
set -u
cd "$(dirname "$0")/../.."

status=0
for group in periphery frontend decoder scan; do
    echo "--- unit tests: $group"
    bash tests/unit/$group/run.sh || status=1
done
exit $status
