#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
proofs=$root/tests/proofs
out=$root/build/proofs
export TMPDIR=/tmp
cd "$root"

# each sby task writes its log; prove and cover must pass and control must fail
run_tasks() {
  name=$1
  shift
  status=0
  for task in "$@"; do
    rm -rf "$out/$name/$task"
    (cd "$out/$name" && sby -f "$proofs/$name.sby" -d "$task" "$task" > "$out/${name}_$task.log" 2>&1) || true
    result=$(grep -h "DONE (" "$out/${name}_$task.log" | tail -1)
    echo "$name $task: $result"
    case "$task:$result" in
      prove:*"DONE (PASS"*|cover:*"DONE (PASS"*|control:*"DONE (FAIL"*) ;;
      *) status=1 ;;
    esac
  done
  return $status
}

allocator_m110() {
  dir=$out/allocator_m110
  mkdir -p "$dir"
  set -- \
    --probe kept 480 "{state, bus, resid_grant, alloc_done, resid_seen, resid_seen_row, resid_seen_col,
      scan_done_seen, armed, fault_count, fault_overflow, fault_row[0], fault_row[1], fault_row[2], fault_row[3],
      fault_row[4], fault_row[5], fault_row[6], fault_row[7], fault_col[0], fault_col[1], fault_col[2],
      fault_col[3], fault_col[4], fault_col[5], fault_col[6], fault_col[7], row_cover[0], row_cover[1],
      row_cover[2], row_cover[3], row_cover[4], row_cover[5], row_cover[6], row_cover[7], col_cover[0],
      col_cover[1], col_cover[2], col_cover[3], col_cover[4], col_cover[5], col_cover[6], col_cover[7],
      summary_bus_error, summary_any_fail, summary_overflow, rows_left, cols_left, status, spare_level,
      spare_row_valid, spare_row[0], spare_row[1], spare_col_valid, spare_col[0], spare_col[1],
      results_written, result_count, link_pending, link_slot_held, window_pending, window_addr_held,
      fetch_link, fetch_window, fetch_half, word_window, word_half, link_ack, window_ack, window_rdata,
      read_data}" \
    --probe insert_valid 1 "insert_valid" \
    --probe insert 16 "{insert_is_col, insert_row, insert_col}" \
    --probe state 3 "state" \
    --probe depth 3 "depth" \
    --probe cover_mask 8 "cover_mask" \
    --probe used 4 "{rows_used, cols_used}" \
    --probe level 68 "{level_col[3], level_fault[3], level_retry[3], level_retry_mask[3], level_rows[3], level_cols[3],
      level_col[2], level_fault[2], level_retry[2], level_retry_mask[2], level_rows[2], level_cols[2],
      level_col[1], level_fault[1], level_retry[1], level_retry_mask[1], level_rows[1], level_cols[1],
      level_col[0], level_fault[0], level_retry[0], level_retry_mask[0], level_rows[0], level_cols[0]}" \
    --module mbist_allocator --cut u_results --cells rtl/mbist_sram_256x64.sv
  python3 "$proofs/cut_unit.py" rtl/mbist_allocator.sv "$dir/original.sv" --rename allocator_original "$@"
  python3 "$proofs/cut_unit.py" rtl/mbist_allocator.sv "$dir/mutant.sv" --rename allocator_mutant "$@" \
    --replace "end else if (state == SEARCH && uncovered != 8'd0) begin" \
              "end else if (1'b1 && uncovered != 8'd0) begin"

  # control: the verdict leaves one column spare used, which must show at the outputs
  python3 "$proofs/cut_unit.py" rtl/mbist_allocator.sv "$dir/control.sv" --rename allocator_mutant "$@" \
    --replace "cols_used <= '0;" "cols_used <= 2'd1;"
  python3 "$proofs/make_miter.py" "$dir/miter.sv" --name allocator_m110_miter \
    --original "$dir/original.sv" allocator_original --mutant "$dir/mutant.sv" allocator_mutant \
    --lemmas "$proofs/allocator_m110_start.sv" --lemmas "$proofs/allocator_m110_lemmas.sv"
  python3 "$proofs/make_miter.py" "$dir/miter_outputs.sv" --name allocator_m110_miter \
    --original "$dir/original.sv" allocator_original --mutant "$dir/control.sv" allocator_mutant \
    --lemmas "$proofs/allocator_m110_start.sv"
  run_tasks allocator_m110 prove control
}

bus_start_m96() {
  dir=$out/bus_start_m96
  mkdir -p "$dir"
  python3 "$proofs/cut_unit.py" rtl/mbist_bus.sv "$dir/bus.sv" --module mbist_bus --rename bus_cut \
    --cut u_port --cut u_delay_line --cut u_compare --cut u_encoder --cut u_queue --cut u_analyzer \
    --cells rtl/mbist_bus_port.sv rtl/mbist_delay_line.sv rtl/mbist_compare.sv rtl/mbist_fail_encoder.sv \
            rtl/mbist_fail_queue.sv rtl/mbist_analyzer.sv
  python3 "$proofs/cut_unit.py" rtl/mbist_delay_line.sv "$dir/delay_line_mutant.sv" --module mbist_delay_line \
    --rename delay_line_mutant \
    --replace "out_read <= tap_read && !run_start && !run_abort;" "out_read <= tap_read && !1'b0 && !run_abort;"
  for unit in mbist_sync mbist_clock_gate mbist_generator mbist_delay_line mbist_test_ctrl; do
    cp "rtl/$unit.sv" "$dir/"
  done
  cp "$proofs/clock_gate_cell.sv" "$proofs/bus_start_m96.sv" "$dir/"
  run_tasks bus_start_m96 prove control cover
}

mkdir -p "$out"
status=0
for proof in ${*:-bus_start_m96 allocator_m110}; do
  $proof || status=1
done
exit $status
