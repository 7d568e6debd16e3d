#!/usr/bin/env bash
# ==============================================================================
# require.sh : the team's own tools must be on PATH
# ==============================================================================
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" > /dev/null; then
    echo "found $tool: $("$tool" --version 2>&1 | head -n 1)"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
