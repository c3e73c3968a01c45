#!/usr/bin/env bash
# Stands in for nextpnr-ecp5 in the self-test of flow/pnr_race.py. The seed picks
# the behaviour: 101 routes forever, 102 finishes normally after one second,
# 103 fails, 104 exits 0 without finishing its log.
seed=""; log=""; cfg=""; report=""
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2;;
    -l) log=$2; shift 2;;
    --textcfg) cfg=$2; shift 2;;
    --report) report=$2; shift 2;;
    *) shift;;
  esac
done
echo "Info: Running main router loop..." > "$log"
case "$seed" in
  101) i=0; while true; do i=$((i + 1)); echo "Info:     iter=$i wires=1000 overused=3 overuse=3 archfail=NA" >> "$log"; sleep 0.2; done;;
  102) sleep 1; echo "config" > "$cfg"; echo "{}" > "$report"; echo "Info: Program finished normally." >> "$log"; exit 0;;
  103) echo "ERROR: placement failed" >> "$log"; exit 1;;
  104) echo "config" > "$cfg"; echo "{}" > "$report"; exit 0;;
  *) echo "ERROR: unknown seed $seed" >> "$log"; exit 2;;
esac
