#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cell_dir="$flow_home/platforms/asap7/verilog/stdcell"

step() { echo "reset sim: $*"; }
fail() { echo "reset sim: FAIL $*"; exit 1; }

usage="usage: scripts/reset_sim.sh [--work DIR] [--design FILE] rtl|NETLIST"
work=""
design_file=design.json
while [ $# -gt 1 ]; do
    case "$1" in
        --work) work="$2"; shift 2 ;;
        --design) design_file="$2"; shift 2 ;;
        *) fail "$usage" ;;
    esac
done
[ $# -eq 1 ] || fail "$usage"
design="$1"

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -d "$cell_dir" ] || fail "no cell models in $cell_dir"
models=("$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v)
[ ${#models[@]} -eq 5 ] && [ -f "${models[0]}" ] || fail "expected 5 RVT cell model files in $cell_dir, found ${#models[@]}"
macro_model="$root/model/fakeregfile_64x64.sv"
bench="$root/tests/cases/reset_sim_tb.sv"
[ -f "$macro_model" ] || fail "$macro_model is missing"
[ -f "$bench" ] || fail "$bench is missing"

if [ "$design" = rtl ]; then
    name=rtl
else
    [ -f "$design" ] || fail "$design does not exist"
    name=$(basename "$design" .v)
fi
work="${work:-$root/build/reset_sim/$name}"
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
step "simulating $design in $work"

# Elaborate the RTL with Yosys
# Icarus can't elaborate the unpacked arrays of structs in the queue ports, so the RTL
# is simulated as Yosys elaborates it, with processes as multiplexers and flops and no
# optimization. Its multiplexers pass X where an if statement would take the else branch.
# The assertions are removed, because they judge only traffic and fire on X before reset.
if [ "$design" = rtl ]; then
    command -v yosys >/dev/null || fail "yosys is not installed"
    files=$(cd "$root" && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
        || fail "$design_file names no RTL files"
    files=$(for file in $files; do echo -n "$root/$file "; done)
    {
        echo "(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule"
        echo "(* blackbox *) module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in,"
        echo "    output [63:0] rdata_out, input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,"
        echo "    input [63:0] wmask_in); endmodule"
    } > "$work/black_boxes.sv"
    step "elaborating the RTL with Yosys"
    timeout 600 yosys -q -l "$work/yosys.log" -p "read_slang $work/black_boxes.sv $files --top lugger_iq; \
        hierarchy -top lugger_iq; proc; chformal -remove; write_verilog -noattr $work/rtl.v" > /dev/null 2>&1 \
        || fail "yosys could not elaborate the RTL, see $work/yosys.log"
    sources="$work/rtl.v"
else
    sources=$(realpath "$design")
fi

# Map LVT and SLVT cells onto the RVT models
# The kit ships behavioral models for RVT only, and the flavours differ in timing alone.
awk '
    /^module [A-Za-z0-9_]+_ASAP7_75t_R *\(/ {
        cell = $2
        sub(/_R$/, "", cell)
        ports = $0
        sub(/^[^(]*\(/, "", ports)
        sub(/\).*$/, "", ports)
        gsub(/ /, "", ports)
        declarations = ""
        inside = 1
        next
    }
    inside && /^[ \t]*(input|output)[ \t]/ {
        declarations = declarations $0 "\n"
        next
    }
    inside && /^endmodule/ {
        count = split(ports, port, ",")
        connections = ""
        for (i = 1; i <= count; i++) {
            connections = connections (i > 1 ? ", " : "") "." port[i] "(" port[i] ")"
        }
        for (flavour in suffix) {
            printf "module %s_%s (%s);\n%s\t%s_R model (%s);\nendmodule\n\n", cell, suffix[flavour], ports, declarations, cell, connections
        }
        inside = 0
    }
    BEGIN { suffix[1] = "L"; suffix[2] = "SL" }
' "${models[@]}" > "$work/flavours.v"
wrapped=$(grep -c '^module' "$work/flavours.v")
[ "$wrapped" -gt 300 ] || fail "mapped only $wrapped cells onto the RVT models"
step "mapped $wrapped LVT and SLVT cells onto the RVT models"

# Give physical-only cells an empty module
: > "$work/physical.v"
if [ "$design" != rtl ]; then
    grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$design" | tr -d ' \t' | sort -u \
        | while read -r cell; do echo "module $cell; endmodule"; done > "$work/physical.v"
fi
step "$(grep -c '^module' "$work/physical.v") physical-only cell kinds"

# Compile
step "compiling with Icarus Verilog"
timeout 1800 iverilog -g2012 -o "$work/reset_sim.vvp" -s reset_sim_tb \
    "${models[@]}" "$work/flavours.v" "$work/physical.v" "$macro_model" $sources "$bench" \
    > "$work/compile.log" 2>&1
status=$?

# Show the compiler's messages
# Icarus notes every edge-sensitive ifnone path of the cell models, which it skips and which
# only carry timing, so those lines are left out.
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | tail -20
[ $status -eq 0 ] || fail "iverilog stopped with code $status, see $work/compile.log"

# Run
step "running"
timeout 1800 vvp -n "$work/reset_sim.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp stopped with code $status, see $work/run.log"
grep -q '^RESET SIM PASS' "$work/run.log" || fail "control outputs unknown after reset on $design"
step "PASS $design"
