#!/bin/sh
# Run a flow stage only when the content of its inputs has changed.
# Usage: stage.sh STAMP INPUT... -- COMMAND...
# An input written FILE@MARKER counts only the lines of FILE above the first line that starts with MARKER.
set -e
stamp=$1
shift
digest=$(mktemp)
trap 'rm -f "$digest"' EXIT
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  file=${1%%@*}
  if [ ! -f "$file" ]; then
    echo "stage: missing input $file" >&2
    exit 1
  fi
  if [ "$file" != "$1" ]; then
    marker=${1#*@}
    printf '%s\n' "$1" >> "$digest"
    awk -v marker="$marker" 'index($0, marker) == 1 { exit } { print }' "$file" | sha256sum >> "$digest"
  else
    sha256sum "$file" >> "$digest"
  fi
  shift
done
shift

hash=$(sha256sum < "$digest" | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp" .stamp): inputs unchanged"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp"

# Wall time of each stage that ran, for the run record
end=$(date +%s)
printf '%s %s %s %d\n' "$(basename "$stamp" .stamp)" "$(date -u -d "@$start" +%FT%TZ)" \
  "$(date -u -d "@$end" +%FT%TZ)" $((end - start)) >> "$(dirname "$stamp")/stage_times.txt"
