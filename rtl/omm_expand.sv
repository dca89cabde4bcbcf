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

  logic                  active;
  logic                  format_run;
  logic                  two_words;
  logic [511:0]          line;
  logic [9:0]            bits_left;
  logic [8:0]            states_left;
  logic [7:0]            slot;
  logic                  word;
  logic [SLOTS-1:0][1:0] states;

  logic [1:0]            code_state;
  logic                  code_run;
  logic [3:0]            code_count;
  logic [2:0]            code_bits;
  logic                  code_fits;
  logic                  stream_end;
  logic                  last_word;
  logic                  step;
  logic                  advance;
  logic [4:0]            run;
  logic [4:0]            emit;
  logic [7:0]            slot_end;
  logic [SLOTS-1:0]      fill_mask;
  logic                  line_clock_enable;
  logic                  line_clock;
  logic                  states_clock_enable;
  logic                  states_clock;

  // decode the code at the head of the line
  assign code_state = line[1:0];
  assign code_run = line[2];
  assign code_count = line[6:3];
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

  // cut the run at the last state
  assign run = code_run ? ({1'b0, code_count} + 5'd2) : 5'd1;
  assign emit = (states_left < {4'd0, run}) ? states_left[4:0] : run;
  assign slot_end = slot + {3'd0, emit};

  // select the slots of the run
  for (genvar index = 0; index < SLOTS; index++) begin : g_mask
    assign fill_mask[index] = (8'(index) >= slot) && (8'(index) < slot_end);
  end

  // write plain lines straight from the buffer
  always_comb begin
    if (format_run) begin
      word_data = states[WORD_SLOTS-1:0];
    end else if (word) begin
      word_data = line[511:256];
    end else begin
      word_data = line[255:0];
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

  always_ff @(posedge clk) begin
    if (load) begin
      format_run <= run_length;
      two_words <= level == 3'd4;
      bits_left <= 10'd512;
      states_left <= 9'd1 << {level, 1'b0};
      slot <= '0;
      word <= 1'b0;
    end else if (step) begin
      bits_left <= bits_left - {7'd0, code_bits};
      states_left <= states_left - {4'd0, emit};
      slot <= slot_end;
    end else if (advance) begin
      slot <= slot[7] ? {1'b0, slot[6:0]} : 8'd0;
      word <= 1'b1;
    end
  end

  // shift the line past each code
  assign line_clock_enable = load || step;

  clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (load) begin
      line <= line_in;
    end else if (code_run) begin
      line <= line >> 7;
    end else begin
      line <= line >> 3;
    end
  end

  // Start every word as unknown opaque, so states the stream never gives read as 3.
  assign states_clock_enable = load || step || advance;

  clock_gate u_states_gate (
      .clk         (clk),
      .enable      (states_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (states_clock)
  );

  always_ff @(posedge states_clock) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (load) begin
        states[index] <= 2'b11;
      end else if (advance) begin
        if (index < SLOTS - WORD_SLOTS) begin
          states[index] <= states[index + WORD_SLOTS];
        end else begin
          states[index] <= 2'b11;
        end
      end else if (fill_mask[index]) begin
        states[index] <= code_state;
      end
    end
  end

endmodule
