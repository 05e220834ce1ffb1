#!/usr/bin/env bash
# ==============================================================================
# simulate.sh : four-state simulation of a file list
# ==============================================================================

set -euo pipefail

filelist=$1
top=$2
shift 2

# The kit's cell models are read for their function alone, so specify paths
# and timing checks are off.
exec poppy sim -f "$filelist" --top "$top" --seed "${SIM_SEED:-1}" \
  --timescale 1ns/1ps -nospecify --threads 1 --error-exit 1 "$@"
