#!/bin/sh
# Four-state simulation for the project's own checks.
# usage: tools/simulate.sh [--gates] [--threads N] FILELIST TOP [+PLUSARG ...]
# --gates turns specify blocks off, so kit cell models run with zero delay.
# Keep one thread for gate-level runs: with four, poppy took 47 s on the
# partition's scan shift, which takes 1 s on one.
set -e
options=""
threads=1
while [ $# -gt 0 ]; do
    case "$1" in
        --gates) options="$options -nospecify"; shift ;;
        --threads) threads="$2"; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ]; then
    echo "usage: $0 [--gates] [--threads N] FILELIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
filelist="$1"
top="$2"
shift 2
exec poppy sim $options --threads "$threads" --seed 1 -f "$filelist" --top "$top" "$@"
