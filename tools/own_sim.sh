#!/bin/bash
# Simulator of the own checks: four states, kit cell models without timing
# Usage: tools/own_sim.sh TOP FILE_LIST [PLUSARGS...]
set -u
top=$1
file_list=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top "$top" -f "$file_list" "$@"
