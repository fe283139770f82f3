#!/bin/bash
# Four-state simulation for the own checks

# Run the kit's cell models without their timing, since no delays are annotated
set -u
top=$1
file_list=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top "$top" -f "$file_list" "$@"
