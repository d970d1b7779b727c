#!/bin/sh
# ============================================================================
# content_stamp.sh
# Stamp file that changes only with its inputs' content
# ============================================================================

# Usage: content_stamp.sh STAMP INPUT...
# An input may be a file or a folder. The stamp is rewritten, and so gets a
# new date, only when the list of digests differs from the one it holds.
set -e
stamp=$1
shift
[ $# -gt 0 ] || { echo "content_stamp: no inputs for $stamp" >&2; exit 1; }
mkdir -p "$(dirname "$stamp")"

# A list of its own, because two makes side by side can stamp the same
# inputs at once
next=$(mktemp "$stamp.next.XXXXXX")
trap 'rm -f "$next"' EXIT
for input in "$@"; do
  if [ -d "$input" ]; then
    find -L "$input" -type f | LC_ALL=C sort | xargs -r sha256sum >> "$next"
  elif [ -f "$input" ]; then
    sha256sum "$input" >> "$next"
  else
    echo "content_stamp: no input $input for $stamp" >&2
    exit 1
  fi
done
if ! cmp -s "$next" "$stamp"; then
  mv "$next" "$stamp"
  echo "content_stamp: $stamp changed"
fi
