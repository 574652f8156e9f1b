#!/usr/bin/env bash
# Four-state simulation of a gate-level netlist with the kit's cell models, timing left out:
# sim_netlist.sh -f FILES.f --top TOP [plusargs]
exec poppy sim --threads "${SIM_THREADS:-4}" -nospecify "$@"
