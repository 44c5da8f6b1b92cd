#!/bin/sh
# deliberate test bug: a pair of unequal nets (a NOR and a NAND of the same
# two registers) is forced into flow/eco1_match.py's proof, with a pair behind
# it that is equal only if the first is (an inverter of each), beside a true
# pair (the same NAND with its inputs swapped). The proof must refuse the
# first two and prove the third.
# ============================================================================
# eco1_match_false_pair.sh : bad input for the ECO's equivalent-point proof
# ============================================================================
set -u
work=${CHECK_WORK:-build/natoma_bdm_eco1/checks/faults/match}
rm -rf "$work"
mkdir -p "$work"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -f "$lib" || { echo "SELFTEST eco1_match FAIL: no $lib"; exit 1; }

cat > "$work/start.v" <<'VERILOG'
module natoma_bdm (input clk, input rst_n, input a, input b, input c, output q);
  wire qa, qb, n1, n2, qr;
  sg13g2_dfrbpq_1 ra (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(qa));
  sg13g2_dfrbpq_1 rb (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(qb));
  sg13g2_nand2_1 g1 (.A(qa), .B(qb), .Y(n1));
  sg13g2_inv_1 g2 (.A(n1), .Y(n2));
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(qr));
  assign q = qr;
endmodule
VERILOG
cat > "$work/eco.v" <<'VERILOG'
module natoma_bdm (input clk, input rst_n, input a, input b, input c, output q);
  wire qa, qb, m1, m2, m3, m4, m5, m6, qr;
  sg13g2_dfrbpq_1 ra (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(qa));
  sg13g2_dfrbpq_1 rb (.CLK(clk), .D(b), .RESET_B(rst_n), .Q(qb));
  sg13g2_nand2_1 h1 (.A(qb), .B(qa), .Y(m1));
  sg13g2_nor2_1 h2 (.A(qa), .B(qb), .Y(m2));
  sg13g2_inv_1 h3 (.A(c), .Y(m3));
  sg13g2_nand2_1 h4 (.A(m1), .B(m3), .Y(m4));
  sg13g2_or2_1 h5 (.A(m4), .B(m2), .X(m5));
  sg13g2_inv_1 h6 (.A(m2), .Y(m6));
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(m5), .RESET_B(rst_n), .Q(qr));
  assign q = qr;
endmodule
VERILOG
printf 'Kind     Instance                                     Pin\nchanged  r                                            D\n' > "$work/changes.txt"
for tag in start eco; do
    yosys -q -p "read_liberty -lib $lib; read_verilog $work/$tag.v; write_json $work/$tag.json" \
        > "$work/$tag.log" 2>&1 || { echo "SELFTEST eco1_match FAIL: yosys could not read $tag.v"; exit 1; }
done
python3 flow/eco1_match.py "$work/start.json" "$work/eco.json" "$work/changes.txt" "$lib" \
    "$work/matches.txt" --force h2/Y=g1/Y --force h6/Y=g2/Y > "$work/match.log" 2>&1 ||
    { echo "SELFTEST eco1_match FAIL: the match stopped, see $work/match.log"; cat "$work/match.log"; exit 1; }
cat "$work/match.log"
if ! grep -q '^eco1_match: forced pair h2/Y=g1/Y refused$' "$work/match.log"; then
    echo "SELFTEST eco1_match FAIL: the false pair h2/Y=g1/Y was not refused"; exit 1
fi
if ! grep -q '^eco1_match: forced pair h6/Y=g2/Y refused$' "$work/match.log"; then
    echo "SELFTEST eco1_match FAIL: the pair h6/Y=g2/Y behind the false pair was not refused"; exit 1
fi
if grep -q '^h[26] ' "$work/matches.txt"; then
    echo "SELFTEST eco1_match FAIL: a false pair is in $work/matches.txt"; exit 1
fi
if ! grep -qx 'h1 Y g1 Y' "$work/matches.txt"; then
    echo "SELFTEST eco1_match FAIL: the true pair h1/Y=g1/Y was not proved"; exit 1
fi
echo "SELFTEST eco1_match PASS: the false pair and the pair behind it were refused, and the true pair proved"
