#!/usr/bin/env bash
# Tools that the build needs

status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator yosys python3; do
  if command -v "$tool" > /dev/null; then
    echo "tools: $tool found at $(command -v "$tool")"
  else
    echo "tools: $tool missing"
    status=1
  fi
done
exit $status
