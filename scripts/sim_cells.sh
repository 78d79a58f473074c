#!/usr/bin/env bash
# Kit cell models for Icarus with delays

set -u -o pipefail

output_dir=${1:?output folder}
delay_cell_ns=${2:-0.4}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
source_model=$kit/sg13g2_stdcell.v
target_model=$output_dir/sg13g2_stdcell_sim.v

if [ ! -r "$source_model" ] || [ ! -r "$kit/sg13g2_udp.v" ]; then
  echo "sim_cells: cannot read $source_model or sg13g2_udp.v" >&2
  exit 1
fi
mkdir -p "$output_dir" || exit 1

# Delay every flop and latch output by 100 ps: with zero-delay Q, a flop
# behind a deeper clock tree takes its neighbour's new value in Icarus.
# The delay cell gets its typical delay, so the shift clocks are staggered.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    -e "/^module sg13g2_dlygate4sd3_1 /,/^endmodule/ s/^\(\s*\)buf (X, A);/\1buf #($delay_cell_ns) (X, A);/" \
    "$source_model" > "$target_model" || exit 1
cat "$kit/sg13g2_udp.v" >> "$target_model" || exit 1

# check that the edits took
left_undelayed=$(grep -c 'buf (Q, int_fwire_IQ);' "$target_model")
scan_flop_delayed=$(sed -n '/^module sg13g2_sdfrbpq_1 /,/^endmodule/p' "$target_model" | grep -c 'buf #(0.1) (Q,')
delay_cells=$(grep -c "buf #($delay_cell_ns) (X, A)" "$target_model")
if [ "$left_undelayed" -ne 0 ] || [ "$scan_flop_delayed" -ne 1 ] || [ "$delay_cells" -ne 1 ]; then
  echo "sim_cells: the kit model has changed, delays not applied" >&2
  exit 1
fi
echo "$target_model"
