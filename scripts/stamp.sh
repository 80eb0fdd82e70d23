#!/bin/bash
# Usage: scripts/stamp.sh STAMP [--text TEXT] FILE...
set -uo pipefail
stamp="$1"
shift
text=""
if [ "${1:-}" = "--text" ]; then
  text="$2"
  shift 2
fi

# Each file is named from the project's root, so that another checkout of
# the same content gives the same checksum.
sums="$text"
for file in "$@"; do
  sum=$(sha256sum < "$file") || { echo "stamp.sh: cannot read $file for $stamp" >&2; exit 1; }
  sums="$sums
${sum%% *} $(realpath -m --relative-to="$PWD" "$file")"
done
content=$(printf '%s\n' "$sums" | sha256sum | cut -d' ' -f1)

# Rewrite only on a change, so the stamp's date is that of its inputs' last
# change of content.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$content" ]; then
  exit 0
fi

# A new stamp is dated 1970, so results already in a build folder made
# before the stamps are taken as built from the inputs of this checkout.
mkdir -p "$(dirname "$stamp")"
new=0
[ -f "$stamp" ] || new=1
echo "$content" > "$stamp.tmp"
if [ $new -eq 1 ]; then
  touch -d @0 "$stamp.tmp"
fi
mv "$stamp.tmp" "$stamp"
