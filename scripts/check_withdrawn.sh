#!/bin/bash
set -euo pipefail

withdrawn=fakeregfile_128x64
if [ $# -eq 0 ]; then
  set -- rtl build
fi

# A named file or folder that is missing fails the check, so that a level
# that has not reached a stage is never taken as clean.
for path in "$@"; do
  if [ ! -e "$path" ]; then
    echo "check_withdrawn: FAIL, $path does not exist"
    exit 1
  fi
done

# netlists, databases and layouts at every level, not the platform copy
mapfile -t files < <(find -H "$@" -path '*/platform' -prune -o -type f \
  \( -name '*.v' -o -name '*.sv' -o -name '*.def' -o -name '*.odb' -o -name '*.gds' \) -print | sort -u)

if [ ${#files[@]} -eq 0 ]; then
  echo "check_withdrawn: FAIL, no netlist found in $*"
  exit 1
fi

hits=$(grep -l -a -w "$withdrawn" "${files[@]}" || true)
if [ -n "$hits" ]; then
  echo "check_withdrawn: FAIL, $withdrawn is referenced by:"
  echo "$hits" | sed 's/^/  /'
  exit 1
fi

echo "check_withdrawn: PASS, ${#files[@]} files hold no $withdrawn"
