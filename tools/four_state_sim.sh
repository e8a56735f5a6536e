#!/bin/sh
# usage: four_state_sim.sh FILE_LIST TOP [+PLUSARG ...]
# registers start unknown; the kit's cell models run without their specify blocks
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 -nospecify --threads 3 "$@"
