#!/bin/sh
# Rewrite the stamp only when the content of the inputs changes, so that make
# rebuilds a stage on new content and never on new dates alone. The new stamp
# is written under a name of this process's own, so that two make runs in one
# build folder (views and integration figures side by side in runs/041) do not
# take each other's file.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new="$stamp.new.$$"
sha256sum "$@" > "$new"
if cmp -s "$new" "$stamp"; then
    rm "$new"
else
    mv "$new" "$stamp"
fi
