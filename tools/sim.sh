#!/usr/bin/env bash
# Four-state simulation with Poppy
#
# usage: tools/sim.sh --top MODULE [--threads N] [--seed N] [-D NAME[=VALUE]]... FILE... [+PLUSARG]...

set -euo pipefail

top=
threads=1
seed=1
words=()
while (( $# > 0 )); do
  case $1 in
    --top) top=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    -D) words+=("-D" "$2"); shift 2 ;;
    *) words+=("$1"); shift ;;
  esac
done
if [[ -z $top ]]; then
  echo "sim.sh: no --top given" >&2
  exit 2
fi

# Run from X, without specify blocks, on a fixed number of threads
# Files without a timescale take 1ns/1ps. The exit code is non-zero after
# $fatal, $error or a failed assertion.
exec poppy sim --top "$top" --threads "$threads" --build-threads "$threads" --seed "$seed" \
  --timescale 1ns/1ps -nospecify "${words[@]}"
