#!/bin/sh
# Run the ingress phases of test=workload on another draw of the ingress vectors (runs/27).
#   runs/scripts/27_ingress_draw.sh BENCH SEED OUT [BANKS]
# BENCH is a built Vhfc_tb, SEED the generator's seed for the ingress run, OUT an empty folder
# outside the repository. The other vector runs are linked from tests/cases. With BANKS = 2 the
# workload and ingress runs are written by the model at two URI banks, for a bench built with
# URI_BANKS = 2. Prints the lowest lane of every ingress phase and the bench's verdict.
set -e
BENCH=$1; SEED=$2; OUT=$3; BANKS=${4:-4}
REPO=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$OUT/tests/cases"
for f in "$REPO"/tests/cases/*; do
  case "$(basename "$f")" in
    ingress) ;;
    workload) [ "$BANKS" = 4 ] && ln -s "$f" "$OUT/tests/cases/" ;;
    *) ln -s "$f" "$OUT/tests/cases/" ;;
  esac
done
RUNS=ingress
[ "$BANKS" = 4 ] || RUNS="workload ingress"
cd "$REPO" && python3 -c "
import functools, sys
sys.path.insert(0, 'model')
import gen_vectors as g
g.model.Classifier = functools.partial(g.model.Classifier, uri_banks=$BANKS)
g.RUN_SEEDS['ingress'] = $SEED
g.main(['--out', '$OUT/tests/cases', '--runs'] + '$RUNS'.split())" > "$OUT/gen.log" 2>&1 \
  || { echo "seed $SEED: the generator failed, see $OUT/gen.log"; exit 1; }
cd "$OUT" && "$BENCH" +test=workload +period_ns=1 > run.log 2>&1 || true
grep -h "ingress phase [0-9]*,.*lowest lane" run.log | sed "s/^/seed $SEED: /"
grep -h "^BENCH" run.log | sed "s/^/seed $SEED: /"
grep -q "^BENCH" run.log || { echo "seed $SEED: no bench verdict"; exit 1; }
