#!/bin/bash
# Build and run one Murphi model.
#   run_model.sh MODEL.m BUILD_DIR [NAME CONSTANT=VALUE ...]
# With NAME, the model is run under that name with the given constants
# changed, from a copy in BUILD_DIR.
set -u
model=$1
build=$2
shift 2
name=$(basename "$model" .m)
mkdir -p "$build"

if [ $# -gt 0 ]; then
  name=$1
  shift
  cp "$model" "$build/$name.m"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$build/$name.m"; then
      echo "FAIL $name: no constant $constant in $model"
      exit 1
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$build/$name.m"
  done
  model=$build/$name.m
fi

if ! command -v rumur >/dev/null; then
  apt-get update && apt-get install -y rumur || { echo "FAIL $name: rumur cannot be installed"; exit 1; }
fi

rumur --threads 4 --deadlock-detection off --output "$build/$name.c" "$model" \
  || { echo "FAIL $name: rumur could not translate the model"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "FAIL $name: verifier does not compile"; exit 1; }

start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -a -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ $status -eq 124 ]; then
  echo "FAIL $name: time-out after 300 s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q -a "No error found" "$build/$name.log"; then
  grep -a -A3 "error trace for the error" "$build/$name.log" | head -4
  echo "FAIL $name: exit $status, see $build/$name.log"
  exit 1
fi
echo "PASS $name: ${states:-no state count} (${seconds} s)"
