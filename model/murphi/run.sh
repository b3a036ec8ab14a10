#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
threads=4
limit=${MODEL_TIME_LIMIT:-300}
status=0

mkdir -p "$out" || exit 1
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

# build and run one model, with the constants named in the comma-separated list flipped
check() {
  name=$1
  variants=$2
  expect=$3
  message=${4:-}
  tag=$name
  source=$out/$name.m
  cp "$here/$name.m" "$source"
  for variant in $(echo "$variants" | tr ',' ' '); do
    tag=$tag.$variant
    if grep -q "^  $variant: false;" "$source"; then
      sed -i "s/^  $variant: false;/  $variant: true;/" "$source"
    elif grep -q "^  $variant: true;" "$source"; then
      sed -i "s/^  $variant: true;/  $variant: false;/" "$source"
    else
      echo "FAIL: $name: no constant $variant"
      status=1
      return
    fi
  done
  if [ "$tag" != "$name" ]; then
    mv "$source" "$out/$tag.m"
    source=$out/$tag.m
  fi

  if ! rumur --quiet --threads $threads --value-type int32_t --pack-state off \
      --deadlock-detection off --colour off --output "$out/$tag.c" "$source"; then
    echo "FAIL: $tag: rumur"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread; then
    echo "FAIL: $tag: compile"
    status=1
    return
  fi

  start=$(date +%s)
  timeout $limit "$out/$tag" > "$out/$tag.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$tag.log" | tail -1)
  if [ $code -eq 124 ]; then
    echo "FAIL: $tag: timeout after $limit s"
    status=1
  elif [ "$expect" = pass ] && [ $code -eq 0 ] && grep -q 'No error found' "$out/$tag.log"; then
    echo "pass: $tag: $states in $seconds s"
  elif [ "$expect" = fail ] && [ $code -ne 0 ] && grep -q 'error(s) found' "$out/$tag.log" \
      && grep -A3 'error trace for' "$out/$tag.log" | grep -q "$message"; then
    echo "pass: $tag fails as it must: $message, $states in $seconds s"
  else
    echo "FAIL: $tag: expected $expect, exit $code (see $out/$tag.log)"
    status=1
  fi
}

# MODELS
check flowlet_msgs "" pass
check flowlet_msgs SEQ_WRAP pass
check flowlet_pipe "" pass
check flowlet_pipe SHARED_QUEUE pass
check flowlet_pipe RUNNING_TIME pass
check flowlet_pipe SEQ_WRAP pass

# BROKEN VARIANTS
check flowlet_msgs BROKEN_ALLOWANCE fail "credit return with no pick waiting"
check flowlet_msgs DRAIN_COUNTED_AT_ONCE fail "flow order broken at link exit"
check flowlet_pipe DRAIN_COUNTED_AT_ONCE fail "departure count stays behind every waiting descriptor"
check flowlet_pipe DRAIN_COUNTED_WITH_RETURN fail "idle queue keeps its drain mark current"
check flowlet_pipe BYPASS_ONE_STAGE fail "decision read a stale flowlet entry"
check flowlet_pipe INDEX_WITHOUT_MODULE fail "flowlet moved while its last packet is outstanding"
check flowlet_pipe NO_PICK_FORWARD fail "queue state matches its contents"
check flowlet_msgs SEQ_WRAP,NO_DEFERRED_LIMIT fail "waiting descriptors fit the sequence window"
check flowlet_pipe SEQ_WRAP,NO_DEFERRED_LIMIT fail "waiting descriptors fit the sequence window"
check flowlet_pipe RUNNING_TIME,MARK_AGE_UNCHECKED fail "flowlet moved while its last packet is outstanding"

exit $status
