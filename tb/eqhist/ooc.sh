#!/usr/bin/env bash
# hold_off, hop_equalizer, store_scale and echo_summer, out of context on grades 8 and 7 or the grades given
cd "$(dirname "$0")/../.." || exit 1
if [ $# -gt 0 ]; then set -- --grade "$@"; fi
exec python3 scripts/ooc.py eqhist "$@"
