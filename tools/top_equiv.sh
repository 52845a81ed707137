#!/bin/bash
# Prove the top's netlist equal to its RTL, with the partitions and memories compared at their pins:
# top_equiv.sh OUT_DIR NETLIST STAGES_DIR "LIBS" "RTL" "INCLUDES" ["REMOVED"]
# Outputs named in REMOVED (the scan outputs of a stitched netlist) are taken off both
# sides, and scan_en is then held at 0.
# The checker refuses paths through symbolic links and inputs in its own folder, so the
# job runs in the real build folder with copies of its inputs one folder below.
set -euo pipefail
out=$1 netlist=$2 stages=$3 libs=$4 rtl=$5 includes=$6 removed=${7:-}

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/pass"
mkdir -p "$out/in"

lib_args=() ; for lib in $libs ; do lib_args+=(--lib "$lib") ; done
inc_args=() ; for dir in $includes ; do inc_args+=(-I "$dir") ; done
port_args=() ; for port in $removed ; do port_args+=(--remove-port "$port") ; done

gatesyn ref --top ulcomb_top "${lib_args[@]}" "${inc_args[@]}" --blackbox ulcomb_part "${port_args[@]}" \
    -o "$out/in/ref.v" --findings "$out/in/findings.txt" $rtl > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }

# the netlist copy keeps the removed outputs as inner nets
python3 - "$netlist" "$out/in/net.v" $removed <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
for port in sys.argv[3:]:
    head, body = text.split(";", 1)
    head = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", head, count=1)
    body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, body, count=1)
    if count != 1:
        sys.exit("equivalence: no output %s in the netlist" % port)
    text = head + ";" + body
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$out/in/stages"

# Two clocks, so the pulse rule is off: glitches and crossings are left to the
# crossing check of sign-off.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'ulcomb_top'"
    echo "verilog_design2_top: 'ulcomb_top'"
    echo -n "liberty_files: ["
    sep=""
    for lib in $libs ; do echo -n "$sep'$lib'" ; sep=", " ; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    [ -z "$removed" ] || echo "constants: {scan_en: 0}"
    echo "budget_wall_s: 1800"
    echo "threads: ${EQUIV_THREADS:-2}"
    echo "report_json: 'report.json'"
} > "$out/job.yaml"

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
cd "$out"
if eqcheck --config job.yaml > equiv.log 2>&1 ; then
    grep -h "Verdict" equiv.log || tail -3 equiv.log
    touch pass
else
    status=$?
    tail -5 equiv.log
    echo "equivalence: no proof (exit $status)"
    exit 1
fi
