#!/bin/bash
missing=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "missing tool: $command"
    missing=1
  fi
done
exit $missing
