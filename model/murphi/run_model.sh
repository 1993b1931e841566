#!/bin/bash
# Usage: run_model.sh BUILD NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or a pattern of the errors that a planted fault must give.
set -u -o pipefail

build=$1
name=$2
model=$3
expected=$4
shift 4
threads=${MODEL_THREADS:-2}
seconds=${MODEL_SECONDS:-300}
here=$(dirname "$0")

mkdir -p "$build"
rm -f "$build/$name.result"

# CONFIGURATION
# Each override must match exactly one constant line, so a renamed constant
# cannot leave a run on its default size.
cp "$here/$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant: -\?[0-9]*;" "$build/$name.m")" != 1 ]; then
    echo "$name: no constant $constant in $model.m"
    exit 1
  fi
  sed -i "s/^\(  $constant: \)-\?[0-9]*;/\1$value;/" "$build/$name.m"
done

# VERIFIER
rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$build/$name.c" "$build/$name.m" || exit 1
gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# RUN
start=$SECONDS
timeout "$seconds" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
states=$(grep -ao '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 | cut -d' ' -f1)
error=$(grep -a -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ $status = 124 ]; then
  verdict="FAIL (over $seconds s)"
elif [ "$expected" = pass ]; then
  if [ $status = 0 ] && grep -q 'No error found' "$build/$name.log"; then
    verdict=pass
  else
    verdict="FAIL ($error)"
  fi
elif [ $status != 0 ] && echo "$error" | grep -qE "$expected"; then
  verdict="caught ($error)"
else
  verdict="FAIL (planted fault not caught: ${error:-no error})"
fi

printf '%-28s %12s %6s  %s\n' "$name" "${states:--}" "$elapsed" "$verdict" | tee "$build/$name.line"
case $verdict in
  FAIL*) exit 1 ;;
esac
mv "$build/$name.line" "$build/$name.result"
