#!/usr/bin/env bash
# The team's tools that the landing checks call; a missing one fails the run
set -euo pipefail
for command in gatesyn laypnr eqcheck poppy; do
  command -v "$command" >/dev/null || { echo "missing tool: $command"; exit 1; }
done
