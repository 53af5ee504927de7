#!/bin/bash
# ==============================================================================
# stamp.sh: content stamp of a stage's inputs
# ==============================================================================
#
# The stamp file is rewritten only when the digest changes, so that make
# redoes a stage on new content and never on a new date alone.

set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")

for item in "$@"; do
  case $item in
    value=*)
      printf 'value %s\n' "${item#value=}"
      ;;
    *)
      if [[ ! -f $item ]]; then
        echo "stamp.sh: missing input $item" >&2
        rm -f "$new"
        exit 1
      fi
      printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -c1-64)"
      ;;
  esac
done > "$new.list"

sha256sum < "$new.list" > "$new"
rm -f "$new.list"
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
