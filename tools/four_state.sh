#!/usr/bin/env bash
# Four-state simulation of a file list: four_state.sh -f FILES.f --top TOP [--seed N] [plusargs]
exec poppy sim --threads "${SIM_THREADS:-2}" "$@"
