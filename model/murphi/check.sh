#!/bin/bash
# Murphi model run

set -u -o pipefail

model=$1
profile=$2
fault=$3
expect=${4:-}
build=${BUILD:?BUILD not set}
threads=${THREADS:-4}
name=${model}_p${profile}_f${fault}

# Generate the variant
mkdir -p "$build"
sed -e "s/^  PROFILE: 0;/  PROFILE: $profile;/" -e "s/^  FAULT: 0;/  FAULT: $fault;/" \
  "$model.m" > "$build/$name.m"
if ! grep -q "^  FAULT: $fault;" "$build/$name.m"; then
  echo "FAIL $name: no FAULT constant to set"
  exit 1
fi

# Compile the verifier
begin=$(date +%s)
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }
compile=$(( $(date +%s) - begin ))

# Run it
start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

# Judge the result
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states, ${seconds} s, compiled in ${compile} s"
    exit 0
  fi
  echo "FAIL $name: exit $status, $states, ${seconds} s"
  sed -n '/error trace for the error/,/End of the error trace/p' "$build/$name.log" | head -400
  grep "not hit\|failed\|deadlock" "$build/$name.log" | head
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "PASS $name fails as planted: $(grep -m1 -F "$expect" "$build/$name.log" | sed 's/^[[:space:]]*//')"
  sed -n '/error trace for the error/,/End of the error trace/p' "$build/$name.log" > "$build/$name.trace"
  echo "  trace of $(grep -c '^Rule' "$build/$name.trace") cycles in $build/$name.trace"
  exit 0
fi
echo "FAIL $name: planted fault not found (exit $status, expected \"$expect\")"
exit 1
