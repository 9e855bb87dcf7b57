#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the settings or an input's content changed, so that make goes by content
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "flow: inputs of $(basename "$stamp" .inputs) changed"
fi
