#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/simulate.sh FILE_LIST TOP rtl|gates [--random-start=SEED:MODULE] [PLUSARGS...]" >&2
  exit 2
fi
list=$1
top=$2
kind=$3
shift 3

# netlists run on the kit's cell models without their specify blocks
options=(--threads 1)
case $kind in
  rtl) ;;
  gates) options+=(-nospecify) ;;
  *) echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

# a random start runs MODULE and everything below it in two states
if [[ ${1:-} == --random-start=* ]]; then
  start=${1#--random-start=}
  options+=("--two-state=random:${start%%:*}" --two-state-module "${start#*:}")
  shift
fi

exec poppy sim "${options[@]}" -f "$list" --top "$top" "$@"
