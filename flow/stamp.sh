#!/bin/sh
stamp=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

# The stamp is rewritten only when the inputs' content changes, so make reruns a stage on content, not on dates
# or paths.
new=$(for file in "$@"; do sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$new" > "$stamp"
fi
