#!/bin/sh
# scan_sim.sh SOURCES.f TOP [+PLUSARG ...]
# Four states from X, with the cells' specify blocks left out.
set -e
sources=$1
top=$2
shift 2
exec poppy sim -f "$sources" --top "$top" -nospecify --timescale 1ns/1ps --seed 1 "$@"
