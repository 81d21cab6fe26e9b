#!/usr/bin/env bash
# Equivalence of the placed lane netlist with its RTL
set -euo pipefail

build=$1
threads=$2
vars=$build/objects/asap7/tea_lane/base/vars.sh
. ./$vars

# Work in the real folder, with the inputs one folder below, because eqcheck refuses links
work=$(realpath -m "$build/eqcheck")
rm -rf "$work"
mkdir -p "$work/in"

echo "eqcheck: libraries"
mkdir -p "$work/in/libs"
libraries=()
reference_libraries=()
for lib in $SLOW_LIB_FILES; do
  name=$(basename "$lib" .gz)
  case $lib in *.gz) gzip -dc "$lib" ;; *) cat "$lib" ;; esac > "$work/in/libs/$name"
  libraries+=("in/libs/$name")
  reference_libraries+=(--lib "$work/in/libs/$name")
done

# Read the kit cells that the RTL instantiates from the libraries
echo "eqcheck: reference of the RTL without the scan outputs"
gatesyn ref --top tea_lane "${reference_libraries[@]}" --remove-port scan_out -o "$work/in/reference.v" $VERILOG_FILES

echo "eqcheck: placed netlist with the scan outputs made internal"
sed -e 's/^\(\s*\)output \(\[1:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module tea_lane/,/);/ s/\bscan_out\b,\?//' \
    "$build/tea_lane.place.v" > "$work/in/placed.v"

echo "eqcheck: synthesis stages"
cp -r "$build/synth/stages" "$work/in/stages"
cp tools/eqcheck_lane.yaml "$work/job.yaml"
echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]" >> "$work/job.yaml"

echo "eqcheck: proving"
cd "$work"
eqcheck --config job.yaml
