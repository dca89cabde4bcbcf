// Micromap decoder unit testbench

`timescale 1ns / 1ps

module omm_decode_tb;
  import salon_pkg::*;

  typedef logic [1:0] state_map_t [256];

  // lookup expectations
  typedef enum int {
    EXPECT_EXACT,
    EXPECT_UNKNOWN,
    EXPECT_EITHER,
    EXPECT_SETTLING
  } expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    logic [1:0]   state;
    int           group;
    int           cycle;
    string        name;
  } pending_lookup_t;

  typedef struct {
    logic [39:0] address;
    logic        run_length;
    logic [2:0]  level_field;
  } micromap_t;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         enable;
  logic         prefetch_valid;
  omm_desc_t    prefetch_desc;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [39:0]  fill_req_address;
  logic         fill_valid;
  logic [511:0] fill_data;
  logic         lookup_valid;
  omm_desc_t    lookup_desc;
  logic [31:0]  lookup_u;
  logic [31:0]  lookup_v;
  logic         lookup_done;
  logic [1:0]   lookup_state;
  logic         invalidate;
  logic         invalidate_busy;
  logic         count_fill;

  omm_decode dut (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .enable           (enable),
      .prefetch_valid   (prefetch_valid),
      .prefetch_desc    (prefetch_desc),
      .fill_req_valid   (fill_req_valid),
      .fill_req_ready   (fill_req_ready),
      .fill_req_address (fill_req_address),
      .fill_valid       (fill_valid),
      .fill_data        (fill_data),
      .lookup_valid     (lookup_valid),
      .lookup_desc      (lookup_desc),
      .lookup_u         (lookup_u),
      .lookup_v         (lookup_v),
      .lookup_done      (lookup_done),
      .lookup_state     (lookup_state),
      .invalidate       (invalidate),
      .invalidate_busy  (invalidate_busy),
      .count_fill       (count_fill)
  );

  int               cycle;
  int               errors;
  int               checked_lookups;
  int               reference_mismatches;
  pending_lookup_t  pending[$];
  logic [3:0]       lookup_history;
  bit               settled[int];

  // L1 model
  logic [511:0]     line_memory[logic [39:0]];
  logic [39:0]      fill_queue_address[$];
  int               fill_queue_due[$];
  int               fill_latency;
  int               ready_policy;
  bit               invalidate_with_fill;
  bit               invalidate_from_model;
  int               handshakes;
  int               fill_counts;
  logic             request_waiting;
  logic [39:0]      request_address;
  int               collisions;
  logic [39:0]      last_request_address;
  int               last_fill_cycle;

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a failure
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference: decode a micromap line
  function automatic state_map_t decode_line(logic [511:0] line, int level, bit run_length);
    state_map_t states;
    int total;
    int given;
    int position;
    int count;
    logic [1:0] state;
    if (level > 4) begin
      level = 4;
    end
    total = 1 << (2 * level);
    for (int index = 0; index < 256; index++) begin
      states[index] = 2'd3;
    end
    if (!run_length) begin
      for (int index = 0; index < total; index++) begin
        states[index] = line[2 * index +: 2];
      end
      return states;
    end
    given = 0;
    position = 0;
    while (given < total) begin
      if (position + 3 > 512) begin
        break;
      end
      state = line[position +: 2];
      if (line[position + 2]) begin
        if (position + 7 > 512) begin
          break;
        end
        count = int'(line[position + 3 +: 4]) + 2;
        position += 7;
      end else begin
        count = 1;
        position += 3;
      end
      for (int copy = 0; copy < count && given < total; copy++) begin
        states[given] = state;
        given++;
      end
    end
    return states;
  endfunction

  // Reference: codes read before every state is known
  function automatic int codes_read(logic [511:0] line, int level);
    int total;
    int given;
    int position;
    int codes;
    if (level > 4) begin
      level = 4;
    end
    total = 1 << (2 * level);
    given = 0;
    position = 0;
    codes = 0;
    while (given < total && position + 3 <= 512) begin
      if (line[position + 2]) begin
        if (position + 7 > 512) begin
          break;
        end
        given += int'(line[position + 3 +: 4]) + 2;
        position += 7;
      end else begin
        given += 1;
        position += 3;
      end
      codes++;
    end
    return codes;
  endfunction

  // Reference: clamp and truncate to 16 fraction bits
  function automatic int to_fixed(logic [31:0] bits);
    int exponent;
    real value;
    exponent = int'(bits[30:23]);
    if (exponent == 255) begin
      return (bits[22:0] != '0 || bits[31]) ? 0 : 65536;
    end
    if (exponent == 0) begin
      value = real'(bits[22:0]) * 2.0 ** (-149);
    end else begin
      value = (1.0 + real'(bits[22:0]) / 8388608.0) * 2.0 ** (exponent - 127);
    end
    if (bits[31]) begin
      value = -value;
    end
    if (value < 0.0) begin
      return 0;
    end
    if (value > 1.0) begin
      return 65536;
    end
    return int'($floor(value * 65536.0));
  endfunction

  // binary32 bits of fixed / 2^16, exact below 2^24
  function automatic logic [31:0] fixed_to_bits(int fixed);
    int top;
    logic [31:0] bits;
    if (fixed == 0) begin
      return '0;
    end
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (fixed[bit_index]) begin
        top = bit_index;
      end
    end
    bits[31] = 1'b0;
    bits[30:23] = 8'(127 - 16 + top);
    bits[22:0] = 23'((fixed << (23 - top)) & 32'h7FFFFF);
    return bits;
  endfunction

  // Reference: subtriangle index
  function automatic int subtriangle_index(logic [31:0] u, logic [31:0] v, int level);
    int size;
    int shift;
    int uq;
    int vq;
    int i;
    int j;
    int mask;
    bit inverted;
    if (level > 4) begin
      level = 4;
    end
    size = 1 << level;
    shift = 16 - level;
    uq = to_fixed(u);
    vq = to_fixed(v);
    i = uq >> shift;
    j = vq >> shift;
    if (i > size - 1) begin
      i = size - 1;
    end
    if (j > size - 1) begin
      j = size - 1;
    end
    inverted = 1'b0;
    mask = (1 << shift) - 1;
    if (i + j > size - 1) begin
      j = size - 1 - i;
    end else if (i + j < size - 1) begin
      inverted = (uq & mask) + (vq & mask) >= (1 << shift);
    end
    return j * (2 * size - j) + 2 * i + int'(inverted);
  endfunction

  // a point inside a subtriangle, a third or two thirds into its cell
  function automatic void centroid(int index, int level, output logic [31:0] u, output logic [31:0] v);
    int size;
    int cell_size;
    int row_start;
    int row_length;
    int offset;
    int inset;
    if (level > 4) begin
      level = 4;
    end
    size = 1 << level;
    cell_size = 1 << (16 - level);
    for (int j = 0; j < size; j++) begin
      row_start = j * (2 * size - j);
      row_length = 2 * (size - 1 - j) + 1;
      if (index < row_start + row_length) begin
        offset = index - row_start;
        inset = (offset % 2 == 1) ? (2 * cell_size) / 3 : cell_size / 3;
        u = fixed_to_bits((offset / 2) * cell_size + inset);
        v = fixed_to_bits(j * cell_size + inset);
        return;
      end
    end
    u = '0;
    v = '0;
  endfunction

  function automatic omm_desc_t make_desc(micromap_t map);
    omm_desc_t desc;
    desc.address = map.address;
    desc.format = map.run_length;
    desc.level = map.level_field;
    desc.present = 1'b1;
    return desc;
  endfunction

  function automatic logic [1:0] expected_state(micromap_t map, logic [31:0] u, logic [31:0] v);
    state_map_t states;
    states = decode_line(line_memory[map.address], int'(map.level_field), map.run_length);
    return states[subtriangle_index(u, v, int'(map.level_field))];
  endfunction

  // random lines; avoid_unknown leaves state 3 out, so 3 can only mean a miss
  function automatic logic [511:0] random_line(bit run_length, int level, bit avoid_unknown, int run_percent);
    logic [511:0] line;
    state_map_t states;
    int position;
    int count;
    int total;
    int given;
    logic [1:0] state;
    bit clean;
    if (level > 4) begin
      level = 4;
    end
    total = 1 << (2 * level);
    do begin
      for (int word = 0; word < 16; word++) begin
        line[32 * word +: 32] = $urandom();
      end
      if (run_length) begin
        position = 0;
        given = 0;
        while (given < total && position + 7 <= 512) begin
          state = avoid_unknown ? 2'($urandom_range(0, 2)) : 2'($urandom_range(0, 3));
          if ($urandom_range(0, 99) < run_percent) begin
            count = $urandom_range(2, 17);
            line[position +: 7] = {4'(count - 2), 1'b1, state};
            position += 7;
          end else begin
            count = 1;
            line[position +: 3] = {1'b0, state};
            position += 3;
          end
          given += count;
        end
      end else if (avoid_unknown) begin
        for (int index = 0; index < 256; index++) begin
          if (line[2 * index +: 2] == 2'd3) begin
            line[2 * index +: 2] = 2'($urandom_range(0, 2));
          end
        end
      end
      states = decode_line(line, level, run_length);
      clean = 1'b1;
      for (int index = 0; index < total; index++) begin
        if (avoid_unknown && states[index] == 2'd3) begin
          clean = 1'b0;
        end
      end
    end while (!clean);
    return line;
  endfunction

  // Check every lookup answer exactly three cycles after its request.
  always @(posedge clk) begin
    if (rst) begin
      lookup_history <= '0;
    end else begin
      lookup_history <= {lookup_history[2:0], lookup_valid};
    end
  end

  always @(negedge clk) begin
    pending_lookup_t entry;
    if (!rst) begin
      if ($isunknown({lookup_done, fill_req_valid, invalidate_busy, count_fill})) begin
        fail("control output unknown");
      end
      if (lookup_done !== lookup_history[2]) begin
        fail($sformatf("lookup_done %0b, expected %0b", lookup_done, lookup_history[2]));
      end
      if (lookup_done) begin
        if (pending.size() == 0) begin
          fail("lookup answer without a request");
        end else begin
          entry = pending.pop_front();
          checked_lookups++;
          if ($isunknown(lookup_state)) begin
            fail($sformatf("%s: state unknown", entry.name));
          end
          case (entry.kind)
            EXPECT_EXACT: begin
              if (lookup_state !== entry.state) begin
                fail($sformatf("%s: state %0d, expected %0d", entry.name, lookup_state, entry.state));
              end
            end
            EXPECT_UNKNOWN: begin
              if (lookup_state !== OMM_UNKNOWN_OPAQUE) begin
                fail($sformatf("%s: state %0d, expected 3 (not cached)", entry.name, lookup_state));
              end
            end
            EXPECT_EITHER: begin
              if (lookup_state !== OMM_UNKNOWN_OPAQUE && lookup_state !== entry.state) begin
                fail($sformatf("%s: state %0d, expected 3 or %0d", entry.name, lookup_state, entry.state));
              end
            end
            default: begin
              // The micromap has no state 3, so once it answers it must keep answering.
              if (settled.exists(entry.group) && lookup_state !== entry.state) begin
                fail($sformatf("%s: state %0d after decoding, expected %0d", entry.name, lookup_state, entry.state));
              end else if (lookup_state !== OMM_UNKNOWN_OPAQUE && lookup_state !== entry.state) begin
                fail($sformatf("%s: state %0d, expected 3 or %0d", entry.name, lookup_state, entry.state));
              end else if (lookup_state === entry.state) begin
                settled[entry.group] = 1'b1;
              end
            end
          endcase
        end
      end
    end
  end

  // L1 model
  always @(posedge clk) begin
    if (rst) begin
      fill_queue_address.delete();
      fill_queue_due.delete();
      request_waiting <= 1'b0;
    end else begin
      if (request_waiting && (!fill_req_valid || fill_req_address !== request_address)) begin
        fail("fill request dropped or changed before it was taken");
      end
      request_waiting <= fill_req_valid && !fill_req_ready;
      request_address <= fill_req_address;
      if (fill_req_valid && fill_req_ready) begin
        handshakes++;
        last_request_address = fill_req_address;
        fill_queue_address.push_back(fill_req_address);
        fill_queue_due.push_back(cycle + fill_latency);
      end
      if (count_fill) begin
        fill_counts++;
      end
      if (dut.expand_word_valid && !dut.expand_word_grant) begin
        collisions++;
      end
    end
  end

  // It can raise invalidate in the cycle of a line, which the stimulus cannot time alone.
  always @(negedge clk) begin
    if (invalidate_from_model) begin
      invalidate <= 1'b0;
      invalidate_from_model = 1'b0;
    end
    if (!rst && fill_queue_address.size() > 0 && fill_queue_due[0] <= cycle) begin
      fill_valid <= 1'b1;
      last_fill_cycle = cycle;
      if (invalidate_with_fill) begin
        invalidate <= 1'b1;
        invalidate_with_fill = 1'b0;
        invalidate_from_model = 1'b1;
      end
      if (line_memory.exists(fill_queue_address[0])) begin
        fill_data <= line_memory[fill_queue_address[0]];
      end else begin
        fill_data <= '0;
      end
      void'(fill_queue_address.pop_front());
      void'(fill_queue_due.pop_front());
    end else begin
      fill_valid <= 1'b0;
      fill_data <= 'x;
    end
    case (ready_policy)
      0: fill_req_ready <= !rst;
      1: fill_req_ready <= !rst && ($urandom_range(0, 3) == 0);
      default: fill_req_ready <= 1'b0;
    endcase
  end

  // stimulus tasks, each called at a falling edge
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic lookup(omm_desc_t desc, logic [31:0] u, logic [31:0] v, expect_kind_t kind,
                        logic [1:0] state, int group, string name);
    pending_lookup_t entry;
    lookup_valid <= 1'b1;
    lookup_desc <= desc;
    lookup_u <= u;
    lookup_v <= v;
    entry.kind = kind;
    entry.state = state;
    entry.group = group;
    entry.cycle = cycle;
    entry.name = name;
    pending.push_back(entry);
    @(negedge clk);
    lookup_valid <= 1'b0;
  endtask

  task automatic lookup_map(micromap_t map, logic [31:0] u, logic [31:0] v, expect_kind_t kind, int group, string name);
    lookup(make_desc(map), u, v, kind, expected_state(map, u, v), group, name);
  endtask

  // every subtriangle, back to back
  task automatic lookup_all(micromap_t map, expect_kind_t kind, string name);
    logic [31:0] u;
    logic [31:0] v;
    int level;
    level = map.level_field > 3'd4 ? 4 : int'(map.level_field);
    for (int index = 0; index < (1 << (2 * level)); index++) begin
      centroid(index, level, u, v);
      if (subtriangle_index(u, v, level) != index) begin
        fail($sformatf("testbench centroid %0d maps to %0d", index, subtriangle_index(u, v, level)));
      end
      lookup_map(map, u, v, kind, 0, $sformatf("%s index %0d", name, index));
    end
  endtask

  task automatic prefetch(omm_desc_t desc);
    prefetch_valid <= 1'b1;
    prefetch_desc <= desc;
    @(negedge clk);
    prefetch_valid <= 1'b0;
  endtask

  task automatic pulse_invalidate();
    invalidate <= 1'b1;
    @(negedge clk);
    invalidate <= 1'b0;
    if (invalidate_busy !== 1'b1) begin
      fail("invalidate_busy low in the cycle after the pulse");
    end
    for (int wait_cycles = 0; invalidate_busy && wait_cycles < 8; wait_cycles++) begin
      @(negedge clk);
    end
    if (invalidate_busy !== 1'b0) begin
      fail("invalidate_busy stuck high");
    end
  endtask

  task automatic drain();
    while (pending.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // wait for the request to be taken
  task automatic expect_request(logic [39:0] address, string name, int limit = 200);
    int wait_cycles;
    int start;
    wait_cycles = 0;
    start = handshakes;
    while (handshakes == start && wait_cycles < limit) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (handshakes == start) begin
      fail($sformatf("%s: no fill request", name));
    end else if (last_request_address !== address) begin
      fail($sformatf("%s: fill request for %h, expected %h", name, last_request_address, address));
    end
  endtask

  task automatic expect_no_request(int cycles, string name);
    int start;
    start = handshakes;
    repeat (cycles) begin
      if (fill_req_valid) begin
        fail($sformatf("%s: unexpected fill request for %h", name, fill_req_address));
      end
      @(negedge clk);
    end
    if (handshakes != start) begin
      fail($sformatf("%s: unexpected fill request taken", name));
    end
  endtask

  task automatic load_map(micromap_t map, string name);
    prefetch(make_desc(map));
    expect_request(map.address, name);
    // the line, at most 171 codes and two writes
    step(fill_latency + 200);
  endtask

  task automatic check_counts(string name);
    step(2);
    if (fill_counts != handshakes) begin
      fail($sformatf("%s: count_fill gave %0d pulses for %0d requests", name, fill_counts, handshakes));
    end
  endtask

  task automatic reset_unit();
    rst <= 1'b1;
    step(3);
    rst <= 1'b0;
  endtask

  function automatic micromap_t new_map(logic [39:0] address, bit run_length, int level_field,
                                        bit avoid_unknown, int run_percent);
    micromap_t map;
    map.address = address;
    map.run_length = run_length;
    map.level_field = 3'(level_field);
    line_memory[address] = random_line(run_length, level_field, avoid_unknown, run_percent);
    return map;
  endfunction

  // cases
  task automatic test_reset_and_first_cycle();
    micromap_t map;
    logic [31:0] u;
    logic [31:0] v;
    $display("test: reset, then a lookup and a prefetch in the first cycle");
    map = new_map(40'h00_0000_1000, 1'b1, 4, 1'b1, 40);
    rst <= 1'b1;
    step(3);
    if (fill_req_valid !== 1'b0 || lookup_done !== 1'b0 || invalidate_busy !== 1'b0 || count_fill !== 1'b0) begin
      fail("outputs not cleared by reset");
    end
    rst <= 1'b0;
    centroid(7, 4, u, v);
    prefetch_valid <= 1'b1;
    prefetch_desc <= make_desc(map);
    lookup_map(map, u, v, EXPECT_UNKNOWN, 0, "first cycle lookup");
    prefetch_valid <= 1'b0;
    expect_request(map.address, "first cycle prefetch");
    lookup_map(map, u, v, EXPECT_UNKNOWN, 0, "lookup while filling");
    step(fill_latency + 200);
    lookup_all(map, EXPECT_EXACT, "after decoding");
    drain();
    check_counts("reset");
  endtask

  task automatic test_ignored_prefetches();
    micromap_t map;
    omm_desc_t desc;
    $display("test: prefetches ignored when disabled or without a micromap");
    map = new_map(40'h00_0000_2000, 1'b0, 2, 1'b1, 0);
    enable <= 1'b0;
    prefetch(make_desc(map));
    expect_no_request(20, "disabled");
    enable <= 1'b1;
    desc = make_desc(map);
    desc.present = 1'b0;
    prefetch(desc);
    expect_no_request(20, "not present");
    lookup_map(map, 32'h3e000000, 32'h3e000000, EXPECT_UNKNOWN, 0, "never fetched");
    load_map(map, "present");
    desc = make_desc(map);
    desc.present = 1'b0;
    lookup(desc, 32'h3e000000, 32'h3e000000, EXPECT_UNKNOWN, 2'd3, 0, "lookup without a micromap");
    lookup_map(map, 32'h3e000000, 32'h3e000000, EXPECT_EXACT, 0, "lookup with the micromap");
    prefetch(make_desc(map));
    expect_no_request(20, "already cached");
    drain();
  endtask

  task automatic test_keys();
    micromap_t plain_map;
    micromap_t run_map;
    micromap_t level_map;
    micromap_t wide_map;
    $display("test: one address under two formats and levels 4 and 7");
    plain_map = new_map(40'h12_3456_7800, 1'b0, 2, 1'b1, 0);
    run_map = plain_map;
    run_map.run_length = 1'b1;
    level_map = plain_map;
    level_map.level_field = 3'd7;
    wide_map = level_map;
    wide_map.level_field = 3'd4;
    load_map(plain_map, "plain key");
    load_map(run_map, "run-length key");
    load_map(level_map, "level 7 key");
    prefetch(make_desc(wide_map));
    expect_no_request(20, "level 4 is level 7");
    lookup_all(plain_map, EXPECT_EXACT, "plain key");
    lookup_all(run_map, EXPECT_EXACT, "run-length key");
    lookup_all(wide_map, EXPECT_EXACT, "level 4 read from level 7");
    drain();
  endtask

  task automatic test_busy_buffer();
    micromap_t first;
    micromap_t second;
    $display("test: prefetches while the line buffer is busy");
    first = new_map(40'h00_0001_0000, 1'b1, 4, 1'b1, 20);
    second = new_map(40'h00_0001_0040, 1'b0, 3, 1'b1, 0);
    fill_latency = 30;
    prefetch(make_desc(first));
    expect_request(first.address, "first");
    step(1);
    prefetch(make_desc(first));
    prefetch(make_desc(second));
    expect_no_request(10, "buffer busy");
    lookup_map(second, 32'h3e000000, 32'h3d000000, EXPECT_UNKNOWN, 0, "busy buffer candidate");
    step(fill_latency + 200);
    lookup_all(first, EXPECT_EXACT, "first after decoding");
    lookup_map(second, 32'h3e000000, 32'h3d000000, EXPECT_UNKNOWN, 0, "second never fetched");
    fill_latency = 20;
    drain();
  endtask

  task automatic test_held_prefetch();
    micromap_t other;
    micromap_t map;
    $display("test: a prefetch waits while lookups use the comparators");
    other = new_map(40'h00_0002_0000, 1'b0, 1, 1'b1, 0);
    map = new_map(40'h00_0002_0040, 1'b1, 3, 1'b1, 30);
    load_map(other, "other");
    prefetch_valid <= 1'b1;
    prefetch_desc <= make_desc(map);
    lookup_map(other, 32'h3e000000, 32'h3e000000, EXPECT_EXACT, 0, "burst 0");
    prefetch_valid <= 1'b0;
    for (int index = 1; index < 10; index++) begin
      if (fill_req_valid) begin
        fail("fill requested while lookups held the comparators");
      end
      lookup_map(other, 32'h3f000000, 32'h3e000000, EXPECT_EXACT, 0, $sformatf("burst %0d", index));
    end
    expect_request(map.address, "held prefetch");
    step(fill_latency + 200);
    lookup_all(map, EXPECT_EXACT, "held prefetch");
    drain();
  endtask

  // One code a cycle: poll the micromap itself every cycle, which misses and so
  // never delays the decoder, and time the first exact answer from the line.
  task automatic test_decode_time();
    micromap_t map;
    logic [31:0] u;
    logic [31:0] v;
    int level;
    int words;
    int bound;
    int answer_cycle;
    int worst_margin;
    int fill_cycle;
    $display("test: decoding time");
    worst_margin = 1000;
    for (int trial = 0; trial < 30; trial++) begin
      level = trial % 5;
      map = new_map(40'h00_0008_0000 + 40'(trial * 64), trial % 3 != 0, level, 1'b1, trial % 2 == 0 ? 5 : 60);
      words = level == 4 ? 2 : 1;
      // fill arrival, load, then one cycle a code and a word, then three cycles of lookup
      bound = 1 + (map.run_length ? codes_read(line_memory[map.address], level) : 0) + words + 4;
      prefetch(make_desc(map));
      expect_request(map.address, "decode time");
      answer_cycle = -1;
      for (int poll = 0; poll < 300 && answer_cycle < 0; poll++) begin
        centroid(0, level, u, v);
        lookup_map(map, u, v, EXPECT_SETTLING, 200 + trial, "decode time");
        if (lookup_done && lookup_state !== OMM_UNKNOWN_OPAQUE) begin
          answer_cycle = cycle;
        end
      end
      drain();
      fill_cycle = last_fill_cycle;
      if (answer_cycle < 0 || answer_cycle - fill_cycle > bound) begin
        fail($sformatf("decode time: level %0d format %0d answered %0d cycles after the line, bound %0d",
                       level, map.run_length, answer_cycle - fill_cycle, bound));
      end else if (bound - (answer_cycle - fill_cycle) < worst_margin) begin
        worst_margin = bound - (answer_cycle - fill_cycle);
      end
      lookup_all(map, EXPECT_EXACT, "decode time");
    end
    drain();
    $display("  smallest margin to the one-code-a-cycle bound: %0d cycles", worst_margin);
  endtask

  task automatic test_collisions();
    micromap_t busy_map;
    micromap_t map;
    logic [31:0] u;
    logic [31:0] v;
    int start;
    int collisions_before;
    $display("test: lookups colliding with decoder writes");
    busy_map = new_map(40'h00_0003_0000, 1'b0, 4, 1'b1, 0);
    load_map(busy_map, "busy map");
    collisions_before = collisions;
    for (int trial = 0; trial < 24; trial++) begin
      map = new_map(40'h00_0003_1000 + 40'(trial * 64), 1'b1, trial % 3 == 0 ? 3 : 4, 1'b1, 10 + 4 * trial);
      fill_latency = 5 + trial;
      prefetch(make_desc(map));
      start = cycle;
      // one long burst, then bursts with gaps, mixing hits and the map itself
      while (cycle - start < 420) begin
        if (trial % 4 == 0 && cycle - start < 250) begin
          centroid($urandom_range(0, 255), 4, u, v);
          lookup_map(busy_map, u, v, EXPECT_EXACT, 0, "busy map in a long burst");
        end else if ($urandom_range(0, 2) != 0) begin
          centroid($urandom_range(0, 255), 4, u, v);
          lookup_map(busy_map, u, v, EXPECT_EXACT, 0, "busy map");
        end else if ($urandom_range(0, 1) == 0) begin
          centroid($urandom_range(0, 255), int'(map.level_field), u, v);
          lookup_map(map, u, v, EXPECT_SETTLING, 100 + trial, $sformatf("map %0d while decoding", trial));
        end else begin
          step($urandom_range(1, 4));
        end
      end
      lookup_all(map, EXPECT_EXACT, $sformatf("map %0d after decoding", trial));
    end
    drain();
    fill_latency = 20;
    $display("  decoder writes delayed by lookups: %0d", collisions - collisions_before);
    if (collisions - collisions_before < 10) begin
      fail("too few collisions between lookups and decoder writes");
    end
  endtask

  task automatic test_invalidate();
    micromap_t cached;
    micromap_t map;
    micromap_t other;
    int fill_cycle;
    $display("test: invalidation");
    cached = new_map(40'h00_0004_0000, 1'b0, 3, 1'b1, 0);
    map = new_map(40'h00_0004_0040, 1'b1, 4, 1'b1, 25);
    other = new_map(40'h00_0004_0080, 1'b0, 2, 1'b1, 0);
    load_map(cached, "cached");
    lookup_all(cached, EXPECT_EXACT, "cached before invalidation");
    drain();

    $display("  while the request waits for ready");
    ready_policy = 2;
    prefetch(make_desc(map));
    step(3);
    if (!fill_req_valid) begin
      fail("no request before invalidation");
    end
    pulse_invalidate();
    lookup_all(cached, EXPECT_UNKNOWN, "cached after invalidation");
    ready_policy = 0;
    expect_request(map.address, "request still held");
    step(1);
    prefetch(make_desc(other));
    expect_no_request(fill_latency + 5, "while the thrown line is in flight");
    step(200);
    lookup_all(map, EXPECT_UNKNOWN, "line in flight at invalidation");
    drain();

    $display("  while the line is in flight");
    prefetch(make_desc(map));
    expect_request(map.address, "refetch");
    fill_cycle = last_fill_cycle;
    step(3);
    pulse_invalidate();
    while (last_fill_cycle == fill_cycle) begin
      step(1);
    end
    // the thrown line frees the buffer at once
    step(1);
    prefetch(make_desc(other));
    expect_request(other.address, "just after the thrown line", 4);
    step(fill_latency + 200);
    lookup_all(map, EXPECT_UNKNOWN, "line in flight at invalidation");
    lookup_all(other, EXPECT_EXACT, "fetched after the thrown line");
    drain();

    $display("  in the cycle the line arrives");
    invalidate_with_fill = 1'b1;
    prefetch(make_desc(map));
    expect_request(map.address, "refetch");
    step(fill_latency + 4);
    if (invalidate_with_fill) begin
      fail("line did not arrive");
    end
    step(200);
    lookup_all(map, EXPECT_UNKNOWN, "line arriving with invalidation");
    drain();

    $display("  during decoding");
    prefetch(make_desc(map));
    expect_request(map.address, "refetch");
    step(fill_latency + 4);
    pulse_invalidate();
    // the aborted decoding frees the buffer at once
    prefetch(make_desc(other));
    expect_request(other.address, "just after the aborted decoding", 4);
    step(fill_latency + 200);
    lookup_all(map, EXPECT_UNKNOWN, "decoding at invalidation");
    lookup_all(other, EXPECT_EXACT, "fetched after the aborted decoding");
    drain();

    $display("  refetch after invalidation");
    load_map(map, "refetch");
    lookup_all(map, EXPECT_EXACT, "refetched");
    load_map(cached, "cached again");
    lookup_all(cached, EXPECT_EXACT, "cached again");
    drain();
    check_counts("invalidation");
  endtask

  task automatic test_replacement();
    micromap_t maps[34];
    logic [31:0] u;
    logic [31:0] v;
    $display("test: 33 micromaps in 32 tags");
    reset_unit();
    for (int index = 0; index < 34; index++) begin
      maps[index] = new_map(40'h00_0005_0000 + 40'(index * 64), index % 2 == 1, 2, 1'b1, 30);
    end
    for (int index = 0; index < 33; index++) begin
      load_map(maps[index], $sformatf("map %0d", index));
    end
    for (int index = 0; index < 33; index++) begin
      for (int point = 0; point < 16; point++) begin
        centroid(point, 2, u, v);
        lookup_map(maps[index], u, v, index == 0 ? EXPECT_UNKNOWN : EXPECT_EXACT, 0, $sformatf("map %0d", index));
      end
    end
    load_map(maps[0], "map 0 again");
    lookup_all(maps[0], EXPECT_EXACT, "map 0 again");
    lookup_all(maps[1], EXPECT_UNKNOWN, "map 1 replaced");
    lookup_all(maps[2], EXPECT_EXACT, "map 2 kept");
    drain();
    check_counts("replacement");
  endtask

  task automatic test_reset_in_traffic();
    micromap_t cached;
    micromap_t map;
    logic [31:0] u;
    logic [31:0] v;
    $display("test: reset during decoding and lookups");
    cached = new_map(40'h00_0006_0000, 1'b0, 4, 1'b1, 0);
    map = new_map(40'h00_0006_0040, 1'b1, 4, 1'b1, 10);
    load_map(cached, "cached");
    prefetch(make_desc(map));
    expect_request(map.address, "before reset");
    step(fill_latency + 3);
    centroid(5, 4, u, v);
    lookup_map(cached, u, v, EXPECT_EXACT, 0, "before reset");
    // Answers to lookups cut off by the reset are never given.
    lookup_valid <= 1'b1;
    lookup_desc <= make_desc(cached);
    rst <= 1'b1;
    step(1);
    lookup_valid <= 1'b0;
    step(1);
    rst <= 1'b0;
    pending.delete();
    lookup_map(cached, u, v, EXPECT_UNKNOWN, 0, "first cycle after reset");
    prefetch(make_desc(map));
    expect_request(map.address, "after reset");
    step(fill_latency + 200);
    lookup_all(map, EXPECT_EXACT, "decoded after reset");
    lookup_all(cached, EXPECT_UNKNOWN, "cleared by reset");
    drain();
  endtask

  task automatic test_random_traffic();
    micromap_t maps[40];
    logic [31:0] u;
    logic [31:0] v;
    int choice;
    $display("test: random traffic");
    for (int index = 0; index < 40; index++) begin
      maps[index] = new_map(40'h00_0007_0000 + 40'(index * 64), $urandom_range(0, 1) == 1, $urandom_range(0, 7), 1'b0, 40);
    end
    ready_policy = 1;
    for (int index = 0; index < 6000; index++) begin
      choice = $urandom_range(0, 99);
      fill_latency = $urandom_range(3, 60);
      if (choice < 12) begin
        prefetch(make_desc(maps[$urandom_range(0, 39)]));
      end else if (choice < 40) begin
        int pick;
        pick = $urandom_range(0, 39);
        u = $urandom_range(0, 3) == 0 ? $urandom() : fixed_to_bits($urandom_range(0, 70000));
        v = $urandom_range(0, 3) == 0 ? $urandom() : fixed_to_bits($urandom_range(0, 70000));
        lookup_map(maps[pick], u, v, EXPECT_EITHER, 0, $sformatf("random map %0d", pick));
      end else if (choice < 41) begin
        invalidate <= 1'b1;
        step(1);
        invalidate <= 1'b0;
      end else begin
        step(1);
      end
    end
    ready_policy = 0;
    fill_latency = 20;
    drain();
    step(300);
    // every micromap is now either cached and exact or absent
    for (int index = 0; index < 40; index++) begin
      lookup_map(maps[index], 32'h3e000000, 32'h3e800000, EXPECT_EITHER, 0, $sformatf("settled map %0d", index));
    end
    drain();
    check_counts("random traffic");
  endtask

  // Cross-check against vectors written by an independent reference.
  task automatic test_vectors(string path);
    int handle;
    int fields;
    int maps_read;
    int lookups;
    int run_length;
    int level_field;
    int reference_index;
    int expected;
    logic [39:0] address;
    logic [511:0] line;
    logic [31:0] u;
    logic [31:0] v;
    micromap_t map;
    string tag;
    $display("test: reference vectors from %s", path);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    maps_read = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%s %d %d %h %h %d\n", tag, run_length, level_field, address, line, lookups);
      if (fields != 6 || tag != "M") begin
        break;
      end
      maps_read++;
      map.address = address;
      map.run_length = run_length[0];
      map.level_field = 3'(level_field);
      line_memory[address] = line;
      load_map(map, $sformatf("vector map %0d", maps_read));
      for (int index = 0; index < lookups; index++) begin
        fields = $fscanf(handle, "L %h %h %h %d\n", u, v, reference_index, expected);
        if (fields != 4) begin
          fail($sformatf("vector map %0d: bad lookup line", maps_read));
          break;
        end
        if (subtriangle_index(u, v, level_field) != reference_index || expected_state(map, u, v) != 2'(expected)) begin
          reference_mismatches++;
          if (reference_mismatches <= 10) begin
            $display("REFERENCE MISMATCH map %0d u %h v %h: index %0d/%0d state %0d/%0d", maps_read, u, v,
                     subtriangle_index(u, v, level_field), reference_index, expected_state(map, u, v), expected);
          end
        end
        lookup(make_desc(map), u, v, EXPECT_EXACT, 2'(expected), 0,
               $sformatf("vector map %0d lookup %0d", maps_read, index));
        if ($urandom_range(0, 3) == 0) begin
          step($urandom_range(1, 6));
        end
      end
      drain();
    end
    $fclose(handle);
    $display("  %0d micromaps from the vectors, %0d reference mismatches", maps_read, reference_mismatches);
    if (maps_read == 0) begin
      fail("no micromaps in the vector file");
    end
    if (reference_mismatches != 0) begin
      fail("testbench reference disagrees with the vector file");
    end
  endtask

  // main sequence
  initial begin
    string vector_path;
    cycle = 0;
    errors = 0;
    checked_lookups = 0;
    reference_mismatches = 0;
    handshakes = 0;
    fill_counts = 0;
    collisions = 0;
    fill_latency = 20;
    ready_policy = 0;
    invalidate_with_fill = 1'b0;
    invalidate_from_model = 1'b0;
    rst = 1'b1;
    scan_en = 1'b0;
    enable = 1'b1;
    prefetch_valid = 1'b0;
    prefetch_desc = '0;
    lookup_valid = 1'b0;
    lookup_desc = '0;
    lookup_u = '0;
    lookup_v = '0;
    invalidate = 1'b0;
    fill_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    step(4);

    test_reset_and_first_cycle();
    test_ignored_prefetches();
    test_keys();
    test_busy_buffer();
    test_held_prefetch();
    test_decode_time();
    test_collisions();
    test_invalidate();
    test_replacement();
    test_reset_in_traffic();
    test_random_traffic();
    if ($value$plusargs("vectors=%s", vector_path)) begin
      test_vectors(vector_path);
    end else begin
      fail("no vector file given, use +vectors=<path>");
    end
    drain();
    step(10);

    $display("%0d lookups checked, %0d fill requests, %0d errors", checked_lookups, handshakes, errors);
    if (errors == 0) begin
      $display("PASS omm_decode_tb");
    end else begin
      $display("FAIL omm_decode_tb");
      $fatal(1, "omm_decode_tb failed");
    end
    $finish;
  end

  // bound the run
  initial begin
    #5ms;
    $fatal(1, "omm_decode_tb timed out");
  end

endmodule
