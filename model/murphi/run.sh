#!/bin/sh
# Builds and runs the two slice protocol models. Usage: run.sh [OUTDIR]
set -u

out=${1:-build/murphi}
threads=${MODEL_THREADS:-2}
here=$(dirname "$0")

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found: apt-get install -y rumur" >&2
  exit 1
fi

mkdir -p "$out"
status=0
for model in slice_messages slice_pipeline; do
  rumur --threads "$threads" --output "$out/$model.c" "$here/$model.m" || exit 1
  gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread || exit 1

  start=$(date +%s)
  if "$out/$model" > "$out/$model.log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$model.log")
  echo "$model: $result, ${states:-?} states, ${seconds} s (log in $out/$model.log)"
done
exit $status
