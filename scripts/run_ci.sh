#!/usr/bin/env bash
# Continuous integration and sign-off steps
# With the argument signoff it runs the make targets signoff-NAME of `make signoff-steps`
# instead of ci-NAME, and goes on past a failed step, so that every verdict is left.
# A step written a+b runs its parts side by side, and KIND-beside-steps run beside all the others.
set -uo pipefail
cd "$(dirname "$0")/.."

kind=${1:-ci}
log_dir=build/$kind-steps
rm -rf "$log_dir"
mkdir -p "$log_dir"
touch "$log_dir/verdicts.txt"

# Run one step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "   $name passed in $((SECONDS - start)) s"
    echo "$name passed in $((SECONDS - start)) s" >> "$log_dir/verdicts.txt"
  else
    echo "   $name FAILED in $((SECONDS - start)) s; last lines:"
    echo "$name FAILED in $((SECONDS - start)) s" >> "$log_dir/verdicts.txt"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# Start the steps that run beside the others, each with its own thread count
background=()
if [ -z "${STEPS:-}" ] && make -s -n "$kind-beside-steps" >/dev/null 2>&1; then
  for name in $(make -s "$kind-beside-steps"); do
    step "$name" make -s "$kind-$name" > "$log_dir/$name.summary" &
    background+=("$!:$name")
  done
fi

# Run the steps in order, and the parts of a step written a+b side by side
for name in ${STEPS:-$(make -s "$kind-steps")}; do
  if [[ $name != *+* ]]; then
    step "$name" make -s "$kind-$name"
    continue
  fi
  parts=()
  for part in ${name//+/ }; do
    step "$part" make -s "$kind-$part" > "$log_dir/$part.summary" &
    parts+=("$!:$part")
  done
  for entry in "${parts[@]}"; do
    wait "${entry%%:*}"
    cat "$log_dir/${entry#*:}.summary"
  done
done

# Collect the steps that ran beside the others
for entry in "${background[@]}"; do
  wait "${entry%%:*}"
  cat "$log_dir/${entry#*:}.summary"
done

# Count the verdicts, since steps in the background kept their own counts
passed=$(grep -c " passed in " "$log_dir/verdicts.txt")
failed=$(grep -c " FAILED in " "$log_dir/verdicts.txt")
failed_steps=($(grep " FAILED in " "$log_dir/verdicts.txt" | cut -d' ' -f1))

echo
if [ $((passed + failed)) -eq 0 ]; then
  echo "no step ran"
  failed=1
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed" | tee -a "$log_dir/verdicts.txt"
[ "$failed" -eq 0 ]
