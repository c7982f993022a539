#!/bin/sh
set -eu
name=$1
previous=$2
command=$3
shift 3
build=$FLOW_BUILD
mkdir -p "$build/logs"

key=$( { if [ "$previous" != - ]; then cat "$build/$previous.key"; fi; echo "$command"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$build/$name.key" ] && [ "$(cat "$build/$name.key")" = "$key" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$build/$name.key"
echo "$name: running $command"
start=$(date +%s)
if ! sh -c "$command" >"$build/logs/$name.log" 2>&1; then
    tail -n 30 "$build/logs/$name.log"
    echo "$name: failed, log in $build/logs/$name.log"
    exit 1
fi
echo "$key" >"$build/$name.key"
echo "$name: done in $(( $(date +%s) - start )) s"
