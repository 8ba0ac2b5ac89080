#!/bin/bash
# Install build prerequisites
set -u

# Debian packages for make, the scripts and the pictures
packages=""
for pair in make:make python3:python3 rsync:rsync git:git; do
    command -v "${pair%%:*}" >/dev/null 2>&1 || packages="$packages ${pair#*:}"
done
if [ -n "$packages" ]; then
    echo "install: apt-get install$packages"
    apt-get update -q && apt-get install -y -q $packages || exit 1
fi

# Python packages: the ECO patch generator proves its patch with a SAT solver.
if ! python3 -c "import pysat.solvers" >/dev/null 2>&1; then
    echo "install: pip install python-sat==1.9.dev27"
    python3 -m pip install -q python-sat==1.9.dev27 || exit 1
fi

# Report what the flow needs from the machine's own tool set.
missing=0
for tool in signoff openroad yosys verilator klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install: $tool is not on PATH"
        missing=1
    fi
done
for path in "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" "${FLOW_HOME:-/opt/orfs/flow}"; do
    if [ ! -d "$path" ]; then
        echo "install: $path is missing"
        missing=1
    fi
done
exit $missing
