#!/usr/bin/env bash
# ==========================================================================
# equivalence.sh: eqcheck of a layout netlist against the RTL
# ==========================================================================
set -euo pipefail

top=$1
netlist=$2
folder=$3
shift 3
rtl=("$@")
root=$(pwd)
lib=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in AO INVBUF OA SIMPLE; do
        libraries+=("$(ls "$lib"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
done
libraries+=("$lib/fakeram_256x128.lib" "$lib/fakeram7_128x64.lib")

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${rtl[@]}"

# The same port comes off a copy of the netlist, as a plain wire
python3 - "$root/$netlist" "$folder/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()(.*?)(\);)",
              lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + m.group(3),
              text, count=1, flags=re.S)
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# Synthesis names the levels of kept modules with a slash in its stages and
# with a dot in the flat netlist. The stages take the netlist's names, so
# that the hints pair with its cells.
cp -r "$root/build/$top/stages" "$folder/in/stages"
python3 - "$folder/in/stages" <<'EOF_NAMES'
import pathlib, re, sys
for path in pathlib.Path(sys.argv[1]).iterdir():
    if path.suffix not in (".v", ".txt", ".tsv"):
        continue
    text = path.read_text()
    if path.suffix == ".v":
        text = re.sub(r"\\\S+", lambda m: m.group(0).replace("/", "."), text)
    else:
        text = "\n".join(line if line.startswith("#") else line.replace("/", ".") for line in text.split("\n"))
    path.write_text(text)
EOF_NAMES

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "reset: {rst_n: 0, hrst_n: 0}"
    echo "reset_cycles: 8"
    echo "unset_registers: chosen_after_reset"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
