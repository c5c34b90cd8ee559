#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/sim.sh [--gates] [--lib FILE]... [--define NAME=VALUE]... [--seed N] [--random-start MODULE] --top NAME FILE..."

top=""
seed=1
random_module=""
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top)
      top=$2
      shift 2
      ;;
    --lib)
      options+=(-v "$2")
      shift 2
      ;;
    --define)
      options+=(-D "$2")
      shift 2
      ;;
    --seed)
      options+=(--seed "$2")
      seed=$2
      shift 2
      ;;
    # Two-state run of one module from a random start, drawn from the seed.
    --random-start)
      random_module=$2
      shift 2
      ;;
    # Cell models run without their specify blocks, so a netlist from X
    # settles in zero delay as it does on RTL.
    --gates)
      options+=(-nospecify)
      shift
      ;;
    -*)
      echo "$usage" >&2
      exit 2
      ;;
    *)
      break
      ;;
  esac
done

if [ -z "$top" ] || [ $# -eq 0 ]; then
  echo "$usage" >&2
  exit 2
fi

if [ -n "$random_module" ]; then
  options+=(--two-state=random:"$seed" --two-state-module "$random_module")
fi

command -v poppy > /dev/null || { echo "tools/sim.sh: poppy not found" >&2; exit 2; }

exec poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps "${options[@]}" --top "$top" "$@"
