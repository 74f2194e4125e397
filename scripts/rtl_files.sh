#!/bin/sh
# RTL files of a module: its own file and every rtl/tl1_*.sv that it names,
# recursively, packages first. Modules named after the first are listed with
# their packages only, so a hardened block adds its port list and not its body.
set -eu

top=$1
shift
stops=" $* "

listed=""
queue="$top"
while [ -n "$queue" ]; do
  next=""
  for name in $queue; do
    case " $listed " in *" $name "*) continue ;; esac
    file="rtl/$name.sv"
    [ -f "$file" ] || continue
    listed="$listed $name"
    names=$(grep -ow 'tl1_[a-z0-9_]*' "$file" | sort -u | tr '\n' ' ')
    case "$stops" in *" $name "*) names=$(printf '%s\n' $names | { grep '_pkg$' || true; } | tr '\n' ' ') ;; esac
    next="$next $names"
  done
  queue=$next
done

# tl1_pkg first, then the other packages, then modules by name
for name in $listed; do
  case "$name" in
    tl1_pkg) echo "0 $name" ;;
    *_pkg) echo "1 $name" ;;
    *) echo "2 $name" ;;
  esac
done | sort | while read -r rank name; do
  printf 'rtl/%s.sv\n' "$name"
done
