#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
limit=300
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur gcc coreutils)"
    exit 1
  fi
done

# model | overrides | expected: pass, or the text of the expected error
runs=(
  "sf_messages | | pass"
  "sf_messages | RULE_FILL_IN_FLIGHT=false | invariant \"held or incoming sector is tracked\" failed"
  "sf_messages | RULE_READ_HELD=false | deadlock"
  "sf_messages | RULE_DATA_FIRST=false | fill from memory while an agent holds newer data"
  "sf_messages | RULE_DATA_BEFORE_REQUEST=false | fill from memory while an agent holds newer data"
  "sf_messages | RULE_EVICT_BEFORE_READ=false | invariant \"held or incoming sector is tracked\" failed"
  "sf_messages | RULE_ANSWERED_FILLS_FIRST=false | invariant \"held or incoming sector is tracked\" failed"
  "sf_pipeline | | pass"
  "sf_pipeline | QUEUE_DEPTH=1 BIQ_DEPTH=1 | pass"
  "sf_pipeline | RULE_NOTICE_KEEPS_SET_ORDER=false | same-set requests out of order"
  "sf_pipeline | QUEUE_DEPTH=1 BIQ_DEPTH=1 RULE_RESERVE_ENTRY=false | no entry for the victim"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  IFS='|' read -r model overrides expected <<< "$run"
  model=$(echo $model)
  overrides=$(echo $overrides)
  expected=$(echo "$expected" | sed 's/^ *//; s/ *$//')

  name=$model
  cp "$root/model/$model.m" "$work/$model.m.tmp"
  for setting in $overrides; do
    const=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $const : " "$work/$model.m.tmp"; then
      echo "model: $model has no constant $const"
      exit 1
    fi
    sed -i "s/^  $const : .*;/  $const : $value;/" "$work/$model.m.tmp"
    name=${name}_$(echo $const | tr A-Z a-z)_$value
  done
  mv "$work/$model.m.tmp" "$work/$name.m"

  label=${overrides:-as written}
  if ! rumur --quiet --threads 2 --deadlock-detection stuck --pack-state off \
      --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 \
    || ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
      > "$work/$name.cc.log" 2>&1; then
    echo "FAIL  $model  $label  could not be built, see $work/$name.rumur.log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1 | cut -d' ' -f1)
  summary="$model  $label  ${states:-?} states  ${seconds} s"

  # the checker exits 0 only when it finds no error
  if [ $status -eq 124 ]; then
    echo "FAIL  $summary  over the $limit s limit"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
      echo "pass  $summary"
      passed=$((passed + 1))
    else
      echo "FAIL  $summary  error found, see $work/$name.log"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -qF "$expected" "$work/$name.log"; then
    echo "counterexample found as expected  $summary  ($expected)"
    passed=$((passed + 1))
  else
    echo "FAIL  $summary  expected a counterexample ($expected), see $work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
