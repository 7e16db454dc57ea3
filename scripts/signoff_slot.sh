#!/bin/bash
# Runs a command once one of SIGNOFF_SLOTS lock files under SIGNOFF_LOCKS is free, and holds it while the
# command runs, so that no more sign-off runs than that share the machine's memory at once.
slots=${SIGNOFF_SLOTS:-3}
locks=${SIGNOFF_LOCKS:-build/signoff_slots}
mkdir -p "$locks"
while true; do
  for slot in $(seq 1 "$slots"); do
    exec {fd}>"$locks/$slot"
    if flock -n "$fd"; then
      echo "signoff slot $slot of $slots: $*"
      "$@"
      status=$?
      flock -u "$fd"
      exit $status
    fi
    exec {fd}>&-
  done
  sleep 10
done
