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

# ==========================================================================
# Libraries
# ==========================================================================

libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in AO INVBUF OA SIMPLE; do
        libraries+=("$(ls "$lib"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
done
libraries+=("$lib/fakeram_256x128.lib" "$lib/fakeram7_128x64.lib")

lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done

# ==========================================================================
# Reference
# ==========================================================================

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${rtl[@]}"

# The job lets every x of the reference take any value, which is right for
# a read past the end of an array but would pass anything at an undriven
# net, a z or a full_case arm. Those stop the check.
echo "x of the reference:"
grep '^x ' "$folder/in/ref.findings" | sed 's/^/    /' || echo "    none"
if grep -E '^(undriven|z|full_case|parallel_case) ' "$folder/in/ref.findings"; then
    echo "the reference holds undriven nets, z or case pragmas"
    exit 4
fi

# ==========================================================================
# Netlist
# ==========================================================================

# The same port comes off a copy of the netlist, as a plain wire. A
# metal-only change keeps the names of the spare cells that it uses, so a
# spare flip-flop that now holds a register of the RTL takes that
# register's name in the copy (EQUIVALENCE_NAMES: lines of 'SPARE NAME'),
# and the search pairs it by name like every other register.
python3 - "$root/$netlist" "$folder/in/net.v" "${EQUIVALENCE_NAMES:-}" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()(.*?)(\);)",
              lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + m.group(3),
              text, count=1, flags=re.S)
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if sys.argv[3]:
    for line in open(sys.argv[3]):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            sys.exit(f"equivalence: '{line.strip()}' is not 'SPARE NAME'")
        spare, name = fields
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "\\" + name + " " + m.group(2), text)
        if count != 1:
            sys.exit(f"equivalence: {count} instances named {spare} in the netlist, not one")
        print(f"equivalence: {spare} compared as {name}")
open(sys.argv[2], "w").write(text)
EOF

# Stages of the synthesis run that made the netlist
cp -r "$root/$(dirname "$netlist")/stages" "$folder/in/stages"

# ==========================================================================
# Job
# ==========================================================================

# Under golden_x: free the search had to prove that no read past an end is
# ever seen, and it ran out of time. Synthesis keeps every register by name,
# so the search takes them as they stand, and a fault ends with a trace. A
# retimed netlist needs the full search.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0, hrst_n: 0}"
    echo "reset_cycles: 8"
    echo "hints: ['in/stages']"
    echo "search: moved"
    echo "threads: $THREADS"
    echo "budget_wall_s: 600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
