#!/usr/bin/env bash
# Runs one of the project's own checks against its row in signoff/pending.
# Usage: pending_gate.sh KEY COMMAND...
# A failing check passes as OPEN only while KEY is listed; a listed key whose
# check passes fails, so that the row is removed.
set -u
key=$1
shift
pending=${PENDING:-signoff/pending}
listed=0
if grep -q "^$key[[:space:]]" "$pending" 2>/dev/null; then
  listed=1
fi
if "$@"; then
  if [ $listed -eq 1 ]; then
    echo "$key: the check passes, so its row in signoff/pending must be removed"
    exit 1
  fi
  echo "$key: PASS"
  exit 0
fi
if [ $listed -eq 1 ]; then
  echo "$key: OPEN, listed in signoff/pending: $(grep "^$key[[:space:]]" "$pending" | sed "s/^$key[[:space:]]*//")"
  exit 0
fi
echo "$key: FAIL, and signoff/pending does not list it"
exit 1
