#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi

filelist=$1
top=$2
shift 2

# No register or memory is initialized, so every run starts from unknown.
exec poppy sim -f "$filelist" --top "$top" \
  --seed "${SIM_SEED:-1}" \
  --threads "${SIM_THREADS:-2}" \
  --build-threads "${SIM_THREADS:-2}" \
  -nospecify \
  "$@"
