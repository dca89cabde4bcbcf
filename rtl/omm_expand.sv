// Micromap line expander

module omm_expand (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         load,
    input  logic [511:0] line_in,
    input  logic         run_length,
    input  logic [2:0]   level,
    input  logic         abort,

    output logic         word_valid,
    output logic         word_select,
    output logic [255:0] word_data,
    input  logic         word_grant,

    output logic         busy,
    output logic         done
);

  // A word holds 128 states. Sixteen more slots catch the part of a run that
  // crosses into the second word of a level-4 micromap.
  localparam int WORD_SLOTS = 128;
  localparam int SLOTS = WORD_SLOTS + 16;

  // Copies of the control registers, each driving one slice of the line,
  // the word or the state slots, so no register drives hundreds of loads.
  localparam int LINE_SLICE = 24;
  localparam int LINE_COPIES = (512 + LINE_SLICE - 1) / LINE_SLICE;
  localparam int WORD_SLICE = 16;
  localparam int WORD_COPIES = 256 / WORD_SLICE;
  localparam int STATE_SLICE = 16;
  localparam int STATE_COPIES = SLOTS / STATE_SLICE;

  logic                  active;
  logic                  format_run;
  logic                  two_words;
  logic [511:0]          line;
  logic [9:0]            bits_left;
  logic [8:0]            states_left;
  logic [7:0]            slot;
  logic                  word;
  logic [SLOTS-1:0][1:0] states;
  logic [4:0]            emit;
  logic [7:0]            slot_end;

  // Keep every copy an element of its own. Synthesis folds equal bits of
  // one plain vector register into a single flip-flop.
  logic [LINE_COPIES-1:0][0:0]  line_active;
  logic [LINE_COPIES-1:0][0:0]  line_run;
  logic [WORD_COPIES-1:0][0:0]  word_format;
  logic [WORD_COPIES-1:0][0:0]  word_high;
  logic [STATE_COPIES-1:0][0:0] state_active;
  logic [STATE_COPIES-1:0][1:0] state_code;

  logic                  code_run;
  logic [2:0]            code_bits;
  logic                  code_fits;
  logic                  stream_end;
  logic                  last_word;
  logic                  step;
  logic                  advance;
  logic [6:0]            head_next;
  logic [6:0]            head_in;
  logic [8:0]            states_left_in;
  logic [4:0]            run_in;
  logic [4:0]            emit_in;
  logic                  last_run;
  logic [7:0]            slot_base;
  logic [7:0]            slot_end_run;
  logic [7:0]            slot_end_last;
  logic [SLOTS-1:0]      fill_mask;
  logic [255:0]          word_states;
  logic                  line_clock_enable;
  logic                  line_clock;
  logic                  states_clock_enable;
  logic                  states_clock;

  // decode the code at the head of the line
  assign code_run = line[2];
  assign code_bits = code_run ? 3'd7 : 3'd3;
  assign code_fits = code_run ? (bits_left >= 10'd7) : (bits_left >= 10'd3);
  assign stream_end = (states_left == '0) || !code_fits;

  // finish a word when the plain line is in, the word is full or the stream ends
  assign word_valid = active && (!format_run || slot[7] || stream_end);
  assign word_select = word;
  assign last_word = word || !two_words;
  assign done = word_valid && word_grant && last_word;
  assign advance = word_valid && word_grant && !last_word;
  assign step = active && format_run && !word_valid;
  assign busy = active;

  // Decode the next code one cycle ahead. The emit count and the slot past
  // the run are registered, so the slot masks start from flip-flops.
  assign head_next = code_run ? line[13:7] : line[9:3];
  assign head_in = active ? head_next : line_in[6:0];
  assign states_left_in = active ? (states_left - {4'd0, emit}) : (9'd1 << {level, 1'b0});

  // Cut the run at the last state. Sum both possible ends of the run while
  // the compare settles, to keep the adder off the end of the path.
  assign run_in = head_in[2] ? ({1'b0, head_in[6:3]} + 5'd2) : 5'd1;
  assign last_run = states_left_in < {4'd0, run_in};
  assign emit_in = last_run ? states_left_in[4:0] : run_in;
  assign slot_base = active ? slot_end : 8'd0;
  assign slot_end_run = slot_base + {3'd0, run_in};
  assign slot_end_last = slot_base + {3'd0, states_left_in[4:0]};

  always_ff @(posedge clk) begin
    if (!active || step) begin
      emit <= emit_in;
      slot_end <= last_run ? slot_end_last : slot_end_run;
    end else if (advance) begin
      slot_end <= slot[7] ? {1'b0, slot_end[6:0]} : {3'd0, emit};
    end
  end

  // select the slots of the run
  for (genvar index = 0; index < SLOTS; index++) begin : g_mask
    assign fill_mask[index] = (8'(index) >= slot) && (8'(index) < slot_end);
  end

  // write plain lines straight from the buffer
  assign word_states = states[WORD_SLOTS-1:0];

  for (genvar copy = 0; copy < WORD_COPIES; copy++) begin : g_word
    localparam int LOW = copy * WORD_SLICE;

    always_comb begin
      if (word_format[copy]) begin
        word_data[LOW +: WORD_SLICE] = word_states[LOW +: WORD_SLICE];
      end else if (word_high[copy]) begin
        word_data[LOW +: WORD_SLICE] = line[256 + LOW +: WORD_SLICE];
      end else begin
        word_data[LOW +: WORD_SLICE] = line[LOW +: WORD_SLICE];
      end
    end
  end

  // track progress
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  // copy the state of the expander for each slice
  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < LINE_COPIES; copy++) begin
      if (rst || abort) begin
        line_active[copy] <= 1'b0;
      end else if (load) begin
        line_active[copy] <= 1'b1;
      end else if (done) begin
        line_active[copy] <= 1'b0;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < STATE_COPIES; copy++) begin
      if (rst || abort) begin
        state_active[copy] <= 1'b0;
      end else if (load) begin
        state_active[copy] <= 1'b1;
      end else if (done) begin
        state_active[copy] <= 1'b0;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < WORD_COPIES; copy++) begin
      if (!active) begin
        word_format[copy] <= run_length;
        word_high[copy] <= 1'b0;
      end else if (advance) begin
        word_high[copy] <= 1'b1;
      end
    end
  end

  // Follow the fill's format and level while idle, so only the active flags
  // wait for the late fill valid. The fill registers are stable from the
  // allocation until the line arrives.
  always_ff @(posedge clk) begin
    if (!active) begin
      format_run <= run_length;
      two_words <= level == 3'd4;
      bits_left <= 10'd512;
      states_left <= 9'd1 << {level, 1'b0};
      slot <= '0;
      word <= 1'b0;
    end else if (step) begin
      bits_left <= bits_left - {7'd0, code_bits};
      states_left <= states_left_in;
      slot <= slot_end;
    end else if (advance) begin
      slot <= slot[7] ? {1'b0, slot[6:0]} : 8'd0;
      word <= 1'b1;
    end
  end

  // Shift the line past each code. The line clock runs only to load or to
  // step, and a load always finds the expander idle, so the active copies
  // pick the load.
  assign line_clock_enable = load || step;

  clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      if (!line_active[bit_index / LINE_SLICE]) begin
        line[bit_index] <= line_in[bit_index];
      end else if (line_run[bit_index / LINE_SLICE]) begin
        line[bit_index] <= (bit_index < 505) ? line[bit_index + 7] : 1'b0;
      end else begin
        line[bit_index] <= (bit_index < 509) ? line[bit_index + 3] : 1'b0;
      end
    end
  end

  // copy the head code for each slice
  (* keep *)
  always_ff @(posedge line_clock) begin
    for (int copy = 0; copy < LINE_COPIES; copy++) begin
      line_run[copy] <= head_in[2];
    end
    for (int copy = 0; copy < STATE_COPIES; copy++) begin
      state_code[copy] <= head_in[1:0];
    end
  end

  // Start every word as unknown opaque, so states the stream never gives read
  // as 3. While the expander is active the states clock runs only to step or
  // to advance, and a full word never steps, so word_valid picks the advance.
  assign states_clock_enable = load || step || advance;

  clock_gate u_states_gate (
      .clk         (clk),
      .enable      (states_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (states_clock)
  );

  always_ff @(posedge states_clock) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (!state_active[index / STATE_SLICE]) begin
        states[index] <= 2'b11;
      end else if (word_valid) begin
        if (index < SLOTS - WORD_SLOTS) begin
          states[index] <= states[index + WORD_SLOTS];
        end else begin
          states[index] <= 2'b11;
        end
      end else if (fill_mask[index]) begin
        states[index] <= state_code[index / STATE_SLICE];
      end
    end
  end

endmodule
