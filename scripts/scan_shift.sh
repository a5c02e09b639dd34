#!/bin/bash
# Scan shift simulation of every chain in Icarus. Usage: scan_shift.sh [NETLIST] [CHAIN_FILE] [OUT_DIR]
set -euo pipefail
netlist=${1:-build/base/final/teulon_urpf.v}
chains=${2:-build/base/cts/scan_chains.txt}
out=${3:-build/base/scan_shift}
mkdir -p "$out"
test -s "$netlist" || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }
test -s "$chains" || { echo "SCAN FAIL: no chain file $chains"; exit 1; }

# The cell models have no delays, and the clock tree would then race the
# chain. Flip-flop outputs get 100 ps so that every flop samples before its
# neighbour changes.
models=$(scripts/cell_models.sh "$out/asap7_cells.v")
sed -E -i '/^module (SDF|DFF)/,/^endmodule/ s/^(\s*)buf \((QN?),/\1buf #0.1 (\2,/' "$models"

awk '{ length_of[$1]++ } END { for (chain = 0; chain < 16; chain++) printf "%x\n", length_of[chain] }' \
  "$chains" > "$out/chain_lengths.hex"

# The bench fills every SRAM before the shift and compares it after, by
# hierarchical name, so the macro instances are listed from the netlist.
grep -oE '^\s*fakeram_256x128\s+\S+' "$netlist" | awk '{ print $2 }' > "$out/srams.txt"
test -s "$out/srams.txt" || { echo "SCAN FAIL: no fakeram_256x128 instance in $netlist"; exit 1; }
awk '
  { name[NR - 1] = $1 }
  END {
    printf "localparam integer SRAM_COUNT = %d;\n\n", NR
    print "task fill_srams;"
    print "  integer word;"
    print "  for (word = 0; word < 256; word = word + 1) begin"
    for (k = 0; k < NR; k++)
      printf "    dut.%s .mem[word] = sram_pattern(%d, word);\n", name[k], k
    print "  end"
    print "endtask\n"
    print "task check_srams;"
    print "  integer word;"
    print "  for (word = 0; word < 256; word = word + 1) begin"
    for (k = 0; k < NR; k++) {
      label = name[k]
      sub(/^\\/, "", label)
      printf "    check_word(%d, \"%s\", word, dut.%s .mem[word]);\n", k, label, name[k]
    }
    print "  end"
    print "endtask"
  }' "$out/srams.txt" > "$out/srams.vh"

iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s tb_scan_shift tb/tb_scan_shift.v tb/models/fakeram_256x128.v "$models" "$netlist" \
  2> >(grep -v "sorry: ifnone" >&2)
vvp -n "$out/sim.vvp" +lengths="$out/chain_lengths.hex" | tee "$out/sim.log" | tail -20
grep -q "^SCAN PASS" "$out/sim.log"
