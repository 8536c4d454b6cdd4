#!/usr/bin/env bash
# Runs a flow stage again only when the content of its inputs has changed.
# usage: stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

# The stamp covers the command, the tools and every input file's content,
# never file dates, because a checkout is laid anew each time.
stamp="$(dirname "$output")/$name.hash"
hash=$( {
    printf '%s\n' "$*"
    yosys -V
    openroad -version
    sha256sum "${inputs[@]}" | cut -d' ' -f1
} | sha256sum | cut -d' ' -f1 )

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged, keeping $output"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")"
"$@"
if [ ! -f "$output" ]; then
    echo "$name: $output was not written"
    exit 1
fi
echo "$hash" > "$stamp"
