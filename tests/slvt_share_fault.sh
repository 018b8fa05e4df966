#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# slvt_share_fault.sh    Bad netlists that the SLVT share check must fail
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/slvt_share_fault
rm -rf "$OUT"
mkdir -p "$OUT"
failures=0
cases=0

# One case and its verdict
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    cases=$((cases + 1))
    python3 scripts/slvt_share.py "$@" >"$OUT/$name.log" 2>&1
    local actual=$?
    if [[ $actual -eq $status ]] && grep -qE "$pattern" "$OUT/$name.log"; then
        echo "ok     $name: exit $actual, $(tail -n 1 "$OUT/$name.log")"
    else
        echo "error  $name: exit $actual, expected $status and /$pattern/"
        sed 's/^/       /' "$OUT/$name.log"
        failures=$((failures + 1))
    fi
}

# ==============================================================================
# Bad inputs
# ==============================================================================

# Three SLVT of eight logic cells. The RVT fill and tap cells must not count,
# or the share would drop to 18.75%.
cat >"$OUT/over.v" <<'EOF'
module over (a, y);
  input a;
  output y;
  wire \n[0] ;
  (* src = "over.sv:1" *)
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(\n[0] ));
  NAND2x1_ASAP7_75t_SL \u1.x  (.A(a), .B(a), .Y());
  BUFx2_ASAP7_75t_SL u2 (.A(a), .Y());
  INVx1_ASAP7_75t_L u3 (.A(a), .Y()), u4 (.A(a), .Y());
  INVx1_ASAP7_75t_L u5 (.A(a), .Y());
  SDFHx1_ASAP7_75t_L u6 (.CLK(a), .D(a), .SE(a), .SI(a), .QN());
  ICGx1_ASAP7_75t_L u7 (.CLK(a), .ENA(a), .SE(a), .GCLK());
  TAPCELL_ASAP7_75t_R tap0 ();
  TAPCELL_ASAP7_75t_R tap1 ();
  FILLERxp5_ASAP7_75t_R fill0 ();
  FILLERxp5_ASAP7_75t_R fill1 ();
  FILLER_ASAP7_75t_R fill2 ();
  DECAPx2_ASAP7_75t_R decap0 ();
  DECAPx4_ASAP7_75t_R decap1 ();
  DECAPx10_ASAP7_75t_R decap2 ();
  fakeram_256x128 u_ram (.clk(a));
  assign y = \n[0] ;
endmodule
EOF
expect over 1 "^FAIL slvt_share 37\.50% of 8 cells" --netlist "$OUT/over.v"

# Behavioral code in netlist
cat >"$OUT/behavioural.v" <<'EOF'
module behavioural (clk, d, q);
  input clk;
  input d;
  output reg q;
  INVx1_ASAP7_75t_L u0 (.A(d), .Y());
  always @(posedge clk) q <= d;
endmodule
EOF
expect behavioural 2 "^FAIL slvt_share cannot run: .*behavioural\.v:6: 'always'" --netlist "$OUT/behavioural.v"

# Unmapped internal cell
cat >"$OUT/unmapped.v" <<'EOF'
module unmapped (a, y);
  input a;
  output y;
  \$_NOT_  u0 (.A(a), .Y(y));
endmodule
EOF
expect unmapped 2 "^FAIL slvt_share cannot run: .*unmapped internal cell" --netlist "$OUT/unmapped.v"

# Unknown threshold suffix
cat >"$OUT/suffix.v" <<'EOF'
module suffix (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_XL u0 (.A(a), .Y(y));
endmodule
EOF
expect suffix 2 "^FAIL slvt_share cannot run: .*unknown threshold suffix" --netlist "$OUT/suffix.v"

# Text that is no Verilog
printf 'module broken (a);\n  input a;\n  INVx1_ASAP7_75t_L u0 (.A(a)) \xc2\xa7;\nendmodule\n' >"$OUT/broken.v"
expect broken 2 "^FAIL slvt_share cannot run" --netlist "$OUT/broken.v"

# Missing netlist
expect missing 2 "^FAIL slvt_share cannot run: .*No such file" --netlist "$OUT/none.v"

# No standard cell at all
cat >"$OUT/macros.v" <<'EOF'
module macros (a);
  input a;
  fakeram_256x128 u_ram (.clk(a));
endmodule
EOF
expect macros 2 "^FAIL slvt_share cannot run: .*no ASAP7 standard cell" --netlist "$OUT/macros.v"

# ==============================================================================
# Levels and multiplicity
# ==============================================================================

# Block placed twice
cat >"$OUT/block.v" <<'EOF'
module block (a);
  input a;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y());
  INVx1_ASAP7_75t_L u1 (.A(a), .Y());
endmodule
EOF

# Top with a flattened module
cat >"$OUT/top.v" <<'EOF'
module \part$top.u_part0 (a);
  input a;
  BUFx2_ASAP7_75t_L u0 (.A(a), .Y());
endmodule

module top (a);
  input a;
  \part$top.u_part0  u_part0 (.a(a));
  \part$top.u_part0  u_part1 (.a(a));
  block u_block0 (.a(a));
  block u_block1 (.a(a));
  INVx1_ASAP7_75t_L u0 (.A(a), .Y()), u1 (.A(a), .Y());
  INVx1_ASAP7_75t_L u2 (.A(a), .Y());
  INVx1_ASAP7_75t_L u3 (.A(a), .Y());
endmodule
EOF
expect combined 0 "^PASS slvt_share 20\.00% of 10 cells are SLVT \(2\)" \
    --netlist "$OUT/block.v:2" --netlist "$OUT/top.v:1"
expect block_alone 1 "^FAIL slvt_share 50\.00% of 2 cells" --netlist "$OUT/block.v"
expect wrong_count 2 "^FAIL slvt_share cannot run: block is given 3 times, but the other levels place it 2 times" \
    --netlist "$OUT/block.v:3" --netlist "$OUT/top.v:1"
expect twice 2 "^FAIL slvt_share cannot run: level block is given more than once" \
    --netlist "$OUT/block.v:2" --netlist "$OUT/block.v:2" --netlist "$OUT/top.v:1"

# Block also flattened into top
sed 's/^module top /module flat_top /' "$OUT/top.v" >"$OUT/flat_top.v"
cat "$OUT/block.v" >>"$OUT/flat_top.v"
expect flattened 2 "^FAIL slvt_share cannot run: block is both its own level and flattened" \
    --netlist "$OUT/block.v:2" --netlist "$OUT/flat_top.v:1"

# ==============================================================================
# Result
# ==============================================================================

if [[ $failures -ne 0 ]]; then
    echo "FAIL slvt_share_fault $failures of $cases cases wrong"
    exit 1
fi
echo "PASS slvt_share_fault $cases cases"
