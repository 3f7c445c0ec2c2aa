#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

for name in ${CI_STEPS:-$(make -s ci-steps)}; do
  step "$name" make -s "ci-$name"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
