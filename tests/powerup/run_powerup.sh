#!/bin/bash
# Power-up runs of srio_port from all ones and from random register states
#
# run_powerup.sh FOLDER STARTS THREADS SOURCE...

set -o pipefail
folder=$1
starts=$2
threads=$3
shift 3

# build once, with every variable of the design set at run time
rm -rf "$folder"
mkdir -p "$folder/logs"
echo "powerup: building the testbench"
if ! verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module powerup_tb \
    --timescale 1ns/1ps -Itb --Mdir "$folder/obj" -j "$threads" -o powerup_tb "$@" > "$folder/build.log" 2>&1; then
  echo "powerup: FAIL, the testbench did not build (see $folder/build.log)"
  exit 1
fi

# Start 0 begins from all ones, every other start from the random state of its seed.
run_start() {
  local start=$1
  local state="+verilator+rand+reset+2 +verilator+seed+$start"
  local name="random state $start"
  if [ "$start" -eq 0 ]; then
    state="+verilator+rand+reset+1"
    name="all ones"
  fi
  local log="$folder/logs/start_$start.log"
  timeout 60 "$folder/obj/powerup_tb" $state +seed=$start > "$log" 2>&1
  if grep -q '^POWERUP PASS' "$log" && ! grep -q -E '^POWERUP FAIL|%Error' "$log"; then
    echo "powerup: start $start, $name: pass"
  else
    echo "powerup: start $start, $name: FAIL, $(grep -m 1 -E '^ERROR|POWERUP FAIL|Error' "$log" || tail -n 1 "$log")"
  fi
}
export -f run_start
export folder

echo "powerup: $((starts + 1)) starts on $threads threads"
seq 0 "$starts" | xargs -P "$threads" -I{} bash -c 'run_start {}' | tee "$folder/starts.log"

failed=$(grep -c ': FAIL' "$folder/starts.log")
finished=$(grep -c '^powerup: start ' "$folder/starts.log")
echo "powerup: $failed of $((starts + 1)) starts failed"
if [ "$failed" -ne 0 ] || [ "$finished" -ne $((starts + 1)) ]; then
  exit 1
fi
