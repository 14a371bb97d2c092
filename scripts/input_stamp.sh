#!/usr/bin/env bash
# Content key of a build stage's inputs
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: input_stamp.sh STAMP [--variable NAME=VALUE]... [FILE]..."
    exit 2
fi
stamp=$1
shift
stage=$(basename "$stamp" .inputs.sha256)
mkdir -p "$(dirname "$stamp")"

# Write the key: the variables as given, then the checksum of each file
key=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$key"' EXIT
while [ $# -gt 0 ]; do
    if [ "$1" = --variable ]; then
        [ $# -ge 2 ] || { echo "Inputs of $stage: --variable without NAME=VALUE"; exit 2; }
        printf 'variable %s\n' "$2" >> "$key"
        shift 2
        continue
    fi
    if [ ! -f "$1" ] || [ ! -r "$1" ]; then
        echo "Inputs of $stage: $1 cannot be read"
        exit 1
    fi
    sha256sum "$1" >> "$key"
    shift
done

# Replace the stamp only when the key differs, so that its date tells when the inputs last changed
if [ -f "$stamp" ] && cmp -s "$key" "$stamp"; then
    exit 0
fi
if [ -f "$stamp" ]; then
    echo "Inputs of $stage changed:"
    { diff "$stamp" "$key" || true; } | sed -n 's/^[<>] variable \([^=]*\)=.*/  variable \1/p; s/^[<>] [0-9a-f]\{64\}  /  /p' | sort -u
else
    echo "Inputs of $stage: first key"
fi
mv "$key" "$stamp"
trap - EXIT
