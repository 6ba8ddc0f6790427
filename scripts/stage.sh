#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs differs from its last successful run.
# usage: stage.sh OUTPUT INPUT... -- COMMAND...
set -eu

output=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

# DIGEST OF THE INPUTS
# A missing input stops the stage, because a digest without it would match nothing useful.
for input in "${inputs[@]}"; do
    if [ ! -e "$input" ]; then
        echo "stage.sh: missing input $input for $output" >&2
        exit 1
    fi
done
stamp=$output.inputs
digest=$(for input in "${inputs[@]}"; do
    find -L "$input" -type f -print0 | sort -z | xargs -0 sha256sum
done)

if [ -e "$output" ] && [ -e "$stamp" ] && [ "$digest" = "$(cat "$stamp")" ]; then
    echo "stage.sh: $output is up to date (inputs unchanged)"
    exit 0
fi

# RUN
# The output must be newer than the start of the run, so that a dry run (make -n) leaves no stamp.
rm -f "$stamp"
start=$(mktemp)
trap 'rm -f "$start"' EXIT
"$@"
if [ ! "$output" -nt "$start" ]; then
    echo "stage.sh: the command did not write $output" >&2
    exit 1
fi
printf '%s\n' "$digest" >"$stamp"
