#!/bin/bash
# Sign-off slot

# Run the command while holding one of SIGNOFF_SLOTS lock files, so that
# levels signed off side by side never run more sign-off commands at once
# than the machine's memory holds.
slots=${SIGNOFF_SLOTS:-3}
folder=build/signoff/slots
mkdir -p "$folder"
waited=0
while true; do
  for slot in $(seq 1 "$slots"); do
    exec {lock}>"$folder/slot_$slot"
    if flock -n "$lock"; then
      echo "signoff_slot: slot $slot of $slots taken after $waited s"
      "$@"
      status=$?
      flock -u "$lock"
      exit $status
    fi
    exec {lock}>&-
  done
  sleep 10
  waited=$((waited + 10))
done
