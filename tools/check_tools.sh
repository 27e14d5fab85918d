#!/bin/bash
# Check the installed tools
missing=0
for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: missing $tool"
    missing=1
  else
    echo "tools: found $tool"
  fi
done
exit "$missing"
