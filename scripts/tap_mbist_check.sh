#!/usr/bin/env bash
set -u

out=${1:?usage: scripts/tap_mbist_check.sh OUTPUT_DIR [PARTITION_NETLIST TOP_NETLIST IDCODE]}
pipe_netlist=${2:-build/irl_pipe/final/irl_pipe.v}
top_netlist=${3:-build/irl_top/final/irl_top.v}
idcode=${4:-0x31C1D001}
cpus=${TEST_CPUS:-0-3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

for file in "$pipe_netlist" "$top_netlist" scripts/tap_mbist_tb.sv tools/tools.mk; do
  [ -f "$file" ] || { echo "$file is missing, so the check cannot run"; exit 1; }
done
mkdir -p "$out/cells"

# SIMULATOR COMMAND
# Taken from the tool settings, so that this script names no tool.
sim_command() {
  make -s --no-print-directory -f tools/tools.mk --eval "show: ; @echo \$(call sim_command,$1,$2,1)" show
}
sim_command files.f top > /dev/null || { echo "no simulator command in tools/tools.mk"; exit 1; }

# CELL MODELS
models=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v 2>/dev/null | sort)
[ -n "$models" ] || { echo "no cell models in $platform/verilog/stdcell"; exit 1; }
python3 scripts/cell_flavors.py --output "$out/cells/flavors.v" $models > /dev/null || exit 1
{
  echo +nospecify
  for file in $models "$platform/verilog/stdcell/empty.v" "$out/cells/flavors.v"; do echo "-v $file"; done
  echo tb/models/fakeram7_64x28.sv
  echo tb/models/fakeregfile_128x64.sv
} > "$out/cells/cells.f"

# $1 run name, $2 top netlist, then plusargs
run() {
  local name=$1 netlist=$2
  shift 2
  mkdir -p "$out/$name"
  printf '%s\n' "-f $out/cells/cells.f" "$pipe_netlist" "$netlist" scripts/tap_mbist_tb.sv > "$out/$name/files.f"
  taskset -c "$cpus" $(sim_command "$out/$name/files.f" tap_mbist_tb) "+idcode=${idcode#0x}" "$@" > "$out/$name/sim.log" 2>&1 \
    && grep -q "^tap check: 0 wrong" "$out/$name/sim.log"
}

passed=0
failed=0
verdict() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$2: FAIL"
    grep -h "^wrong: \|rror" "$out/$2/sim.log" | head -n 6
  fi
}

# CODES, LENGTHS, RUN LENGTH, ABORT
run facts "$top_netlist"
verdict $? facts
grep -h "^least wait\|reason 7 for" "$out/facts/sim.log"

# FAIL MAP
# A stuck bit in memory j of every partition must set flags 8p + j, and one in every memory of
# partition p flags 8p to 8p + 7.
memories=(g_row[0].u_sketch_row g_row[1].u_sketch_row g_row[2].u_sketch_row g_row[3].u_sketch_row
  u_source_table.u_bucket_sram u_source_table.u_profile_sram
  u_destination_table.u_bucket_sram u_destination_table.u_profile_sram)
for memory in 0 1 2 3 4 5 6 7; do
  run "memory_$memory" "$top_netlist" "+mbist_stuck=${memories[$memory]}" \
    "+expect_fail=$(printf '%016x' $((0x0101010101010101 << memory)))"
  verdict $? "memory_$memory"
done
for pipe in 0 1 2 3 4 5 6 7; do
  run "pipe_$pipe" "$top_netlist" "+mbist_stuck=u_pipe$pipe.u_macro" \
    "+expect_fail=$(printf '%016x' $((0xff << (8 * pipe))))"
  verdict $? "pipe_$pipe"
done

# BAD NETLIST
# A copy of the top whose u_pipe5 fail flags 5 and 7 are crossed. The stuck destination profile
# memory of u_pipe5 must then read as flag 45, and the run must fail on it.
mkdir -p "$out/bad"
python3 - "$top_netlist" "$out/bad/irl_top.v" <<'EOF' || exit 1
import re, sys
text = open(sys.argv[1]).read()
start = text.index(" u_pipe5 (")
head = re.compile(r"\.mbist_fail\(\{([^}]*)\}\)").search(text, start)
nets = [net.strip() for net in head[1].split(",")]
if len(nets) != 8:
    sys.exit(f"u_pipe5 mbist_fail has {len(nets)} nets")
nets[0], nets[2] = nets[2], nets[0]
open(sys.argv[2], "w").write(text[:head.start(1)] + ",\n    ".join(nets) + text[head.end(1):])
EOF
if run bad "$out/bad/irl_top.v" +mbist_stuck=u_pipe5.u_destination_table.u_profile_sram \
  +expect_fail=0000800000000000; then
  echo "bad: the check passes a netlist with crossed fail flags"
  failed=$((failed + 1))
elif grep -q "^wrong: fail flags 0000200000000000, expected 0000800000000000" "$out/bad/sim.log"; then
  echo "bad: crossed fail flags found, $(grep -h '^wrong: fail flags' "$out/bad/sim.log")"
  passed=$((passed + 1))
else
  echo "bad: the run stopped without reading flag 45"
  tail -n 6 "$out/bad/sim.log"
  failed=$((failed + 1))
fi

echo "tap mbist: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
