#!/usr/bin/env bash
# Tools, kit and flow scripts that the build needs on the machine. Prints each
# one missing and exits 1 if any is.
set -u

missing=0
for tool in python3 verilator openroad klayout signoff gatesyn eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

if [ ! -x /usr/local/bin/laypnr ]; then
  echo "missing tool: laypnr"
  missing=1
fi

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "missing PDK: ihp-sg13g2 under PDK_ROOT"
  missing=1
fi

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/ihp-sg13g2" ]; then
  echo "missing flow scripts: FLOW_HOME"
  missing=1
fi

exit "$missing"
