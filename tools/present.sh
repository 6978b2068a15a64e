#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# present.sh : fail unless every tool of the flow is installed
# ----------------------------------------------------------------------------
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys python3 taskset; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
