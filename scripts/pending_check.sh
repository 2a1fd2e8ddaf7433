#!/bin/bash
# Usage: pending_check.sh KEY LOG COMMAND...
# Runs one of the project's own checks. A measured miss (a FAIL line and a
# non-zero exit) stands as open when signoff/pending (or PENDING_FILE) lists
# KEY; anything else that is not a pass, a crash or an unparsed report among
# them, fails.
pending=${PENDING_FILE:-signoff/pending}
key=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 0 ]; then
  echo "check $key: pass"
  exit 0
fi
if grep -q '^FAIL ' "$log" && ! grep -q -e '^ERROR' -e '^Error' -e 'Traceback' "$log" && grep -q "^$key " "$pending"; then
  echo "check $key: open, listed in $pending"
  exit 0
fi
echo "check $key: fail (exit $status)"
exit 1
