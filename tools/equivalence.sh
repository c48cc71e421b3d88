#!/bin/sh
# tools/equivalence.sh TOP NETLIST OUT_DIR RTL_FILES.., with the stages of
# synthesis as hints in EQUIV_HINTS and the clocks in EQUIV_CLOCKS (clk by
# default). The proof is in functional mode, with scan_en held low and the
# scan outputs taken off both designs. Arguments before the RTL files, such
# as --blackbox MODULE, go to the reference's synthesis.
set -eu
top=$1
netlist=$2
out=$3
shift 3

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$out/in"
out=$(realpath "$out")
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for tag in $ASAP7_USE_VT; do
  tag=${tag%VT}
  libs="$libs $platform/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib"
  libs="$libs $platform/asap7sc7p5t_AO_${tag}VT_SS_nldm_211120.lib.gz"
  libs="$libs $platform/asap7sc7p5t_INVBUF_${tag}VT_SS_nldm_220122.lib.gz"
  libs="$libs $platform/asap7sc7p5t_OA_${tag}VT_SS_nldm_211120.lib.gz"
  libs="$libs $platform/asap7sc7p5t_SIMPLE_${tag}VT_SS_nldm_211120.lib.gz"
done

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# reference from the RTL
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -o "$out/in/ref.v" \
  --findings "$out/ref.findings" "$@" > "$out/ref.log" 2>&1
cp "$netlist" "$out/in/net.v"
[ -f "$out/in/ref.v.boxes" ] || touch "$out/in/ref.v.boxes"
rm -rf "$out/in/stages"
cp -r "$EQUIV_HINTS" "$out/in/stages"

clocks=""
for clock in ${EQUIV_CLOCKS:-clk}; do
  clocks="$clocks${clocks:+, }'$clock'"
done
# with several clocks eqcheck leaves the rule between their domains off
control=""
[ "$clocks" = "'${EQUIV_CLOCKS:-clk}'" ] || control="control_rule: off"

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
$control
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${NUM_CORES:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
eqcheck --config job.yaml
