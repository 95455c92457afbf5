#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
inputs=()
settings=()
outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -s) settings+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    *) echo "stage.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: stage.sh STAMP [-i INPUT]... [-s NAME=VALUE]... [-o OUTPUT]... -- COMMAND..." >&2
  exit 2
fi
shift
name=$(basename "$stamp" .stamp)

# CONTENT KEY
# A missing input stops the stage, so a stage never passes on a file that is not there.
key=$(
  for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stage $name: input $file is missing" >&2
      exit 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  printf '%s\n' "${settings[@]}" "$*"
)
key=$(printf '%s\n' "$key" | sha256sum | cut -d' ' -f1)

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] || current=no
for file in "${outputs[@]}"; do
  [ -e "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "stage $name: inputs unchanged"
  exit 0
fi

# RUN
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
log=${stamp%.stamp}.log
echo "stage $name: running, log in $log"
start=$(date +%s)
for setting in "${settings[@]}"; do
  export "${setting?}"
done
if ! "$@" > "$log" 2>&1; then
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s, last lines of $log:" >&2
  tail -n 25 "$log" >&2
  exit 1
fi
for file in "${outputs[@]}"; do
  if [ ! -e "$file" ]; then
    echo "stage $name: FAILED, $file was not written" >&2
    exit 1
  fi
done
seconds=$(( $(date +%s) - start ))
echo "$key" > "$stamp"
printf '%s %s s\n' "$name" "$seconds" >> "$(dirname "$stamp")/times.txt"
echo "stage $name: done in $seconds s"
