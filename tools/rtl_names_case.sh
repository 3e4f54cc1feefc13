#!/bin/sh
# tools/rtl_names_case.sh BUILD ARRAYS: the small case of tests/rtl_names
# synthesized with array bits named by ARRAYS (words or bits), placed, and
# judged by the sign-off command's RTL check alone
set -e
build=$(realpath -m "$1")/$2
root=$(dirname "$0")/..
rm -rf "$build"
mkdir -p "$build/synth" "$build/final"
cd "$root/tests/rtl_names"
gatesyn ../../tools/rtl_names_synth.tcl "$build/synth" constraints/tiny.sdc "$2" rtl/tiny.sv > "$build/synth/synth.log" 2>&1
NETLIST="$build/synth/tiny.v" DEF="$build/final/tiny.def" laypnr -exit ../../flow/netlist_def.tcl > "$build/final/def.log" 2>&1
signoff run signoff/tiny.toml -D build="$build" --only rtl --out "$build/signoff" -v
