#!/usr/bin/env bash
views=$1
database=$2
gds=$3
failures=0

for pair in "mmcs.odb $database" "mmcs.gds $gds"; do
  set -- $pair
  if [ ! -f "$2" ] || [ ! -f "$views/$1" ]; then
    echo "FAIL copies/$1 could not run: $views/$1 or $2 does not exist"
    failures=$((failures + 1))
  elif cmp -s "$views/$1" "$2"; then
    echo "PASS copies/$1 equals $2 ($(stat -c %s "$2") bytes)"
  else
    echo "FAIL copies/$1 differs from $2"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "HANDOFF CHECK copies FAIL ($failures items)"
  exit 1
fi
echo "HANDOFF CHECK copies PASS (2 items)"
