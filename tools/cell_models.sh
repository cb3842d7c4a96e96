#!/bin/bash
# Cell simulation models from Liberty

set -euo pipefail
output=$1
shift
arguments=()
for library in "$@"; do
    arguments+=(--lib "$library")
done

# Write the models; clock gates get none and have their own model in sim/
mkdir -p "$(dirname "$output")"
gatesyn models "${arguments[@]}" -o "$output.tmp" > "$output.log" 2>&1 || { cat "$output.log"; exit 1; }
mv "$output.tmp" "$output"
echo "cell models: $(grep -c '^module' "$output") cells in $output"
