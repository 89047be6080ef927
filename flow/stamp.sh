#!/bin/sh
# Rewrite the stamp only when the content of the inputs changes, so that make
# rebuilds a stage on new content and never on new dates alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
