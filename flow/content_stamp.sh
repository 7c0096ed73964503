#!/usr/bin/env bash
#==============================================================================
# content_stamp.sh
# Rewrite a stamp only when its inputs' content changes
#==============================================================================
set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  [ -f "$file" ] || { echo "content_stamp: missing input $file" >&2; exit 1; }
done
digest=$( (sha256sum "$@"; echo "$settings") | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
