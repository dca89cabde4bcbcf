// L1 memory model for the Salon-ITU testbench

`timescale 1ns / 1ps

module l1_model #(
    parameter int LINES = 16384
) (
    input  logic         clk,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [47:0]  req_data,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [7:0]   rsp_tag,
    output logic [511:0] rsp_data,

    input  logic [39:0]  base,
    input  int           latency_min,
    input  int           latency_max,
    input  logic         reorder,
    input  logic         hold,
    input  int           request_ready_percent,
    input  logic         stale_all,
    input  logic         inject,
    input  logic [7:0]   inject_tag,
    input  int           inject_index,
    input  logic         copy,
    input  int           copy_destination,
    input  int           copy_source,

    output logic [39:0]  rsp_address,
    output logic         rsp_stale,
    output logic         busy,
    output int           errors
);

  typedef struct {
    logic [7:0]  tag;
    logic [39:0] address;
    longint      ready_cycle;
    bit          stale;
  } request_t;

  logic [511:0] memory [LINES];
  request_t     pending [$];
  longint       cycle;
  int unsigned  random_state;
  string        test_name;

  // Return a pseudo-random number, the same in every run of one test.
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "box";
    end
    // The reset_edge run uses the reset_main case
    if (test_name == "reset_edge") begin
      test_name = "reset_main";
    end
    $readmemh($sformatf("tests/cases/%s.mem.hex", test_name), memory);
    random_state = 32'h1d872b41;
    cycle = 0;
    errors = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
    rsp_address = '0;
    rsp_stale = 1'b0;
  end

  assign busy = rsp_valid || pending.size() != 0;

  always @(posedge clk) begin
    int chosen;
    int ready_count;
    longint latency;
    cycle <= cycle + 1;

    // Take a request
    if (req_valid && req_ready) begin
      request_t entry;
      logic [39:0] offset;
      entry.tag = req_data[47:40];
      entry.address = req_data[39:0];
      offset = req_data[39:0] - base;
      if (offset >= 40'(LINES)) begin
        $display("ERROR: L1 request for line %h outside the memory image", req_data[39:0]);
        errors <= errors + 1;
        entry.address = base;
      end
      latency = longint'(latency_min);
      if (latency_max > latency_min) begin
        latency += longint'(next_random() % (latency_max - latency_min + 1));
      end
      entry.ready_cycle = cycle + latency;
      entry.stale = stale_all;
      pending.push_back(entry);
    end
    req_ready <= (next_random() % 100) < request_ready_percent;

    // Mark lines requested before a reset
    if (stale_all) begin
      foreach (pending[i]) pending[i].stale = 1'b1;
      if (rsp_valid) rsp_stale <= 1'b1;
    end

    // Add a response that matches no request
    if (inject) begin
      request_t entry;
      entry.tag = inject_tag;
      entry.address = base + 40'(inject_index);
      entry.ready_cycle = cycle;
      entry.stale = 1'b1;
      pending.push_front(entry);
    end

    // Rewrite a line
    if (copy) begin
      memory[copy_destination] = memory[copy_source];
    end

    // Complete a response
    if (rsp_valid && rsp_ready) begin
      rsp_valid <= 1'b0;
    end

    // Offer the next response
    if ((!rsp_valid || rsp_ready) && !hold) begin
      chosen = -1;
      ready_count = 0;
      foreach (pending[i]) begin
        if (pending[i].ready_cycle <= cycle) begin
          ready_count++;
          if (chosen < 0) chosen = i;
        end
      end
      if (reorder && ready_count > 1) begin
        int pick;
        pick = int'(next_random() % ready_count);
        foreach (pending[i]) begin
          if (pending[i].ready_cycle <= cycle) begin
            if (pick == 0) begin
              chosen = i;
            end
            pick--;
          end
        end
      end
      if (chosen >= 0) begin
        rsp_valid <= 1'b1;
        rsp_tag <= pending[chosen].tag;
        rsp_address <= pending[chosen].address;
        rsp_stale <= pending[chosen].stale || stale_all;
        rsp_data <= memory[pending[chosen].address - base];
        pending.delete(chosen);
      end
    end
  end

endmodule
