#!/bin/bash
# ============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
# equiv.sh NETLIST FOLDER "RTL FILES" TOP THREADS
# Scan is held off (scan_en at 0) and the scan outputs, which the RTL ties
# low, are taken off both designs. eqcheck refuses links and inputs in its
# working folder, so it runs in the real folder with the inputs one below.
set -euo pipefail

netlist=$1
folder=$2
rtl_files=$3
top=$4
threads=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stages=$(readlink -f "$(dirname "$netlist")/synth/stages" 2>/dev/null || true)

libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
             RM_IHPSG13_2P_1024x32_c2_bm_bist; do
    libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

mkdir -p "$folder/in"
folder=$(readlink -f "$folder")
root=$(pwd)

# Reference: the RTL without scan outputs
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --threads "$threads" \
    -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" $rtl_files

# Candidate: the netlist with scan_out turned into a wire
python3 - "$netlist" "$folder/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header = re.sub(r",\s*scan_out\b", "", module[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", module[header_end:])
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    # The RTL reads past the end of an array (the findings name x), where
    # simulation gives x and the netlist any value.
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk, hclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: 900"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    if [ -d "$stages" ]; then echo "hints: ['$stages']"; fi
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
