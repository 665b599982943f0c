#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.." || exit 1
model_dir=model/murphi
out=build/murphi
threads=${MURPHI_THREADS:-4}
model_budget=${MURPHI_TIME_LIMIT:-300}   # seconds for all runs of one model

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found" >&2
    exit 1
  fi
done
for model in sgc_protocol sgc_slice_pipe; do
  if [ ! -f "$model_dir/$model.m" ]; then
    echo "run_models: $model_dir/$model.m missing" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

passed=0
failed=0
declare -A spent

# Copy a model into the build folder with constants overridden (NAME=VALUE).
configure() {
  local source=$1 target=$2 setting name value
  shift 2
  cp "$source" "$target" || return 1
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $name: " "$target")" != 1 ]; then
      echo "run_models: no constant $name in $source" >&2
      return 1
    fi
    sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$target" || return 1
  done
}

# Generate, compile and run one configuration within what is left of its
# model's budget. Sets status (124 on a time-out) and the run's summary.
verify() {
  local model=$1 name=$2 left start
  shift 2
  status=2
  summary=""
  configure "$model_dir/$model.m" "$out/$name.m" "$@" || return
  rumur --deadlock-detection stuck --pack-state off --threads "$threads" \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 || {
    echo "run_models: rumur failed on $name, see $out/$name.rumur.log" >&2
    return
  }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 || {
    echo "run_models: cc failed on $name, see $out/$name.cc.log" >&2
    return
  }

  left=$((model_budget - ${spent[$model]:-0}))
  if [ "$left" -le 0 ]; then
    status=124
    return
  fi
  start=$SECONDS
  timeout "$left" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  spent[$model]=$(( ${spent[$model]:-0} + SECONDS - start ))
  summary=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$out/$name.log" | tail -n 1)
}

# A configuration that must pass.
check() {
  verify "$@"
  if [ "$status" = 0 ] && grep -q 'No error found' "$out/$2.log"; then
    echo "PASS $2: $summary"
    passed=$((passed + 1))
  else
    case $status in
      124) echo "FAIL $2: time-out after ${model_budget}s for $1" ;;
      *) echo "FAIL $2: exit $status, see $out/$2.log" ;;
    esac
    failed=$((failed + 1))
  fi
}

# A configuration that must stop on one given property, to show that the
# check still sees the case it was written for.
expect() {
  local model=$1 name=$2 message=$3
  shift 3
  verify "$model" "$name" "$@"
  if [ "$status" = 1 ] && grep -A 2 'error trace for the error' "$out/$name.log" | grep -qF "$message"; then
    echo "PASS $name: counterexample as expected, trace in $out/$name.log"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected \"$message\", exit $status, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# PROTOCOL MODEL

check sgc_protocol sgc_protocol
expect sgc_protocol sgc_protocol_early_commit 'invariant "no generation alias" failed' \
  COMMIT_NEEDS_DRAIN=false

# SLICE PIPELINE MODEL

check sgc_slice_pipe sgc_slice_pipe
check sgc_slice_pipe sgc_slice_pipe_small_buffer WB_CREDITS=1 SET_COUNT=3
check sgc_slice_pipe sgc_slice_pipe_dense WB_CREDITS=3 LK_CREDITS=2 SET_COUNT=3
expect sgc_slice_pipe sgc_slice_pipe_no_compare 'stage C sees a stale copy of its set' \
  COMPARE_R_WITH_W=false

# SUMMARY

for model in sgc_protocol sgc_slice_pipe; do
  echo "$model: ${spent[$model]:-0}s of ${model_budget}s"
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
