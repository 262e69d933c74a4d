#!/usr/bin/env bash
# Testbench build and runs

set -euo pipefail

usage() {
  echo "usage: tests/run_bench.sh [-j JOBS] [-t TEST]... [EXTRA.sv ...]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb/bench}
jobs=1
tests=()
while getopts "j:t:h" option; do
  case $option in
    j) jobs=$OPTARG ;;
    t) tests+=("$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
extra=("$@")
if (( jobs < 1 || jobs > 4 )); then
  echo "run_bench: use 1 to 4 jobs" >&2
  exit 2
fi

# Read the file lists, runs and period from design.json
cd "$root"
eval "$(python3 - <<'EOF'
import glob
import json
import shlex

design = json.load(open("design.json"))
bench = design["bench"]


def expand(patterns):
    files = []
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)) or [pattern]:
            if path not in files:
                files.append(path)
    return files


print("rtl_files=(" + " ".join(shlex.quote(path) for path in expand(design["files"])) + ")")
print("bench_files=(" + " ".join(shlex.quote(path) for path in expand(bench["files"])) + ")")
print("plusargs=(" + " ".join(shlex.quote(entry) for entry in bench["plusargs"]) + ")")
print(f"bench_top={shlex.quote(bench['top'])}")
print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
print(f"period_ns={design['clocks'][0]['period_ns']}")
print(f"budget_seconds={bench.get('seconds') or 40}")
EOF
)"
model_files=(tb/models/*.sv tests/models/*.sv)

# Compile the bench's packages ahead of the models that use them
package_files=()
module_files=()
for path in "${bench_files[@]}"; do
  if grep -q '^module' "$path"; then
    module_files+=("$path")
  else
    package_files+=("$path")
  fi
done

# Build as sign-off does, with the SRAM models
mkdir -p "$build"
echo "run_bench: building $bench_top in $build"
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MODDUP -Wno-TIMESCALEMOD -j 4 --top-module "$bench_top" --Mdir "$build/obj" \
    "${package_files[@]}" "${model_files[@]}" "${extra[@]}" "${rtl_files[@]}" "${module_files[@]}" \
    > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20 >&2 || true
  echo "run_bench: build failed, see $build/build.log" >&2
  exit 1
fi

# Keep the runs that were asked for
selected=()
for entry in "${plusargs[@]}"; do
  if (( ${#tests[@]} == 0 )); then
    selected+=("$entry")
    continue
  fi
  for name in "${tests[@]}"; do
    if [[ " $entry " == *" +test=$name "* ]]; then
      selected+=("$entry")
    fi
  done
done
if (( ${#selected[@]} == 0 )); then
  echo "run_bench: no run matches ${tests[*]}" >&2
  exit 2
fi

# Run one plusargs entry and judge its log
run_one() {
  local entry=$1
  local name
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  local log="$build/$name.log"
  local start end status verdict last
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$build/obj/V$bench_top" $entry "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$(awk -v a="$end" -v b="$start" 'BEGIN { print a - b }')" \
    "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')" > "$log.summary"
  cat "$log.summary"
}

echo "run_bench: ${#selected[@]} runs, $jobs at a time, logs in $build"
start_all=$(date +%s.%N)
running=0
for entry in "${selected[@]}"; do
  run_one "$entry" &
  running=$((running + 1))
  if (( running >= jobs )); then
    wait -n || true
    running=$((running - 1))
  fi
done
wait
total=$(awk -v a="$(date +%s.%N)" -v b="$start_all" 'BEGIN { print a - b }')

# Sum up
failed=0
seconds=0
for entry in "${selected[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  summary=$(cat "$build/$name.log.summary")
  [[ $summary == *" FAIL "* ]] && failed=$((failed + 1))
  seconds=$(awk -v a="$seconds" -v b="$(echo "$summary" | awk '{print $3}')" 'BEGIN { print a + b }')
done
printf 'run_bench: %d passed, %d failed, %.1f s of runs (%.1f s wall)\n' \
  $(( ${#selected[@]} - failed )) "$failed" "$seconds" "$total"
if awk -v a="$seconds" -v b="$budget_seconds" 'BEGIN { exit !(a > b) }'; then
  echo "run_bench: the runs take longer than the bench's budget of $budget_seconds s" >&2
  exit 1
fi
(( failed == 0 ))
