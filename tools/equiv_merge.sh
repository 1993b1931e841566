#!/usr/bin/env bash
# Equivalence of two versions of the response merge. Usage: tools/equiv_merge.sh FIRST.sv SECOND.sv
# The two files hold one module of the merge, tarpon_merge or one of its parts, and the rest
# comes from rtl/.
set -euo pipefail
first=$1 second=$2
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# WORK FOLDER
# The checker refuses a path through a symbolic link, and build/ may be one.
work_root=${EQUIV_WORK:-build/equiv}
mkdir -p "$work_root"
work=$(realpath "$work_root")/merge
rm -rf "$work"
mkdir -p "$work/in"

# INPUTS
cp "$first" "$work/in/first.sv"
cp "$second" "$work/in/second.sv"
module=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$first" | head -1)
[ -n "$module" ] && [ -f "rtl/top/$module.sv" ] || { echo "no merge module in $first"; exit 1; }
sources=()
for file in rtl/tarpon_pkg.sv rtl/lib/tarpon_clock_gate.sv rtl/top/tarpon_gated_register.sv rtl/top/tarpon_merge_select.sv rtl/top/tarpon_merge_queue.sv rtl/top/tarpon_merge.sv; do
  [ "$file" = "rtl/top/$module.sv" ] || sources+=("$file")
done
for group in SEQ INVBUF SIMPLE; do
  file=$(ls "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* | head -1)
  case $file in
    *.gz) zcat "$file" > "$work/in/$group.lib" ;;
    *) cp "$file" "$work/in/$group.lib" ;;
  esac
done

# REFERENCES AND GATES
# Each version is written as an unoptimised reference and again in generic gates, the form
# that the checker reads as a candidate. The gates keep every register that is read, so
# that the two versions pair by name.
for version in first second; do
  gatesyn ref --top tarpon_merge --lib "$work/in/SEQ.lib" -o "$work/in/$version.v" --findings "$work/in/$version.findings" \
    "${sources[@]}" "$work/in/$version.sv" > "$work/${version}_ref.log" 2>&1 \
    || { tail -5 "$work/${version}_ref.log"; exit 1; }
  gatesyn --top tarpon_merge --lib "$work/in/SEQ.lib" --lib "$work/in/INVBUF.lib" --lib "$work/in/SIMPLE.lib" \
    --registers keep --block --threads 4 --dump blast="$work/in/$version.gates.v" --stop-after blast \
    "${sources[@]}" "$work/in/$version.sv" > "$work/${version}_gates.log" 2>&1 \
    || { tail -5 "$work/${version}_gates.log"; exit 1; }
done

# JOBS
# Each version is the golden once. Registers are paired one to one and compared from any
# state, with no reset and no input held. The top bit of each queue pointer is read by
# nothing, so the gates drop it and the checker leaves those 24 bits unpaired.
for golden in first second; do
  candidate=$([ $golden = first ] && echo second || echo first)
  cat > "$work/job_$golden.yaml" <<JOB
input_paths:
  - ['in/$golden.v']
  - ['in/$candidate.gates.v']
verilog_design1_top: 'tarpon_merge'
verilog_design2_top: 'tarpon_merge'
liberty_files: ['in/SEQ.lib']
registers: paired
coarse_cells: true
fine_cells: both
clock: ['clk']
report_json: report_$golden.json
threads: 4
budget_wall_s: 600
JOB
done

# PROOF
# Exit 0 alone is a pass; an undecided run (2) fails like a difference (1).
cd "$work"
status=0
for golden in first second; do
  start=$(date +%s)
  code=0
  eqcheck --config "job_$golden.yaml" > "equiv_$golden.log" 2>&1 || code=$?
  grep -h "Found difference for\|Verdict:" "equiv_$golden.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || tail -5 "equiv_$golden.log"
  echo "merge equivalence with the $golden file as golden: exit $code after $(( $(date +%s) - start )) s"
  [ $status -ne 0 ] || status=$code
done
exit $status
