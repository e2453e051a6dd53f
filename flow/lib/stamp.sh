#!/bin/sh
stamp=$1
section=$2
shift 2

for input in "$@"; do
  echo "$input"
  case $input in
    # Only the sections of setup.tcl up to this stage count, so a later stage's setting reruns no earlier stage.
    */setup.tcl)
      awk -v last="# $section" '
        /^# [A-Z][A-Z ]*$/ { if (done) exit; if ($0 == last) done = 1 }
        { print }' "$input" ;;
    *)
      cat "$input" ;;
  esac
done | sha256sum > "$stamp.new"

# The stamp keeps its date unless the hash changed.
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
