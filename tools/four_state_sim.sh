#!/usr/bin/env bash
# Four-state testbench run
# usage: tools/four_state_sim.sh TOP WORK_DIR SOURCE... +PLUSARG...
set -euo pipefail

# Compile and run at once; an $error or a failed assertion gives a non-zero exit
top=$1
work=$2
shift 2
exec poppy sim --timescale 1ns/1ps --top "$top" --cache "$work" "$@"
