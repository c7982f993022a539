#!/bin/sh
# fails unless the start of the ECO is release 1.1's final database: the
# design as DEF and the netlist that the build hashed (flow/hashes.sh) must be
# those of the release (eco/release_1.1.txt, README, section Releases)
set -eu
hashes=$1
expected=$2
[ -s "$hashes" ] || { echo "eco start: no stage hashes in $hashes"; exit 1; }
[ -s "$expected" ] || { echo "eco start: no release hashes in $expected"; exit 1; }
while read -r stage kind hash file; do
    if ! grep -qx "$stage $kind $hash $file" "$hashes"; then
        echo "ECO START FAIL: $file is not release 1.1's ($kind $hash expected): $(grep " $file\$" "$hashes" | grep " $kind " || echo none)"
        exit 1
    fi
done <"$expected"
echo "eco start: release 1.1's final database and netlist, as $expected gives them"
