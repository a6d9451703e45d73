# step NAME COMMAND...: runs one step of a script with its log in $logs,
# counts it in passed or failed, writes its verdict to $logs/NAME.status (a
# step run in the background counts only there), and prints its verdict line
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$name: pass ($((SECONDS - start)) s)"
    echo pass > "$logs/$name.status"
    passed=$((passed + 1))
  else
    echo "$name: FAIL ($((SECONDS - start)) s)"
    echo fail > "$logs/$name.status"
    tail -n 30 "$logs/$name.log"
    failed=$((failed + 1))
  fi
  grep -h '^SIGNOFF\|^check_[a-z_]*:\|^tests:\|passed, [0-9]* failed$' "$logs/$name.log" | tail -n 1
}
