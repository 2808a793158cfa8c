#!/bin/bash
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d /tmp/stage_hash_test.XXXXXX)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/scripts"
cp -r "$repo/Makefile" "$repo/flow" "$work/"
cp "$repo/scripts/stage_hash.py" "$work/scripts/"
cp "$repo/tests/hash/tiny.mk" "$work/"
cd "$work" || exit 1
printf 'c\nb\na\n' > first.txt
printf 'z\n' > second.txt

failures=0

# STAGES RUN BY ONE MAKE
ran() {
  make -s -f Makefile -f tiny.mk "$@" build/tiny/2_second.txt 2>&1 | sed -n 's/^tiny: //p' | tr '\n' ' ' | sed 's/ $//'
}

expect() {
  local name=$1 wanted=$2
  shift 2
  local got
  got=$(ran "$@")
  if [ "$got" = "$wanted" ]; then
    echo "PASS $name: ${got:-nothing}"
  else
    echo "FAIL $name: ran '${got}', expected '${wanted}'"
    failures=$((failures + 1))
  fi
}

expect fresh "1_first 2_second"
expect unchanged ""

find . -type f -exec touch {} +
expect "every file touched" ""

# Same dates, new content
touch -r first.txt date.ref
printf 'c\nb\nd\n' > first.txt
touch -r date.ref first.txt
expect "input changed, old date" "1_first 2_second"

printf 'd\nc\nb\n' > first.txt
touch -r date.ref first.txt
expect "same content after the stage" "1_first"

rm build/tiny/2_second.inputs
expect "record missing" "2_second"

make -n -f Makefile -f tiny.mk NUM_THREADS=7 build/tiny/2_second.txt > /dev/null 2>&1
expect "after a dry run on other settings" ""

expect "thread count changed" "1_first 2_second" NUM_THREADS=7

printf 'y\n' > second.txt
ran FAIL_SECOND=1 > /dev/null
expect "stage failed before" "2_second"

echo "stage records: $failures failed"
[ "$failures" -eq 0 ]
