#!/bin/sh
# ------------------------------------------------------------------
# gate_sim.sh
# Netlist run of a check harness in the simulator
# ------------------------------------------------------------------

# Arguments: the harness top, the number of scan chains, then sources
# and plusargs. The kit's cell models run without their specify blocks.
top=$1
chains=$2
shift 2

exec ${SIM_EXE:-poppy} sim --top "$top" -G CHAINS="$chains" -nospecify --threads 2 --seed 1 "$@"
