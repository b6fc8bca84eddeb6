#!/bin/sh
status=0
for netlist in "$@"; do
    if grep -n "fakeram_256x128" "$netlist"; then
        echo "$netlist names the withdrawn macro fakeram_256x128" >&2
        status=1
    fi
done
exit $status
