#!/bin/sh
# Fails a layout log that names an SDC object matching nothing, a clock that
# does not exist, an unconstrained endpoint or an error. An absent or empty
# log fails as well.
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "$log: missing or empty"
        status=1
        continue
    fi
    if grep -nE '\[SDC-002\]|\[WARNING STA-[0-9]+\] .* not found\.|there is no clock|unconstrained endpoints|^\[ERROR|^Error' "$log"; then
        echo "$log: failed"
        status=1
    fi
done
exit $status
