#!/usr/bin/env bash
# Stand-in for the sign-off command in the bad-input runs of
# tests/run_signoff_ci.sh: it prints what STUB_SAYS lists for each call in
# turn (busy, other or pass) and counts its calls in STUB_COUNT.
set -u
count=$(( $(cat "$STUB_COUNT" 2>/dev/null || echo 0) + 1 ))
echo "$count" > "$STUB_COUNT"
say=$(echo "$STUB_SAYS" | cut -d, -f"$count")
echo "stub call $count: $say"
case $say in
  busy)  echo "        error run: the bench did not start: prlimit: failed to execute /tmp/bench0/test=reset.sh: Text file busy"
         echo "SIGNOFF FAIL stub"; exit 1 ;;
  other) echo "        error run: with no mutant on, run test=reset of scid_tb does not pass"
         echo "SIGNOFF FAIL stub"; exit 1 ;;
  pass)  echo "SIGNOFF PARTIAL stub"; exit 0 ;;
  *)     echo "stub: nothing listed for call $count"; exit 2 ;;
esac
