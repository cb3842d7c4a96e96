#!/bin/sh
# Content stamp

# Rewrite the stamp only when the content of its inputs changes, so that make redoes a stage for a real
# change and not for a newer date. STAMP_WORDS adds settings that are not files.
stamp=$1
shift
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp: $input is missing"
        exit 1
    fi
done
mkdir -p "$(dirname "$stamp")"
new=$( { printf '%s\n' "$STAMP_WORDS"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1) || exit 1
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
echo "$new" > "$stamp"
echo "stamp: $stamp changed"
