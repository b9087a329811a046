#!/bin/bash
# The ECO stage's rounds: the first two always run, and each later round runs only while the judge lists nets on the
# last one. ECO_ROOT is the flow's work folder; the last round's result is always its variant eco.
set -euo pipefail
rounds=${ECO_ROUNDS:-4}
verdict=$ECO_ROOT/results/asap7/ofe/eco/eco_judge.txt
variant_dirs() {
  for kind in results logs reports objects; do
    echo "$ECO_ROOT/$kind/asap7/ofe/$1"
  done
}
judge() {
  $MAKE --no-print-directory eco-judge ECO_JUDGE_DIR="$ECO_ROOT/results/asap7/ofe/eco"
  if [ ! -f "$verdict" ]; then
    echo "eco_stage: the judge wrote no $verdict" >&2
    exit 1
  fi
}

$MAKE --no-print-directory eco-round ECO_ROUND=1 ECO_ROUND_IN="$ECO_ROOT/results/asap7/ofe/base" \
  ECO_ROUND_VARIANT=eco1
$MAKE --no-print-directory eco-round ECO_ROUND=2 ECO_ROUND_IN="$ECO_ROOT/results/asap7/ofe/eco1" \
  ECO_ROUND_VARIANT=eco
judge

# LATER ROUNDS
for ((round = 3; round <= rounds; round++)); do
  if [ ! -s "$verdict" ]; then
    echo "eco_stage: round $((round - 1)) passes its judge"
    exit 0
  fi
  if [ -e "$ECO_ROOT/results/asap7/ofe/eco/eco_unchanged" ]; then
    break
  fi
  previous=eco$((round - 1))
  echo "eco_stage: round $((round - 1)) leaves $(wc -l < "$verdict") nets to its judge, so round $round runs"
  for dir in $(variant_dirs "$previous"); do
    rm -rf "$dir"
  done
  for dir in $(variant_dirs eco); do
    if [ -d "$dir" ]; then
      mv "$dir" "${dir%/eco}/$previous"
    fi
  done
  $MAKE --no-print-directory eco-round ECO_ROUND=$round ECO_ROUND_IN="$ECO_ROOT/results/asap7/ofe/$previous" \
    ECO_ROUND_VARIANT=eco
  judge
done

# VERDICT
if [ ! -s "$verdict" ]; then
  echo "eco_stage: the last round passes its judge"
  exit 0
fi
if ! grep -q '^limit ' "$verdict"; then
  echo "eco_stage: nets that the last round routed again stay above the mark, every pin under the judge's limit:"
  sed 's/^/eco_stage:   /' "$verdict"
  exit 0
fi
echo "eco_stage: pins above the judge's limit after the last round:" >&2
grep '^limit ' "$verdict" | sed 's/^/eco_stage:   /' >&2
exit 1
