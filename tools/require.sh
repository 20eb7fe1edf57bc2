#!/usr/bin/env bash
# Fails, naming the first missing one, unless every tool that the build and the tests call is on PATH.
set -euo pipefail
for tool in gatesyn laypnr poppy eqcheck openroad klayout verilator signoff; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all on PATH"
