#!/bin/bash
# ------------------------------------------------------------------
# run_models.sh
# Generate, compile and run the protocol models
# ------------------------------------------------------------------
#
# Usage: model/run_models.sh [--quick]
# --quick skips the full models and runs only the rule mutants.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300
quick=0
[ "${1:-}" = "--quick" ] && quick=1

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done

mkdir -p "$out"
failures=0
summary=$out/summary.txt
: > "$summary"

# Compile one model source into build/model/NAME
build() {
  local name=$1 source=$2
  rumur --quiet --threads $threads --deadlock-detection off --pack-state off \
        --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1 &&
  gcc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1
}

# Run one verifier with the time limit, result in build/model/NAME.log
check() {
  local name=$1
  local start=$SECONDS
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  elapsed=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  return $status
}

# Full model, must finish without an error
full() {
  local name=$1 source=${2:-$root/model/$1.m}
  if ! build $name "$source"; then
    echo "FAIL $name: does not compile, see $out/$name.gen.log and $name.cc.log" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  check $name
  local status=$?
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log" && [ -n "$states" ]; then
    printf "PASS %-40s %12s states %5d s\n" "$name" "$states" "$elapsed" | tee -a "$summary"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s" | tee -a "$summary"
    failures=$((failures + 1))
  else
    echo "FAIL $name: $(grep -m1 -A2 'error trace for\|violated' "$out/$name.log" | tail -1)" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

# Copy of a model with switches turned off (a comma list) into
# build/model/mutants/NAME.m
switch_off() {
  local model=$1 rules=$2 source=$3
  local rule
  mkdir -p "$out/mutants"
  cp "$root/model/$model.m" "$source"
  for rule in ${rules//,/ }; do
    sed -i "s/^\(  $rule: *\)true;/\1false;/" "$source"
    if [ "$(grep -c "^  $rule: *false;" "$source")" != 1 ]; then
      echo "FAIL $(basename $source .m): switch $rule not found" | tee -a "$summary"
      failures=$((failures + 1))
      return 1
    fi
  done
}

# Variant with switches turned off, must still finish without an error
variant() {
  local model=$1 rules=$2
  local name=${model}_no_$(echo $rules | tr 'A-Z,' 'a-z_')
  switch_off $model $rules "$out/mutants/$name.m" || return
  full $name "$out/mutants/$name.m"
}

# Mutant with design rules switched off, must fail with the given message
mutant() {
  local model=$1 rules=$2 expect=$3
  local name=${model}_no_$(echo $rules | tr 'A-Z,' 'a-z_')
  local source=$out/mutants/$name.m
  switch_off $model $rules "$source" || return
  if ! build $name "$source"; then
    echo "FAIL $name: does not compile" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  check $name
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "error trace for\|violated" "$out/$name.log" \
     && grep -q "$expect" "$out/$name.log"; then
    printf "PASS %-40s fails: %s (%s states)\n" "$name" "$expect" "$states" | tee -a "$summary"
  else
    echo "FAIL $name: expected the failure \"$expect\", got status $status" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

# Full models, and the pipeline without the rules that only keep the order
# within a bucket
if [ $quick -eq 0 ]; then
  full kce_messages
  full kce_pipeline
  variant kce_pipeline KEEP_ENTRY,PARK_TAKES_OLDER,CHECK_ORDER
fi

# Message model, one rule off at a time
mutant kce_messages STEER_BY_OWNER     "key fetched and installed only by its owning pipeline"
mutant kce_messages BUCKET_RULE        "answered out of order"
mutant kce_messages CLEAR_CREDITS      "tag clear without a credit"
mutant kce_messages HOME_SET_LOCK      "older than a completed invalidate"
mutant kce_messages STICKY_MISS        "older than a completed invalidate"
mutant kce_messages OWNER_TAG_CLEAR    "older than a completed invalidate"
mutant kce_messages STALE_AT_INSTALL   "every outstanding fetch has one request"
mutant kce_messages CLEAR_PENDING_MISS "older than a completed invalidate"
mutant kce_messages REPLAY_EVERY_FILL  "no parked access is left without a wake-up"

# Pipeline model, one rule off at a time
mutant kce_pipeline EDGE_RULE          "revoked key answered from its old entry"
mutant kce_pipeline EDGE_RULE_ENTERING "revoked key answered from its old entry"
mutant kce_pipeline ADMIT_P1_TO_P5     "replay buffer overflow"
mutant kce_pipeline PARK_FORWARD       "answered out of order"
mutant kce_pipeline FILL_WAY_OF_KEY    "key installed in one way at most"
mutant kce_pipeline BUBBLE_AFTER_FILL  "tag read and tag write at one edge"
mutant kce_pipeline ARM_AT_WRITE       "no parked access is left without a wake-up"
mutant kce_pipeline FETCH_TO_WRITE     "second fetch of a key"
mutant kce_pipeline KEEP_ENTRY         "answered out of order"
mutant kce_pipeline MATCH_AHEAD        "no parked access is left without a wake-up"
mutant kce_pipeline PARK_TAKES_OLDER   "answered out of order"
mutant kce_pipeline BUBBLE_TWO         "no parked access is left without a wake-up"
mutant kce_pipeline BUBBLE_TWO,CHECK_WAKE_UP "access answered from another key's context"

echo "$failures failure(s), summary in $summary"
[ $failures -eq 0 ]
