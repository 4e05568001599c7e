module kfd_det_sink
  import kfd_pkg::*;
#(
  parameter int MAX_RECORDS = 4096,
  parameter int RESET_SETTLE = 3
)
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 det_valid,
  output logic                 det_ready,
  input  logic [DATA_BITS-1:0] det_data,

  output int                   errors
);

  // back-pressure controls
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_max = 0;
  logic hold_low = 1'b0;
  int stall_left = 0;
  longint stalled_cycles = 0;

  logic [DATA_BITS-1:0] received [MAX_RECORDS];
  longint received_cycle [MAX_RECORDS];
  int received_count = 0;

  logic [DATA_BITS-1:0] expected_a [MAX_RECORDS];
  logic [DATA_BITS-1:0] expected_b [MAX_RECORDS];
  int expected_a_count = 0;
  int expected_b_count = 0;

  logic enabled = 1'b0;
  longint cycle = 0;
  int reset_cycles = 0;
  logic held = 1'b0;
  logic [DATA_BITS-1:0] held_data;

  initial begin
    errors = 0;
    det_ready = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL det_ at cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endtask

  function automatic string describe(input logic [DATA_BITS-1:0] record);
    string text;
    text = $sformatf("%h (tile %0d, count %0d, x %0d, y %0d", record, record[DET_TILE_LSB +: 16],
                     record[DET_COUNT_LSB +: 6], record[DET_X_LSB +: 8], record[DET_Y_LSB +: 8]);
    if (record[DET_EVICTED])
      text = {text, ", evicted"};
    return {text, ")"};
  endfunction

  task automatic load_expected(input string path, input int count, input bit second);
    if (count > MAX_RECORDS)
      fail($sformatf("%0d expected records, the bench holds %0d", count, MAX_RECORDS));
    if (second) begin
      foreach (expected_b[i])
        expected_b[i] = '0;
      if (count > 0)
        $readmemh(path, expected_b);
      expected_b_count = count;
    end
    else begin
      foreach (expected_a[i])
        expected_a[i] = '0;
      if (count > 0)
        $readmemh(path, expected_a);
      expected_a_count = count;
    end
  endtask

  task automatic clear();
    received_count = 0;
  endtask

  function automatic logic [DATA_BITS-1:0] masked(input logic [DATA_BITS-1:0] record, input bit mask_evicted);
    logic [DATA_BITS-1:0] result;
    result = record;
    if (mask_evicted)
      result[DET_EVICTED] = 1'b0;
    return result;
  endfunction

  function automatic logic [DATA_BITS-1:0] expected_record(input bit second, input int index);
    return second ? expected_b[index] : expected_a[index];
  endfunction

  // records [first_record, last_record) of tiles [first_tile, last_tile] are compared with one expected set as a
  // multiset. A subset check allows expected records that never came.
  task automatic compare_range(input bit second, input int first_tile, input int last_tile, input bit mask_evicted,
                               input int first_record, input int last_record, input bit subset,
                               output int mismatches);
    bit used [MAX_RECORDS];
    int count;
    bit found;
    count = second ? expected_b_count : expected_a_count;
    mismatches = 0;
    foreach (used[i])
      used[i] = 1'b0;
    if (last_record > received_count)
      last_record = received_count;
    if (last_record > MAX_RECORDS) begin
      fail($sformatf("%0d records came, more than the bench holds", received_count));
      last_record = MAX_RECORDS;
    end
    for (int e = 0; e < count; e++) begin
      logic [DATA_BITS-1:0] want;
      int tile;
      want = expected_record(second, e);
      tile = int'(want[DET_TILE_LSB +: 16]);
      if (tile < first_tile || tile > last_tile)
        continue;
      found = 1'b0;
      for (int r = first_record; r < last_record && !found; r++) begin
        if (!used[r] && masked(received[r], mask_evicted) == masked(want, mask_evicted)) begin
          used[r] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found && !subset) begin
        fail($sformatf("expected record never came: %s", describe(want)));
        mismatches++;
      end
    end
    for (int r = first_record; r < last_record; r++) begin
      int tile;
      tile = int'(received[r][DET_TILE_LSB +: 16]);
      if (!used[r] && tile >= first_tile && tile <= last_tile) begin
        fail($sformatf("unexpected or duplicated record: %s", describe(received[r])));
        mismatches++;
      end
    end
  endtask

  task automatic compare(input bit second, input int first_tile, input int last_tile, input bit mask_evicted,
                         output int mismatches);
    compare_range(second, first_tile, last_tile, mask_evicted, 0, received_count, 1'b0, mismatches);
  endtask

  function automatic int expected_tile_records(input bit second, input int tile);
    int count;
    count = 0;
    for (int e = 0; e < (second ? expected_b_count : expected_a_count); e++)
      if (int'(expected_record(second, e)[DET_TILE_LSB +: 16]) == tile)
        count++;
    return count;
  endfunction

  task automatic set_expected(input bit second, input int index, input logic [DATA_BITS-1:0] record);
    if (second) begin
      expected_b[index] = record;
      expected_b_count = index + 1;
    end
    else begin
      expected_a[index] = record;
      expected_a_count = index + 1;
    end
  endtask

  function automatic int tile_records_range(input int tile, input int first_record, input int last_record);
    int count;
    count = 0;
    for (int r = first_record; r < last_record && r < received_count; r++)
      if (int'(received[r][DET_TILE_LSB +: 16]) == tile)
        count++;
    return count;
  endfunction

  // record rules
  task automatic check_rules();
    for (int r = 0; r < received_count; r++) begin
      if (received[r][126:124] != 3'b000)
        fail($sformatf("bits 126:124 are not zero: %s", describe(received[r])));
      if (received[r][DET_COUNT_LSB +: 6] == 6'd0)
        fail($sformatf("record with a count of zero: %s", describe(received[r])));
      // a tile's entries are freed when it closes, so none of its evictions can follow.
      if (!received[r][DET_EVICTED])
        for (int later = r + 1; later < received_count; later++)
          if (received[later][DET_EVICTED] && received[later][DET_TILE_LSB +: 20] == received[r][DET_TILE_LSB +: 20])
            fail($sformatf("evicted record after its tile closed: %s", describe(received[later])));
    end
  endtask

  function automatic int evicted_count();
    int count;
    count = 0;
    for (int r = 0; r < received_count; r++)
      if (received[r][DET_EVICTED])
        count++;
    return count;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_rst_n)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;

    if (enabled && reset_cycles > RESET_SETTLE && det_valid)
      fail("det_valid is high while rst_n is asserted");

    if (enabled && held && core_rst_n && (!det_valid || det_data != held_data))
      fail("det_valid or det_data changed before det_ready");

    if (enabled && det_valid && det_ready) begin
      if (received_count < MAX_RECORDS) begin
        received[received_count] = det_data;
        received_cycle[received_count] = cycle;
      end
      received_count = received_count + 1;
    end

    held = det_valid && !det_ready;
    held_data = det_data;

    if (stall_left > 0)
      stall_left = stall_left - 1;
    else if (stall_max > 0 && $urandom_range(99) < stall_percent)
      stall_left = $urandom_range(stall_max, 1);
    if (hold_low || stall_left > 0) begin
      det_ready <= 1'b0;
      stalled_cycles = stalled_cycles + 1;
    end
    else begin
      det_ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
