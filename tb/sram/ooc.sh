#!/usr/bin/env bash
# sram_delay with the image's SRAM pins, out of context on grades 8 and 7 or the grades given
cd "$(dirname "$0")/../.." || exit 1
if [ $# -gt 0 ]; then set -- --grade "$@"; fi
exec python3 scripts/ooc.py sram_delay "$@"
