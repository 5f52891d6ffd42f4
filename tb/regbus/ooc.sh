#!/usr/bin/env bash
# regs_file with its register mirrors, out of context on grades 8 and 7 or the grades given
cd "$(dirname "$0")/../.." || exit 1
if [ $# -gt 0 ]; then set -- --grade "$@"; fi
exec python3 scripts/ooc.py regs_file "$@"
