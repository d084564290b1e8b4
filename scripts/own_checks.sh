#!/bin/sh
# ============================================================================
# own_checks.sh : project checks against the pending list
# ============================================================================

# Each argument is KEY=TARGET. A failing check passes only while its key
# stands in signoff/pending, and a listed key whose check passes fails, so
# that the list never outlives a miss.
set -u
pending=signoff/pending
logs=${OWN_CHECKS_DIR:-build/own_checks}
status=0
mkdir -p "$logs"

for entry in "$@"; do
  key=${entry%%=*}
  target=${entry#*=}
  listed=0
  if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    listed=1
  fi

  if make --no-print-directory "$target" >"$logs/$key.log" 2>&1; then
    result=pass
  else
    result=fail
  fi

  case "$result,$listed" in
    pass,0) echo "own check $key: PASS" ;;
    fail,1) echo "own check $key: OPEN (listed in $pending)" ;;
    fail,0) echo "own check $key: FAIL, see $logs/$key.log"; status=1 ;;
    pass,1) echo "own check $key: passes but is still listed in $pending"; status=1 ;;
  esac
done

exit $status
