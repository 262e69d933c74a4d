#!/usr/bin/env bash
# The sign-off checks of the RTL and testbench, as CI runs them
#
# signoff 1.6d writes a small limit script for each bench run of its mutant
# check and starts it while other threads of the same process start tools.
# A tool started in that moment inherits the script open for writing, and
# the start fails with "Text file busy". Such a run is the command's own
# fault and says nothing of the design, so the command runs once more, and
# only when its output holds that message. The second run's verdict stands;
# any other failure, or the same message again, fails at once.
#
# Usage: tests/run_signoff_ci.sh OUT [GROUPS]
# SIGNOFF names the command (default signoff), for the bad-input runs of
# tests/run_checks.sh, and SIGNOFF_JOBS its cores (default 6).

set -uo pipefail

out=${1:?usage: run_signoff_ci.sh OUT [GROUPS]}
groups=${2:-lock,design,bench,coverage,mutants}
command=${SIGNOFF:-signoff}
config=${SIGNOFF_CONFIG:-signoff/scid.toml}
jobs=${SIGNOFF_JOBS:-6}
busy='the bench did not start: prlimit: failed to execute [^ ]+: Text file busy'

mkdir -p "$out"
log=$(mktemp)
trap 'rm -f "$log"' EXIT
for attempt in 1 2; do
  echo "signoff run $config --only $groups --out $out -j $jobs"
  $command run "$config" --only "$groups" --out "$out" -j "$jobs" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [[ $status -eq 0 ]]; then
    exit 0
  fi
  if [[ $attempt -eq 1 ]] && grep -qE "$busy" "$log"; then
    echo "run_signoff_ci: the sign-off command could not start a bench run (Text file busy, its own race); running it once more"
    continue
  fi
  exit "$status"
done
