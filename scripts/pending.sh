# Own checks against the open items of signoff/pending, for scripts that source this file

PENDING=${PENDING:-signoff/pending}

# listed KEY: the pending list has a row under KEY
listed() {
  [ -r "$PENDING" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$PENDING"
}

# judge KEY STATUS LOG [NAME]: prints PASS, OPEN or FAIL and returns 1 on FAIL. A failed check is
# open when its key is listed and every FAIL line in its log names that key (or NAME, the check's
# own name where the key adds a grade to it), so that a check which could not measure is never
# covered by the row of its figure. A listed check that passes fails, because its row must then be
# removed.
judge() {
  local key=$1 status=$2 log=$3 name=${4:-$1}
  if [ "$status" -eq 0 ]; then
    if listed "$key"; then
      echo "FAIL  $key passes but is listed in $PENDING"
      return 1
    fi
    echo "PASS  $key"
    return 0
  fi
  if listed "$key" && awk -v line="FAIL $name:" '/^FAIL/ && index($0, line) != 1 { other = 1 } END { exit other }' "$log"; then
    echo "OPEN  $key  pending: $key"
    return 0
  fi
  echo "FAIL  $key"
  return 1
}
