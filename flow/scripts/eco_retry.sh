#!/bin/bash
# ECO session with retries on unreachable pins
#
# Usage: eco_retry.sh ATTEMPTS LOG COMMAND...
# Each attempt that stops with DRT-1231 names a pin without an access point;
# the next attempt starts again from the same database and reroutes that
# pin's net as well (ECO_EXTRA_PINS, which can also name pins from the
# start).
set -o pipefail
attempts=$1
log=$2
shift 2

pins="${ECO_EXTRA_PINS:-}"
for attempt in $(seq 1 "$attempts"); do
  echo "eco_retry: attempt $attempt of $attempts, extra pins: ${pins:-none}"
  if env ECO_EXTRA_PINS="$pins" "$@" 2>&1 | tee "$log.attempt"; then
    rm -f "$log.attempt"
    exit 0
  fi
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log.attempt")
  if [ -z "$found" ]; then
    echo "eco_retry: attempt $attempt failed without DRT-1231"
    exit 1
  fi
  pins="$pins $found"
done
echo "eco_retry: no attempt of $attempts routed"
exit 1
