#!/bin/bash
# Runs an ECO stage, and runs it again from its unrouted checkpoint while it
# exits with status 3 (a pin without access point, see route_common.tcl).
attempts=4
export ROUTE_ATTEMPT=1
while true; do
  "$@"
  status=$?
  if [[ $status != 3 || $ROUTE_ATTEMPT -ge $attempts ]]; then
    exit $status
  fi
  ROUTE_ATTEMPT=$((ROUTE_ATTEMPT + 1))
  echo "restart: attempt $ROUTE_ATTEMPT of $attempts"
done
