#!/usr/bin/env bash
# usage: [RESET='rst_n: 0' RESET_CYCLES=N] mutant_proof.sh OUT TOP RTL_FILE MUTATED_COPY WALL_S [--blackbox MODULE]... [RTL]...
# Proves a mutated copy of one RTL file equal to the real RTL at module TOP,
# in both directions. Exit 0 only when both directions pass.
# Without RESET both designs may power up in any state (mode replace); with
# it both start from the reset held for RESET_CYCLES (mode reset), and UNSET
# says what registers that the reset leaves unset may power up as.
set -u

out=$1
top=$2
real_file=$3
mutated_copy=$4
wall=$5
shift 5

boxes=()
rtl=()
while [ $# -gt 0 ]; do
  case $1 in
    --blackbox) boxes+=(--blackbox "$2"); shift 2 ;;
    *) rtl+=("$1"); shift ;;
  esac
done

lib_dir=${ASAP7_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_256x32.lib")

# the checker refuses a path through a symbolic link and inputs in its own folder
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/in"

mutated_rtl=()
found=0
for file in "${rtl[@]}"; do
  if [ "$file" = "$real_file" ]; then
    mutated_rtl+=("$mutated_copy")
    found=1
  else
    mutated_rtl+=("$file")
  fi
done
if [ $found -ne 1 ]; then
  echo "FAIL: $real_file is not among the RTL files"
  exit 5
fi
if cmp -s "$real_file" "$mutated_copy"; then
  echo "note: the mutated copy equals $real_file"
fi

# references of both designs
for side in real mutated; do
  if [ $side = real ]; then files=("${rtl[@]}"); else files=("${mutated_rtl[@]}"); fi
  gatesyn ref --top "$top" "${boxes[@]}" $(printf -- '--lib %s ' "${libs[@]}") \
    --findings "$out/in/$side.findings" -o "$out/in/$side.v" "${files[@]}" > "$out/ref_$side.log" 2>&1 \
    || { echo "FAIL: reference of the $side design, see $out/ref_$side.log"; exit 5; }
done
if ! cmp -s "$out/in/real.v.boxes" "$out/in/mutated.v.boxes"; then
  echo "FAIL: the two references have different black boxes"
  exit 5
fi

# each reference lowered to gates, which the checker takes as a candidate; an
# x of the reference becomes 0 there, so a reachable x shows as a difference
# against the other reference and never passes
for side in real mutated; do
  yosys -q -l "$out/gates_$side.log" -p "read_verilog -icells -lib $out/in/real.v.boxes; \
    read_verilog -icells $out/in/$side.v; hierarchy -top $top; techmap; setundef -zero; opt_clean; \
    write_verilog -noattr -noexpr -selected $out/in/${side}_gates.v" > /dev/null 2>&1 \
    || { echo "FAIL: lowering of the $side reference, see $out/gates_$side.log"; exit 5; }
done

clocks="['clk']"
if grep -q "input ring_clk;" "$out/in/real.v"; then clocks="['clk', 'ring_clk']"; fi
constants=""
if grep -q "input test_mode;" "$out/in/real.v"; then constants="constants: {test_mode: 0}"; fi
if grep -q "input scan_en;" "$out/in/real.v"; then constants="constants: {scan_en: 0, test_mode: 0}"; fi
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')
mode="mode: replace"
if [ -n "${RESET:-}" ]; then
  mode="mode: reset
reset: {$RESET}
reset_cycles: ${RESET_CYCLES:-4}"
  if [ -n "${UNSET:-}" ]; then mode="$mode
unset_registers: $UNSET"; fi
fi

# golden one way, candidate the other
status=0
for pair in "real mutated" "mutated real"; do
  set -- $pair
  job=$out/${1}_vs_$2
  mkdir -p "$job/in"
  cp "$out/in/$1.v" "$out/in/$1.v.boxes" "$job/in/"
  cp "$out/in/${2}_gates.v" "$job/in/"
  cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/$1.v', 'in/$1.v.boxes']
  - ['in/${2}_gates.v', 'in/$1.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
$mode
golden_x: free
coarse_cells: true
fine_cells: both
clock: $clocks
control_rule: off
$constants
budget_wall_s: $wall
threads: ${EQ_THREADS:-1}
trace_vcd: difference.vcd
report_json: report.json
log_file: eqcheck.log
EOF
  (cd "$job" && timeout $((wall + 600)) eqcheck --config job.yaml > run.log 2>&1)
  code=$?
  echo "$1 against $2: exit $code, $(grep -o 'Verdict: .*' "$job/run.log" | cut -c 1-300)"
  if [ $code -ne 0 ]; then status=$code; fi
done
exit $status
