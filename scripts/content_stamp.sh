#!/usr/bin/env bash
# Content stamp of a build stage's inputs
# The stamp file is rewritten only when the digest of the named files changes, so its date moves with
# their content and not with their dates. Prints the stamp's path for make.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Digest names and contents, in the order given
digest=$(for file in "$@"; do
  if [ -f "$file" ]; then
    sha256sum "$file"
  else
    echo "missing $file"
  fi
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
echo "$stamp"
