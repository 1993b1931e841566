#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL. Usage: tools/equiv.sh LEVEL NETLIST SOURCES...
# Two proofs, both of which must pass: the RTL against the synthesized netlist (1_synth.v beside
# NETLIST), guided by the synthesis stages, and the synthesized netlist against NETLIST with the
# registers paired one to one by name. The placement copies the clock gates of spread registers,
# and the paired proof takes such copies; the RTL against the routed netlist in one step found
# no relation for the registers behind the copies in 600 s.
set -euo pipefail
level=$1 netlist=$2
shift 2
stages=$(dirname "$netlist")/stages
synthesized=$(dirname "$netlist")/1_synth.v
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# WORK FOLDER
# The checker refuses a path through a symbolic link, and build/ may be one.
work_root=${EQUIV_WORK:-build/equiv}
mkdir -p "$work_root"
work=$(realpath "$work_root")/$level
rm -rf "$work"
mkdir -p "$work/in"

# CANDIDATE AND STAGES
# Taken first, so that a layout run that rewrites them meanwhile can't mix two builds.
# The reference loses scan_out and the candidate holds scan_en at 0, since scan is not in the
# RTL's function.
copy_netlist() {
python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*scan_out,", "", text[:header_end])
header = re.sub(r",\s*scan_out\s*$", "", header)
body = re.sub(r"output (\[\d+:0\] )?scan_out;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text[header_end:], count=1)
# The chains pass through the banks, whose scan inputs the RTL ties low; in function mode a
# bank does not read them, as its own check proves, so the copy ties them low as well.
body = re.sub(r"\.scan_in\(\{[^}]*\}\)", ".scan_in(4'b0000)", body)
open(sys.argv[2], "w").write(header + body)
PY
}
copy_netlist "$netlist" "$work/in/netlist.v"
copy_netlist "$synthesized" "$work/in/synthesized.v"
cp -r "$stages" "$work/in/stages"

# LIBRARIES
# Every flavour that the netlist uses, unpacked, with the SRAMs as boxes.
libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in L SL; do
    flavour=$([ $vt = L ] && echo LVT || echo SLVT)
    file=$(ls $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1)
    case $file in
      *.gz) zcat "$file" > "$work/in/${group}_${flavour}.lib" ;;
      *) cp "$file" "$work/in/${group}_${flavour}.lib" ;;
    esac
    libs+=("in/${group}_${flavour}.lib")
  done
done

# REFERENCE
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$work/$lib"); done
gatesyn ref --top "$level" "${lib_options[@]}" --blackbox fakeram_256x64 --blackbox fakeram7_128x64 --blackbox tlb_bank --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@" tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; exit 1; }

# The stages instantiate the banks and SRAMs without defining them. The checker drops the
# whole ladder when one stage can't be read, and without it the top found no relation between
# its registers in 1,084 s, so every stage gets the box modules.
for stage in "$work"/in/stages/*.v; do
  cat "$work/in/reference.v.boxes" >> "$stage"
done

# JOBS
lib_list=$(printf "'%s', " "${libs[@]}")
clocks="['clk']"
reset=""
# The top's registers pair only from a known state: both resets are held for eight ticks, which
# covers the synchronizers and the bank reset pipeline.
if [ "$level" = tarpon_tlb ]; then
  clocks="['clk', 'pclk']"
  reset=$'reset: {rst_n: 0, presetn: 0}\nreset_cycles: 8'
fi
# The RTL against the synthesized netlist, guided by the stages.
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synthesized.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
${reset}
report_json: rtl.json
threads: 4
budget_wall_s: 600
JOB
# The synthesized netlist against the last one, register by register from the first tick. A
# register behind a copy of its clock gate pairs with its twin; the copies are taken to power
# up alike. The clock gates are read as enables: with the merge queues' two reads the top's
# output register stayed undecided behind 36 gate copies, and as enables it is proved.
cat > "$work/paired.yaml" <<JOB
input_paths:
  - ['in/synthesized.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
clock: $clocks
constants: {scan_en: 0}
control_rule: off
cloned_gates: allow
clock_gates: as_enables
report_json: paired.json
threads: 4
budget_wall_s: 600
JOB

# PROOFS
# Exit 0 alone is a pass; an undecided run (2) fails like a difference (1). The second proof
# runs even when the first fails, so that both verdicts are seen.
cd "$work"
start=$(date +%s)
status=0
for job in rtl paired; do
  job_status=0
  eqcheck --config $job.yaml > $job.log 2>&1 || job_status=$?
  echo "$level $job: $(grep -h "Found difference for\|Verdict:" $job.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300 || tail -1 $job.log)"
  [ $job_status -eq 0 ] || { [ $status -ne 0 ] || status=$job_status; }
done
echo "$level equivalence exit $status after $(( $(date +%s) - start )) s"
exit $status
