#!/bin/bash
# ------------------------------------------------------------------
# run_models.sh
# Generate, compile and run the protocol models
# ------------------------------------------------------------------
#
# Usage: model/run_models.sh [--quick]
# --quick skips the full models and runs only the rule mutants and their bases.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=300
full_limit=1500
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
[ $quick -eq 1 ] && summary=$out/summary_quick.txt
: > "$summary"

# Compile one model source into build/model/NAME
build() {
  local name=$1 source=$2
  rumur --quiet --threads $threads --deadlock-detection off --pack-state off \
        --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1 &&
  gcc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1
}

# Run one verifier with a time limit, result in build/model/NAME.log
check() {
  local name=$1 seconds=${2:-$limit}
  local start=$SECONDS
  timeout $seconds "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  elapsed=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  return $status
}

# Full model, must finish without an error within its limit
full() {
  local name=$1 source=${2:-$root/model/$1.m} seconds=${3:-$full_limit}
  if ! build $name "$source"; then
    echo "FAIL $name: does not compile, see $out/$name.gen.log and $name.cc.log" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  check $name $seconds
  local status=$?
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log" && [ -n "$states" ]; then
    printf "PASS %-40s %12s states %5d s\n" "$name" "$states" "$elapsed" | tee -a "$summary"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: no verdict, timed out after $seconds s with $(progress $name) states explored" | tee -a "$summary"
    failures=$((failures + 1))
  else
    echo "FAIL $name: $(grep -m1 -A2 'error trace for\|violated' "$out/$name.log" | tail -1 | sed "s/^[[:space:]]*//; s#$root/model/##; s#$out/mutants/##") ($states states, $elapsed s)" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

# States explored by a run cut off by its limit, as last reported
progress() {
  awk '$1 == "thread" && $4 == "states" && $3 > most { most = $3 } END { print most + 0 }' "$out/$1.log"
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
  local model=$1 rules=$2 seconds=${3:-$full_limit}
  local name=${model}_no_$(echo $rules | tr 'A-Z,' 'a-z_')
  switch_off $model $rules "$out/mutants/$name.m" || return
  full $name "$out/mutants/$name.m" $seconds
}

# Mutant with design rules switched off on top of the model's mutant base,
# must fail with the given message
mutant() {
  local model=$1 rules=$2 expect=$3 seconds=${4:-$limit}
  local name=${model}_no_$(echo $rules | tr 'A-Z,' 'a-z_')
  local source=$out/mutants/$name.m
  local base
  eval base=\$base_$model
  switch_off $model $base,$rules "$source" || return
  if ! build $name "$source"; then
    echo "FAIL $name: does not compile" | tee -a "$summary"
    failures=$((failures + 1))
    return
  fi
  check $name $seconds
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "error trace for\|violated" "$out/$name.log" \
     && grep -q "$expect" "$out/$name.log"; then
    printf "PASS %-40s fails: %s (%s states)\n" "$name" "$expect" "$states" | tee -a "$summary"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: survives, no failure within $seconds s with $(progress $name) states explored" | tee -a "$summary"
    failures=$((failures + 1))
  else
    echo "FAIL $name: expected the failure \"$expect\", got status $status" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}

# The data and progress checks keep ghost state, so each run of a model
# leaves the other out. The pipeline is also run with every wait counted,
# and without the rules that only keep the order within a bucket.
if [ $quick -eq 0 ]; then
  variant kce_pipeline CHECK_PROGRESS 1500
  variant kce_pipeline CHECK_DATA 600
  variant kce_pipeline CHECK_DATA,RESET_AT_EVICTION 600
  variant kce_pipeline CHECK_PROGRESS,KEEP_ENTRY,PARK_TAKES_OLDER,CHECK_ORDER 300
  variant kce_messages CHECK_PROGRESS 600
  variant kce_messages CHECK_DATA 600
fi
base_kce_messages=CHECK_PROGRESS
base_kce_pipeline=CHECK_PROGRESS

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
mutant kce_messages MARK_EARLY_ONCE    "older than a completed invalidate"
base_kce_messages=CHECK_DATA
mutant kce_messages STALE_TAG_CLEAR    "waits on more"
mutant kce_messages WRITE_STALE_FILL   "waits on more"
mutant kce_messages MARK_EARLY         "waits on more"
mutant kce_messages FORCED_EXEMPT      "waits on more"
mutant kce_messages KEEP_FORCED        "more than one fetch after losing its way" 600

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
mutant kce_pipeline MARK_EARLY_ONCE    "revoked key answered from its old entry"
mutant kce_pipeline FORCED_ORDER_PARK,START_WITH_HELD_WAY "answered out of order" 600
base_kce_pipeline=CHECK_DATA
mutant kce_pipeline STALE_TAG_CLEAR    "waits on more"
mutant kce_pipeline WRITE_STALE_FILL   "waits on more"
mutant kce_pipeline MARK_EARLY         "waits on more"
mutant kce_pipeline FORCED_EXEMPT      "waits on more"
mutant kce_pipeline KEEP_FORCED        "more than one fetch after losing its way" 600

# The fill way choice shows only with every wait counted. The refills of
# the held key thrash the set whatever the choice, so the base of these
# mutants leaves them out.
variant kce_pipeline CHECK_DATA,RESET_AT_EVICTION,REFILL_HELD_KEY 600
mutant kce_pipeline VICTIM_BEFORE_STALE,RESET_AT_EVICTION,REFILL_HELD_KEY "waits on more" 600
mutant kce_pipeline VICTIM_MOVES_ON,RESET_AT_EVICTION,REFILL_HELD_KEY     "waits on more" 600

# The fill hold shows only with every wait counted and the refills of the
# held key, so its base runs the second start state alone.
variant kce_pipeline CHECK_DATA,RESET_AT_EVICTION,START_WITH_FREE_WAYS 2400
mutant kce_pipeline FILL_HOLD,RESET_AT_EVICTION,START_WITH_FREE_WAYS "waits on more" 1800

echo "$failures failure(s), summary in $summary"
[ $failures -eq 0 ]
