#!/bin/sh
# the installed tools that the flow, the checks and the sign-off command call
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys klayout make; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
