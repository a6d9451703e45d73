#!/bin/sh
# the project's own tests; a failing item is accepted only where signoff/pending
# lists it as SCRIPT/ITEM, and a script that fails without naming items fails
root=$(cd "$(dirname "$0")/.." && pwd)
logs=$root/build/tests/logs
mkdir -p "$logs"
cd "$root" || exit 1

passed=0
failed=0

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

for test in "$@"; do
  name=$(basename "$test")
  name=${name%.*}
  log=$logs/$name.log
  # flat timing of the final top runs twelve sessions of two to three minutes
  case $test in
    *.py) timeout 3600 python3 "$test" > "$log" 2>&1 ;;
    *) timeout 3600 "$test" > "$log" 2>&1 ;;
  esac
  status=$?
  if [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    echo "$name: pass ($(tail -n 1 "$log"))"
    passed=$((passed + 1))
    continue
  fi

  # every failing item must be listed, and there must be at least one
  items=$(sed -n 's/^\([^[:space:]]*\)[[:space:]][[:space:]]*FAIL$/\1/p' "$log")
  unlisted=0
  for item in $items; do
    if listed "$name/$item"; then
      echo "$name: listed miss $item"
    else
      echo "$name: FAIL $item"
      unlisted=1
    fi
  done
  others=$(grep -c 'FAIL' "$log")
  named=$(echo "$items" | grep -c .)
  if [ -z "$items" ] || [ "$others" -ne "$named" ] || [ $unlisted -ne 0 ] \
      || ! tail -n 1 "$log" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
    echo "$name: FAIL (exit $status), log $log"
    tail -n 20 "$log"
    failed=$((failed + 1))
  else
    echo "$name: pass with listed misses ($(tail -n 1 "$log"))"
    passed=$((passed + 1))
  fi
done

echo "tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
