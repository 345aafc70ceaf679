#!/bin/sh
# Input stamp of a flow stage
set -eu

stamp=$1
shift
settings=""
while [ "${1:-}" = "--setting" ]; do
  settings="${settings}setting $2
"
  shift 2
done
[ $# -gt 0 ] || { echo "stage_inputs: $stamp names no input" >&2; exit 1; }

# Refuse a missing input
# Under make -n an earlier stage's output may not exist yet, so the stage is
# only reported as one that would rerun.
missing=""
for file in "$@"; do
  [ -f "$file" ] || missing="$missing $file"
done
make_flags=${MAKEFLAGS:-}
case "${make_flags%% *}" in
  -*) dry_run=no ;;
  *n*) dry_run=yes ;;
  *) dry_run=no ;;
esac
if [ -n "$missing" ] && [ "$dry_run" = yes ]; then
  echo "stage_inputs: $stamp would change,$missing not built yet"
  exit 0
fi
if [ -n "$missing" ]; then
  echo "stage_inputs: $stamp: missing input$missing" >&2
  exit 1
fi

# Hash the inputs, named relative to the checkout where they lie inside
# The partial file is this process's own, since make signoff runs two flows
# at once that both stamp the base lane's stages.
mkdir -p "$(dirname "$stamp")"
partial="$stamp.partial.$$"
sha256sum -- "$@" | sed "s|  $PWD/|  |" > "$partial"
printf '%s' "$settings" >> "$partial"

# Rewrite the stamp only when its text changes, so that its date follows content
if cmp -s "$partial" "$stamp"; then
  rm "$partial"
  exit 0
fi
if [ -e "$stamp" ]; then
  changed=$(sort "$stamp" "$partial" | uniq -u | sed 's/^[0-9a-f]*  //; s/=.*//' | sort -u | tr '\n' ' ')
  echo "stage_inputs: $stamp changed in $changed"
else
  echo "stage_inputs: $stamp is new"
fi
mv "$partial" "$stamp"
