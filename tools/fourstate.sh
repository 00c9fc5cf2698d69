#!/usr/bin/env bash
# ===========================================================================
# fourstate.sh  Four-state simulation run with Poppy
# ===========================================================================
# Usage: tools/fourstate.sh FILES.f TOP SEED LOG
# Registers start at X, because no --x-initial or -initreg is given.

set -u

files=${1:?usage: fourstate.sh FILES.f TOP SEED LOG}
top=${2:?usage: fourstate.sh FILES.f TOP SEED LOG}
seed=${3:?usage: fourstate.sh FILES.f TOP SEED LOG}
log=${4:?usage: fourstate.sh FILES.f TOP SEED LOG}
limit=${FOURSTATE_TIMEOUT:-300}

if ! command -v poppy > /dev/null; then
    echo "fourstate: poppy not found" | tee "$log"
    exit 1
fi

timeout "$limit" poppy sim -f "$files" --top "$top" --seed "$seed" \
    -nospecify --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "fourstate: time-out after $limit s" >> "$log"
fi
exit $status
