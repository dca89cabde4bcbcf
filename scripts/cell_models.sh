# Cell models for the gate-level checks, sourced by scan_shift.sh and four_state_reset.sh
#
# The kit ships behavioural Verilog for RVT (_R) cells only, while the netlist uses _L and _SL
# cells with the same function, so the module suffixes are renamed into CELL_DIR. Specify blocks
# are dropped, since Icarus does not parse their ifnone edge paths and the checks are zero-delay.
# The timing checks in them drove each flop's and gate's delayed_ inputs, so each such input is
# assigned from its pin instead. Flop and latch outputs get a delay of 10 ps, so that a register
# behind more clock buffers than its neighbour, each a zero-delay step, still samples the old value.

make_cell_models() {
  local cell_dir=$1 stdcell_dir=$2 suffix file
  [ -d "$stdcell_dir" ] || return 1
  mkdir -p "$cell_dir" || return 1
  for suffix in L SL; do
    : > "$cell_dir/asap7_$suffix.v" || return 1
    for file in "$stdcell_dir"/asap7sc7p5t_*_RVT_*.v "$stdcell_dir/empty.v"; do
      [ -f "$file" ] || return 1
      sed -e '/^[[:space:]]*specify\b/,/^[[:space:]]*endspecify\b/d' \
          -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" \
          -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
          -e 's/buf (Q, int_fwire_IQ);/buf #(0.01) (Q, int_fwire_IQ);/' "$file" \
        | awk '
            { print }
            /^[[:space:]]*wire[[:space:]]+delayed_/ {
              line = $0
              sub(/^[[:space:]]*wire[[:space:]]+/, "", line)
              sub(/;.*$/, "", line)
              count = split(line, names, /[[:space:]]*,[[:space:]]*/)
              for (i = 1; i <= count; i++) {
                if (names[i] !~ /__bar$/) {
                  pin = names[i]
                  sub(/^delayed_/, "", pin)
                  printf "\tassign %s = %s;\n", names[i], pin
                }
              }
            }' >> "$cell_dir/asap7_$suffix.v" || return 1
    done
    grep -q '\bspecify\b' "$cell_dir/asap7_$suffix.v" && return 1
  done
  return 0
}
