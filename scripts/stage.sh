#!/usr/bin/env bash
set -euo pipefail
name=$1
inputs=$2
outputs=$3
log=$4
shift 4
stamps=${BUILD_DIR:-build/gse}/stamps
mkdir -p "$stamps"

# A stage runs again only when the content of its inputs or its command changes.
digest=$( { for file in $inputs; do
              [ -f "$file" ] || { echo "stage $name: missing input $file" >&2; exit 1; }
              printf '%s ' "$file"; sha256sum < "$file"
            done
            printf '%s\n' "$*" | sed -e 's/-threads [0-9]*//' -e 's/ THREADS=[0-9]*//'; } | sha256sum | cut -d' ' -f1 )

fresh=1
[ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ] || fresh=0
for file in $outputs; do [ -f "$file" ] || fresh=0; done
if [ $fresh = 1 ]; then
  echo "stage $name: up to date"
  exit 0
fi

# A stage already built from the same content is taken from the cache, if one is given.
cached=${STAGE_CACHE:+$STAGE_CACHE/$name-$digest}
if [ -n "$cached" ] && [ -f "$cached/done" ]; then
  for file in $outputs; do mkdir -p "$(dirname "$file")"; cp "$cached/$(basename "$file")" "$file"; done
  mkdir -p "$(dirname "$log")"
  cp "$cached/$(basename "$log")" "$log" 2>/dev/null || true
  echo "$digest" > "$stamps/$name"
  echo "stage $name: taken from $cached"
  exit 0
fi

rm -f "$stamps/$name"
echo "stage $name: running $*"
start=$(date +%s)
mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
for file in $outputs; do
  [ -f "$file" ] || { echo "stage $name: $file was not written" >&2; exit 1; }
done
echo "$digest" > "$stamps/$name"
if [ -n "$cached" ]; then
  mkdir -p "$cached"
  for file in $outputs "$log"; do cp "$file" "$cached/"; done
  touch "$cached/done"
fi
echo "stage $name: done in $(( $(date +%s) - start )) s"
