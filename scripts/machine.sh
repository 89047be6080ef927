#!/bin/sh
# processor and tool versions of the machine that runs the flow, for the run records
set -e
echo "processor: $(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | head -1)"
if grep -qw avx512f /proc/cpuinfo; then
    echo "avx-512: yes"
else
    echo "avx-512: no"
fi
echo "avx2: $(grep -qw avx2 /proc/cpuinfo && echo yes || echo no)"
echo "cores: $(nproc)"
echo "memory: $(free -g | awk '/^Mem:/ {print $2}') GB"
echo "openroad: $(openroad -version 2>&1 | head -1)"
echo "yosys: $(yosys -V 2>&1 | head -1)"
echo "klayout: $(klayout -zz -v 2>&1 | head -1)"
echo "signoff: $(signoff --version 2>&1 | head -1)"
