#!/bin/bash
# The team tools come with the machine and have no package, so a missing
# one can only stop the run.
missing=""
for command in gatesyn laypnr poppy eqcheck; do
  command -v "$command" > /dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "team tools not installed:$missing" >&2
  exit 1
fi
