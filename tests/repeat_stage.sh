#!/usr/bin/env bash
# Usage: tests/repeat_stage.sh STAGE [BUILD] [OUT]
# Runs one OpenROAD stage (place, cts or groute) twice, side by side, on a copy of the same input database
# from BUILD (default build/icc), each in a scratch folder under OUT (default build/repeat/STAGE), and
# compares the two runs' step digests (reports/<stage>_digests.txt, see design_digest in flow/load.tcl) and
# checkpoints. It prints the first step whose digest differs, and fails if any digest or the checkpoint
# differs. THREADS (default 8) and UPPER_LAYER_ADJUSTMENT (default 0.25) are passed as make passes them.
set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:?usage: tests/repeat_stage.sh place|cts|groute [BUILD] [OUT]}
build=${2:-build/icc}
out=${3:-build/repeat/$stage}
threads=${THREADS:-8}
case $stage in
  place) input=4_2_scan.odb; output=4_place.odb; script=flow/place.tcl; digests=4_place_digests.txt ;;
  cts) input=4_place.odb; output=5_cts.odb; script=flow/cts.tcl; digests=5_cts_digests.txt ;;
  groute) input=5_cts.odb; output=6_groute.odb; script=flow/groute.tcl; digests=6_groute_digests.txt ;;
  *) echo "REPEAT FAIL unknown stage $stage"; exit 2 ;;
esac
if [ ! -f "$build/$input" ]; then
  echo "REPEAT FAIL $build/$input does not exist"
  exit 1
fi

export KIT=${KIT:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} ICC_TOP=icc ICC_SDC=constraints/icc_flow.sdc
export ICC_THREADS=$threads ICC_UPPER_LAYER_ADJUSTMENT=${UPPER_LAYER_ADJUSTMENT:-0.25} QT_QPA_PLATFORM=offscreen TMPDIR=/tmp
pids=()
for run in 1 2; do
  rm -rf "$out/$run"
  mkdir -p "$out/$run/logs"
  cp "$build/$input" "$out/$run/"
  ICC_BUILD=$out/$run openroad -exit -no_init -threads "$threads" "$script" > "$out/$run/logs/$stage.log" 2>&1 &
  pids+=($!)
done
status=0
for run in 1 2; do
  if ! wait "${pids[$((run - 1))]}"; then
    echo "REPEAT FAIL run $run of $stage failed, see $out/$run/logs/$stage.log"
    status=1
  fi
done
[ "$status" = 0 ] || exit 1
for run in 1 2; do
  if [ ! -s "$out/$run/reports/$digests" ] || [ ! -f "$out/$run/$output" ]; then
    echo "REPEAT FAIL run $run wrote no digests or no $output"
    exit 1
  fi
done

first=$(diff <(cat "$out/1/reports/$digests") <(cat "$out/2/reports/$digests") | grep -m1 '^<' | cut -c3-)
sum1=$(sha256sum "$out/1/$output" | cut -c1-16)
sum2=$(sha256sum "$out/2/$output" | cut -c1-16)
echo "$stage run 1: $(wc -l < "$out/1/reports/$digests") steps, $output $sum1"
echo "$stage run 2: $(wc -l < "$out/2/reports/$digests") steps, $output $sum2"
if [ -n "$first" ]; then
  echo "REPEAT FAIL $stage: first step that differs: $first"
  exit 1
fi
if [ "$sum1" != "$sum2" ]; then
  echo "REPEAT FAIL $stage: every step digest is equal, but $output differs byte for byte"
  exit 1
fi
echo "REPEAT PASS $stage: every step digest and $output equal"
