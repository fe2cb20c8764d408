#!/bin/sh
# ---------------------------------------------------------------
# check_tools.sh  Stop when a tool of the flow is missing
# ---------------------------------------------------------------
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator python3 make; do
    if ! command -v "$tool" >/dev/null; then
        echo "tools: $tool is not installed" >&2
        missing=1
    fi
done
exit $missing
